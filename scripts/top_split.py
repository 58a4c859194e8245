#!/usr/bin/env python3
import argparse
import collections
import math
import re
import sys

HOLD_STAGES = ("post_cts", "global_route", "eco")
REPAIR_COLUMNS = ("placement", "placed", "post_cts", "global_route", "setup")
REGISTER = re.compile(r"(DFF|SDF|DHL|DLL|ASYNC)")
TIE = re.compile(r"TIE(HI|LO)")
POWER_COLUMNS = ("internal_w", "switching_w", "leakage_w", "total_w")
CAUSES = ("clock trunk to tile pins", "column clock tree, clk", "column clock tree, behind clock gates",
          "column clock tree, reg_clk", "clock delay buffers", "timing-driven placement", "scan repeaters",
          "test signal buffers", "port buffers", "tie cells", "design repair", "setup repair", "hold buffers")
POWER_CLASSES = ("clock network", "registers", "combinational logic", "hold buffers", "repair buffers",
                 "port buffers", "scan repeaters", "spare cells", "tie, fill and tap")


class SplitError(Exception):
    pass


Cell = collections.namedtuple("Cell", "name master kind stage root sinks")


def read_cells(path):
    stages = []
    cells = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) == 3 and fields[0] == "stage" and fields[2].isdigit():
                stages.append((fields[1], int(fields[2])))
            elif len(fields) == 7 and fields[0] == "inst" and fields[3] in ("cell", "spare", "tile", "fill", "tap"):
                root = None if fields[5] == "-" else fields[5]
                sinks = [] if fields[6] == "-" else fields[6].split(",")
                cells.append(Cell(fields[1], fields[2], fields[3], fields[4], root, sinks))
            else:
                raise SplitError(f"{path}:{number}: unread line '{line.rstrip()[:120]}'")
    if not stages or not cells:
        raise SplitError(f"{path}: no stages or no instances")
    names = [name for name, _ in stages]
    for cell in cells:
        if cell.stage not in names:
            raise SplitError(f"{path}: {cell.name} first appears in {cell.stage}, which is no stage of the file")
    return stages, cells


def read_synthesis(path):
    with open(path) as handle:
        for line in handle:
            match = re.fullmatch(r"cells (\d+)", line.strip())
            if match:
                return int(match.group(1))
    raise SplitError(f"{path}: no cells line")


def instance(pin):
    return pin.rsplit("/", 1)[0]


def pin_name(pin):
    return re.sub(r"\[\d+\]$", "", pin.rsplit("/", 1)[1])


def module(pin):
    match = re.match(r"(u_\w+?)\.", instance(pin))
    return match.group(1) if match else None


# cause of an added cell, from its name, master and first stage
def added_class(cell):
    name = cell.name
    if name.startswith("tile_clock_"):
        return "clock trunk to tile pins"
    if name.startswith("clock_delay_") or name.startswith("column_clock_delay_"):
        return "clock delay buffers"
    if re.match(r"clk(buf|load)", name):
        if cell.root and cell.root.startswith("PORT/"):
            return "column clock tree, " + cell.root[5:]
        return "column clock tree, behind clock gates"
    if re.fullmatch(r"hold\d+", name):
        return "hold buffers"
    if re.fullmatch(r"(input|output)\d+", name):
        return "port buffers"
    if re.fullmatch(r"u_tile_\d+_scan_(in|out)_\d+_(strip|column)\d+", name) or name.startswith("scan_out_buffer"):
        return "scan repeaters"
    if re.fullmatch(r"scan_(en|mode)_(port_buffer|strip|column)\d+", name):
        return "test signal buffers"
    if TIE.match(cell.master):
        return "tie cells"
    if re.fullmatch(r"rebuffer\d+", name) and cell.stage == "global_place":
        return "timing-driven placement"
    if re.fullmatch(r"(load_slew|max_length|max_cap|wire)\d+", name):
        return "design repair"
    if re.fullmatch(r"(rebuffer|split|remap|clone)\d+", name):
        return "setup repair"
    raise SplitError(f"{name} ({cell.master}, first in {cell.stage}) is an added cell of no known cause")


