import json
import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import ir_sum  # noqa: E402


def power_report(path, **figures):
    path.mkdir(parents=True, exist_ok=True)
    data = {"checks": {"power": {"status": "pass",
                                 "figures": {name: {"value": value} for name, value in figures.items()}}}}
    (path / "report.json").write_text(json.dumps(data))
    return str(path / "report.json")


def instances(path, tiles):
    rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w", "u_top_buf\tBUFx4_ASAP7_75t_R\t0\t0\t0\t0"]
    rows += [f"u_tile_{index}\tpolecat_tile\t0.0\t0.0\t0.0\t0.0" for index in range(tiles)]
    (path / "power").mkdir(parents=True, exist_ok=True)
    (path / "power" / "instances.tsv").write_text("\n".join(rows) + "\n")


def test_tiles_at_the_tile_figure(tmp_path):
    tile = power_report(tmp_path / "tile", power_mw=12.441628617471428)
    top = power_report(tmp_path / "top", macro_power_mw=8 * 12.441628617471428)
    instances(tmp_path / "top", 8)
    assert ir_sum.tile_draw(tile, top) == (12.441628617471428, 8)


@pytest.mark.parametrize("macro, tiles, message", [
    (99.36, 8, "at 12.4200 mW each"),
    (8 * 12.441628617471428, 7, "its 7 tiles"),
    (8 * 12.441628617471428, 0, "holds no polecat_tile"),
])
def test_other_tile_figure_stops_it(tmp_path, macro, tiles, message):
    tile = power_report(tmp_path / "tile", power_mw=12.441628617471428)
    top = power_report(tmp_path / "top", macro_power_mw=macro)
    instances(tmp_path / "top", tiles)
    with pytest.raises(ValueError, match=message):
        ir_sum.tile_draw(tile, top)


def test_missing_figure_stops_it(tmp_path):
    tile = power_report(tmp_path / "tile")
    top = power_report(tmp_path / "top", macro_power_mw=99.36)
    instances(tmp_path / "top", 8)
    with pytest.raises(ValueError, match="no power_mw figure"):
        ir_sum.tile_draw(tile, top)
