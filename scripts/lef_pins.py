#!/usr/bin/env python3
"""compare the outline and pins of two LEF abstracts of one macro"""
import argparse
import sys


class Unread(Exception):
    pass


def read_macro(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unread(f"{path}: {error}") from error
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    for number, raw in enumerate(lines, 1):
        fields = raw.replace(";", " ").split()
        if not fields:
            continue
        keyword = fields[0]
        if keyword == "MACRO":
            if macro is not None:
                raise Unread(f"{path}:{number}: a second macro, {fields[1]}")
            macro = fields[1]
        elif keyword == "SIZE" and macro is not None and pin is None:
            size = tuple(fields[1:4])
        elif keyword == "PIN" and macro is not None:
            pin = fields[1]
            pins[pin] = {"direction": None, "use": None, "shapes": []}
        elif pin is not None and keyword == "DIRECTION":
            pins[pin]["direction"] = fields[1]
        elif pin is not None and keyword == "USE":
            pins[pin]["use"] = fields[1]
        elif pin is not None and keyword == "LAYER":
            layer = fields[1]
        elif pin is not None and keyword == "RECT":
            if layer is None or len(fields) != 5:
                raise Unread(f"{path}:{number}: unread rectangle '{raw.strip()}'")
            pins[pin]["shapes"].append((layer, tuple(round(float(value), 4) for value in fields[1:5])))
        elif pin is not None and keyword == "END" and len(fields) > 1 and fields[1] == pin:
            pins[pin]["shapes"].sort()
            pin = None
            layer = None
    if macro is None or size is None:
        raise Unread(f"{path}: no macro with a size")
    if pin is not None:
        raise Unread(f"{path}: pin {pin} has no END")
    if not pins:
        raise Unread(f"{path}: macro {macro} has no pins")
    return macro, size, pins


def compare(reference, candidate):
    differences = []
    if reference[0] != candidate[0]:
        differences.append(f"macro {reference[0]} became {candidate[0]}")
    if reference[1] != candidate[1]:
        differences.append(f"size {' BY '.join(reference[1][::2])} became {' BY '.join(candidate[1][::2])}")
    old, new = reference[2], candidate[2]
    for name in sorted(set(old) - set(new)):
        differences.append(f"pin {name} removed")
    for name in sorted(set(new) - set(old)):
        differences.append(f"pin {name} added")
    for name in sorted(set(old) & set(new)):
        for key in ("direction", "use", "shapes"):
            if old[name][key] != new[name][key]:
                differences.append(f"pin {name}: {key} {old[name][key]} became {new[name][key]}")
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()
    try:
        reference = read_macro(args.reference)
        candidate = read_macro(args.candidate)
    except Unread as error:
        print(f"lef pins: {error}")
        return 2
    differences = compare(reference, candidate)
    for line in differences:
        print(f"lef pins: {line}")
    if differences:
        print(f"lef pins: FAIL, {len(differences)} differences in {candidate[0]} against {args.reference}")
        return 1
    print(f"lef pins: {candidate[0]} has the outline and the {len(candidate[2])} pins of {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
