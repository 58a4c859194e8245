#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from model_wrapper import ports  # noqa: E402

HELPER = "/opt/signoff/sdc.tcl"
HELPER_WORDS = ("at_mean_arrival", "mean_clock_arrival", "clock_arrival", "clock_tree_built", "/opt/signoff")
PROPAGATED = [
    "if {[info exists ::clock_tree_built] && $::clock_tree_built} {",
    "set_propagated_clock [all_clocks]",
    "}",
]


class SdcError(Exception):
    pass


def written_design(path):
    with open(path) as handle:
        text = handle.read()
    references = {}
    for match in re.finditer(r"-clock \[get_clocks \{([^}]+)\}\][^\n]*?-reference_pin \[get_pins \{([^}]+)\}\]", text):
        references.setdefault(match.group(1), set()).add(match.group(2))
    for clock, pins in references.items():
        if len(pins) != 1:
            raise SdcError("%s gives clock %s %d reference pins: %s" % (path, clock, len(pins), " ".join(sorted(pins))))
    clock_ports = set()
    for match in re.finditer(r"^create_clock .*\[get_ports \{([^}]+)\}\]\s*$", text, re.M):
        clock_ports.update(match.group(1).split())
    if not clock_ports:
        raise SdcError("%s creates no clock on a port" % path)
    return {clock: pins.pop() for clock, pins in references.items()}, clock_ports


def data_inputs(netlist, module, clock_ports):
    names = []
    for direction, width, name in ports(netlist, module):
        if direction != "input" or name in clock_ports:
            continue
        names.append(name + "[*]" if width else name)
    missing = clock_ports - {name for _, _, name in ports(netlist, module)}
    if missing:
        raise SdcError("clock ports %s are not ports of %s" % (" ".join(sorted(missing)), module))
    return "[get_ports {%s}]" % " ".join(sorted(names))


def rewrite(source, references, inputs):
    with open(source) as handle:
        lines = handle.read().splitlines()
    out = []
    used = set()
    index = 0
    while index < len(lines):
        line = lines[index]
        stripped = line.strip()
        if [text.strip() for text in lines[index:index + 3]] == PROPAGATED:
            out.append("set_propagated_clock [all_clocks]")
            index += 3
            continue
        if stripped == "source " + HELPER:
            index += 1
            continue
        match = re.fullmatch(r"(\s*)set (\w+) \[at_mean_arrival (\w+)\]", line)
        if match:
            indent, name, clock = match.groups()
            if clock not in references:
                raise SdcError("%s line %d: the routed design gives clock %s no reference pin" % (source, index + 1, clock))
            out.append("%sset %s [list -clock %s -reference_pin [get_pins {%s}]]" % (indent, name, clock, references[clock]))
            used.add(clock)
            index += 1
            continue
        if "[all_inputs -no_clocks]" in line:
            line = line.replace("[all_inputs -no_clocks]", inputs)
        for word in HELPER_WORDS:
            if word in line:
                raise SdcError("%s line %d still needs the sign-off helper (%s): %s" % (source, index + 1, word, stripped))
        if re.match(r"\s*source\b", line) or "-no_clocks" in line:
            raise SdcError("%s line %d is not understood: %s" % (source, index + 1, stripped))
        out.append(line)
        index += 1
    return out, used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True)
    parser.add_argument("--written", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        references, clock_ports = written_design(args.written)
        inputs = data_inputs(args.netlist, args.module, clock_ports)
        lines, used = rewrite(args.source, references, inputs)
    except (SdcError, OSError) as error:
        sys.exit("hand-off constraints: %s" % error)

    head = ["# written by scripts/handoff_sdc.py from %s for the routed %s" % (args.source, args.module)]
    if used:
        head.append("# each reference pin is the register nearest the mean clock arrival at SS, TT and FF")
    head.append("set_units -time ps -capacitance fF")
    head.append("")
    with open(args.out, "w") as handle:
        handle.write("\n".join(head + lines) + "\n")
    print("hand-off constraints: %s, %s" % (args.out, ", ".join(
        "%s from %s" % (clock, references[clock]) for clock in sorted(used)) or "no reference pin"))


if __name__ == "__main__":
    main()
