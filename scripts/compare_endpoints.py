#!/usr/bin/env python3
import argparse
import sys


class CheckError(Exception):
    pass


def read_endpoints(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError("cannot read %s: %s" % (path, error.strerror))

    endpoints = {}
    total = None
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) == 3 and fields[0] == "endpoint" and fields[2] in ("rise", "fall", "none"):
            if fields[1] in endpoints:
                raise CheckError("%s line %d lists %s twice" % (path, number, fields[1]))
            endpoints[fields[1]] = fields[2]
        elif len(fields) == 2 and fields[0] == "endpoints" and fields[1].isdigit() and total is None:
            total = int(fields[1])
        else:
            raise CheckError("%s line %d is not understood: %s" % (path, number, line))
    if total is None:
        raise CheckError("%s has no endpoint count, so it ended early" % path)
    if total != len(endpoints):
        raise CheckError("%s counts %d endpoints and lists %d" % (path, total, len(endpoints)))
    if not endpoints:
        raise CheckError("%s times no endpoint" % path)
    return endpoints


def compare(reference_path, mode_path, reference_only=()):
    reference = read_endpoints(reference_path)
    mode = read_endpoints(mode_path)
    problems = []

    for pin in reference_only:
        if pin not in reference:
            problems.append("%s is listed as an endpoint of %s alone, which has no such endpoint" % (pin, reference_path))
        elif pin in mode:
            problems.append("%s is listed as an endpoint of %s alone, and %s times it too" % (pin, reference_path, mode_path))

    missing = sorted(set(reference) - set(mode) - set(reference_only))
    extra = sorted(set(mode) - set(reference))
    if missing:
        problems.append("%d endpoints of %s are not timed in %s, %s first" % (len(missing), reference_path, mode_path, missing[0]))
    if extra:
        problems.append("%d endpoints of %s are not timed in %s, %s first" % (len(extra), mode_path, reference_path, extra[0]))
    for name, endpoints in ((reference_path, reference), (mode_path, mode)):
        falling = sorted(pin for pin, edge in endpoints.items() if edge == "fall")
        if falling:
            problems.append("%d endpoints of %s are captured on the falling edge, %s first" % (len(falling), name, falling[0]))
        unclocked = sorted(pin for pin, edge in endpoints.items() if edge == "none" and pin not in reference_only)
        if unclocked:
            problems.append("%d endpoints of %s are captured by no clock, %s first" % (len(unclocked), name, unclocked[0]))

    summary = "%d endpoints in %s, %d in %s" % (len(reference), reference_path, len(mode), mode_path)
    return summary, problems


def main():
    parser = argparse.ArgumentParser(description="compare the setup endpoints of two modes")
    parser.add_argument("reference")
    parser.add_argument("mode")
    parser.add_argument("--reference-only", action="append", default=[], metavar="PIN",
                        help="an endpoint that the reference mode alone has by design")
    arguments = parser.parse_args()
    try:
        summary, problems = compare(arguments.reference, arguments.mode, arguments.reference_only)
    except CheckError as error:
        print("endpoint check: FAIL, %s" % error)
        return 1
    print("endpoint check: " + summary)
    for problem in problems:
        print("endpoint check: " + problem)
    if problems:
        print("endpoint check: FAIL")
        return 1
    if arguments.reference_only:
        print("endpoint check: PASS, the same endpoints but the %d listed, each captured on the rising edge"
              % len(arguments.reference_only))
    else:
        print("endpoint check: PASS, the same endpoints, each captured on the rising edge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