def hold_group(cell, spares):
    root = cell.root or ""
    scan = [pin for pin in cell.sinks if pin_name(pin) == "SI"]
    if scan:
        return "scan SI, spare flip-flops" if all(instance(pin) in spares for pin in scan) else "scan SI"
    if root.startswith("PORT/seg_") or any(pin.startswith("u_seg_ingress.port_") for pin in cell.sinks):
        return "segment inputs"
    if root.startswith("PORT/reg_") or any(pin.startswith("u_reg_port.") for pin in cell.sinks):
        return "register port"
    if root.startswith("u_tile_") or any(pin.startswith("u_tile_") for pin in cell.sinks):
        return "tile boundary"
    modules = collections.Counter(module(pin) for pin in cell.sinks if module(pin))
    if modules:
        return "top logic, " + modules.most_common(1)[0][0]
    if module(root):
        return "top logic, " + module(root)
    if cell.sinks:
        return "top logic, gates of no module"
    raise SplitError(f"{cell.name}: hold buffer with no sinks")


def net_group(cell):
    root = cell.root or ""
    if re.match(r"PORT/scan_(en|mode)", root):
        return root[5:].split("[")[0] + " tree"
    if (root.startswith("u_tile_") and pin_name(root) == "scan_out") or \
            any(pin.startswith("u_tile_") and pin_name(pin) == "scan_in" for pin in cell.sinks):
        return "strip, tile scan wires"
    if root.startswith("u_tile_"):
        return "from tiles, " + pin_name(root)
    tile_pins = collections.Counter(pin_name(pin) for pin in cell.sinks if pin.startswith("u_tile_"))
    if tile_pins:
        return "to tiles, " + tile_pins.most_common(1)[0][0]
    if root.startswith("PORT/"):
        return "from ports, " + re.sub(r"\[\d+\]$", "", root[5:])
    ports = [pin for pin in cell.sinks if pin.startswith("PORT/")]
    if ports:
        return "to ports, " + re.sub(r"\[\d+\]$", "", ports[0][5:])
    if module(root):
        return "column logic, " + module(root)
    modules = collections.Counter(module(pin) for pin in cell.sinks if module(pin))
    if modules:
        return "column logic, " + modules.most_common(1)[0][0]
    if cell.sinks or root:
        return "column logic, gates of no module"
    raise SplitError(f"{cell.name}: repair cell with neither driver nor sinks")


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


def count_table(counts, columns, heading, order=()):
    rows = []
    ranked = sorted(counts, key=lambda group: (group not in order, order.index(group) if group in order else 0,
                                               -sum(counts[group].values()), group))
    for group in ranked:
        rows.append([group] + [counts[group][column] or "" for column in columns] + [sum(counts[group].values())])
    rows.append(["total"] + [sum(counts[group][column] for group in counts) or "" for column in columns]
                + [sum(sum(row.values()) for row in counts.values())])
    return table([heading] + list(columns) + ["total"], rows)


