#!/usr/bin/env python3
import argparse
import collections
import json
import math
import re
import sys

POWER_COLUMNS = ("internal_w", "switching_w", "leakage_w", "total_w")
REGISTER = re.compile(r"(DFF|SDF|DHL|DLL|ASYNC)")
TIE = re.compile(r"TIE(HI|LO)")
GATE = re.compile(r"ICG")
REPEATER = re.compile(r"(BUF|INV|HB|CKINV)")
MASTER = re.compile(r"(?P<function>[A-Z][A-Za-z0-9]*?)(x(?P<drive>p?\d+(p\d+)?)(?P<extra>[a-z]*|DC))?"
                    r"_ASAP7_75t_(?P<flavour>R|L|SL)")
CLASSES = ("registers", "clock network", "clock gates", "combinational logic", "repair cells", "hold buffers",
           "port and scan buffers", "spare cells", "tie, fill and tap")
CAUSES = ("clock tree", "timing-driven placement", "design repair", "setup repair", "port buffers",
          "scan buffers", "tie cells", "hold buffers")
UNITS = ("store", "scheduler and crossbar", "momentum", "engine", "result array", "ranking", "regs",
         "queue, ingress and other", "unattributed")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


class SplitError(Exception):
    pass


Cell = collections.namedtuple("Cell", "name master kind stage first_master outputs inputs")
Layout = collections.namedtuple("Layout", "stages cells clock_nets clock_cells wire")
Activity = collections.namedtuple("Activity", "rate probability")


def lengths(field, where):
    found = {}
    if field == "-":
        return found
    for item in field.split(","):
        layer, _, value = item.partition(":")
        try:
            found[layer] = float(value)
        except ValueError:
            raise SplitError(f"{where}: unread wire length '{item}'") from None
    return found


def pins(field, where):
    found = {}
    if field == "-":
        return found
    for item in field.split(","):
        pin, _, net = item.partition("=")
        if not pin or not net:
            raise SplitError(f"{where}: unread pin '{item}'")
        found[pin] = net
    return found


def read_layout(path):
    stages, cells, clock_nets, clock_cells, wire = [], {}, {}, {}, None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            where = f"{path}:{number}"
            fields = line.split()
            tag = fields[0] if fields else ""
            if tag == "stage" and len(fields) == 3 and fields[2].isdigit():
                stages.append((fields[1], int(fields[2])))
            elif tag == "inst" and len(fields) == 8 and fields[3] in ("cell", "spare", "fill", "tap", "block"):
                name = fields[1]
                if name in cells:
                    raise SplitError(f"{where}: {name} is given twice")
                cells[name] = Cell(name, fields[2], fields[3], fields[4], fields[5],
                                   pins(fields[6], where), pins(fields[7], where))
            elif tag == "clocknet" and len(fields) == 4 and fields[2].isdigit():
                clock_nets[fields[1]] = (int(fields[2]), lengths(fields[3], where))
            elif tag == "clockcell" and len(fields) == 3 and fields[2].isdigit():
                clock_cells[fields[1]] = int(fields[2])
            elif tag == "wire" and len(fields) == 2:
                wire = lengths(fields[1], where)
            else:
                raise SplitError(f"{where}: unread line '{line.rstrip()[:120]}'")
    if not stages or not cells or not clock_nets or wire is None:
        raise SplitError(f"{path}: no stages, instances, clock nets or wire totals")
    names = [name for name, _ in stages]
    for cell in cells.values():
        if cell.stage not in names:
            raise SplitError(f"{path}: {cell.name} first appears in {cell.stage}, which is no stage of the file")
    for name in clock_cells:
        if name not in cells:
            raise SplitError(f"{path}: clock cell {name} is no instance")
    function = sum(cell.kind == "cell" for cell in cells.values())
    if stages[-1][1] != function:
        raise SplitError(f"{path}: the last stage counts {stages[-1][1]} function cells, its instances {function}")
    return Layout(stages, cells, clock_nets, clock_cells, wire)


