#!/usr/bin/env python3
"""Masks that differ between two GDS files of one design, named by the kit's layers."""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

# Classes of the kit's layers
# Everything below the first metal, with the implants and threshold layers,
# is the base. Markers are drawn for tools and make no mask.
BASE = {"well", "fin", "Gate", "GATE", "Dummy", "GCut", "Active", "Nselect", "Pselect", "LIG", "LISD", "V0",
        "SDT", "SLVT", "LVT", "SRAMVT", "P_SUB"}
MARKERS = {"BOUNDARY", "TEXT", "COMP", "DIEAREA", "Die Area", "SRAMDRC"}
FIRST_METAL = "M1"
METAL = re.compile(r"([MV])([1-9])")
PURPOSES = {"drawing", "pin", "label", "net", "blockage"}

# Labels, net names and blockages are annotation, so a change there alone
# remakes no mask. Pin shapes go into their layer's mask data, except on a
# layer that the kit draws only as pins (P_SUB).
ANNOTATIONS = {"label", "net", "blockage"}


class CompareError(Exception):
    pass


def kit_layers(tech_path):
    """Names of the kit's layers by (layer, datatype): the layer properties first, then the LEF/DEF map."""
    try:
        technology = ElementTree.parse(tech_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"cannot read the technology {tech_path}: {error}")
    names = {}
    properties_file = technology.findtext("layer-properties_file")
    if not properties_file:
        raise CompareError(f"{tech_path} names no layer properties file")
    properties_path = os.path.join(os.path.dirname(os.path.abspath(tech_path)), properties_file)
    try:
        properties = ElementTree.parse(properties_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError(f"cannot read the layer properties {properties_path}: {error}")
    for entry in properties.iter("properties"):
        source = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (entry.findtext("source") or "").strip())
        label = re.fullmatch(r"\s*\d+\s*/\s*\d+\s+(.+?)\s*", entry.findtext("name") or "")
        if source and label:
            words = label.group(1).split()
            purpose = words[-1].lower() if len(words) > 1 and words[-1].lower() in PURPOSES else ""
            layer = " ".join(words[:-1] if purpose else words)
            names[(int(source.group(1)), int(source.group(2)))] = (layer, purpose)
    layer_map = technology.findtext("reader-options/lefdef/layer-map") or ""
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", layer_map):
        layer_name, _, suffix = name.partition(".")
        names.setdefault((int(layer), int(datatype)), (layer_name, suffix.lower() or "drawing"))
    if not names:
        raise CompareError(f"no layer names in {tech_path}")
    return names


def layer_class(layer):
    if layer in BASE:
        return "base"
    if layer == FIRST_METAL:
        return "M1"
    if METAL.fullmatch(layer):
        return "metal"
    if layer in MARKERS:
        return "marker"
    return None


def stack_order(layer, number):
    """Base layers by GDS number, then the first metal and its vias upwards."""
    found = METAL.fullmatch(layer)
    if found:
        return (1, 2 * int(found.group(2)) + (found.group(1) == "V"))
    return (0, number)


def read_layout(path):
    if not os.path.isfile(path):
        raise CompareError(f"cannot read {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {str(error).splitlines()[0]}")
    if layout.cells() == 0:
        raise CompareError(f"{path} holds no cell")
    return layout


def layer_indexes(layout):
    indexes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        indexes[(info.layer, info.datatype)] = index
    return indexes


def layers_used(layout, indexes):
    """Layers of each cell and everything below it, by cell name."""
    used = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        keys = {key for key, index in indexes.items() if not cell.shapes(index).is_empty()}
        for child in cell.each_child_cell():
            keys |= used[layout.cell_name(child)]
        used[cell.name] = keys
    return used


def placements(layout, cell):
    """Instances of a cell as child name and exact transformation, names and properties left out."""
    counts = Counter()
    for instance in cell.each_inst():
        array = instance.cell_inst
        name = layout.cell_name(array.cell_index)
        if array.is_complex():
            trans = array.cplx_trans
            key = (name, trans.angle, trans.is_mirror(), trans.mag, trans.disp.x, trans.disp.y)
        else:
            trans = array.trans
            key = (name, trans.rot, trans.disp.x, trans.disp.y)
        if array.is_regular_array():
            key += (array.a.x, array.a.y, array.b.x, array.b.y, array.na, array.nb)
        counts[key] += 1
    return counts


def texts(shapes):
    return sorted((shape.text_string, str(shape.text_trans)) for shape in shapes.each(db.Shapes.STexts))


def same_shapes(old_cell, old_index, new_cell, new_index):
    old_shapes = old_cell.shapes(old_index) if old_index is not None else None
    new_shapes = new_cell.shapes(new_index) if new_index is not None else None
    old_empty = old_shapes is None or old_shapes.is_empty()
    new_empty = new_shapes is None or new_shapes.is_empty()
    if old_empty or new_empty:
        return old_empty and new_empty
    if not (db.Region(old_shapes) ^ db.Region(new_shapes)).is_empty():
        return False
    return texts(old_shapes) == texts(new_shapes)


def compare(old, new):
    """Changed (layer, datatype) pairs, with the cells that differ and what differs in them."""
    old_indexes, new_indexes = layer_indexes(old), layer_indexes(new)
    keys = set(old_indexes) | set(new_indexes)
    old_used, new_used = layers_used(old, old_indexes), layers_used(new, new_indexes)
    changed = set()
    cells = {}

    for old_cell in old.each_cell():
        new_cell = new.cell(old_cell.name)
        if new_cell is None:
            continue
        shape_layers = {key for key in keys
                        if not same_shapes(old_cell, old_indexes.get(key), new_cell, new_indexes.get(key))}

        # An instance moved, added or removed counts against every layer
        # that its cell uses, in either file.
        old_placements, new_placements = placements(old, old_cell), placements(new, new_cell)
        gone, added = old_placements - new_placements, new_placements - old_placements
        moved = Counter()
        for key, count in (gone + added).items():
            moved[key[0]] += count
        for name in moved:
            changed |= old_used.get(name, set()) | new_used.get(name, set())
        changed |= shape_layers
        if shape_layers or moved:
            cells[old_cell.name] = (shape_layers, sum(gone.values()), sum(added.values()), moved)
    return changed, keys, cells


