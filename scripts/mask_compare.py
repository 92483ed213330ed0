#!/usr/bin/env python3
"""Masks that differ between two GDS files of one design: the XOR of each layer's flattened geometry,
named by the kit's layers."""

import argparse
import heapq
import math
import os
import re
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree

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

# Tiles of 25 um ran the full die fastest of 10, 25, 50 and 110 um, and
# keep each tile's flattened shapes small.
TILE_UM = 25.0
BOXES_SHOWN = 3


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

    # An entry without a name (the die area) is named by the map below.
    for entry in properties.iter("properties"):
        source_text = (entry.findtext("source") or "").strip()
        name_text = (entry.findtext("name") or "").strip()
        source = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source_text)
        if not source:
            raise CompareError(f"cannot read the layer source '{source_text}' in {properties_path}")
        if not name_text:
            continue
        label = re.fullmatch(r"\d+\s*/\s*\d+\s+(.+)", name_text)
        if not label:
            raise CompareError(f"cannot read the layer name '{name_text}' in {properties_path}")
        words = label.group(1).split()
        purpose = words[-1].lower() if len(words) > 1 and words[-1].lower() in PURPOSES else ""
        layer = " ".join(words[:-1] if purpose else words)
        names[(int(source.group(1)), int(source.group(2)))] = (layer, purpose)

    layer_map = technology.findtext("reader-options/lefdef/layer-map") or ""
    for item in re.findall(r"'([^']*)'", layer_map):
        found = re.fullmatch(r"([\w.]+) : (\d+)/(\d+)", item)
        if not found:
            raise CompareError(f"cannot read the layer map entry '{item}' in {tech_path}")
        layer_name, _, suffix = found.group(1).partition(".")
        names.setdefault((int(found.group(2)), int(found.group(3))), (layer_name, suffix.lower() or "drawing"))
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


def parse_markers(values):
    markers = {}
    for value in values:
        found = re.fullmatch(r"(\d+)/(\d+)=(\S+)", value)
        if not found:
            raise CompareError(f"cannot read the marker '{value}' (layer/datatype=NAME)")
        markers[(int(found.group(1)), int(found.group(2)))] = found.group(3)
    return markers


