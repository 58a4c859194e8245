#!/usr/bin/env python3
import argparse
import os
import sys

UNTIMED = ("inf", "unloaded")


class CheckError(Exception):
    pass


def read_report(path, kind, side):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError("cannot read %s: %s" % (path, error.strerror))
    if not lines:
        raise CheckError("%s is empty" % path)

    header = {}
    rows = {}
    count = None
    for number, line in enumerate(lines, 1):
        fields = line.split()
        where = "%s line %d" % (path, number)
        if len(fields) == 2 and fields[0] in ("view", "mode", "corner", "side"):
            header[fields[0]] = fields[1]
        elif len(fields) == 2 and fields[0] in ("ports", "pins", "pins_checked_through"):
            if fields[0] == kind + "s":
                count = int(fields[1])
        elif fields and fields[0] in ("port", "pin"):
            if fields[0] != kind:
                continue
            if len(fields) not in (4, 5) or fields[2] not in ("input", "output", "inout"):
                raise CheckError("%s is not understood: %s" % (where, line))
            value = fields[3]
            if value not in UNTIMED and value != "clock":
                try:
                    value = float(value)
                except ValueError:
                    raise CheckError("%s has no slack: %s" % (where, line))
            if fields[1] in rows:
                raise CheckError("%s lists %s twice" % (where, fields[1]))
            rows[fields[1]] = (fields[2], value, fields[4] if len(fields) == 5 else "")
        else:
            raise CheckError("%s is not understood: %s" % (where, line))

    if header.get("side") != side:
        raise CheckError("%s times side %s, not %s" % (path, header.get("side"), side))
    if count is None:
        raise CheckError("%s has no %ss count, so it ended early" % (path, kind))
    timed = sum(1 for _, value, _ in rows.values() if value != "clock" and value != "unloaded")
    if count != timed:
        raise CheckError("%s counts %d %ss and lists %d" % (path, count, kind, timed))
    return header, rows


def compare(model_path, flat_path, kind, side):
    model_header, model = read_report(model_path, kind, side)
    flat_header, flat = read_report(flat_path, kind, side)
    for key in ("mode", "corner"):
        if not model_header.get(key) or model_header.get(key) != flat_header.get(key):
            raise CheckError("%s and %s differ in %s" % (model_path, flat_path, key))
    if set(model) != set(flat):
        only = sorted(set(model) ^ set(flat))
        raise CheckError("%d %ss are in one of %s and %s only, such as %s" % (
            len(only), kind, model_path, flat_path, only[0]))
    if not model:
        raise CheckError("%s lists no %s" % (model_path, kind))

    results = {}
    for name in model:
        direction, model_slack, model_kind = model[name]
        flat_direction, flat_slack, _ = flat[name]
        if direction != flat_direction:
            raise CheckError("%s is %s in %s and %s in %s" % (name, direction, model_path, flat_direction, flat_path))
        if (model_slack == "clock") != (flat_slack == "clock"):
            raise CheckError("%s is a clock pin in one of %s and %s only" % (name, model_path, flat_path))
        if model_slack == "clock":
            continue
        model_timed = model_slack not in UNTIMED
        flat_timed = flat_slack not in UNTIMED
        if model_timed != flat_timed:
            raise CheckError("%s is timed in %s only" % (name, model_path if model_timed else flat_path))
        if model_timed:
            results[name] = (direction, model_slack, flat_slack, model_slack - flat_slack, model_kind)
        else:
            results[name] = (direction, None, None, None, model_kind)
    if not any(row[3] is not None for row in results.values()):
        raise CheckError("no %s is timed in %s" % (kind, model_path))
    return results


def text(value):
    return "-" if value is None else "%.1f" % value