def read_synthesis(path):
    with open(path) as handle:
        for line in handle:
            match = re.fullmatch(r"cells (\d+)", line.strip())
            if match:
                return int(match.group(1))
    raise SplitError(f"{path}: no cells line")


def read_power(path, layout):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell"] + list(POWER_COLUMNS):
            missing = [column for column in ["instance", "cell"] + list(POWER_COLUMNS) if column not in header]
            raise SplitError(f"{path}:1: header '{' '.join(header)}'"
                             + (f" lacks {', '.join(missing)}" if missing else " is not the expected one"))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                values = []
            if len(fields) != 6 or len(values) != 4 or not all(math.isfinite(value) for value in values):
                raise SplitError(f"{path}:{number}: unread line '{line.rstrip()[:120]}'")
            name, master = fields[:2]
            if not math.isclose(values[3], sum(values[:3]), rel_tol=1e-6, abs_tol=1e-15):
                raise SplitError(f"{path}:{number}: total of {name} is not the sum of its parts")
            cell = layout.cells.get(name)
            if cell is None:
                raise SplitError(f"{path}:{number}: {name} is no instance of the layout")
            if cell.master != master:
                raise SplitError(f"{path}:{number}: {name} is {master} here, {cell.master} in the layout")
            if name in power:
                raise SplitError(f"{path}:{number}: {name} is given twice")
            power[name] = values
    missing = [name for name in layout.cells if name not in power]
    if missing:
        raise SplitError(f"{path}: {len(missing)} instances of the layout have no power, {missing[0]} first")
    return power


ACTIVITY = re.compile(r'set "::so::activity\((?P<name>[^"]+)\)" \{(?P<rate>\S+) (?P<probability>\S+)\}')


# The sign-off's annotation file ends with the block that applies the values
# to pins and ports, which is read as a whole.
def read_activity(path):
    activity = {}
    applying = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if applying or line.startswith("foreach {objects setter}"):
                applying = True
                continue
            match = ACTIVITY.fullmatch(line.rstrip("\n"))
            if not match:
                raise SplitError(f"{path}:{number}: unread line '{line.rstrip()[:120]}'")
            try:
                value = Activity(float(match.group("rate")), float(match.group("probability")))
            except ValueError:
                raise SplitError(f"{path}:{number}: unread values '{line.rstrip()[:120]}'") from None
            if value.rate < 0 or not 0 <= value.probability <= 1:
                raise SplitError(f"{path}:{number}: activity out of range '{line.rstrip()[:120]}'")
            activity[match.group("name").replace("\\", "")] = value
    if not activity:
        raise SplitError(f"{path}: no activity")
    return activity


def added_cause(cell):
    name = cell.name
    if TIE.match(cell.master):
        return "tie cells"
    if re.match(r"clk(buf|load)", name):
        return "clock tree"
    if re.fullmatch(r"hold\d+", name):
        return "hold buffers"
    if re.fullmatch(r"(input|output)\d+", name):
        return "port buffers"
    if name.startswith("scan_out_buffer"):
        return "scan buffers"
    if re.fullmatch(r"rebuffer\d+", name) and cell.stage == "global_place":
        return "timing-driven placement"
    if re.fullmatch(r"(load_slew|max_length|max_cap|wire)\d+", name):
        return "design repair"
    if re.fullmatch(r"(rebuffer|split|remap|clone)\d+", name):
        return "setup repair"
    raise SplitError(f"{name} ({cell.master}, first in {cell.stage}) is an added cell of no known cause")


