import json
import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import tile_split  # noqa: E402

REGISTER = "u_fitter.g_engine[0].u_lane.slope_high[0]$_DFF_P_"
GATED = "u_rank.alive[0]$_SDFFE_PP0P_"

CELLS = f"""stage floorplan 6
stage clock_tree 7
stage post_cts 8
stage final 8
inst {REGISTER} SDFHx1_ASAP7_75t_R cell floorplan DFFHQNx1_ASAP7_75t_R QN=q0 CLK=leaf,D=d0,SE=scan_en,SI=si0
inst {GATED} SDFHx1_ASAP7_75t_R cell floorplan DFFHQNx1_ASAP7_75t_R QN=q1 CLK=gated,D=d1,SE=scan_en,SI=q0
inst _100_ AND2x2_ASAP7_75t_L cell floorplan AND2x2_ASAP7_75t_R Y=d0 A=a,B=b
inst _101_ INVx1_ASAP7_75t_SL cell floorplan INVx1_ASAP7_75t_SL Y=x A=c
inst _102_ INVx1_ASAP7_75t_R cell floorplan INVx1_ASAP7_75t_R Y=free A=c
inst u_rank.u_gate.u_icg ICGx2_ASAP7_75t_L cell floorplan ICGx2_ASAP7_75t_L GCLK=gated CLK=leaf,ENA=en,SE=scan_en
inst clkbuf_0_clk BUFx12f_ASAP7_75t_SL cell clock_tree BUFx12f_ASAP7_75t_SL Y=leaf A=clk
inst hold5 BUFx2_ASAP7_75t_R cell post_cts BUFx2_ASAP7_75t_R Y=d1 A=x
inst spare_0_inv_1 INVx1_ASAP7_75t_R spare floorplan INVx1_ASAP7_75t_R Y=open A=tied
inst FILLER_0_1 FILLERxp5_ASAP7_75t_R fill final FILLERxp5_ASAP7_75t_R - -
clocknet clk 0 M3:10.000
clockcell clkbuf_0_clk 1
clocknet leaf 1 M4:20.000,M5:5.000
clockcell u_rank.u_gate.u_icg 2
clocknet gated 2 M2:2.000
wire M2:100.000,M3:100.000,M4:100.000,M5:100.000
"""

POWER_ROWS = [(REGISTER, "SDFHx1_ASAP7_75t_R", 1e-4, 1e-5, 1e-6),
              (GATED, "SDFHx1_ASAP7_75t_R", 2e-4, 0.0, 0.0),
              ("_100_", "AND2x2_ASAP7_75t_L", 1e-5, 2e-5, 0.0),
              ("_101_", "INVx1_ASAP7_75t_SL", 0.0, 0.0, 1e-6),
              ("_102_", "INVx1_ASAP7_75t_R", 0.0, 0.0, 0.0),
              ("u_rank.u_gate.u_icg", "ICGx2_ASAP7_75t_L", 1e-5, 0.0, 0.0),
              ("clkbuf_0_clk", "BUFx12f_ASAP7_75t_SL", 1e-4, 2e-4, 0.0),
              ("hold5", "BUFx2_ASAP7_75t_R", 0.0, 1e-6, 0.0),
              ("spare_0_inv_1", "INVx1_ASAP7_75t_R", 5e-6, 0.0, 0.0),
              ("FILLER_0_1", "FILLERxp5_ASAP7_75t_R", 0.0, 0.0, 0.0)]

# first register toggles on one cycle in ten, the gated one is clocked on one
# cycle in ten and toggles on one in a hundred
ACTIVITY = """set "::so::activity(clk)" {2.16e+09 0.5}
set "::so::activity(u_fitter.g_engine\\[0\\].u_lane.slope_high\\[0\\]\\$_DFF_P_.CLK)" {2.16e+09 0.5}
set "::so::activity(u_fitter.g_engine\\[0\\].u_lane.slope_high\\[0\\]\\$_DFF_P_.QN)" {1.08e+08 0.4}
set "::so::activity(u_rank.alive\\[0\\]\\$_SDFFE_PP0P_.CLK)" {2.16e+08 0.05}
set "::so::activity(u_rank.alive\\[0\\]\\$_SDFFE_PP0P_.QN)" {1.08e+07 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {
    foreach object $objects {
    }
}
"""


def power_text(rows=POWER_ROWS):
    lines = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    for name, master, internal, switching, leakage in rows:
        lines.append("\t".join([name, master] + [repr(value) for value in
                                                 (internal, switching, leakage, internal + switching + leakage)]))
    return "\n".join(lines) + "\n"


@pytest.fixture
def inputs(tmp_path):
    files = {"cells": tmp_path / "cells.txt", "synthesis": tmp_path / "synth_summary.txt",
             "power": tmp_path / "instances.tsv", "activity": tmp_path / "activity.tcl",
             "report": tmp_path / "report.json"}
    files["cells"].write_text(CELLS)
    files["synthesis"].write_text("cells 7\narea_um2 1.0\n")
    files["power"].write_text(power_text())
    files["activity"].write_text(ACTIVITY)
    files["report"].write_text(json.dumps({"figures": {"power_mw": 0.658}}))
    return files