def parse_held(values, known):
    held = []
    for value in values:
        for name in value.split(","):
            name = name.strip()
            if not name:
                raise CompareError(f"cannot read the held layers '{value}' (LAYER,LAYER,...)")
            if name not in known:
                raise CompareError(f"held layer {name} is not a layer of the kit's map")
            if name not in held:
                held.append(name)
    return held


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise CompareError(f"cannot read {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {str(error).splitlines()[0]}")
    if layout.cells() == 0:
        raise CompareError(f"{path} holds no cell")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise CompareError(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CompareError(f"{path} has {len(tops)} top cells ({' '.join(cell.name for cell in tops)}), "
                               f"so the top must be given (--top)")
        top = tops[0]
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer < 0 or info.datatype < 0:
            raise CompareError(f"{path} has a layer without a GDS number ({info})")
    return layout, top


def layer_indexes(layout):
    indexes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        indexes[(info.layer, info.datatype)] = index
    return indexes


def flat_counts(layout, top, indexes):
    """Shapes and texts of each layer with the top flattened, from each cell's count times its placements."""
    placed = {top.cell_index(): 1}
    for cell_index in layout.each_cell_top_down():
        count = placed.get(cell_index, 0)
        if not count:
            continue
        for instance in layout.cell(cell_index).each_inst():
            placed[instance.cell_index] = placed.get(instance.cell_index, 0) + count * instance.size()
    counts = {}
    for key, index in indexes.items():
        shapes = texts = 0
        for cell_index, count in placed.items():
            cell_shapes = layout.cell(cell_index).shapes(index)
            if cell_shapes.is_empty():
                continue
            cell_texts = sum(1 for _ in cell_shapes.each(db.Shapes.STexts))
            shapes += (cell_shapes.size() - cell_texts) * count
            texts += cell_texts * count
        counts[key] = (shapes, texts)
    return counts


def flat_input(layout, top, index):
    if index is None:
        return db.Region()
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.SRegions
    return shapes


def xor_layers(old, old_top, new, new_top, keys, threads):
    """Merged XOR of each layer over the whole die, tile by tile."""
    old_indexes, new_indexes = layer_indexes(old), layer_indexes(new)
    processor = db.TilingProcessor()
    processor.dbu = old.dbu
    processor.threads = threads
    processor.tile_size(TILE_UM, TILE_UM)
    results = {}
    for number, key in enumerate(keys):
        processor.input(f"old{number}", flat_input(old, old_top, old_indexes.get(key)))
        processor.input(f"new{number}", flat_input(new, new_top, new_indexes.get(key)))
        results[key] = db.Region()
        processor.output(f"xor{number}", results[key])
        processor.queue(f"_output(xor{number}, old{number} ^ new{number})")
    processor.execute("mask compare")
    return {key: region.merged() for key, region in results.items()}


def um_box(box, dbu):
    return box.to_dtype(dbu).to_s()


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
    parser.add_argument("--hold", action="append", default=[], metavar="LAYER,...",
                        help="layers that must not change, such as the upper metals of a change held below them")
    parser.add_argument("--top", help="top cell, if a file holds more than one")
    parser.add_argument("--threads", type=int, default=4, help="threads of the XOR")
    args = parser.parse_args()

    print(f"mask compare: {args.old} against {args.new}")
    try:
        if not args.tech:
            raise CompareError("no technology given (--tech) and FLOW_HOME is not set")
        if args.threads < 1:
            raise CompareError(f"--threads must be 1 or more, not {args.threads}")
        names = kit_layers(args.tech)
        markers = parse_markers(args.marker)
        held = parse_held(args.hold, {layer for layer, _ in names.values()} | set(markers.values()))
        old, old_top = read_layout(args.old, args.top)
        new, new_top = read_layout(args.new, args.top)
        if old.dbu != new.dbu:
            raise CompareError(f"database units differ: {old.dbu:g} um against {new.dbu:g} um")
        if old_top.name != new_top.name:
            raise CompareError(f"top cells differ: {old_top.name} against {new_top.name}")
        old_counts = flat_counts(old, old_top, layer_indexes(old))
        new_counts = flat_counts(new, new_top, layer_indexes(new))
        for path, top, counts in ((args.old, old_top, old_counts), (args.new, new_top, new_counts)):
            if not any(shapes for shapes, _ in counts.values()):
                raise CompareError(f"top cell {top.name} of {path} holds no shapes")
        keys = sorted(set(old_counts) | set(new_counts))

        # Layers
        rows = []
        for key in keys:
            if key in markers:
                layer, purpose, kind = markers[key], "", "marker"
            elif key in names:
                layer, purpose = names[key]
                kind = layer_class(layer)
                if kind is None:
                    raise CompareError(f"layer {key[0]}/{key[1]} ({layer}) is in none of the classes")
            else:
                raise CompareError(f"layer {key[0]}/{key[1]} is not in the kit's map (a flow's marker is "
                                   f"named with --marker)")
            rows.append((key, layer, purpose, kind))

        start = time.monotonic()
        xors = xor_layers(old, old_top, new, new_top, keys, args.threads)
        seconds = time.monotonic() - start
    except CompareError as error:
        print(f"ERROR: {error}")
        return 2

    dbu = old.dbu
    die = old_top.dbbox() + new_top.dbbox()
    tiles = math.ceil(die.width() / TILE_UM) * math.ceil(die.height() / TILE_UM)
    print(f"top cell {old_top.name}, {old.cells()} cells against {new.cells()}, grid {dbu * 1000:g} nm, "
          f"extent {die}")
    print(f"XOR of {len(keys)} layers in {tiles} tiles of {TILE_UM:g} um on {args.threads} threads: {seconds:.0f} s")
    print()

    drawn = {layer for layer, purpose in names.values() if purpose == "drawing"}
    first_number = {}
    for key, layer, purpose, kind in rows:
        first_number.setdefault(layer, key[0])

    print(f"{'layer':<18} {'gds':<8} {'class':<7} {'old shapes':>11} {'new shapes':>11} {'xor polygons':>12} "
          f"{'xor um2':>10}  result")
    masks, annotations, base, marker_changes, held_changes = set(), set(), set(), set(), set()
    changed_rows = []
    labels = {}
    for key, layer, purpose, kind in rows:
        label = f"{layer} {purpose}".strip()
        labels[key] = label
        xor = xors[key]
        area = xor.area() * dbu * dbu
        if xor.is_empty():
            result = "equal"
        else:
            changed_rows.append((key, label, xor, area))
            if kind == "marker":
                result = "changed, no mask"
                marker_changes.add(layer)
            elif purpose in ANNOTATIONS or (purpose == "pin" and layer not in drawn):
                result = "changed, no mask"
                annotations.add(label)
            else:
                result = "changed"
                masks.add(layer)
            if kind == "base":
                base.add(layer)
            if layer in held:
                held_changes.add(layer)
        gds = f"{key[0]}/{key[1]}"
        print(f"{label:<18} {gds:<8} {kind:<7} {old_counts.get(key, (0, 0))[0]:>11} "
              f"{new_counts.get(key, (0, 0))[0]:>11} {xor.count():>12} {area:>10.4f}  {result}")
    print()

    # Differences
    for key, label, xor, area in changed_rows:
        boxes = heapq.nsmallest(BOXES_SHOWN, (polygon.bbox() for polygon in xor.each()),
                                key=lambda box: (box.left, box.bottom))
        shown = " ".join(um_box(box, dbu) for box in boxes)
        more = f" and {xor.count() - BOXES_SHOWN} more" if xor.count() > BOXES_SHOWN else ""
        polygons = f"{xor.count()} polygon{'' if xor.count() == 1 else 's'}"
        print(f"{label} {key[0]}/{key[1]}: {polygons}, {area:.4f} um2 within {um_box(xor.bbox(), dbu)}, "
              f"first {shown}{more}")
    if changed_rows:
        print()

    # Texts
    # Texts are counted but not compared, since they make no mask.
    text_rows = [f"{label} {key[0]}/{key[1]} {old_counts.get(key, (0, 0))[1]} against "
                 f"{new_counts.get(key, (0, 0))[1]}"
                 for key, label in labels.items() if old_counts.get(key, (0, 0))[1] or new_counts.get(key, (0, 0))[1]]
    if text_rows:
        print(f"texts, not compared: {', '.join(text_rows)}")

    # Summary
    ordered = sorted(masks, key=lambda layer: stack_order(layer, first_number[layer]))
    print(f"first metal M1: {'changed' if FIRST_METAL in masks else 'equal'}")
    base = sorted(base, key=lambda layer: first_number[layer])
    print(f"base layers: {'changed (' + ' '.join(base) + ')' if base else 'equal'}")
    held_changes = [layer for layer in held if layer in held_changes]
    if held:
        print(f"held layers ({' '.join(held)}): "
              f"{'changed (' + ' '.join(held_changes) + ')' if held_changes else 'equal'}")
    if annotations:
        print(f"annotation changed, no mask: {' '.join(sorted(annotations))}")
    if marker_changes:
        print(f"markers changed, no mask: {' '.join(sorted(marker_changes))}")
    failures = []
    if base:
        failures.append(f"base layers changed ({' '.join(base)}), so this is no metal-only change")
    if held_changes:
        failures.append(f"held layers changed: {' '.join(held_changes)}")
    for failure in failures:
        print(f"FAIL: {failure}")
    if not failures:
        print("PASS: no base layer changed" + (", and no held layer" if held else ""))
    print(f"masks to remake ({len(ordered)}): {' '.join(ordered) if ordered else 'none'}")
    return 1 if failures else 0


if __name__ == "__main__":
    # A crash must not read as the failing verdict, which also exits 1.
    try:
        sys.exit(main())
    except Exception as error:
        traceback.print_exc()
        print(f"ERROR: {type(error).__name__}: {error}")
        sys.exit(2)