def power_class(cell, layout):
    if cell.kind == "spare":
        return "spare cells"
    if cell.kind != "cell" or TIE.match(cell.master):
        return "tie, fill and tap"
    if GATE.match(cell.master):
        return "clock gates"
    if cell.name in layout.clock_cells:
        return "clock network"
    if REGISTER.match(cell.master):
        return "registers"
    if cell.stage == layout.stages[0][0]:
        return "combinational logic"
    cause = added_cause(cell)
    if cause == "hold buffers":
        return "hold buffers"
    if cause in ("port buffers", "scan buffers"):
        return "port and scan buffers"
    if cause == "clock tree":
        raise SplitError(f"{cell.name}: clock tree cell outside the clock network")
    return "repair cells"


def named_unit(name):
    if name.startswith("u_store."):
        return "store", "store"
    if name.startswith(("u_fitter.u_sched.", "u_fitter.u_xbar.")):
        return "scheduler and crossbar", "scheduler and crossbar"
    match = re.match(r"u_fitter\.g_engine\[(\d+)\]\.(\w+)", name)
    if match:
        if match.group(2) == "u_lane":
            return "momentum", "momentum"
        return "engine", f"engine {match.group(1)}"
    if name.startswith(("u_fitter.g_result", "u_fitter.u_merge.")):
        return "result array", "result array"
    if name.startswith("u_rank."):
        return "ranking", "ranking"
    if name.startswith("u_regs."):
        return "regs", "regs"
    if re.match(r"_\d+_$", name) or not re.match(r"[A-Za-z]", name):
        return None
    if re.fullmatch(r"(hold|rebuffer|load_slew|max_length|max_cap|wire|split|remap|clone|input|output)\d+", name):
        return None
    return "queue, ingress and other", "queue, ingress and other"


# Cells whose names carry no hierarchy take the unit of the cells their
# outputs drive, nearest first, and failing that the unit of their drivers.
def attribute_units(layout, classes):
    drivers, loads = {}, collections.defaultdict(list)
    for cell in layout.cells.values():
        if cell.kind != "cell":
            continue
        for net in cell.outputs.values():
            drivers[net] = cell.name
        for net in cell.inputs.values():
            loads[net].append(cell.name)
    units, how = {}, {}
    for cell in layout.cells.values():
        if classes[cell.name] in ("registers", "combinational logic", "repair cells", "hold buffers",
                                  "port and scan buffers"):
            unit = named_unit(cell.name)
            if unit:
                units[cell.name] = unit
                how[cell.name] = "name"
    eligible = {name for name, group in classes.items()
                if group in ("combinational logic", "repair cells", "hold buffers", "port and scan buffers")}
    for direction in ("loads", "drivers"):
        frontier = list(units)
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for name in frontier:
                cell = layout.cells[name]
                if direction == "loads":
                    neighbours = [drivers.get(net) for net in cell.inputs.values()]
                else:
                    neighbours = [load for net in cell.outputs.values() for load in loads[net]]
                for neighbour in neighbours:
                    if neighbour in eligible and neighbour not in units:
                        votes[neighbour][units[name]] += 1
            frontier = []
            for name, counter in votes.items():
                top = max(counter.values())
                units[name] = min(unit for unit, count in counter.items() if count == top)
                how[name] = direction
                frontier.append(name)
    for name in eligible | {name for name, group in classes.items() if group == "registers"}:
        if name not in units:
            units[name] = ("unattributed", "unattributed")
            how[name] = "none"
    return units, how, drivers


