#!/usr/bin/env python3
import json
import sys

PASSED = ("pass", "n/a")


def last_line(path):
    with open(path) as log:
        lines = [line.strip() for line in log if line.strip()]
    return lines[-1] if lines else ""


def main():
    if len(sys.argv) != 3:
        print("usage: early_verdict.py REPORT_JSON LOG")
        return 2
    report_path, log_path = sys.argv[1:]
    try:
        with open(report_path) as report_file:
            report = json.load(report_file)
        closing = last_line(log_path)
    except (OSError, ValueError) as error:
        print(f"early sign-off: cannot read the run's results: {error}")
        return 1

    name = report.get("name", "?")
    checks = report.get("checks", {})
    failures = []
    for check, result in checks.items():
        if result.get("status") in PASSED:
            continue
        failures.append(f"{check}: {result.get('status')}")
        for item in result.get("items", []):
            if item.get("status") not in PASSED:
                failures.append(f"  {item.get('name')}: {item.get('status')}, {item.get('text')}")

    if not checks:
        failures.append("the report holds no checks")
    if not report.get("early"):
        failures.append("the report is not from an early run")
    if report.get("verdict") != "PARTIAL":
        failures.append(f"verdict {report.get('verdict')}, not PARTIAL")
    if not closing.startswith("SIGNOFF PARTIAL"):
        failures.append(f"the log ends in '{closing}'")

    if failures:
        print(f"early sign-off of {name}: FAIL")
        for line in failures:
            print(line)
        return 1
    print(f"early sign-off of {name}: PARTIAL, {len(checks)} checks passed or not applicable")
    return 0


if __name__ == "__main__":
    sys.exit(main())