def split_cells(stages, cells, synthesis):
    out = []
    function = [cell for cell in cells if cell.kind == "cell"]
    start = stages[0][0]
    added = [cell for cell in function if cell.stage != start]
    spares = {cell.name for cell in cells if cell.kind == "spare"}
    out.append(f"function_cells_synthesis {synthesis}")
    out.append(f"function_cells_{start} {stages[0][1]}")
    out.append(f"function_cells_routed {len(function)}")
    out.append(f"function_cells_from_synthesis {len(function) - len(added)}")
    out.append(f"added_cells {len(added)}")
    if stages[-1][1] != len(function):
        raise SplitError(f"the last stage counts {stages[-1][1]} function cells, its instances {len(function)}")

    classes = collections.defaultdict(collections.Counter)
    for cell in added:
        classes[added_class(cell)][cell.stage] += 1
    for name in [name for name in CAUSES if name in classes] + sorted(set(classes) - set(CAUSES)):
        out.append(f"added_{key(name)} {sum(classes[name].values())}")
    unloaded = collections.Counter(added_class(cell) for cell in added if not cell.sinks)
    out.append(f"added_without_load {sum(unloaded.values())}")
    out += [f"added_without_load_{key(name)} {count}" for name, count in unloaded.most_common()]
    kept = collections.Counter(cell.stage for cell in function)
    out.append("")
    out.append(table(["stage", "function cells", "first here, routed"],
                     [[name, count, kept[name]] for name, count in stages]))
    out.append("")
    columns = [name for name, _ in stages if any(counts[name] for counts in classes.values())]
    out.append(count_table(classes, columns, "added cells by cause", CAUSES))

    holds = collections.defaultdict(collections.Counter)
    repairs = collections.defaultdict(collections.Counter)
    for cell in added:
        cause = added_class(cell)
        if cause == "hold buffers":
            holds[hold_group(cell, spares)][cell.stage] += 1
        elif cause == "timing-driven placement":
            repairs[net_group(cell)]["placement"] += 1
        elif cause == "design repair":
            repairs[net_group(cell)][cell.stage] += 1
        elif cause == "setup repair":
            repairs[net_group(cell)]["setup"] += 1
    if holds:
        out.append("")
        out.append(count_table(holds, [stage for stage in HOLD_STAGES if any(c[stage] for c in holds.values())],
                               "hold buffers by endpoint"))
    if repairs:
        out.append("")
        out.append("placement is timing-driven global placement, setup is setup repair, each stage its design repair")
        out.append(count_table(repairs, [column for column in REPAIR_COLUMNS
                                         if any(c[column] for c in repairs.values())], "repair by net"))
    eco = collections.Counter(added_class(cell) for cell in added if cell.stage == "eco")
    out.append("")
    out.append(f"eco_added {sum(eco.values())}")
    out += [f"eco_added_{key(name)} {count}" for name, count in eco.most_common()]
    return out


def power_class(cell, start):
    if cell.kind == "spare":
        return "spare cells"
    if cell.kind != "cell":
        return "tie, fill and tap"
    if cell.stage == start:
        if cell.master.startswith("ICG"):
            return "clock network"
        if REGISTER.match(cell.master):
            return "registers"
        if TIE.match(cell.master):
            return "tie, fill and tap"
        return "combinational logic"
    cause = added_class(cell)
    if "clock" in cause:
        return "clock network"
    if cause in ("hold buffers", "port buffers", "scan repeaters"):
        return cause
    if cause == "test signal buffers":
        return "scan repeaters"
    if cause == "tie cells":
        return "tie, fill and tap"
    return "repair buffers"


def power_table(heading, groups, sums, counts, total):
    rows = []
    for group in groups:
        values = sums[group]
        share = 100.0 * values[3] / total[3] if total[3] else 0.0
        rows.append([group, counts[group]] + [f"{value * 1e3:.4f}" for value in values] + [f"{share:.1f}"])
    if heading == "top's own power":
        rows.append(["total", sum(counts.values())] + [f"{value * 1e3:.4f}" for value in total] + ["100.0"])
    return table(["mW, " + heading, "instances", "internal", "switching", "leakage", "total", "% of top"], rows)