def table(headings, rows):
    widths = [max(len(str(row[index])) for row in [headings] + rows) for index in range(len(headings))]
    lines = []
    for row in [headings] + rows:
        cells = [str(value).ljust(widths[0]) if index == 0 else str(value).rjust(widths[index])
                 for index, value in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def key(text):
    return re.sub(r"\W+", "_", text).strip("_")


def mw(value):
    return f"{value * 1e3:.3f}"


def power_rows(groups, sums, counts, total):
    rows = []
    for group in groups:
        values = sums[group]
        rows.append([group, counts[group]] + [mw(value) for value in values]
                    + [f"{100.0 * values[3] / total[3]:.1f}" if total[3] else "0.0"])
    return rows


def read_report(path):
    with open(path) as handle:
        try:
            figures = json.load(handle)["figures"]
            return float(figures["power_mw"])
        except (ValueError, KeyError, TypeError) as error:
            raise SplitError(f"{path}: no figures.power_mw ({error})") from None


def split_classes(layout, power, report_mw=None):
    classes = {name: power_class(cell, layout) for name, cell in layout.cells.items()}
    sums = collections.defaultdict(lambda: [0.0] * 4)
    counts = collections.Counter()
    for name, group in classes.items():
        counts[group] += 1
        for index, value in enumerate(power[name]):
            sums[group][index] += value
    table_total = [math.fsum(values[index] for values in power.values()) for index in range(4)]
    total = [math.fsum(sums[group][index] for group in sums) for index in range(4)]
    for index, column in enumerate(POWER_COLUMNS):
        if not math.isclose(total[index], table_total[index], rel_tol=1e-3, abs_tol=1e-12):
            raise SplitError(f"the classes' {column} adds up to {total[index]}, the table's to {table_total[index]}")
    if report_mw is not None and not math.isclose(total[3] * 1e3, report_mw, rel_tol=1e-3):
        raise SplitError(f"the classes add up to {mw(total[3])} mW, the sign-off report gives {report_mw:.3f} mW")
    out = [f"power_tile_mw {mw(total[3])}", f"power_internal_mw {mw(total[0])}",
           f"power_switching_mw {mw(total[1])}", f"power_leakage_mw {mw(total[2])}"]
    out += [f"power_{key(group)}_mw {mw(sums[group][3])}" for group in CLASSES]
    out += [f"count_{key(group)} {counts[group]}" for group in CLASSES]
    rows = power_rows(CLASSES, sums, counts, total)
    rows.append(["total", sum(counts.values())] + [mw(value) for value in total] + ["100.0"])
    out += ["", table(["mW, tile power by class", "instances", "internal", "switching", "leakage", "total",
                       "% of tile"], rows)]
    return classes, total, out


def split_units(layout, power, classes, units, how, total):
    out = []
    groups = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0]))
    methods = collections.Counter()
    for name, (kind, unit) in units.items():
        column = {"registers": "registers", "combinational logic": "logic"}.get(classes[name], "added")
        groups[unit][column][0] += 1
        groups[unit][column][1] += power[name][3]
        if column == "logic":
            methods[how[name]] += 1
    order = sorted(groups, key=lambda unit: (UNITS.index(units_kind(unit)), unit_index(unit)))
    rows = []
    for unit in order:
        row = [unit]
        for column in ("registers", "logic", "added"):
            count, value = groups[unit][column]
            row += [count or "", mw(value) if count else ""]
        unit_total = sum(groups[unit][column][1] for column in groups[unit])
        row += [mw(unit_total), f"{100.0 * unit_total / total[3]:.1f}"]
        rows.append(row)
        out.append(f"unit_{key(unit)}_mw {mw(unit_total)}")
    unattributed = groups.get("unattributed", {})
    out.append(f"unattributed_cells {sum(item[0] for item in unattributed.values())}")
    out.append(f"unattributed_mw {mw(sum(item[1] for item in unattributed.values()))}")
    out += [f"logic_attributed_by_{method} {count}" for method, count in sorted(methods.items())]
    out += ["", "logic is the synthesized combinational cells, added is the repair, hold, port and scan cells",
            table(["unit", "registers", "mW", "logic", "mW", "added", "mW", "total mW", "% of tile"], rows)]
    return out


def units_kind(unit):
    return "engine" if unit.startswith("engine ") else unit


def unit_index(unit):
    match = re.search(r"\d+$", unit)
    return int(match.group()) if match else 0


def drive_and_flavour(master):
    match = MASTER.fullmatch(master)
    if not match:
        raise SplitError(f"{master}: master name of no known pattern")
    drive = "x" + match.group("drive") if match.group("drive") else "none"
    return drive, FLAVOURS[match.group("flavour")]


