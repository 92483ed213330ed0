"""scripts/mask_compare.py on small GDS pairs drawn on the kit's layer numbers."""

import os
import re
import subprocess
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parents[1]
TECH = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "KLayout"


def tiny_top(path, cell_x=0, gate=(81, 0, 135, 1080), wire_x=0, split_wire=False, vias=((300, 500),),
             label=(400, 509), top="TOP", extra_layer=None, libname="LIB"):
    """One inverter with its M1 pin, a V1 via cell and an M2 wire, in 1 nm units."""
    layout = db.Layout()
    layout.dbu = 0.001
    inverter = layout.create_cell("INVx1")
    for layer, box in (((1, 0), (0, 540, 216, 1080)), ((7, 0), gate), ((18, 0), (90, 500, 126, 536)),
                       ((19, 0), (90, 100, 126, 980)), ((100, 0), (0, 0, 216, 1080))):
        inverter.shapes(layout.layer(*layer)).insert(db.Box(*box))
    inverter.shapes(layout.layer(19, 251)).insert(db.Text("A", db.Trans(108, 540)))
    via = layout.create_cell("VIA12")
    for layer in ((19, 0), (21, 0), (20, 0)):
        via.shapes(layout.layer(*layer)).insert(db.Box(-18, -18, 18, 18))

    cell = layout.create_cell(top)
    cell.insert(db.CellInstArray(inverter.cell_index(), db.Trans(cell_x, 0)))
    for x, y in vias:
        cell.insert(db.CellInstArray(via.cell_index(), db.Trans(x, y)))
    metal2 = layout.layer(20, 0)
    if split_wire:
        cell.shapes(metal2).insert(db.Box(wire_x, 491, wire_x + 500, 527))
        cell.shapes(metal2).insert(db.Polygon(db.Box(wire_x + 500, 491, wire_x + 1000, 527)))
    else:
        cell.shapes(metal2).insert(db.Path([db.Point(wire_x, 509), db.Point(wire_x + 1000, 509)], 36))
    cell.shapes(layout.layer(20, 2)).insert(db.Text("Y", db.Trans(*label)))
    if extra_layer:
        cell.shapes(layout.layer(*extra_layer)).insert(db.Box(0, 0, 100, 100))

    options = db.SaveLayoutOptions()
    options.gds2_libname = libname
    options.gds2_write_timestamps = libname == "LIB"
    layout.write(str(path), options)
    return path


