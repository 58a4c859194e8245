import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import compare_endpoints  # noqa: E402


def report(path, rows, total=None):
    lines = ["endpoint %s %s" % row for row in rows]
    if total is not False:
        lines.append("endpoints %d" % (len(rows) if total is None else total))
    path.write_text("\n".join(lines) + "\n")
    return str(path)


FUNCTIONAL = [("u_a/D", "rise"), ("u_b/D", "rise"), ("out", "rise")]


def test_same_endpoints_pass(tmp_path):
    reference = report(tmp_path / "func.txt", FUNCTIONAL)
    mode = report(tmp_path / "shift.txt", FUNCTIONAL)
    summary, problems = compare_endpoints.compare(reference, mode)
    assert problems == []
    assert summary.startswith("3 endpoints")


def test_gated_registers_lost_fail(tmp_path):
    reference = report(tmp_path / "func.txt", FUNCTIONAL)
    mode = report(tmp_path / "shift.txt", FUNCTIONAL[1:])
    _, problems = compare_endpoints.compare(reference, mode)
    assert problems == ["1 endpoints of %s are not timed in %s, u_a/D first" % (reference, mode)]


def test_falling_capture_fails(tmp_path):
    reference = report(tmp_path / "func.txt", FUNCTIONAL)
    mode = report(tmp_path / "shift.txt", [("u_a/D", "fall")] + FUNCTIONAL[1:])
    _, problems = compare_endpoints.compare(reference, mode)
    assert len(problems) == 1 and "falling edge, u_a/D" in problems[0]


def test_extra_endpoint_fails(tmp_path):
    reference = report(tmp_path / "func.txt", FUNCTIONAL)
    mode = report(tmp_path / "shift.txt", FUNCTIONAL + [("u_gate/SE", "rise")])
    _, problems = compare_endpoints.compare(reference, mode)
    assert len(problems) == 1 and "u_gate/SE first" in problems[0]


def test_unclocked_capture_fails(tmp_path):
    reference = report(tmp_path / "func.txt", FUNCTIONAL)
    mode = report(tmp_path / "shift.txt", [("u_a/D", "none")] + FUNCTIONAL[1:])
    _, problems = compare_endpoints.compare(reference, mode)
    assert len(problems) == 1 and "captured by no clock, u_a/D" in problems[0]


BYPASS = FUNCTIONAL + [("u_bypass/A", "none")]


def test_listed_reference_only_passes(tmp_path):
    reference = report(tmp_path / "func.txt", BYPASS)
    mode = report(tmp_path / "shift.txt", FUNCTIONAL)
    _, problems = compare_endpoints.compare(reference, mode, ["u_bypass/A"])
    assert problems == []


def test_unlisted_reference_only_fails(tmp_path):
    reference = report(tmp_path / "func.txt", BYPASS)
    mode = report(tmp_path / "shift.txt", FUNCTIONAL)
    _, problems = compare_endpoints.compare(reference, mode)
    assert len(problems) == 2
    assert "u_bypass/A first" in problems[0] and "captured by no clock, u_bypass/A" in problems[1]


@pytest.mark.parametrize("reference_rows, mode_rows, message", [
    (FUNCTIONAL, FUNCTIONAL, "which has no such endpoint"),
    (BYPASS, BYPASS, "times it too"),
])
def test_stale_listing_fails(tmp_path, reference_rows, mode_rows, message):
    reference = report(tmp_path / "func.txt", reference_rows)
    mode = report(tmp_path / "shift.txt", mode_rows)
    _, problems = compare_endpoints.compare(reference, mode, ["u_bypass/A"])
    assert len(problems) == 1 and problems[0].startswith("u_bypass/A is listed") and message in problems[0]


@pytest.mark.parametrize("rows, total, message", [
    (FUNCTIONAL, False, "ended early"),
    (FUNCTIONAL, 4, "counts 4 endpoints and lists 3"),
    ([], None, "times no endpoint"),
    ([("u_a/D", "rise"), ("u_a/D", "rise")], None, "twice"),
    ([("u_a/D", "up")], None, "not understood"),
])
def test_damaged_report_stops_it(tmp_path, rows, total, message):
    reference = report(tmp_path / "func.txt", FUNCTIONAL)
    mode = report(tmp_path / "shift.txt", rows, total)
    with pytest.raises(compare_endpoints.CheckError, match=message):
        compare_endpoints.compare(reference, mode)


def test_missing_report_stops_it(tmp_path):
    reference = report(tmp_path / "func.txt", FUNCTIONAL)
    with pytest.raises(compare_endpoints.CheckError, match="cannot read"):
        compare_endpoints.compare(reference, str(tmp_path / "none.txt"))