def section(title, kind, setup, hold, allowance, out):
    names = sorted(set(setup) | set(hold))
    problems = []
    summary = []
    for label, results in (("setup", setup), ("hold", hold)):
        timed = [(name, row) for name, row in results.items() if row[3] is not None]
        judged = [(name, row) for name, row in timed if row[4] != "path_delay"]
        if not judged:
            raise CheckError("%s %s: every timed %s ends in a path delay exception" % (title, label, kind))
        worst_name, worst = max(judged, key=lambda item: (abs(item[1][3]), item[0]))
        optimist_name, optimist = max(judged, key=lambda item: (item[1][3], item[0]))
        summary.append("%s %s: worst |model - flat| %.1f ps at %s (model %.1f, flat %.1f), most optimistic %+.1f ps at %s, %d %ss timed" % (
            title, label, abs(worst[3]), worst_name, worst[1], worst[2], optimist[3], optimist_name, len(timed), kind))
        if optimist[3] > allowance:
            problems.append("%s %s: the model is %.1f ps optimistic at %s, over the %.1f ps allowance" % (
                title, label, optimist[3], optimist_name, allowance))
        excluded = sorted(name for name, row in timed if row[4] == "path_delay")
        if excluded:
            summary.append("%s %s: not judged against the allowance, their worst path being a path delay exception: %s" % (
                title, label, " ".join("%s (%+.1f ps)" % (name, results[name][3]) for name in excluded)))

    out.write("largest differences in %s\n" % title)
    ranked = []
    for label, results in (("setup", setup), ("hold", hold)):
        for name, row in results.items():
            if row[3] is not None:
                ranked.append((abs(row[3]), label, name, row))
    ranked.sort(key=lambda item: (-item[0], item[1], item[2]))
    out.write("%-8s %-32s %10s %10s %10s\n" % ("check", kind, "model_ps", "flat_ps", "diff_ps"))
    for _, label, name, row in ranked[:10]:
        note = "  path delay exception" if row[4] == "path_delay" else ""
        out.write("%-8s %-32s %10s %10s %10s%s\n" % (label, name, text(row[1]), text(row[2]), text(row[3]), note))

    out.write("\n%s, every %s\n" % (title, kind))
    out.write("%-32s %-6s %10s %10s %10s %10s %10s %10s\n" % (
        kind, "dir", "setup_mdl", "setup_flat", "setup_diff", "hold_mdl", "hold_flat", "hold_diff"))
    for name in names:
        row_setup = setup.get(name, (None, None, None, None, ""))
        row_hold = hold.get(name, (None, None, None, None, ""))
        direction = row_setup[0] or row_hold[0]
        out.write("%-32s %-6s %10s %10s %10s %10s %10s %10s\n" % (
            name, direction, text(row_setup[1]), text(row_setup[2]), text(row_setup[3]),
            text(row_hold[1]), text(row_hold[2]), text(row_hold[3])))
    out.write("\n")
    return summary, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--allowance-ps", type=float, required=True)
    parser.add_argument("--section", nargs=6, action="append", required=True,
                        metavar=("TITLE", "KIND", "SETUP_MODEL", "SETUP_FLAT", "HOLD_MODEL", "HOLD_FLAT"))
    args = parser.parse_args()

    body = open(args.out + ".new", "w")
    summaries = []
    problems = []
    try:
        for title, kind, setup_model, setup_flat, hold_model, hold_flat in args.section:
            if kind not in ("port", "pin"):
                raise CheckError("no kind %s" % kind)
            setup = compare(setup_model, setup_flat, kind, "max")
            hold = compare(hold_model, hold_flat, kind, "min")
            summary, found = section(title, kind, setup, hold, args.allowance_ps, body)
            summaries.extend(summary)
            problems.extend(found)
    except CheckError as error:
        body.close()
        sys.exit("model check: %s" % error)
    body.close()

    with open(args.out + ".new") as handle:
        tables = handle.read()
    verdict = "model check: %s, allowance %.1f ps for an optimistic model" % (
        "fails" if problems else "passes", args.allowance_ps)
    with open(args.out, "w") as out:
        out.write(verdict + "\n")
        out.write("\n".join(summaries + problems) + "\n\n")
        out.write(tables)
    os.remove(args.out + ".new")
    print(verdict)
    for line in summaries + problems:
        print(line)
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main()