def mask_compare(old, new, *options):
    command = [str(ROOT / "scripts" / "mask_compare.py"), str(old), str(new), "--tech", str(TECH / "asap7.lyt"),
               "--threads", "2", *map(str, options)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def last_line(output):
    return output.strip().splitlines()[-1]


def test_mask_compare_passes_the_same_shapes_written_apart(tmp_path):
    old = tiny_top(tmp_path / "old.gds")
    new = tiny_top(tmp_path / "new.gds", split_wire=True, label=(600, 509), libname="OTHER")
    code, output = mask_compare(old, new, "--hold", "M1,V1,M2")
    assert code == 0, output
    assert not re.search(r"\d/\d+ .* changed", output)
    assert "held layers (M1 V1 M2): equal" in output
    assert "PASS: no base layer changed, and no held layer" in output
    assert last_line(output) == "masks to remake (0): none"


def test_mask_compare_gives_the_xor_of_a_moved_wire(tmp_path):
    old = tiny_top(tmp_path / "old.gds")
    new = tiny_top(tmp_path / "new.gds", wire_x=54)
    code, output = mask_compare(old, new)
    assert code == 0, output
    assert re.search(r"M2 drawing +20/0 +metal +2 +2 +2 +0\.0039  changed", output)
    assert "M2 drawing 20/0: 2 polygons, 0.0039 um2 within (0,0.491;1.054,0.527), " \
           "first (0,0.491;0.054,0.527) (1,0.491;1.054,0.527)" in output
    assert "PASS: no base layer changed" in output
    assert last_line(output) == "masks to remake (1): M2"

    code, output = mask_compare(old, new, "--hold", "V1,M2")
    assert code == 1
    assert "FAIL: held layers changed: M2" in output
    assert last_line(output) == "masks to remake (1): M2"


def test_mask_compare_leaves_m1_out_for_a_via_on_its_pin(tmp_path):
    old = tiny_top(tmp_path / "old.gds")
    new = tiny_top(tmp_path / "new.gds", vias=((300, 500), (108, 500)))
    code, output = mask_compare(old, new, "--hold", "M1")
    assert code == 0, output
    assert re.search(r"M1 drawing +19/0 +M1 +2 +3 +0 +0\.0000  equal", output)
    assert "first metal M1: equal" in output
    assert "held layers (M1): equal" in output
    assert last_line(output) == "masks to remake (2): V1 M2"


def test_mask_compare_fails_on_a_changed_gate_inside_a_cell(tmp_path):
    old = tiny_top(tmp_path / "old.gds")
    new = tiny_top(tmp_path / "new.gds", gate=(81, 0, 137, 1080))
    code, output = mask_compare(old, new)
    assert code == 1
    assert "Gate drawing 7/0: 1 polygon, 0.0022 um2" in output
    assert "FAIL: base layers changed (Gate), so this is no metal-only change" in output
    assert last_line(output) == "masks to remake (1): Gate"


def test_mask_compare_fails_on_a_cell_moved_by_one_site(tmp_path):
    old = tiny_top(tmp_path / "old.gds")
    new = tiny_top(tmp_path / "new.gds", cell_x=54)
    code, output = mask_compare(old, new, "--hold", "M2")
    assert code == 1
    assert "base layers: changed (well Gate V0)" in output
    assert "held layers (M2): equal" in output
    assert "markers changed, no mask: BOUNDARY" in output
    assert "FAIL: base layers changed (well Gate V0)" in output
    assert last_line(output) == "masks to remake (4): well Gate V0 M1"


def test_mask_compare_stops_on_a_file_it_cannot_read(tmp_path):
    old = tiny_top(tmp_path / "old.gds")
    cut = tmp_path / "cut.gds"
    cut.write_bytes(old.read_bytes()[:-40])
    code, output = mask_compare(old, cut)
    assert code == 2
    assert f"ERROR: cannot read {cut}" in output
    assert "masks to remake" not in output

    code, output = mask_compare(tmp_path / "missing.gds", old)
    assert code == 2
    assert f"ERROR: cannot read {tmp_path / 'missing.gds'}: no such file" in output


def test_mask_compare_stops_on_an_empty_top(tmp_path):
    layout = db.Layout()
    layout.create_cell("TOP")
    empty = tmp_path / "empty.gds"
    layout.write(str(empty))
    code, output = mask_compare(empty, empty)
    assert code == 2
    assert "ERROR: top cell TOP of" in output and "holds no shapes" in output


def test_mask_compare_stops_on_other_top_cells(tmp_path):
    old = tiny_top(tmp_path / "old.gds")
    new = tiny_top(tmp_path / "new.gds", top="TOP2")
    code, output = mask_compare(old, new)
    assert code == 2
    assert "ERROR: top cells differ: TOP against TOP2" in output


def test_mask_compare_stops_on_a_layer_the_map_does_not_name(tmp_path):
    old = tiny_top(tmp_path / "old.gds", extra_layer=(31, 0))
    code, output = mask_compare(old, old)
    assert code == 2
    assert "ERROR: layer 31/0 is not in the kit's map" in output
    code, output = mask_compare(old, old, "--marker", "31/0=PLACEMENT_BLK")
    assert code == 0, output
    assert re.search(r"PLACEMENT_BLK +31/0 +marker .* equal", output)


def test_mask_compare_stops_on_held_layers_it_cannot_read(tmp_path):
    old = tiny_top(tmp_path / "old.gds")
    code, output = mask_compare(old, old, "--hold", "M5,M10")
    assert code == 2
    assert "ERROR: held layer M10 is not a layer of the kit's map" in output
    code, output = mask_compare(old, old, "--hold", "M5,,V5")
    assert code == 2
    assert "ERROR: cannot read the held layers 'M5,,V5'" in output
    code, output = mask_compare(old, old, "--threads", "four")
    assert code == 2


def test_mask_compare_classifies_every_layer_of_the_kit(tmp_path):
    sources = re.findall(r"<source>(\d+)/(\d+)@1</source>", (TECH / "asap7.lyp").read_text())
    assert len(sources) > 100
    layout = db.Layout()
    cell = layout.create_cell("TOP")
    for layer, datatype in sources:
        cell.shapes(layout.layer(int(layer), int(datatype))).insert(db.Box(0, 0, 10, 10))
    path = tmp_path / "kit.gds"
    layout.write(str(path))
    code, output = mask_compare(path, path)
    assert code == 0, output
    assert last_line(output) == "masks to remake (0): none"
