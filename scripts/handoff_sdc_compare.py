#!/usr/bin/env python3
import argparse
import sys

FIGURES = ("setup_wns_ps", "setup_failing", "hold_wns_ps", "hold_failing")
PORT_FIELDS = ("setup slack", "setup budget", "hold slack", "hold budget")
# the first pair is judged; the others show how far the flow's own timer
# differs with the same constraints
PAIRS = (("helper", "plain", "hand-off file against the project's with the helper, both in OpenSTA"),
         ("flow", "helper", "project's file in the flow's timer against OpenSTA"),
         ("flow", "plain", "hand-off file in OpenSTA against the project's in the flow's timer"))


class CheckError(Exception):
    pass


def read_report(path, session):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError("cannot read %s: %s" % (path, error.strerror))
    header = {}
    figures = {}
    ports = {}
    references = {}
    count = None
    for number, line in enumerate(lines, 1):
        fields = line.split()
        where = "%s line %d" % (path, number)
        if len(fields) == 2 and fields[0] in ("session", "corner"):
            header[fields[0]] = fields[1]
        elif len(fields) == 2 and fields[0] in FIGURES:
            try:
                figures[fields[0]] = float(fields[1])
            except ValueError:
                raise CheckError("%s has no number: %s" % (where, line))
        elif len(fields) == 2 and fields[0] == "ports":
            count = int(fields[1])
        elif len(fields) == 6 and fields[0] == "reference":
            try:
                references[fields[1]] = tuple(float(field) for field in fields[2:])
            except ValueError:
                raise CheckError("%s has no number: %s" % (where, line))
        elif len(fields) == 7 and fields[0] == "port" and fields[2] in ("input", "output", "inout"):
            values = []
            for text in fields[3:]:
                if text == "none":
                    values.append(None)
                    continue
                try:
                    values.append(float(text))
                except ValueError:
                    raise CheckError("%s has no number: %s" % (where, line))
            if fields[1] in ports:
                raise CheckError("%s lists %s twice" % (where, fields[1]))
            ports[fields[1]] = (fields[2], values)
        else:
            raise CheckError("%s is not understood: %s" % (where, line))
    if header.get("session") != session:
        raise CheckError("%s is a %s session, not %s" % (path, header.get("session"), session))
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise CheckError("%s has no %s" % (path, missing[0]))
    if count is None:
        raise CheckError("%s has no ports count, so it ended early" % path)
    if count != len(ports) or not ports:
        raise CheckError("%s counts %d ports and lists %d" % (path, count, len(ports)))
    if not any(value is not None for _, values in ports.values() for value in values):
        raise CheckError("%s times no port" % path)
    if session == "helper" and not references:
        raise CheckError("%s gives no reference pin arrivals" % path)
    header["references"] = references
    return header, figures, ports


