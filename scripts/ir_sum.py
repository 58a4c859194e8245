#!/usr/bin/env python3
import csv
import json
import math
import os
import re
import sys

# the two levels' static drops add; the limit holds at 1.25 times the workload's power
LIMIT_PCT = 3.0
POWER_SCALE = 1.25
RAILS = ("VDD", "VSS")
TILE = "polecat_tile"


def load(path):
    with open(path) as handle:
        return json.load(handle)


def rail_drops(path):
    check = load(path)["checks"]["ir"]
    if not isinstance(check, dict) or check.get("status") not in ("pass", "fail"):
        raise ValueError(f"{path}: the ir check did not run")
    drops = {}
    for item in check["items"]:
        match = re.fullmatch(r"drop/(\w+)", item["name"])
        value = re.match(r"([0-9.]+) %", item["text"])
        if match and value:
            drops[match.group(1)] = float(value.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise ValueError(f"{path}: no drop for {', '.join(missing)}")
    return drops


def power_figure(path, name):
    check = load(path)["checks"]["power"]
    if not isinstance(check, dict) or check.get("status") != "pass":
        raise ValueError(f"{path}: the power check has not passed")
    value = check.get("figures", {}).get(name, {}).get("value")
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise ValueError(f"{path}: no {name} figure")
    return float(value)


# the sum holds only if the top drew each tile at the tile's own figure
def tile_draw(tile_path, top_path):
    tile_mw = power_figure(tile_path, "power_mw")
    macro_mw = power_figure(top_path, "macro_power_mw")
    instances = os.path.join(os.path.dirname(top_path), "power", "instances.tsv")
    with open(instances, newline="") as handle:
        count = sum(1 for row in csv.DictReader(handle, delimiter="\t") if row.get("cell") == TILE)
    if count == 0:
        raise ValueError(f"{instances} holds no {TILE}")
    if not math.isclose(macro_mw, count * tile_mw, rel_tol=1e-6):
        raise ValueError(f"{top_path}: the top drew its {count} tiles at {macro_mw / count:.4f} mW each, "
                         f"the tile's run gives {tile_mw:.4f} mW")
    return tile_mw, count


def main():
    if len(sys.argv) != 3:
        print("usage: ir_sum.py TILE_REPORT TOP_REPORT")
        return 2
    try:
        tile = rail_drops(sys.argv[1])
        top = rail_drops(sys.argv[2])
        tile_mw, count = tile_draw(sys.argv[1], sys.argv[2])
    except (OSError, KeyError, TypeError, ValueError, json.JSONDecodeError) as error:
        print(f"IR SUM FAIL: {error}")
        return 1
    print(f"tiles: {count} at {tile_mw:.4f} mW each, the tile's own figure")
    failed = False
    for rail in RAILS:
        total = POWER_SCALE * (tile[rail] + top[rail])
        verdict = "ok" if total <= LIMIT_PCT else "over"
        failed |= total > LIMIT_PCT
        print(f"{rail}: tile {tile[rail]:.3f}% + top {top[rail]:.3f}%, x{POWER_SCALE} = {total:.3f}% (limit {LIMIT_PCT}%) {verdict}")
    print("IR SUM FAIL" if failed else "IR SUM PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
