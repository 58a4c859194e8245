import os
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "lef_pins.py")

LEF = """VERSION 5.8 ;
MACRO block
  CLASS BLOCK ;
  SIZE 10.0 BY 5.0 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT  1.0 4.9 1.024 5.0 ;
    END
  END clk
  PIN data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.0 2.0 0.1 2.024 ;
    END
  END data[0]
END block
"""


def run(tmp_path, reference, candidate):
    (tmp_path / "a.lef").write_text(reference)
    (tmp_path / "b.lef").write_text(candidate)
    result = subprocess.run([sys.executable, SCRIPT, str(tmp_path / "a.lef"), str(tmp_path / "b.lef")],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def test_same_pins_pass(tmp_path):
    status, output = run(tmp_path, LEF, LEF.replace("CLASS BLOCK", "CLASS BLOCK ;\n  FOREIGN block 0 0"))
    assert status == 0
    assert "the outline and the 2 pins" in output


def test_moved_pin_fails(tmp_path):
    status, output = run(tmp_path, LEF, LEF.replace("RECT  1.0 4.9 1.024 5.0", "RECT  1.2 4.9 1.224 5.0"))
    assert status == 1
    assert "pin clk: shapes" in output


def test_other_layer_fails(tmp_path):
    status, output = run(tmp_path, LEF, LEF.replace("LAYER M4", "LAYER M6"))
    assert status == 1
    assert "pin data[0]: shapes" in output


def test_removed_pin_and_size_fail(tmp_path):
    candidate = LEF.replace("SIZE 10.0 BY 5.0", "SIZE 10.0 BY 6.0")
    candidate = candidate[:candidate.index("  PIN data[0]")] + "END block\n"
    status, output = run(tmp_path, LEF, candidate)
    assert status == 1
    assert "pin data[0] removed" in output
    assert "size 10.0 BY 5.0 became 10.0 BY 6.0" in output


def test_unread_rectangle_fails(tmp_path):
    status, output = run(tmp_path, LEF, LEF.replace("RECT  0.0 2.0 0.1 2.024", "RECT  0.0 2.0"))
    assert status == 2
    assert "unread rectangle" in output


def test_missing_file_fails(tmp_path):
    result = subprocess.run([sys.executable, SCRIPT, str(tmp_path / "none.lef"), str(tmp_path / "none.lef")],
                            capture_output=True, text=True)
    assert result.returncode == 2
