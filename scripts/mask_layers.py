#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys

ROW = re.compile(r"^\s*(\d+)/(\d+)\s+(\S+)\s+(\d+)\s*$")


class Unparsed(Exception):
    pass


# The XOR exits 1 both on differences and on a failure of its own, so the
# verdict comes from its summary alone.
def parse(text, status):
    lines = [line for line in text.splitlines() if line.strip()]
    if any(line.lstrip().startswith("ERROR") for line in lines):
        raise Unparsed("the XOR reported an error")
    if status == 0:
        if lines != ["No differences found"]:
            raise Unparsed("exit 0 without the line 'No differences found'")
        return {}
    if status != 1:
        raise Unparsed(f"exit {status}")

    try:
        start = lines.index("Result summary (layers without differences are not shown):")
    except ValueError:
        raise Unparsed("no result summary") from None
    header, rule, *rows = lines[start + 1:]
    if header.split() != ["Layer", "Output", "Differences", "(shape", "count)"] or set(rule.strip()) != {"-"}:
        raise Unparsed(f"unexpected summary header '{header}'")
    counts = {}
    for row in rows:
        match = ROW.match(row)
        if not match:
            raise Unparsed(f"unparsed summary line '{row}'")
        key = (int(match.group(1)), int(match.group(2)))
        if key in counts:
            raise Unparsed(f"layer {key[0]}/{key[1]} listed twice")
        counts[key] = int(match.group(4))
    if not counts or 0 in counts.values():
        raise Unparsed("exit 1 without a layer that differs")
    return counts


def main(argv=None):
    parser = argparse.ArgumentParser(description="name the GDS layers whose flattened shapes differ")
    parser.add_argument("base")
    parser.add_argument("patched")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=50.0, help="tile edge in um")
    parser.add_argument("--xor", default="strmxor", help="the XOR program")
    args = parser.parse_args(argv)

    program = shutil.which(args.xor)
    if program is None:
        print(f"mask layers: no {args.xor} on the path", file=sys.stderr)
        return 2

    # missing layers count as empty, so a layer drawn in one file only is named
    command = [program, "-l", "-m", "-n", str(args.threads), "-p", str(args.tile), args.base, args.patched]
    run = subprocess.run(command, capture_output=True, text=True)
    try:
        counts = parse(run.stdout + run.stderr, run.returncode)
    except Unparsed as error:
        print(f"mask layers: {error}", file=sys.stderr)
        print(run.stdout + run.stderr, file=sys.stderr)
        return 2

    for (layer, datatype), count in sorted(counts.items()):
        print(f"layer {layer}/{datatype} differs in {count} shapes")
    print(f"{len(counts)} layers differ")
    return 1 if counts else 0


if __name__ == "__main__":
    sys.exit(main())