def differences(reference_path, reference, plain_path, plain):
    _, reference_figures, reference_ports = reference
    _, plain_figures, plain_ports = plain
    if set(reference_ports) != set(plain_ports):
        only = sorted(set(reference_ports) ^ set(plain_ports))
        raise CheckError("%d ports are in one of %s and %s only, such as %s" % (
            len(only), reference_path, plain_path, only[0]))
    rows = []
    only = []
    for name in ("setup_failing", "hold_failing"):
        if reference_figures[name] != plain_figures[name]:
            only.append("%s %d against %d" % (name, reference_figures[name], plain_figures[name]))
    for name in ("setup_wns_ps", "hold_wns_ps"):
        rows.append((name.replace("_ps", ""), "", reference_figures[name], plain_figures[name]))
    for port in sorted(reference_ports):
        direction, reference_values = reference_ports[port]
        plain_direction, plain_values = plain_ports[port]
        if direction != plain_direction:
            raise CheckError("%s is %s in %s and %s in %s" % (port, direction, reference_path, plain_direction, plain_path))
        for field, reference_value, plain_value in zip(PORT_FIELDS, reference_values, plain_values):
            if (reference_value is None) != (plain_value is None):
                only.append("%s %s" % (port, field))
            elif reference_value is not None:
                rows.append((field, port, reference_value, plain_value))
    if not rows:
        raise CheckError("%s and %s have no figure timed in both" % (reference_path, plain_path))
    return rows, only


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--run", nargs=5, action="append", required=True,
                        metavar=("MODE", "CORNER", "FLOW", "HELPER", "PLAIN"))
    args = parser.parse_args()

    summary = []
    problems = []
    tables = []
    try:
        for mode, corner, flow_path, helper_path, plain_path in args.run:
            reports = {"flow": (flow_path, read_report(flow_path, "flow")),
                       "helper": (helper_path, read_report(helper_path, "helper")),
                       "plain": (plain_path, read_report(plain_path, "plain"))}
            corners = {report[0].get("corner") for _, report in reports.values()}
            if len(corners) != 1:
                raise CheckError("the reports of %s %s are at different corners" % (mode, corner))
            # the hand-off file's reference pins arrive this much apart from
            # the helper's own at this corner, late for setup and early for
            # hold, which moves every budget of that side
            arrivals = reports["helper"][1][0]["references"]
            allowed = {
                "setup": args.tolerance_ps + max(abs(late - own_late) for late, _, own_late, _ in arrivals.values()),
                "hold": args.tolerance_ps + max(abs(early - own_early) for _, early, _, own_early in arrivals.values())}
            summary.append("%s %s, reference pins: %s; allowed difference %.2f ps in setup, %.2f ps in hold" % (
                mode, corner, ", ".join("%s %.2f ps late and %.2f ps early apart" % (clock, abs(late - own_late), abs(early - own_early))
                                        for clock, (late, early, own_late, own_early) in sorted(arrivals.items())),
                allowed["setup"], allowed["hold"]))
            for reference, other, title in PAIRS:
                reference_path, reference_report = reports[reference]
                other_path, other_report = reports[other]
                rows, only = differences(reference_path, reference_report, other_path, other_report)
                ranked = sorted(rows, key=lambda row: (-abs(row[3] - row[2]), row[0], row[1]))
                worst = ranked[0]
                size = abs(worst[3] - worst[2])
                over = [row for row in ranked if abs(row[3] - row[2]) > allowed[row[0].split("_")[0].split(" ")[0]]]
                summary.append("%s %s, %s: worst |difference| %.2f ps at %s %s (%.2f against %.2f), %d figures" % (
                    mode, corner, title, size, worst[0], worst[1] or "of the design", worst[3], worst[2], len(rows)))
                if only:
                    summary.append("%s %s, %s: %d figures timed in one of the two only, such as %s" % (
                        mode, corner, title, len(only), only[0]))
                if reference == "helper" and over:
                    figure, port, reference_value, other_value = over[0]
                    problems.append("%s %s: %s %s differs by %.2f ps from the project's constraints, over the %.2f ps allowed" % (
                        mode, corner, figure, port, abs(other_value - reference_value),
                        allowed[figure.split("_")[0].split(" ")[0]]))
                if reference == "helper" and only:
                    problems.append("%s %s: %d figures are timed with one of the project's and the hand-off constraints only" % (
                        mode, corner, len(only)))
                if reference == "flow" and other == "helper":
                    continue
                tables.append("%s %s, %s, largest differences" % (mode, corner, title))
                tables.append("%-14s %-28s %12s %12s %10s" % ("figure", "port", reference + "_ps", other + "_ps", "diff_ps"))
                for figure, port, reference_value, other_value in ranked[:8]:
                    tables.append("%-14s %-28s %12.2f %12.2f %10.2f" % (
                        figure, port or "-", reference_value, other_value, other_value - reference_value))
                tables.append("")
    except CheckError as error:
        sys.exit("constraint check: %s" % error)

    verdict = ("constraint check: %s, the hand-off file against the project's file with the helper, both in OpenSTA, "
               "within %.2f ps beyond the reference pins' arrival difference" % ("fails" if problems else "passes", args.tolerance_ps))
    with open(args.out, "w") as out:
        out.write("\n".join([verdict] + summary + problems) + "\n\n" + "\n".join(tables) + "\n")
    print(verdict)
    for line in summary + problems:
        print(line)
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main()
