import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import top_split  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")
CELLS = os.path.join(CASES, "top_split_cells.txt")
SYNTHESIS = os.path.join(CASES, "top_split_synth.txt")
POWER = os.path.join(CASES, "top_split_power.tsv")


def run(capsys, *args):
    code = top_split.main(list(args))
    out, err = capsys.readouterr()
    figures = {}
    for line in out.splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0].islower() and "_" in fields[0]:
            figures[fields[0]] = fields[1]
    return code, out, err, figures


def cell(name):
    _, cells = top_split.read_cells(CELLS)
    return next(item for item in cells if item.name == name)


def test_cells_by_cause(capsys):
    code, _, _, figures = run(capsys, CELLS, SYNTHESIS)
    assert code == 0
    assert figures["function_cells_synthesis"] == "5"
    assert figures["function_cells_routed"] == "13"
    assert figures["added_cells"] == "9"
    for cause, count in [("clock_trunk_to_tile_pins", 1), ("column_clock_tree_clk", 1), ("port_buffers", 1),
                         ("tie_cells", 2), ("design_repair", 1), ("setup_repair", 1), ("hold_buffers", 2)]:
        assert figures["added_" + cause] == str(count)
    assert figures["added_without_load"] == "1"
    assert figures["added_without_load_tie_cells"] == "1"
    assert figures["eco_added"] == "0"


@pytest.mark.parametrize("name, group", [("hold4", "scan SI, spare flip-flops"), ("hold5", "segment inputs")])
def test_hold_by_endpoint(name, group):
    spares = {"spare_00_sdfh_0"}
    assert top_split.hold_group(cell(name), spares) == group


@pytest.mark.parametrize("name, group", [("load_slew2", "to tiles, seg_data"),
                                         ("rebuffer6", "from tiles, cand_data")])
def test_repair_by_net(name, group):
    assert top_split.net_group(cell(name)) == group


def test_power_by_class(capsys):
    code, out, _, figures = run(capsys, CELLS, SYNTHESIS, "--power", POWER)
    assert code == 0
    assert figures["power_tiles_excluded"] == "1"
    expected = {"clock_network": 2.33, "registers": 2.22, "combinational_logic": 0.31, "hold_buffers": 0.12,
                "repair_buffers": 0.92, "port_buffers": 0.2, "spare_cells": 0.11, "tie_fill_and_tap": 0.02}
    for group, value in expected.items():
        assert float(figures[f"power_{group}_mw"]) == pytest.approx(value)
    assert float(figures["power_top_mw"]) == pytest.approx(sum(expected.values()))
    assert float(figures["power_top_leakage_mw"]) == pytest.approx(0.11)
    total = [line.split() for line in out.splitlines() if line.startswith("total ") and len(line.split()) == 7]
    assert total == [["total", "16", "3.7000", "2.4200", "0.1100", "6.2300", "100.0"]]


def test_unknown_cause_fails(capsys):
    code, out, err, _ = run(capsys, os.path.join(CASES, "top_split_unknown_cells.txt"), SYNTHESIS)
    assert code == 1 and out == ""
    assert "mystery6" in err and "no known cause" in err


def test_power_of_missing_instance_fails(capsys, tmp_path):
    table = tmp_path / "power.tsv"
    table.write_text("".join(line for line in open(POWER) if not line.startswith("hold5\t")))
    code, _, err, _ = run(capsys, CELLS, SYNTHESIS, "--power", str(table))
    assert code == 1 and "1 instances of the layout have no power, hold5" in err


def test_total_off_its_parts_fails(capsys, tmp_path):
    table = tmp_path / "power.tsv"
    table.write_text(open(POWER).read().replace("0.00061", "0.0061"))
    code, _, err, _ = run(capsys, CELLS, SYNTHESIS, "--power", str(table))
    assert code == 1 and "not the sum of its parts" in err


def test_missing_file_fails(capsys, tmp_path):
    code, _, err, _ = run(capsys, str(tmp_path / "none.txt"), SYNTHESIS)
    assert code == 1 and "none.txt" in err