def drive_value(drive):
    if drive == "none":
        return 0.0
    return float(drive[1:].replace("p", ".") if not drive[1:].startswith("p") else "0." + drive[2:])


def split_drive(layout, power, classes, total):
    drives = collections.defaultdict(lambda: [0, 0.0])
    flavours = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0]))
    for name, cell in layout.cells.items():
        if cell.kind != "cell" or classes[name] == "tie, fill and tap":
            continue
        drive, flavour = drive_and_flavour(cell.master)
        drives[drive][0] += 1
        drives[drive][1] += power[name][3]
        for group in (classes[name], "all function cells"):
            flavours[group][flavour][0] += 1
            flavours[group][flavour][1] += power[name][3]
    every = flavours["all function cells"]
    out = [f"flavour_{key(flavour)}_cells {every[flavour][0]}" for flavour in FLAVOURS.values()]
    rows = [[drive, count, mw(value), f"{100.0 * value / total[3]:.1f}"]
            for drive, (count, value) in sorted(drives.items(), key=lambda item: drive_value(item[0]))]
    out += ["", table(["drive strength", "cells", "mW", "% of tile"], rows)]
    rows = []
    for group in [group for group in CLASSES if group in flavours] + ["all function cells"]:
        row = [group]
        for flavour in FLAVOURS.values():
            count, value = flavours[group][flavour]
            row += [count or "", mw(value) if count else ""]
        rows.append(row)
    headings = ["threshold flavour by class"] + [f"{label}{flavour}" for flavour in FLAVOURS.values()
                                                 for label in ("", "mW ")]
    out += ["", table(headings, rows)]
    return out


def split_added(layout, power, synthesis):
    out = []
    start = layout.stages[0][0]
    function = [cell for cell in layout.cells.values() if cell.kind == "cell"]
    added = [cell for cell in function if cell.stage != start]
    kept = len(function) - len(added)
    resized = collections.Counter()
    for cell in function:
        if cell.stage == start and cell.master != cell.first_master:
            old, new = MASTER.fullmatch(cell.first_master), MASTER.fullmatch(cell.master)
            if not old or not new:
                raise SplitError(f"{cell.name}: master {cell.first_master} or {cell.master} of no known pattern")
            if REGISTER.match(old.group("function")) and new.group("function").startswith("SDF"):
                resized["scan"] += 1
            elif old.group("function") != new.group("function"):
                resized["function"] += 1
            elif old.group("drive") != new.group("drive"):
                resized["drive"] += 1
            else:
                resized["flavour"] += 1
    out += [f"function_cells_synthesis {synthesis}", f"function_cells_{start} {layout.stages[0][1]}",
            f"function_cells_routed {len(function)}", f"function_cells_from_synthesis {kept}",
            f"synthesis_cells_removed {synthesis - kept}", f"added_cells {len(added)}",
            f"net_added_cells {len(function) - synthesis}",
            f"synthesis_cells_scan_swapped {resized['scan']}",
            f"synthesis_cells_swapped_function {resized['function']}",
            f"synthesis_cells_resized {resized['drive']}",
            f"synthesis_cells_swapped_flavour {resized['flavour']}"]
    causes = collections.defaultdict(collections.Counter)
    cause_power = collections.defaultdict(float)
    for cell in added:
        cause = added_cause(cell)
        causes[cause][cell.stage] += 1
        cause_power[cause] += power[cell.name][3] if power else 0.0
    out += [f"added_{key(cause)} {sum(causes[cause].values())}" for cause in CAUSES if cause in causes]
    first_here = collections.Counter(cell.stage for cell in function)
    out += ["", table(["stage", "function cells", "first here, routed"],
                      [[name, count, first_here[name]] for name, count in layout.stages])]
    columns = [name for name, _ in layout.stages if any(counts[name] for counts in causes.values())]
    rows = []
    for cause in [cause for cause in CAUSES if cause in causes]:
        rows.append([cause] + [causes[cause][column] or "" for column in columns]
                    + [sum(causes[cause].values())] + ([mw(cause_power[cause])] if power else []))
    rows.append(["total"] + [sum(causes[cause][column] for cause in causes) or "" for column in columns]
                + [len(added)] + ([mw(sum(cause_power.values()))] if power else []))
    out += ["", table(["added cells by cause"] + columns + ["total"] + (["mW"] if power else []), rows)]
    return out


