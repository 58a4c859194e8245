#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import re
import struct
import sys
import tomllib
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ir_sum  # noqa: E402

RAILS = ("VDD", "VSS")
LEVELS = ("polecat_tile", "polecat_mtp")
TOP = "polecat_mtp"
CORNERS = (("SS", "ss"), ("TT", "tt"), ("FF", "ff"))
RESET_PORTS = ("rst_n", "reg_rst_n")


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def read_toml(path):
    try:
        return tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: {error}")


def need(value, what):
    if value is None:
        raise InputError(what)
    return value


def match(pattern, text, what, flags=0):
    found = re.search(pattern, text, flags)
    if not found:
        raise InputError(what)
    return found


def check_item(report, path, check, name):
    section = report.get("checks", {}).get(check)
    if not isinstance(section, dict) or section.get("status") != "pass":
        raise InputError(f"{path}: the {check} check has not passed")
    for item in section.get("items", []):
        if item.get("name") == name:
            return item["text"]
    raise InputError(f"{path}: the {check} check has no item {name}")


def check_notes(report, path, check):
    notes = report["checks"][check].get("notes")
    if not isinstance(notes, list):
        raise InputError(f"{path}: the {check} check has no notes")
    return notes


def ranges(bits):
    bits = sorted(bits)
    parts = []
    start = previous = bits[0]
    for bit in bits[1:] + [None]:
        if bit is not None and bit == previous + 1:
            previous = bit
            continue
        parts.append(f"{previous}:{start}" if previous != start else f"{start}")
        if bit is not None:
            start = previous = bit
    return ", ".join(reversed(parts))


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        if len(row) != len(header):
            raise InputError(f"table row {row} has {len(row)} cells for {len(header)} columns")
        for index, cell in enumerate(row):
            cell = str(cell)
            lines.append(("   * - " if index == 0 else "     - ") + cell if cell else ("   * -" if index == 0 else "     -"))
    return "\n".join(lines) + "\n"


def literal(name):
    return f"``{name}``"


# signoff reports

def power_figures(build, root, level):
    path = os.path.join(build, "signoff", level, "report.json")
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: {error}")
    total = check_item(report, path, "power", "total")
    power = match(r"^([0-9.]+) mW on the run (\S+), mode (\w+), corner (\w+)$", total,
                  f"{path}: unread power total '{total}'")
    window = None
    for note in check_notes(report, path, "power"):
        found = re.fullmatch(r"activity is counted from ([0-9.]+) to ([0-9.]+) ns of the run's ([0-9.]+)", note)
        if found:
            window = found.groups()
    need(window, f"{path}: the power check gives no activity window")
    macro = report["checks"]["power"].get("figures", {}).get("macro_power_mw", {}).get("value")
    need(macro, f"{path}: the power check has no macro_power_mw figure")

    config = read_toml(os.path.join(root, "signoff", f"{level}.toml"))
    settings = need(config.get("power"), f"signoff/{level}.toml has no [power] section")
    markers = (need(settings.get("from_ns"), f"signoff/{level}.toml: [power] has no from_ns"),
               need(settings.get("to_ns"), f"signoff/{level}.toml: [power] has no to_ns"))

    rails = {}
    drops = ir_sum.rail_drops(path)
    for rail in RAILS:
        text = check_item(report, path, "ir", f"drop/{rail}")
        found = match(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)$", text,
                      f"{path}: unread drop item '{text}'")
        # the report rounds the drop in mV, so it is compared to half a unit of its last digit
        digits = found.group(3).partition(".")[2]
        rails[rail] = {"pct": drops[rail], "limit": float(found.group(2)), "mv": float(found.group(3)),
                       "mv_rounding": 0.5 * 10 ** -len(digits), "instance": found.group(4)}
    feeds = {}
    for note in check_notes(report, path, "ir"):
        for rail, count, how in re.findall(r"(VDD|VSS) (?:over its|at the) (\d+) (pin shapes on \w+|points of power\.sources)", note):
            feeds[rail] = (int(count), how)
    for rail in RAILS:
        need(feeds.get(rail), f"{path}: the ir check does not say where {rail} is fed")
    return {"mw": float(power.group(1)), "run": power.group(2), "mode": power.group(3), "corner": power.group(4),
            "window": window, "markers": markers, "macro_mw": macro, "rails": rails, "feeds": feeds}


def supply_voltage(path):
    text = read_text(path)
    found = match(r"^Supply voltage\s*:\s*([-0-9.eE+]+) V$", text, f"{path}: no supply voltage line", re.M)
    return float(found.group(1))


def voltages(path, supply):
    points = []
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
                raise InputError(f"{path}: unexpected header {header}")
            for number, row in enumerate(reader, start=2):
                if len(row) != 6:
                    raise InputError(f"{path}: line {number} has {len(row)} fields")
                try:
                    x, y, volts = float(row[3]), float(row[4]), float(row[5])
                    if not all(math.isfinite(value) for value in (x, y, volts)):
                        raise ValueError
                except ValueError:
                    raise InputError(f"{path}: line {number} is not numeric: {','.join(row)}")
                points.append((abs(volts - supply) * 1000.0, x, y, row[2], row[0]))
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    if not points:
        raise InputError(f"{path} holds no node")
    return points


