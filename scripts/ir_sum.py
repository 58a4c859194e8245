#!/usr/bin/env python3
import json
import re
import sys

# the two levels' static drops add; the limit holds at 1.25 times the workload's power
LIMIT_PCT = 3.0
POWER_SCALE = 1.25
RAILS = ("VDD", "VSS")


def rail_drops(path):
    with open(path) as handle:
        report = json.load(handle)
    check = report["checks"]["ir"]
    if not isinstance(check, dict) or check.get("status") not in ("pass", "fail"):
        raise ValueError(f"{path}: the ir check did not run")
    drops = {}
    for item in check["items"]:
        match = re.fullmatch(r"drop/(\w+)", item["name"])
        value = re.match(r"([0-9.]+) %", item["text"])
        if match and value:
            drops[match.group(1)] = float(value.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise ValueError(f"{path}: no drop for {', '.join(missing)}")
    return drops


def main():
    if len(sys.argv) != 3:
        print("usage: ir_sum.py TILE_REPORT TOP_REPORT")
        return 2
    try:
        tile = rail_drops(sys.argv[1])
        top = rail_drops(sys.argv[2])
    except (OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f"IR SUM FAIL: {error}")
        return 1
    failed = False
    for rail in RAILS:
        total = POWER_SCALE * (tile[rail] + top[rail])
        verdict = "ok" if total <= LIMIT_PCT else "over"
        failed |= total > LIMIT_PCT
        print(f"{rail}: tile {tile[rail]:.3f}% + top {top[rail]:.3f}%, x{POWER_SCALE} = {total:.3f}% (limit {LIMIT_PCT}%) {verdict}")
    print("IR SUM FAIL" if failed else "IR SUM PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