def clock_of(net, drivers, layout, gates):
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        cell = layout.cells[drivers[net]]
        if GATE.match(cell.master):
            gates.add(cell.name)
            return cell.name
        if not REPEATER.match(cell.master) or len(cell.inputs) != 1:
            return None
        net = next(iter(cell.inputs.values()))
    return None


def output_pin(cell):
    for pin in ("Q", "QN"):
        if pin in cell.outputs:
            return pin
    raise SplitError(f"{cell.name}: register with no Q or QN output")


def register_group(name):
    base = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]", "", re.sub(r"\[\d+\]\.", "[*].", base))


def split_gating(layout, power, classes, units, drivers, activity, clock_hz, top):
    clock_cells = {name for name, group in classes.items() if group == "clock network"}
    # clock tree power shared among the register clock pins below each buffer
    below = {}
    sinks = collections.defaultdict(list)
    for cell in layout.cells.values():
        if cell.kind == "cell" and "CLK" in cell.inputs and cell.inputs["CLK"] in drivers:
            sinks[drivers[cell.inputs["CLK"]]].append(cell.name)

    def registers_below(name, trail=()):
        if name in below:
            return below[name]
        found = []
        for sink in sinks.get(name, []):
            if classes[sink] == "registers":
                found.append(sink)
        cell = layout.cells[name]
        for net in cell.outputs.values():
            for load in loads_of.get(net, []):
                if load in clock_tree and load not in trail:
                    found += registers_below(load, trail + (name,))
        below[name] = found
        return found

    loads_of = collections.defaultdict(list)
    clock_tree = clock_cells | {name for name, group in classes.items() if group == "clock gates"}
    for cell in layout.cells.values():
        if cell.kind != "cell":
            continue
        for net in cell.inputs.values():
            loads_of[net].append(cell.name)
    share = collections.defaultdict(float)
    leaf_share = {}
    for name in clock_cells:
        registers = registers_below(name)
        for register in registers:
            share[register] += power[name][3] / len(registers)
        leaves = [sink for sink in sinks.get(name, []) if classes[sink] == "registers"]
        for register in leaves:
            leaf_share[register] = power[name][3] / len(leaves)

    groups = collections.defaultdict(lambda: {"count": 0, "holding": 0.0, "gated": 0, "clock": 0.0,
                                              "internal": 0.0, "pin": 0.0, "saving": 0.0})
    gates = set()
    missing = []
    for name, group in classes.items():
        if group != "registers":
            continue
        cell = layout.cells[name]
        pin = output_pin(cell)
        toggles = activity.get(f"{name}.{pin}")
        clocked = activity.get(f"{name}.CLK")
        if toggles is None or clocked is None:
            missing.append(f"{name}.{pin if toggles is None else 'CLK'}")
            continue
        per_cycle = toggles.rate / clock_hz
        clock_cycles = min(1.0, clocked.rate / (2 * clock_hz))
        holding = max(0.0, 1.0 - per_cycle)
        idle = max(0.0, 1.0 - per_cycle / clock_cycles) if clock_cycles > 0 else 0.0
        clock_power = power[name][0] + share[name]
        pin_power = power[name][0] + leaf_share.get(name, 0.0)
        gate = clock_of(cell.inputs.get("CLK"), drivers, layout, gates)
        entry = groups[(units[name][1], register_group(name))]
        entry["count"] += 1
        entry["holding"] += holding
        entry["gated"] += gate is not None
        entry["clock"] += clock_power
        entry["internal"] += power[name][0]
        entry["pin"] += pin_power
        entry["saving"] += idle * pin_power
    if missing:
        raise SplitError(f"{len(missing)} register pins have no activity, {missing[0]} first")

    merged = collections.defaultdict(lambda: {"count": 0, "holding": 0.0, "gated": 0, "clock": 0.0,
                                              "internal": 0.0, "pin": 0.0, "saving": 0.0})
    for (unit, name), entry in groups.items():
        merged_unit = "engines" if unit.startswith("engine ") else unit
        for field, value in entry.items():
            merged[(merged_unit, name)][field] += value

    out = []
    registers = sum(entry["count"] for entry in groups.values())
    ungated = sum(entry["count"] - entry["gated"] for entry in groups.values())
    out += [f"registers {registers}", f"registers_behind_clock_gates {registers - ungated}",
            f"register_clock_power_mw {mw(sum(entry['clock'] for entry in groups.values()))}",
            f"gating_saving_all_mw {mw(sum(entry['saving'] for entry in groups.values()))}",
            f"gating_saving_ungated_mw {mw(sum(entry['saving'] for entry in groups.values() if not entry['gated']))}"]
    for title, source in (("gating candidates by unit and register", groups),
                          ("gating candidates, engines merged", merged)):
        ranked = sorted(source.items(), key=lambda item: (-item[1]["saving"], item[0]))
        rows = []
        for (unit, name), entry in ranked[:top]:
            count = entry["count"]
            gated = "yes" if entry["gated"] == count else ("no" if not entry["gated"] else f"{entry['gated']}/{count}")
            rows.append([name, unit, count, f"{entry['holding'] / count:.3f}", gated, mw(entry["internal"]),
                         mw(entry["pin"]), mw(entry["clock"]), mw(entry["saving"])])
        out += ["", table([title, "unit", "count", "holding", "gated", "flop int. mW", "clock pin mW", "clock mW",
                           "saving mW"], rows)]
    return out


