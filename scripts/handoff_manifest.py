#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def signed_off(report):
    if not os.path.exists(report):
        return None
    with open(report) as handle:
        data = json.load(handle)
    if data.get("verdict") != "PASS":
        return None
    return data.get("inputs", {})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--note", action="append", default=[])
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--entry", nargs=4, action="append", required=True,
                        metavar=("FILE", "SOURCE", "WHAT", "CHECKED"))
    args = parser.parse_args()

    folder = os.path.dirname(args.out)
    inputs = signed_off(args.signoff)
    if inputs is None:
        args.note.append("No passing sign-off report stood at %s when this manifest was written, "
                         "so no file is matched against the inputs of a sign-off run." % args.signoff)
        inputs = {}
    rows = []
    for name, source, what, checked in args.entry:
        path = os.path.join(folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit("manifest: %s is missing or empty" % path)
        sha = digest(path)
        if inputs.get(source) == sha:
            checked += " (same sha256 as the passing sign-off run)"
        rows.append((name, what, sha, checked))
    listed = {name for name, _, _, _ in rows} | {os.path.basename(args.out)}
    extra = sorted(set(os.listdir(folder)) - listed)
    if extra:
        sys.exit("manifest: %s holds files it does not list, such as %s" % (folder, extra[0]))

    lines = [args.title, "=" * len(args.title), ""]
    for note in args.note:
        lines += [note, ""]
    lines += [".. list-table::", "   :header-rows: 1", ""]
    for row in [("File", "Content", "sha256", "Checked against")] + rows:
        lines.append("   * - %s" % (row[0] if row[0] == "File" else "``%s``" % row[0]))
        for cell in row[1:]:
            lines.append("     - %s" % cell)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("manifest: %d files in %s" % (len(rows), args.out))


if __name__ == "__main__":
    main()