def lef_macro(path):
    text = read_text(path)
    size = match(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", text, f"{path}: no SIZE", re.M)
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
        use = match(r"USE (\w+) ;", body, f"{path}: pin {name} has no USE").group(1)
        direction = match(r"DIRECTION (\w+) ;", body, f"{path}: pin {name} has no DIRECTION").group(1)
        shapes = []
        layer = None
        for line in body.splitlines():
            line = line.strip()
            if line.startswith("LAYER "):
                layer = line.split()[1]
            elif line.startswith("RECT "):
                values = line.rstrip(" ;").split()[1:]
                if len(values) != 4 or layer is None:
                    raise InputError(f"{path}: unread shape '{line}' of pin {name}")
                shapes.append((layer, *[float(value) for value in values]))
        if not shapes:
            raise InputError(f"{path}: pin {name} has no shape")
        pins[name] = {"use": use, "direction": direction, "shapes": shapes}
    if not pins:
        raise InputError(f"{path} holds no pin")
    return float(size.group(1)), float(size.group(2)), pins


# power section

def power_section(build, root, run):
    levels = {level: power_figures(build, root, level) for level in LEVELS}
    top = levels[TOP]
    tile_mw, tiles = ir_sum.tile_draw(os.path.join(build, "signoff", "polecat_tile", "report.json"),
                                      os.path.join(build, "signoff", TOP, "report.json"))

    worst = {}
    maps = {}
    for level in LEVELS:
        maps[level] = {}
        for rail in RAILS:
            folder = os.path.join(build, "signoff", level, "ir")
            supply = supply_voltage(os.path.join(folder, f"{rail}.log"))
            points = voltages(os.path.join(folder, f"{rail}.voltage.csv"), supply)
            maps[level][rail] = points
            worst[level, rail] = max(points)
            reported = levels[level]["rails"][rail]["mv"]
            if abs(worst[level, rail][0] - reported) > levels[level]["rails"][rail]["mv_rounding"] + 0.001:
                raise InputError(f"{level} {rail}: the worst node of voltage.csv drops {worst[level, rail][0]:.3f} mV, "
                                 f"the report {reported} mV")

    rows = []
    for level in LEVELS:
        figures = levels[level]
        for rail in RAILS:
            drop = figures["rails"][rail]
            node = worst[level, rail]
            estimate = " (estimate)" if level == TOP else ""
            count, how = figures["feeds"][rail]
            feed = f"{count} bump feed points on M9" if "sources" in how else f"{count} {how}"
            rows.append([literal(level), rail, f"{figures['mw']:.2f}{estimate}",
                         f"{node[0]:.2f} mV, {drop['pct']:.3f}%{estimate}",
                         f"{drop['pct'] * ir_sum.POWER_SCALE:.3f}%",
                         f"{drop['limit']:g}%",
                         f"({node[1]:.3f}, {node[2]:.3f}) on {node[3]}, {literal(node[4])}", feed])
    first = levels[LEVELS[0]]
    for level in LEVELS[1:]:
        if levels[level]["window"] != first["window"] or levels[level]["markers"] != first["markers"]:
            raise InputError(f"{level} takes its power over another window than {LEVELS[0]}")
    start, end, length = first["window"]
    text = [f".. generated by scripts/integration_tables.py from the {run}; do not edit", ""]
    text.append(f"Both levels take their power on the run {first['run']} in mode {first['mode']} at {first['corner']}, "
                f"from the {first['markers'][0]} marker to the {first['markers'][1]} marker, "
                f"which is {start} to {end} ns of the {length} ns run.")
    text.append(f"The top's figures are estimates, because its analysis draws each of its {tiles} tiles as one load "
                f"at the {tile_mw:.2f} mW of the tile's own run in the same build, {top['macro_mw']:.2f} mW in all.")
    text.append(f"Static drop scales with current, so the column at {ir_sum.POWER_SCALE:g} times the power "
                f"is the drop multiplied by {ir_sum.POWER_SCALE:g}.")
    text.append("For VSS the worst node is the one with the highest voltage.")
    text.append("")
    text.append(table(["Level", "Rail", "Power (mW)", "Static drop", f"At {ir_sum.POWER_SCALE:g} x power",
                       "Limit at workload power", "Worst node (x, y in um), layer, instance", "Fed at"], rows))
    sum_rows = []
    for rail in RAILS:
        tile = levels["polecat_tile"]["rails"][rail]["pct"]
        block = top["rails"][rail]["pct"]
        total = ir_sum.POWER_SCALE * (tile + block)
        sum_rows.append([rail, f"{tile:.3f}%", f"{block:.3f}%", f"{total:.3f}%", f"{ir_sum.LIMIT_PCT:g}%",
                         "met" if total <= ir_sum.LIMIT_PCT else "exceeded"])
    text.append("The drops of the two levels add, as the tile's grid hangs under the top's.")
    text.append("")
    text.append(table(["Rail", "Tile", "Top", f"Sum at {ir_sum.POWER_SCALE:g} x power", "Limit", "Result"], sum_rows))
    return "\n".join(text), maps, top


# drop maps

FONT = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", "-": "00000 00000 00000 11111 00000 00000 00000",
    " ": "00000 00000 00000 00000 00000 00000 00000", "_": "00000 00000 00000 00000 00000 00000 11111",
    "(": "00010 00100 01000 01000 01000 00100 00010", ")": "01000 00100 00010 00010 00010 00100 01000",
    ",": "00000 00000 00000 00000 01100 00100 01000",
    "a": "00000 00000 01110 00001 01111 10001 01111", "c": "00000 00000 01110 10000 10000 10001 01110",
    "d": "00001 00001 01101 10011 10001 10001 01111", "e": "00000 00000 01110 10001 11111 10000 01110",
    "i": "00100 00000 01100 00100 00100 00100 01110", "l": "01100 00100 00100 00100 00100 00100 01110",
    "m": "00000 00000 11010 10101 10101 10001 10001", "o": "00000 00000 01110 10001 10001 10001 01110",
    "p": "00000 00000 11110 10001 11110 10000 10000", "r": "00000 00000 10110 11001 10000 10000 10000",
    "t": "01000 01000 11100 01000 01000 01001 00110", "u": "00000 00000 10001 10001 10001 10011 01101",
    "x": "00000 00000 10001 01010 00100 01010 10001", "y": "00000 00000 10001 10001 01111 00001 01110",
    "D": "11100 10010 10001 10001 10001 10010 11100", "S": "01111 10000 10000 01110 00001 00001 11110",
    "V": "10001 10001 10001 10001 10001 01010 00100",
}
COLOURS = ((0.0, (48, 18, 59)), (0.25, (40, 120, 240)), (0.5, (30, 200, 160)), (0.75, (240, 200, 40)),
           (1.0, (200, 30, 20)))


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(COLOURS, COLOURS[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(int(round(a + (b - a) * weight)) for a, b in zip(low_rgb, high_rgb))
    return COLOURS[-1][1]


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(b"\xff" * (width * height * 3))

    def fill(self, x0, y0, x1, y1, rgb):
        x0, x1 = max(0, x0), min(self.width, x1)
        for y in range(max(0, y0), min(self.height, y1)):
            start = (y * self.width + x0) * 3
            self.pixels[start:start + (x1 - x0) * 3] = bytes(rgb) * (x1 - x0)

    def text(self, x, y, string, scale=2, anchor="left"):
        width = len(string) * 6 * scale - scale
        if anchor == "centre":
            x -= width // 2
        elif anchor == "right":
            x -= width
        for index, char in enumerate(string):
            glyph = FONT.get(char)
            if glyph is None:
                raise InputError(f"the picture font has no character '{char}'")
            for row, bits in enumerate(glyph.split()):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        left = x + (index * 6 + column) * scale
                        self.fill(left, y + row * scale, left + scale, y + (row + 1) * scale, (0, 0, 0))

    def png(self, path):
        raw = bytearray()
        stride = self.width * 3
        for y in range(self.height):
            raw.append(0)
            raw.extend(self.pixels[y * stride:(y + 1) * stride])

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                         + chunk(b"IDAT", zlib.compress(bytes(raw), 9)) + chunk(b"IEND", b""))


def nice_step(span, count):
    raw = span / count
    for step in (0.1, 0.2, 0.25, 0.5, 1, 2, 2.5, 5, 10, 20, 25, 50, 100):
        if step >= raw:
            return step
    return 100


def label(value):
    return f"{value:g}"


def drop_map(level, size, rails, path):
    bins = 120
    cell = 2 if size[0] > 200 else 3
    width_um, height_um = size
    step = max(width_um, height_um) / bins
    columns = int(width_um / step) + 1
    rows = int(height_um / step) + 1
    grids = {}
    top = 0.0
    for rail in RAILS:
        grid = {}
        for drop, x, y, _, _ in rails[rail]:
            key = (min(int(x / step), columns - 1), min(int(y / step), rows - 1))
            if drop > grid.get(key, -1.0):
                grid[key] = drop
        grids[rail] = grid
        top = max(top, max(grid.values()))
    bar_tick = nice_step(top, 5)
    scale_max = bar_tick * -(-top // bar_tick)

    left, right_gap, bar, upper, lower = 90, 50, 110, 50, 70
    panel_w, panel_h = columns * cell, rows * cell
    canvas = Canvas(left + 2 * panel_w + right_gap + bar, upper + panel_h + lower)
    tick = nice_step(max(width_um, height_um), 6)
    for index, rail in enumerate(RAILS):
        x0 = left + index * (panel_w + right_gap)
        y0 = upper
        canvas.fill(x0, y0, x0 + panel_w, y0 + panel_h, (225, 225, 225))
        for (column, row), drop in grids[rail].items():
            px = x0 + column * cell
            py = y0 + panel_h - (row + 1) * cell
            canvas.fill(px, py, px + cell, py + cell, colour(drop / scale_max))
        canvas.fill(x0 - 1, y0 - 1, x0 + panel_w + 1, y0, (0, 0, 0))
        canvas.fill(x0 - 1, y0 + panel_h, x0 + panel_w + 1, y0 + panel_h + 1, (0, 0, 0))
        canvas.fill(x0 - 1, y0 - 1, x0, y0 + panel_h + 1, (0, 0, 0))
        canvas.fill(x0 + panel_w, y0 - 1, x0 + panel_w + 1, y0 + panel_h + 1, (0, 0, 0))
        canvas.text(x0 + panel_w // 2, 14, f"{level} {rail}", anchor="centre")
        value = 0.0
        while value <= width_um + 1e-9:
            px = x0 + int(round(value / step * cell))
            canvas.fill(px, y0 + panel_h, px + 1, y0 + panel_h + 6, (0, 0, 0))
            canvas.text(px, y0 + panel_h + 10, label(value), anchor="centre")
            value += tick
        canvas.text(x0 + panel_w // 2, y0 + panel_h + 40, "x (um)", anchor="centre")
        value = 0.0
        while value <= height_um + 1e-9:
            py = y0 + panel_h - int(round(value / step * cell))
            canvas.fill(x0 - 6, py, x0, py + 1, (0, 0, 0))
            canvas.text(x0 - 9, py - 7, label(value), anchor="right")
            value += tick
        if index == 0:
            canvas.text(x0, y0 - 20, "y (um)", anchor="right")

    bar_x = left + 2 * panel_w + right_gap + 10
    bar_h = panel_h
    for offset in range(bar_h):
        canvas.fill(bar_x, upper + bar_h - 1 - offset, bar_x + 20, upper + bar_h - offset,
                    colour(offset / (bar_h - 1)))
    value = 0.0
    while value <= scale_max + 1e-9:
        py = upper + bar_h - 1 - int(round(value / scale_max * (bar_h - 1)))
        canvas.fill(bar_x + 20, py, bar_x + 26, py + 1, (0, 0, 0))
        canvas.text(bar_x + 30, py - 7, label(round(value, 3)))
        value += bar_tick
    canvas.text(bar_x + 10, upper + panel_h + 40, "drop (mV)", anchor="centre")
    canvas.png(path)
    if os.path.getsize(path) > 300 * 1024:
        raise InputError(f"{path} is {os.path.getsize(path)} bytes, over 300 kB")


# pin map

def edge_of(shape, width, height):
    _, x0, y0, x1, y1 = shape
    if x0 <= 0.0:
        return "W"
    if x1 >= width:
        return "E"
    if y0 <= 0.0:
        return "S"
    if y1 >= height:
        return "N"
    return None


def pin_section(build, run):
    path = os.path.join(build, TOP, "views", f"{TOP}.lef")
    width, height, pins = lef_macro(path)
    buses = {}
    places = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["use"] not in ("SIGNAL", "CLOCK") or len(pin["shapes"]) != 1:
            raise InputError(f"{path}: pin {name} is no single-shape signal pin")
        shape = pin["shapes"][0]
        edge = edge_of(shape, width, height)
        if edge is None:
            raise InputError(f"{path}: pin {name} is on no edge")
        found = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        bus, bit = (found.group(1), int(found.group(2))) if found else (name, None)
        entry = buses.setdefault((edge, bus), {"bits": [], "layers": {}, "along": [], "direction": pin["direction"]})
        if bit is not None:
            entry["bits"].append(bit)
        entry["layers"][shape[0]] = entry["layers"].get(shape[0], 0) + 1
        along = (shape[2] + shape[4]) / 2 if edge in "EW" else (shape[1] + shape[3]) / 2
        entry["along"].append(along)
        places[name] = (edge, shape[0], (shape[1] + shape[3]) / 2, (shape[2] + shape[4]) / 2)
    edges = {}
    for edge, bus in buses:
        edges.setdefault(bus, set()).add(edge)
    split = [bus for bus, sides in edges.items() if len(sides) > 1]
    if split:
        raise InputError(f"{path}: ports on more than one edge: {', '.join(sorted(split))}")

    order = {"N": 0, "E": 1, "S": 2, "W": 3}
    rows = []
    for (edge, bus), entry in sorted(buses.items(), key=lambda item: (order[item[0][0]], min(item[1]["along"]))):
        bits = f"{bus}[{ranges(entry['bits'])}]" if entry["bits"] else bus
        layers = ", ".join(f"{layer} {count}" for layer, count in sorted(entry["layers"].items()))
        axis = "y" if edge in "EW" else "x"
        low, high = min(entry["along"]), max(entry["along"])
        rows.append([edge, literal(bits), entry["direction"].lower(), layers,
                     f"{axis} {low:.1f}" if low == high else f"{axis} {low:.1f} to {high:.1f}"])
    text = [f".. generated by scripts/integration_tables.py from the {run}; do not edit", ""]
    text.append(f"The block's abstract is {width:g} x {height:g} um.")
    text.append("")
    text.append(table(["Edge", "Port", "Direction", "Pins by layer", "Span along the edge (um)"], rows))
    key_rows = []
    for name in ("clk", "reg_clk") + RESET_PORTS:
        place = need(places.get(name), f"{path}: no pin {name}")
        key_rows.append([literal(name), place[0], place[1], f"({place[2]:.3f}, {place[3]:.3f})"])
    text.append(table(["Pin", "Edge", "Layer", "Centre (x, y in um)"], key_rows))
    return "\n".join(text), width


# bumps

def setting(text, name):
    found = re.search(rf"^set {name} ([-0-9.]+)$", text, re.M)
    if not found:
        raise InputError(f"flow/top_settings.tcl has no numeric setting {name}")
    return float(found.group(1))


def bump_section(build, root, run, die):
    settings = read_text(os.path.join(root, "flow", "top_settings.tcl"))
    pitch = setting(settings, "bump_pitch")
    pad = setting(settings, "bump_pad")
    margin = setting(settings, "margin")
    feed_step = setting(settings, "feed_step")
    count = int((die - 2 * margin - pad) // pitch) + 1
    first = (die - (count - 1) * pitch) / 2.0
    centres = [first + index * pitch for index in range(count)]

    path = os.path.join(build, TOP, "views", f"{TOP}.lef")
    _, _, pins = lef_macro(path)
    straps = {}
    for rail in RAILS:
        pin = need(pins.get(rail), f"{path}: no pin {rail}")
        straps[rail] = sorted((shape[1], shape[3]) for shape in pin["shapes"] if shape[0] == "M9"
                              and shape[3] - shape[1] < shape[4] - shape[2])
        if not straps[rail]:
            raise InputError(f"{path}: {rail} has no vertical M9 strap")

    sources_path = os.path.join(root, "signoff", f"{TOP}.sources.toml")
    sources = need(read_toml(sources_path).get("power", {}).get("sources"), f"{sources_path}: no power.sources")
    feeds = {}
    for rail in RAILS:
        points = need(sources.get(rail), f"{sources_path}: no sources for {rail}")
        feeds[rail] = len(points)
        for point in points:
            if len(point) != 3 or point[0] != "M9":
                raise InputError(f"{sources_path}: unread {rail} point {point}")
            _, x, y = point
            column = min(range(count), key=lambda index: abs(centres[index] - x))
            row = min(range(count), key=lambda index: abs(centres[index] - y))
            expected = "VDD" if (column + row) % 2 == 0 else "VSS"
            if expected != rail or abs(centres[row] - y) > pad / 2:
                raise InputError(f"{sources_path}: {rail} point ({x}, {y}) lies under no {rail} pad")
            if not any(abs((low + high) / 2 - x) < 0.001 for low, high in straps[rail]):
                raise InputError(f"{sources_path}: {rail} point ({x}, {y}) is on no {rail} M9 strap of the abstract")

    bumps = {rail: 0 for rail in RAILS}
    for column in range(count):
        for row in range(count):
            bumps["VDD" if (column + row) % 2 == 0 else "VSS"] += 1
    text = [f".. generated by scripts/integration_tables.py from the {run}; do not edit", ""]
    text.append(table(["Item", "Value"], [
        ["bump pitch", f"{pitch:g} um"],
        ["array", f"{count} x {count}, first centre at ({first:g}, {first:g}) um"],
        ["pad taken for the feed points", f"{pad:g} um square"],
        ["pattern", "VDD where column plus row is even, counted from the south-west bump"],
        ["VDD bumps, feed points", f"{bumps['VDD']}, {feeds['VDD']}"],
        ["VSS bumps, feed points", f"{bumps['VSS']}, {feeds['VSS']}"],
        ["feed points under a pad", f"every {feed_step:g} um along each M9 strap of the pad's rail under it"],
    ]))
    rows = []
    for column, centre in enumerate(centres):
        cells = [str(column), f"{centre:g}"]
        for rail in RAILS:
            under = [(index, low, high) for index, (low, high) in enumerate(straps[rail])
                     if abs((low + high) / 2 - centre) <= pad / 2]
            if not under:
                raise InputError(f"{path}: no {rail} M9 strap under bump column {column}")
            cells.append(", ".join(f"{index} ({low:g} to {high:g})" for index, low, high in under))
        rows.append(cells)
    text.append(f"M9 straps are numbered from the west edge for each rail, {len(straps['VDD'])} VDD and "
                f"{len(straps['VSS'])} VSS. Rows are numbered from the south, at the same centres as the columns.")
    text.append("")
    text.append(table(["Column", "Centre x (um)", "VDD straps under VDD pads, x (um)",
                       "VSS straps under VSS pads, x (um)"], rows))
    return "\n".join(text)


# clock insertion

def clock_section(build, run):
    reports = os.path.join(build, TOP, "reports")
    rows = []
    tile_rows = []
    for corner, suffix in CORNERS:
        path = os.path.join(reports, f"flat_func_{suffix}_insertion.txt")
        seen = set()
        for line in read_text(path).splitlines():
            found = re.fullmatch(r"(\w+) registers (\d+) min_ps ([-0-9.]+) mean_ps ([-0-9.]+) max_ps ([-0-9.]+)", line)
            if not found:
                raise InputError(f"{path}: unread line '{line}'")
            clock, registers, low, mean, high = found.groups()
            seen.add(clock)
            rows.append([corner, literal(clock), registers, low, mean, high,
                         f"{float(high) - float(low):.1f}"])
        for clock in ("clk", "reg_clk"):
            if clock not in seen:
                raise InputError(f"{path}: no line for {clock}")

        path = os.path.join(reports, f"flat_func_{suffix}.txt")
        pins, own, skews = [], [], []
        spread = None
        for line in read_text(path).splitlines():
            found = re.fullmatch(r"u_tile_\d+ pin_ps ([-0-9.]+) registers \d+ insertion_ps ([-0-9.]+) skew_ps ([-0-9.]+)", line)
            if found:
                pins.append(float(found.group(1)))
                own.append(float(found.group(2)))
                skews.append(float(found.group(3)))
            found = re.fullmatch(r"tile_pin_spread_ps ([-0-9.]+)", line)
            if found:
                spread = float(found.group(1))
        if not pins or spread is None:
            raise InputError(f"{path}: no tile clock lines")
        tile_rows.append([corner, f"{min(pins):.1f} to {max(pins):.1f}", f"{spread:.1f}",
                          f"{max(own):.1f}", f"{max(skews):.1f}"])
    text = [f".. generated by scripts/integration_tables.py from the {run}; do not edit", ""]
    text.append(table(["Corner", "Clock", "Registers", "Min (ps)", "Mean (ps)", "Max (ps)", "Skew (ps)"], rows))
    text.append(table(["Corner", "Block pin to tile pins (ps)", "Spread of the tile pins (ps)",
                       "Tile pin to registers, latest (ps)", "Skew in a tile (ps)"], tile_rows))
    return "\n".join(text)


# scan

def chain_lines(path, pattern, skipped=()):
    chains = {}
    for line in read_text(path).splitlines():
        found = re.fullmatch(pattern, line)
        if not found:
            if any(re.fullmatch(skip, line) for skip in skipped):
                continue
            raise InputError(f"{path}: unread line '{line}'")
        chains[int(found.group(1))] = found.groups()[1:]
    if not chains:
        raise InputError(f"{path} lists no chain")
    return chains


def shift_clocks(build, level):
    path = os.path.join(build, "signoff", level, "timing", "shift", "SS", "effective.sdc")
    return re.findall(r"^create_clock -name (\S+) ", read_text(path), re.M)


def scan_section(build, run):
    traced_path = os.path.join(build, TOP, "netlist", "scan_chains.txt")
    traced = chain_lines(traced_path, r"chain (\d+) length (\d+) inversions (\d+)(?: through (\w+) own (\d+))?")
    stitched_path = os.path.join(build, TOP, "reports", "scan_chains.txt")
    stitched = chain_lines(stitched_path,
                           r"chain (\d+) clock (\w+) length (\d+) own (\d+) wire_um \d+ head \S+ tail \S+"
                           r"(?: through (\w+)/(\d+) (\d+) behind (\d+))?",
                           (r"tile chains \d+ repeaters",
                            r"clk chains \d+ mean [0-9.]+ longest \d+ shortest \d+ over_mean_pct [0-9.]+"))
    tile_path = os.path.join(build, "polecat_tile", "reports", "scan_chains.txt")
    tile = chain_lines(tile_path, r"chain (\d+) length (\d+) wire_um \d+ head \S+ tail \S+")
    tile_clocks = shift_clocks(build, "polecat_tile")
    if len(tile_clocks) != 1:
        raise InputError(f"the tile's shift constraints create {len(tile_clocks)} clocks, not one")
    if sorted(traced) != list(range(len(traced))):
        raise InputError(f"{traced_path}: the chains are not numbered 0 to {len(traced) - 1}")
    if sorted(stitched) != sorted(traced):
        raise InputError(f"{stitched_path} and {traced_path} list different chains")
    per_tile = len(tile)
    rows = []
    for chain in sorted(traced):
        length, inversions, through, own = traced[chain]
        clock, stitched_length, stitched_own, stitched_tile, stitched_tile_chain, _, behind = stitched[chain]
        if stitched_length != length:
            raise InputError(f"chain {chain}: the traced length {length} differs from the stitched {stitched_length}")
        if through:
            tile_chain = chain % per_tile
            if (through != f"u_tile_{chain // per_tile}" or stitched_tile != through
                    or stitched_tile_chain != str(tile_chain)
                    or int(tile[tile_chain][0]) + int(own) != int(length)):
                raise InputError(f"{traced_path}: chain {chain} through {through} with {length} flip-flops, {own} of "
                                 f"them the top's, does not match chain {tile_chain} of the tile")
            if clock != tile_clocks[0]:
                raise InputError(f"chain {chain} is stitched on {clock}, the tile shifts on {tile_clocks[0]}")
            if behind != own:
                raise InputError(f"{stitched_path}: chain {chain} has {own} of the top's flip-flops, {behind} of them "
                                 f"behind the tile; the table expects all of them behind it")
            owner = f"{literal(through)} chain {tile_chain}, then top"
        else:
            if stitched_tile:
                raise InputError(f"chain {chain} is stitched through {stitched_tile} and traced through no tile")
            own = length
            owner = "top"
        if stitched_own != own:
            raise InputError(f"chain {chain}: {own} of the top's flip-flops traced, {stitched_own} stitched")
        rows.append([str(chain), literal(f"scan_in[{chain}]"), literal(f"scan_out[{chain}]"), literal(clock), owner,
                     own, length, inversions])
    text = [f".. generated by scripts/integration_tables.py from the {run}; do not edit", ""]
    text.append(f"The {len(rows)} chains, as traced through the routed netlists.")
    text.append("")
    text.append(table(["Bit", "Scan in", "Scan out", "Clock", "Chain", "Top's flip-flops", "Flip-flops",
                       "Inversions"], rows))
    return "\n".join(text)


# port budgets

IGNORED = ("current_design", "set_clock_uncertainty", "set_propagated_clock", "set_false_path", "set_timing_derate")


def effective_sdc(path):
    lines = []
    pending = ""
    for line in read_text(path).splitlines():
        if line.startswith("#") or not line.strip():
            continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        lines.append(pending + line)
        pending = ""
    ports = {}
    clocks = {}
    cases = {}
    bounds = {}
    held_enables = set()
    gates = set()

    def port(name):
        return ports.setdefault(name, {"delays": {}, "driver": None, "load": None})

    for line in lines:
        command = line.split()[0]
        found = re.fullmatch(r"set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay"
                             r"(?: -reference_pin \[get_pins \{\S+\}\])? \[get_ports \{(\S+)\}\]", line)
        if found:
            kind, value, clock, side, name = found.groups()
            port(name)["delays"][(kind, side)] = (clock, float(value))
            continue
        found = re.fullmatch(r"set_driving_cell -lib_cell (\S+) -pin \{\w+\} -input_transition_rise [0-9.]+ "
                             r"-input_transition_fall [0-9.]+ \[get_ports \{(\S+)\}\]", line)
        if found:
            port(found.group(2))["driver"] = found.group(1)
            continue
        found = re.fullmatch(r"set_load -pin_load ([0-9.]+) \[get_ports \{(\S+)\}\]", line)
        if found:
            port(found.group(2))["load"] = float(found.group(1))
            continue
        found = re.fullmatch(r"create_clock -name (\S+) -period ([0-9.]+) \[get_ports \{(\S+)\}\]", line)
        if found:
            clocks[found.group(3)] = (found.group(1), float(found.group(2)))
            continue
        found = re.fullmatch(r"set_case_analysis (\d) \[get_ports \{(\S+)\}\]", line)
        if found:
            cases[found.group(2)] = found.group(1)
            continue
        found = re.fullmatch(r"set_case_analysis 1 \[get_pins \{(\S+)/SE\}\]", line)
        if found:
            held_enables.add(found.group(1))
            continue
        found = re.fullmatch(r"set_disable_timing -from \{CLK\} -to \{SE\} \[get_cells \{(\S+)\}\]", line)
        if found:
            gates.add(found.group(1))
            continue
        found = re.fullmatch(r"set_max_delay -ignore_clock_latency\s+-from ((?:\[list\s+)?(?:\[get_ports \{\S+\}\]\s*)+\]?) ([0-9.]+)", line)
        if found:
            for name in re.findall(r"\[get_ports \{(\S+)\}\]", found.group(1)):
                bounds[name] = float(found.group(2))
            continue
        if re.fullmatch(r"set_max_delay -ignore_clock_latency\s+-from \[get_clocks \{\S+\}\]\s+-to \[get_clocks \{\S+\}\] [0-9.]+", line):
            continue
        if command in IGNORED:
            continue
        raise InputError(f"{path}: unread line '{line}'")
    return ports, clocks, cases, bounds, held_enables, gates


def ps(value):
    return f"{value * 1000:g}"


def port_section(build, run):
    rows = []
    holds = []
    for mode in ("func", "shift"):
        path = os.path.join(build, "signoff", TOP, "timing", mode, "SS", "effective.sdc")
        ports, clocks, cases, bounds, held_enables, gates = effective_sdc(path)
        if held_enables or gates:
            holds.append(f"In mode {mode} the constraints also hold the SE pin of {len(held_enables):,} of the top's "
                         f"scan flip-flops at 1 and disable the checks from CLK to SE of {len(gates)} of its clock gates.")
        if not ports:
            raise InputError(f"{path} constrains no port")
        groups = {}
        for name, entry in ports.items():
            found = re.fullmatch(r"(\w+)\[(\d+)\]", name)
            bus, bit = (found.group(1), int(found.group(2))) if found else (name, None)
            if name in clocks:
                clock = f"{literal(clocks[name][0])}, {ps(clocks[name][1])} ps period"
                inputs = outputs = ""
            else:
                delay_clocks = {clock for clock, _ in entry["delays"].values()}
                if len(delay_clocks) > 1:
                    raise InputError(f"{path}: {name} is constrained on {len(delay_clocks)} clocks")
                clock = literal(delay_clocks.pop()) if delay_clocks else ""
                delays = entry["delays"]
                inputs = (f"{ps(delays['input', 'min'][1])} to {ps(delays['input', 'max'][1])}"
                          if ("input", "max") in delays else "")
                outputs = (f"{ps(delays['output', 'min'][1])} to {ps(delays['output', 'max'][1])}"
                           if ("output", "max") in delays else "")
                if bool(("input", "max") in delays) != bool(("input", "min") in delays) or \
                   bool(("output", "max") in delays) != bool(("output", "min") in delays):
                    raise InputError(f"{path}: {name} has a delay on one side only")
            notes = []
            if name in cases:
                notes.append(f"held at {cases[name]}")
            if name in bounds:
                notes.append(f"wire bounded by {ps(bounds[name])} ps, no hold check")
            if not (clock or notes):
                raise InputError(f"{path}: {name} has neither a clock nor a setting")
            key = (bus, clock, inputs, outputs, entry["driver"] or "", f"{entry['load']:g}" if entry["load"] else "",
                   "; ".join(notes))
            groups.setdefault(key, []).append(bit)
        order = {}
        for key in groups:
            order.setdefault(key[0], len(order))
        for key, bits in sorted(groups.items(), key=lambda item: (item[0][2] == "" and item[0][3] != "",
                                                                  item[0][0], min(b or 0 for b in item[1]))):
            bus = key[0]
            name = f"{bus}[{ranges(bits)}]" if bits[0] is not None else bus
            rows.append([mode, literal(name), key[1], key[2], key[3], key[4], key[5], key[6]])
    text = [f".. generated by scripts/integration_tables.py from the {run}; do not edit", ""]
    text.append(table(["Mode", "Ports", "Clock", "Input delay (ps)", "Output delay (ps)", "Driving cell", "Load (fF)",
                       "Other"], rows))
    if holds:
        text[-1] = text[-1].rstrip("\n")
        text += [""] + holds
    return "\n".join(text)


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text.rstrip("\n") + "\n")


TABLES = ("power", "pins", "bumps", "clocks", "scan", "ports")


def main():
    parser = argparse.ArgumentParser(description="integration tables and drop maps from a build's reports")
    parser.add_argument("--run", required=True, help="the run the reports come from, as the tables name it")
    parser.add_argument("--build", default="build")
    parser.add_argument("--root", default=".")
    parser.add_argument("--doc", default="doc")
    parser.add_argument("--pictures", default="runs")
    parser.add_argument("--tables", nargs="+", choices=TABLES, default=list(TABLES),
                        help="tables to write; the drop maps come with the power table")
    options = parser.parse_args()
    outputs = {}
    pictures = []
    try:
        if "power" in options.tables:
            outputs["power"], maps, _ = power_section(options.build, options.root, options.run)
        if "pins" in options.tables or "bumps" in options.tables:
            pins, die = pin_section(options.build, options.run)
            if "pins" in options.tables:
                outputs["pins"] = pins
            if "bumps" in options.tables:
                outputs["bumps"] = bump_section(options.build, options.root, options.run, die)
        if "clocks" in options.tables:
            outputs["clocks"] = clock_section(options.build, options.run)
        if "scan" in options.tables:
            outputs["scan"] = scan_section(options.build, options.run)
        if "ports" in options.tables:
            outputs["ports"] = port_section(options.build, options.run)
        if "power" in options.tables:
            for level in LEVELS:
                width, height, _ = lef_macro(os.path.join(options.build, level, "views", f"{level}.lef"))
                path = os.path.join(options.pictures, f"{level}_ir.png")
                drop_map(level, (width, height), maps[level], path)
                pictures.append(path)
    except (InputError, OSError, TypeError, ValueError, KeyError) as error:
        print(f"integration tables: {error}", file=sys.stderr)
        return 1
    for name in TABLES:
        if name in outputs:
            write(os.path.join(options.doc, f"integration_tables_{name}.rst"), outputs[name])
    print(f"integration tables: {len(outputs)} table{'' if len(outputs) == 1 else 's'} in {options.doc}"
          + (f", pictures {', '.join(pictures)}" if pictures else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