def run(capsys, files, *extra):
    args = [str(files[name]) for name in ("cells", "synthesis", "power", "activity")] + list(extra)
    code = tile_split.main(args)
    out, err = capsys.readouterr()
    figures = {}
    for line in out.splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0].islower() and "_" in fields[0]:
            figures[fields[0]] = fields[1]
    return code, out, err, figures


def test_classes(capsys, inputs):
    code, _, err, figures = run(capsys, inputs, "--report", str(inputs["report"]))
    assert code == 0, err
    expected = {"registers": 0.311, "clock_network": 0.300, "clock_gates": 0.010, "combinational_logic": 0.031,
                "hold_buffers": 0.001, "spare_cells": 0.005, "repair_cells": 0.0, "tie_fill_and_tap": 0.0}
    for group, value in expected.items():
        assert float(figures[f"power_{group}_mw"]) == pytest.approx(value)
    assert float(figures["power_tile_mw"]) == pytest.approx(0.658)


def test_units_by_name_and_by_loads(capsys, inputs):
    code, _, _, figures = run(capsys, inputs)
    assert code == 0
    assert float(figures["unit_momentum_mw"]) == pytest.approx(0.141)
    assert float(figures["unit_ranking_mw"]) == pytest.approx(0.202)
    assert figures["unattributed_cells"] == "1"
    assert figures["logic_attributed_by_loads"] == "2"


def test_added_cells(capsys, inputs):
    code, _, _, figures = run(capsys, inputs)
    assert code == 0
    assert figures["added_cells"] == "2"
    assert figures["added_clock_tree"] == "1" and figures["added_hold_buffers"] == "1"
    assert figures["synthesis_cells_scan_swapped"] == "2"
    assert figures["synthesis_cells_swapped_flavour"] == "1"


def test_gating_candidates(capsys, inputs):
    code, out, _, figures = run(capsys, inputs)
    assert code == 0
    assert figures["registers_behind_clock_gates"] == "1"
    assert float(figures["gating_saving_all_mw"]) == pytest.approx(0.9 * 0.4 + 0.9 * 0.2)
    rows = [line.split() for line in out.splitlines() if line.startswith(("u_fitter.g_engine[*].u_lane", "u_rank.alive"))]
    assert rows[0] == ["u_fitter.g_engine[*].u_lane.slope_high", "momentum", "1", "0.900", "no", "0.100", "0.400",
                       "0.250", "0.360"]
    assert rows[1] == ["u_rank.alive", "ranking", "1", "0.990", "yes", "0.200", "0.200", "0.350", "0.180"]


def test_clock_tree(capsys, inputs):
    code, _, _, figures = run(capsys, inputs)
    assert code == 0
    assert figures["clock_buffers"] == "1" and figures["clock_gates"] == "1"
    assert figures["clock_leaf_fanout_max"] == "2"
    assert float(figures["clock_wire_um"]) == pytest.approx(37.0)


def test_unread_power_line_fails(capsys, inputs):
    inputs["power"].write_text(power_text().replace("0.0002\t", "lots\t", 1))
    code, out, err, _ = run(capsys, inputs)
    assert code == 1 and out == ""
    assert f"{inputs['power']}:3: unread line" in err


def test_missing_column_fails(capsys, inputs):
    inputs["power"].write_text(power_text().replace("\tleakage_w", ""))
    code, _, err, _ = run(capsys, inputs)
    assert code == 1 and "lacks leakage_w" in err


def test_unread_activity_line_fails(capsys, inputs):
    inputs["activity"].write_text(ACTIVITY.replace("{1.08e+08 0.4}", "{1.08e+08}"))
    code, _, err, _ = run(capsys, inputs)
    assert code == 1 and f"{inputs['activity']}:3: unread line" in err


def test_total_off_the_report_fails(capsys, inputs):
    inputs["report"].write_text(json.dumps({"figures": {"power_mw": 0.66}}))
    code, _, err, _ = run(capsys, inputs, "--report", str(inputs["report"]))
    assert code == 1 and "the sign-off report gives 0.660 mW" in err


def test_unknown_cause_fails(capsys, inputs):
    inputs["cells"].write_text(CELLS.replace("hold5", "mystery5"))
    inputs["power"].write_text(power_text().replace("hold5", "mystery5"))
    code, _, err, _ = run(capsys, inputs)
    assert code == 1 and "mystery5" in err and "no known cause" in err


def test_missing_file_fails(capsys, inputs, tmp_path):
    inputs["activity"] = tmp_path / "none.tcl"
    code, _, err, _ = run(capsys, inputs)
    assert code == 1 and "none.tcl" in err