def split_clock_tree(layout, power, classes, drivers, total):
    clock_cells = sorted(name for name, group in classes.items() if group == "clock network")
    gates = sorted(name for name, group in classes.items() if group == "clock gates")
    by_master = collections.defaultdict(lambda: [0, 0.0])
    by_level = collections.defaultdict(lambda: [0, 0, 0.0])
    fanout = {}
    by_leaf = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for cell in layout.cells.values():
        if cell.kind in ("cell", "spare") and "CLK" in cell.inputs:
            loads[cell.inputs["CLK"]].append(cell.name)
    for name in clock_cells:
        cell = layout.cells[name]
        by_master[cell.master][0] += 1
        by_master[cell.master][1] += power[name][3]
        level = layout.clock_cells.get(name, 0)
        by_level[level][0] += 1
        by_level[level][2] += power[name][3]
        registers = [load for net in cell.outputs.values() for load in loads[net]]
        if registers:
            by_level[level][1] += 1
            fanout[name] = len(registers)
            gated = clock_of(next(iter(cell.inputs.values()), None), drivers, layout, set())
            by_leaf["behind clock gates" if gated else "from the clock port"].append(len(registers))
    clock_power = sum(power[name][3] for name in clock_cells)
    gate_power = sum(power[name][3] for name in gates)
    wires = collections.defaultdict(float)
    leaf_wires = collections.defaultdict(float)
    leaf_nets = {net for name in fanout for net in layout.cells[name].outputs.values()}
    for net, (_, net_lengths) in layout.clock_nets.items():
        for layer, value in net_lengths.items():
            wires[layer] += value
            if net in leaf_nets:
                leaf_wires[layer] += value
    counts = sorted(fanout.values())
    out = [f"clock_buffers {len(clock_cells)}", f"clock_gates {len(gates)}",
           f"clock_levels {max(layout.clock_cells.values())}",
           f"clock_network_mw {mw(clock_power)}", f"clock_gates_mw {mw(gate_power)}",
           f"clock_share_pct {100.0 * (clock_power + gate_power) / total[3]:.1f}",
           f"clock_leaf_drivers {len(counts)}"]
    if counts:
        out += [f"clock_leaf_fanout_min {counts[0]}", f"clock_leaf_fanout_max {counts[-1]}",
                f"clock_leaf_fanout_mean {sum(counts) / len(counts):.1f}"]
    out.append(f"clock_wire_um {sum(wires.values()):.1f}")
    rows = [[master, count, mw(value)] for master, (count, value) in
            sorted(by_master.items(), key=lambda item: (-item[1][0], item[0]))]
    out += ["", table(["clock buffers by master", "cells", "mW"], rows)]
    rows = [[level, count, leaves or "", mw(value)] for level, (count, leaves, value) in sorted(by_level.items())]
    out += ["", table(["clock level", "buffers", "driving clock pins", "mW"], rows)]
    rows = [[group, len(values), sum(values), min(values), f"{sum(values) / len(values):.1f}", max(values)]
            for group, values in sorted(by_leaf.items())]
    out += ["", table(["leaf drivers", "drivers", "clock pins", "min", "mean", "max"], rows)]
    histogram = collections.Counter((count - 1) // 10 for count in counts)
    rows = [[f"{bucket * 10 + 1}-{bucket * 10 + 10}", histogram[bucket]] for bucket in sorted(histogram)]
    out += ["", table(["leaf fanout, clock pins", "drivers"], rows)]
    all_wire = sum(layout.wire.values())
    rows = [[layer, f"{wires[layer]:.1f}", f"{leaf_wires[layer]:.1f}", f"{layout.wire.get(layer, 0.0):.1f}",
             f"{100.0 * wires[layer] / layout.wire[layer]:.1f}" if layout.wire.get(layer) else ""]
            for layer in sorted(set(wires) | set(layout.wire))]
    rows.append(["total", f"{sum(wires.values()):.1f}", f"{sum(leaf_wires.values()):.1f}", f"{all_wire:.1f}",
                 f"{100.0 * sum(wires.values()) / all_wire:.1f}" if all_wire else ""])
    out += ["", table(["um of wire", "clock", "clock leaf nets", "all nets", "% clock"], rows)]
    return out


def main(argv=None):
    parser = argparse.ArgumentParser(description="Split the tile's cells and power by class, unit, drive, "
                                                 "flavour and cause, with clock gating candidates.")
    parser.add_argument("cells", help="per-instance file of scripts/tile_cell_split.tcl")
    parser.add_argument("synthesis", help="synthesis summary of the tile")
    parser.add_argument("power", help="sign-off's power table of every instance")
    parser.add_argument("activity", help="sign-off's activity annotation")
    parser.add_argument("--report", help="sign-off report whose power_mw the classes must add up to")
    parser.add_argument("--clock-hz", type=float, default=1.08e9)
    parser.add_argument("--top", type=int, default=20, help="gating groups listed")
    args = parser.parse_args(argv)
    try:
        layout = read_layout(args.cells)
        synthesis = read_synthesis(args.synthesis)
        power = read_power(args.power, layout)
        activity = read_activity(args.activity)
        report_mw = read_report(args.report) if args.report else None
        classes, total, lines = split_classes(layout, power, report_mw)
        units, how, drivers = attribute_units(layout, classes)
        lines += [""] + split_units(layout, power, classes, units, how, total)
        lines += [""] + split_drive(layout, power, classes, total)
        lines += [""] + split_added(layout, power, synthesis)
        lines += [""] + split_gating(layout, power, classes, units, drivers, activity, args.clock_hz, args.top)
        lines += [""] + split_clock_tree(layout, power, classes, drivers, total)
    except (SplitError, OSError) as error:
        print(f"tile split: {error}", file=sys.stderr)
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
