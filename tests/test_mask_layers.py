import os
import subprocess
import sys

import klayout.db as db

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "mask_layers.py")

ACTIVE = (1, 0)
POLY = (7, 0)
METAL1 = (19, 0)
METAL2 = (20, 0)
METAL3 = (30, 0)


# two tile copies of four inverters each, with a strap on metal 2 in the top
def block(path, wire=False, moved=False):
    layout = db.Layout()
    layout.dbu = 0.001
    layers = {key: layout.layer(*key) for key in (ACTIVE, POLY, METAL1, METAL2)}

    inverter = layout.create_cell("INVx1")
    inverter.shapes(layers[ACTIVE]).insert(db.Box(0, 100, 200, 400))
    inverter.shapes(layers[POLY]).insert(db.Box(80, 0, 120, 500))
    inverter.shapes(layers[METAL1]).insert(db.Box(150, 50, 180, 450))

    def tile(name, shift):
        cell = layout.create_cell(name)
        for index in range(4):
            x = 1000 * index + (300 if index == 2 and shift else 0)
            cell.insert(db.CellInstArray(inverter.cell_index(), db.Trans(db.Vector(x, 0))))
        return cell

    first = tile("tile", False)
    second = tile("tile_1", True) if moved else first

    top = layout.create_cell("block")
    top.insert(db.CellInstArray(first.cell_index(), db.Trans(db.Vector(0, 0))))
    top.insert(db.CellInstArray(second.cell_index(), db.Trans(db.Vector(0, 2000))))
    top.shapes(layers[METAL2]).insert(db.Box(0, 1000, 4000, 1100))
    if wire:
        top.shapes(layers[METAL2]).insert(db.Path([db.Point(500, 3000), db.Point(2500, 3000)], 50))
    layout.write(str(path))
    return str(path)


def compare(base, patched, *options):
    run = subprocess.run([sys.executable, SCRIPT, "--threads", "1", "--tile", "2", *options, base, patched],
                         capture_output=True, text=True)
    named = {}
    for line in run.stdout.splitlines():
        fields = line.split()
        if fields[0] == "layer":
            layer, datatype = fields[1].split("/")
            named[(int(layer), int(datatype))] = int(fields[4])
    return run.returncode, named, run


def test_identical_files_name_no_layer(tmp_path):
    code, named, run = compare(block(tmp_path / "a.gds"), block(tmp_path / "b.gds"))
    assert code == 0, run.stderr
    assert named == {}
    assert "0 layers differ" in run.stdout


def test_added_wire_names_its_metal_only(tmp_path):
    code, named, run = compare(block(tmp_path / "base.gds"), block(tmp_path / "wire.gds", wire=True))
    assert code == 1, run.stderr
    assert set(named) == {METAL2}
    assert named[METAL2] >= 1
    assert "1 layers differ" in run.stdout


def test_moved_instance_in_one_copy_names_the_cell_layers(tmp_path):
    code, named, run = compare(block(tmp_path / "base.gds"), block(tmp_path / "moved.gds", moved=True))
    assert code == 1, run.stderr
    assert set(named) == {ACTIVE, POLY, METAL1}


def test_layer_drawn_in_one_file_only_is_named(tmp_path):
    base = block(tmp_path / "base.gds")
    layout = db.Layout()
    layout.read(base)
    top = layout.top_cell()
    top.shapes(layout.layer(*METAL3)).insert(db.Box(0, 0, 500, 500))
    extra = str(tmp_path / "extra.gds")
    layout.write(extra)
    code, named, run = compare(base, extra)
    assert code == 1, run.stderr
    assert set(named) == {METAL3}


def test_unreadable_input_stops_it(tmp_path):
    base = block(tmp_path / "base.gds")
    broken = tmp_path / "broken.gds"
    broken.write_bytes(b"\x00\x06\x00\x02\x00\x07" + b"\xff" * 40)
    for other in (str(broken), str(tmp_path / "missing.gds")):
        code, named, run = compare(base, other)
        assert code == 2
        assert "mask layers:" in run.stderr
        assert named == {}


def test_missing_program_stops_it(tmp_path):
    base = block(tmp_path / "base.gds")
    code, named, run = compare(base, base, "--xor", "no-such-xor")
    assert code == 2
    assert "no no-such-xor on the path" in run.stderr


# a program that prints an unknown summary line must not pass for a verdict
def test_unparsed_summary_stops_it(tmp_path):
    base = block(tmp_path / "base.gds")
    fake = tmp_path / "fake-xor"
    fake.write_text("#!/bin/sh\n"
                    "printf 'Result summary (layers without differences are not shown):\\n\\n'\n"
                    "printf '  Layer      Output       Differences (shape count)\\n  ------\\n'\n"
                    "printf '  19/0 - 12 extra\\n'\n"
                    "exit 1\n")
    fake.chmod(0o755)
    code, named, run = compare(base, base, "--xor", str(fake))
    assert code == 2
    assert "unparsed summary line" in run.stderr
    assert named == {}