def layer_label(key, names, markers):
    if key in markers:
        return markers[key]
    layer, purpose = names.get(key, ("", ""))
    return f"{layer} {purpose}".strip() or f"{key[0]}/{key[1]}"


def parse_markers(values):
    markers = {}
    for value in values:
        found = re.fullmatch(r"(\d+)/(\d+)=(\S+)", value)
        if not found:
            raise CompareError(f"cannot read the marker '{value}' (layer/datatype=NAME)")
        markers[(int(found.group(1)), int(found.group(2)))] = found.group(3)
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="GDS of the released layout")
    parser.add_argument("new", help="GDS of the changed layout")
    default_tech = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyt") \
        if os.environ.get("FLOW_HOME") else None
    parser.add_argument("--tech", default=default_tech,
                        help="KLayout technology of the kit, whose layer properties name the layers")
    parser.add_argument("--marker", action="append", default=[], metavar="LAYER/DATATYPE=NAME",
                        help="a marker layer of the flow that the kit's map does not name")
    args = parser.parse_args()

    print(f"mask compare: {args.old} against {args.new}")
    try:
        if not args.tech:
            raise CompareError("no technology given (--tech) and FLOW_HOME is not set")
        names = kit_layers(args.tech)
        markers = parse_markers(args.marker)
        old, new = read_layout(args.old), read_layout(args.new)
        if old.dbu != new.dbu:
            raise CompareError(f"database units differ: {old.dbu:g} um against {new.dbu:g} um")
        old_tops = sorted(cell.name for cell in old.top_cells())
        new_tops = sorted(cell.name for cell in new.top_cells())
        if old_tops != new_tops:
            raise CompareError(f"top cells differ: {' '.join(old_tops)} against {' '.join(new_tops)}")
        changed, keys, cells = compare(old, new)
    except CompareError as error:
        print(f"FAIL: {error}")
        return 1

    # Cells
    new_cells = sum(1 for cell in new.each_cell() if old.cell(cell.name) is None)
    gone_cells = sum(1 for cell in old.each_cell() if new.cell(cell.name) is None)
    print(f"top cell {' '.join(old_tops)}, {old.cells()} cells against {new.cells()} "
          f"({new_cells} new, {gone_cells} gone)")
    for name, (shape_layers, gone, added, moved) in sorted(cells.items()):
        parts = []
        if shape_layers:
            layers = ", ".join(layer_label(key, names, markers) for key in sorted(shape_layers))
            parts.append(f"shapes differ on {layers}")
        if moved:
            shown = ", ".join(f"{child} {count}" for child, count in moved.most_common(3))
            more = ", ..." if len(moved) > 3 else ""
            parts.append(f"{gone} instance{'' if gone == 1 else 's'} gone and {added} new ({shown}{more})")
        print(f"cell {name}: {'; '.join(parts)}")
    print()

    # Layers
    rows = []
    unclassified = []
    for key in sorted(keys):
        if key in markers:
            layer, purpose, kind = markers[key], "", "marker"
        elif key in names:
            layer, purpose = names[key]
            kind = layer_class(layer)
        else:
            layer, purpose, kind = "", "", None
        if kind is None:
            unclassified.append(f"{key[0]}/{key[1]}" + (f" ({layer})" if layer else ""))
        rows.append((key, layer, purpose, kind))

    drawn = {layer for layer, purpose in names.values() if purpose == "drawing"}
    first_number = {}
    for key, layer, purpose, kind in rows:
        first_number.setdefault(layer, key[0])

    print(f"{'layer':<18} {'gds':<8} {'class':<7} result")
    masks, annotations, base, marker_changes = set(), set(), set(), set()
    for key, layer, purpose, kind in rows:
        label = layer_label(key, names, markers)
        if key not in changed:
            result = "equal"
        elif kind == "marker":
            result = "changed, no mask"
            marker_changes.add(layer)
        elif purpose in ANNOTATIONS or (purpose == "pin" and layer not in drawn):
            result = "changed, no mask"
            annotations.add(f"{layer} {purpose}")
        else:
            result = "changed"
            if kind is not None:
                masks.add(layer)
        if key in changed and kind == "base":
            base.add(layer)
        print(f"{label:<18} {key[0]}/{key[1]:<{7 - len(str(key[0]))}} {kind or '-':<7} {result}")
    print()

    # Summary
    ordered = sorted(masks, key=lambda layer: stack_order(layer, first_number[layer]))
    print(f"masks to remake ({len(ordered)}): {' '.join(ordered) if ordered else 'none'}")
    print(f"first metal M1: {'changed' if FIRST_METAL in masks else 'equal'}")
    base = sorted(base, key=lambda layer: first_number[layer])
    print(f"base layers: {'changed (' + ' '.join(base) + ')' if base else 'equal'}")
    if annotations:
        print(f"annotation changed, no mask: {' '.join(sorted(annotations))}")
    if marker_changes:
        print(f"markers changed, no mask: {' '.join(sorted(marker_changes))}")
    failures = []
    if unclassified:
        failures.append(f"layers the kit's map does not classify: {' '.join(unclassified)}")
    if base:
        failures.append("base layers changed, so this is no metal-only change")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print("PASS: no base layer changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