def split_power(path, stages, cells):
    by_name = {}
    for cell in cells:
        plain = cell.name.replace("\\", "")
        if plain in by_name:
            raise SplitError(f"{cell.name} and {by_name[plain].name} are one instance in the power table")
        by_name[plain] = cell
    start = stages[0][0]
    sums = {name: collections.defaultdict(lambda: [0.0] * 4) for name in ("class", "cause", "net")}
    counts = {name: collections.Counter() for name in sums}
    table_sum = [0.0] * 4
    tiles = 0
    seen = set()
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell"] + list(POWER_COLUMNS):
            raise SplitError(f"{path}: unread header '{' '.join(header)}'")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                name, master = fields[:2]
                values = [float(value) for value in fields[2:]]
            except ValueError:
                values = []
            if len(fields) != 6 or len(values) != 4 or not all(math.isfinite(value) for value in values):
                raise SplitError(f"{path}:{number}: unread line '{line.rstrip()[:120]}'")
            if not math.isclose(values[3], sum(values[:3]), rel_tol=1e-6, abs_tol=1e-15):
                raise SplitError(f"{path}:{number}: total of {name} is not the sum of its parts")
            cell = by_name.get(name)
            if cell is None:
                raise SplitError(f"{path}:{number}: {name} is no instance of the layout")
            if cell.master != master:
                raise SplitError(f"{path}:{number}: {name} is {master} here, {cell.master} in the layout")
            if name in seen:
                raise SplitError(f"{path}:{number}: {name} is given twice")
            seen.add(name)
            if cell.kind == "tile":
                tiles += 1
                continue
            groups = {"class": power_class(cell, start)}
            if cell.kind == "cell" and cell.stage != start:
                groups["cause"] = added_class(cell)
                if groups["cause"] in ("timing-driven placement", "design repair", "setup repair"):
                    groups["net"] = net_group(cell)
            for name, group in groups.items():
                counts[name][group] += 1
                for index, value in enumerate(values):
                    sums[name][group][index] += value
            for index, value in enumerate(values):
                table_sum[index] += value
    missing = [name for name in by_name if name not in seen]
    if missing:
        raise SplitError(f"{path}: {len(missing)} instances of the layout have no power, {missing[0]} first")

    # the classes must account for the whole table, tiles apart
    classes = sums["class"]
    total = [sum(classes[group][index] for group in classes) for index in range(4)]
    for index, column in enumerate(POWER_COLUMNS):
        if not math.isclose(total[index], table_sum[index], rel_tol=1e-9, abs_tol=1e-15):
            raise SplitError(f"the classes' {column} adds up to {total[index]}, the table's to {table_sum[index]}")
    if not math.isclose(total[3], sum(total[:3]), rel_tol=1e-6, abs_tol=1e-15):
        raise SplitError("the classes' internal, switching and leakage power do not add up to their total")

    out = [f"power_tiles_excluded {tiles}", f"power_top_mw {total[3] * 1e3:.4f}",
           f"power_top_leakage_mw {total[2] * 1e3:.4f}"]
    out += [f"power_{key(group)}_mw {classes[group][3] * 1e3:.4f}" for group in POWER_CLASSES]
    out += ["", power_table("top's own power", POWER_CLASSES, classes, counts["class"], total)]
    causes = [cause for cause in CAUSES if cause in sums["cause"]] + sorted(set(sums["cause"]) - set(CAUSES))
    out += ["", power_table("added cells by cause", causes, sums["cause"], counts["cause"], total)]
    nets = sorted(sums["net"], key=lambda group: -sums["net"][group][3])
    out += ["", power_table("repair by net", nets, sums["net"], counts["net"], total)]
    return out


def main(argv=None):
    parser = argparse.ArgumentParser(description="Split the top's added cells by cause and its own power by class.")
    parser.add_argument("cells", help="per-instance file of scripts/top_cell_split.tcl")
    parser.add_argument("synthesis", help="synthesis summary of the top")
    parser.add_argument("--power", metavar="TSV", help="sign-off's power table of every instance")
    args = parser.parse_args(argv)
    try:
        stages, cells = read_cells(args.cells)
        lines = split_cells(stages, cells, read_synthesis(args.synthesis))
        if args.power:
            lines += [""] + split_power(args.power, stages, cells)
    except (SplitError, OSError) as error:
        print(f"top split: {error}", file=sys.stderr)
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
