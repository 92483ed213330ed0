#!/usr/bin/env python3
"""Picture of a change in the metal near it (release 1.4.1's tops, release 1.4.2's lanes), with the branches
that it adds to release 1.3's wiring and the ones it removes drawn in strong colours over its own M2 to M4 and
V1 to V3."""

import argparse
import math
import os
import re
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree

import klayout.db as db
import klayout.lay as lay

# Layers of the change, bottom up
METALS = ("M2", "M3", "M4")
VIAS = ("V1", "V2", "V3")
LAYERS = METALS + VIAS
OUTLINE = "BOUNDARY"

# Colours
RELEASED = {"M2": 0xbccadb, "M3": 0xc6dcb4, "M4": 0xe9c99c, "V1": 0x9e9e9e, "V2": 0x8a8a8a, "V3": 0x767676}
ADDED = 0xdc3220
REMOVED = 0x005ab5
OUTLINE_COLOUR = 0xe4e4e4
INK = 0x202020

# A window more than this many times as tall as it is wide is cut into
# bands of equal height, which are drawn side by side from left to right,
# the lowest band first.
TALLEST = 2.0


class PictureError(Exception):
    pass


def kit_layers(properties_path):
    """GDS layer and datatype of each drawn layer that the kit's layer properties name."""
    try:
        properties = ElementTree.parse(properties_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise PictureError(f"cannot read the layer properties {properties_path}: {error}")
    layers = {}
    for entry in properties.iter("properties"):
        name = (entry.findtext("name") or "").split()
        source = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (entry.findtext("source") or "").strip())
        if source and len(name) >= 5 and name[-1] == "drawing":
            layers.setdefault(" ".join(name[3:-1]), (int(source.group(1)), int(source.group(2))))
    missing = [name for name in LAYERS + (OUTLINE,) if name not in layers]
    if missing:
        raise PictureError(f"{properties_path} names no drawn layer {' '.join(missing)}")
    return layers


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise PictureError(f"cannot read {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise PictureError(f"cannot read {path}: {str(error).splitlines()[0]}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise PictureError(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise PictureError(f"{path} has {len(tops)} top cells, so the top must be given (--top)")
        top = tops[0]
    if top.bbox().empty():
        raise PictureError(f"top cell {top.name} of {path} is empty")
    return layout, top


def layer_index(layout, key):
    index = layout.find_layer(key[0], key[1])
    return None if index is None or index < 0 else index


def changed_box(old, old_top, new, new_top, keys):
    """Box round every shape of the layers and every instance that the top's own content gains or loses, or
    None when a cell below the top differs in either.

    With every cell below the top equal, the flattened layers can only
    differ where the top's own shapes or instances do.
    """
    wanted = {db.LayerInfo(*keys[name]).to_s() for name in LAYERS}
    state = {"top": False, "layer": False, "below": False}
    box = db.Box()

    def begin_cell(cell_a, cell_b):
        state["top"] = cell_a is not None and cell_a.name == old_top.name

    def begin_layer(info, index_a, index_b):
        state["layer"] = info.to_s() in wanted

    def one_side_layer(info):
        if info.to_s() in wanted:
            state["below"] = True

    def one_side_cell(cell):
        state["below"] = True

    def instance(layout):
        def found(array, properties):
            nonlocal box
            if state["top"]:
                box += array.bbox(layout)
            else:
                state["below"] = True
        return found

    def shape(found_shape, properties):
        nonlocal box
        if not state["layer"]:
            return
        if state["top"]:
            box += found_shape.bbox()
        else:
            state["below"] = True

    difference = db.LayoutDiff()
    difference.on_begin_cell = begin_cell
    difference.on_begin_layer = begin_layer
    difference.on_layer_in_a_only = one_side_layer
    difference.on_layer_in_b_only = one_side_layer
    difference.on_cell_in_a_only = one_side_cell
    difference.on_cell_in_b_only = one_side_cell
    difference.on_instance_in_a_only = instance(old)
    difference.on_instance_in_b_only = instance(new)
    for kind in ("polygon", "box", "path", "edge"):
        setattr(difference, f"on_{kind}_in_a_only", shape)
        setattr(difference, f"on_{kind}_in_b_only", shape)
    flags = db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.NoTextDetails
    difference.compare(old_top, new_top, flags, 0)
    return None if state["below"] else box


def whole_die_box(old, old_top, new, new_top, keys, threads):
    """Box round the XOR of the flattened layers over the whole die, tile by tile."""
    processor = db.TilingProcessor()
    processor.dbu = old.dbu
    processor.threads = threads
    processor.tile_size(25.0, 25.0)
    results = {}
    for number, name in enumerate(LAYERS):
        for prefix, layout, top in (("old", old, old_top), ("new", new, new_top)):
            index = layer_index(layout, keys[name])
            if index is None:
                processor.input(f"{prefix}{number}", db.Region())
            else:
                shapes = top.begin_shapes_rec(index)
                shapes.shape_flags = db.Shapes.SRegions
                processor.input(f"{prefix}{number}", shapes)
        results[name] = db.Region()
        processor.output(f"xor{number}", results[name])
        processor.queue(f"_output(xor{number}, old{number} ^ new{number})")
    processor.execute("picture difference")
    box = db.Box()
    for region in results.values():
        box += region.bbox()
    return box


def clipped(layout, top, key, box):
    index = layer_index(layout, key)
    if index is None:
        return db.Region()
    shapes = top.begin_shapes_rec_touching(index, box)
    shapes.shape_flags = db.Shapes.SRegions
    return db.Region(shapes) & db.Region(box)


def cell_outlines(layout, top, key, box):
    """Edges of each cell's boundary in the box, with the edges that abutting cells share drawn once."""
    index = layer_index(layout, key)
    if index is None:
        return db.Edges()
    return db.Edges(top.begin_shapes_rec_touching(index, box)) & db.Region(box)


def compare(old, old_top, new, new_top, keys, box):
    """Release 1.4.1's layers in the box, and what it adds and removes on each."""
    layers = {}
    for name in LAYERS:
        before = clipped(old, old_top, keys[name], box)
        after = clipped(new, new_top, keys[name], box)
        layers[name] = (after, after - before, before - after)
    return layers


def band_count(window, requested):
    if requested:
        return requested
    if window.height() <= TALLEST * window.width():
        return 1
    # Bands are chosen to bring the picture closest to square.
    best = min(range(1, 13), key=lambda count: abs(math.log(window.height() / count / (count * window.width()))))
    return max(best, 2)


def text_region(text, height, dbu):
    generator = db.TextGenerator.default_generator()
    glyphs = generator.text(text, dbu)
    scale = height / (glyphs.bbox().height() * dbu) if not glyphs.is_empty() else 1.0
    return generator.text(text, dbu, scale)


def build_picture(layers, outlines, window, bands, dbu, names=("release 1.4.1", "release 1.3")):
    """A flat layout of the bands side by side, with their labels and a legend below."""
    picture = db.Layout()
    picture.dbu = dbu
    cell = picture.create_cell("picture")
    numbers = {}
    for number, name in enumerate(LAYERS, start=1):
        numbers[("released", name)] = picture.layer(number, 0)
        numbers[("added", name)] = picture.layer(number, 1)
        numbers[("removed", name)] = picture.layer(number, 2)
    numbers["outline"] = picture.layer(100, 0)
    numbers["frame"] = picture.layer(200, 0)
    numbers["text"] = picture.layer(201, 0)

    band_height = math.ceil(window.height() / bands)
    gap = max(window.width() // 8, int(0.5 / dbu))
    text_height = max(window.width() * bands + gap * (bands - 1), band_height) * dbu / 70

    # Bands
    for band in range(bands):
        bottom = window.bottom + band * band_height
        top = min(bottom + band_height, window.top)
        area = db.Region(db.Box(window.left, bottom, window.right, top))
        shift = db.Trans(band * (window.width() + gap), -band * band_height)
        for name, (after, added, removed) in layers.items():
            cell.shapes(numbers[("released", name)]).insert((after & area).transformed(shift))
            cell.shapes(numbers[("added", name)]).insert((added & area).transformed(shift))
            cell.shapes(numbers[("removed", name)]).insert((removed & area).transformed(shift))
        cell.shapes(numbers["outline"]).insert((outlines & area).transformed(shift))
        cell.shapes(numbers["frame"]).insert(area.edges().transformed(shift))
        label = f"y {bottom * dbu:.1f} to {top * dbu:.1f} um" if bands > 1 else \
            f"x {window.left * dbu:.1f} to {window.right * dbu:.1f} um, y {bottom * dbu:.1f} to {top * dbu:.1f} um"
        glyphs = text_region(label, text_height, dbu)
        place = db.Trans(window.left + band * (window.width() + gap) - glyphs.bbox().left,
                         window.bottom + band_height + int(0.6 * text_height / dbu) - glyphs.bbox().bottom)
        cell.shapes(numbers["text"]).insert(glyphs.transformed(place))

    # Legend, in rows as wide as the bands
    right = window.left + bands * window.width() + (bands - 1) * gap
    swatch = int(text_height / dbu)
    entries = [(("added", "M3"), f"added by {names[0]}"), (("removed", "M3"), f"removed from {names[1]}")] + \
        [(("released", name), name) for name in METALS] + [(("released", "V2"), "V1 to V3")]
    if bands > 1:
        entries.append((None, f"x {window.left * dbu:.1f} to {window.right * dbu:.1f} um"))
    x = window.left
    y = window.bottom - 2 * swatch
    for key, legend in entries:
        glyphs = text_region(legend, text_height * 0.8, dbu)
        step = int(1.5 * swatch) + glyphs.bbox().width() + 2 * swatch
        if x > window.left and x + step - 2 * swatch > right:
            x = window.left
            y -= 2 * swatch
        if key:
            cell.shapes(numbers[key]).insert(db.Box(x, y, x + swatch, y + swatch))
        cell.shapes(numbers["text"]).insert(glyphs.transformed(db.Trans(x + int(1.5 * swatch) - glyphs.bbox().left,
                                                                        y - glyphs.bbox().bottom)))
        x += step
    return picture, cell, numbers


def add_layer(view, layout, index, colour, pattern, width):
    info = layout.get_info(index)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


def render(picture, cell, numbers, path, width, threads):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("drawing-workers", str(threads))
    view.show_layout(picture, False)
    view.clear_layers()

    # Layers, each drawn over the ones before it
    strong = max(2, round(width / 600))
    add_layer(view, picture, numbers["outline"], OUTLINE_COLOUR, 1, 1)
    for name in METALS:
        add_layer(view, picture, numbers[("released", name)], RELEASED[name], 0, 1)
    for name in VIAS:
        add_layer(view, picture, numbers[("released", name)], RELEASED[name], 0, 1)
    add_layer(view, picture, numbers["frame"], INK, 1, 1)
    for kind, colour in (("removed", REMOVED), ("added", ADDED)):
        for name in LAYERS:
            add_layer(view, picture, numbers[(kind, name)], colour, 0, strong)
    add_layer(view, picture, numbers["text"], INK, 0, 1)

    extent = cell.dbbox()
    border = 0.02 * max(extent.width(), extent.height())
    extent = extent.enlarged(border, border)
    height = max(1, round(width * extent.height() / extent.width()))
    view.zoom_box(extent)
    view.max_hier()
    view.save_image_with_options(path, width, height, 0, 1, 0, extent, False)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise PictureError(f"no image written to {path}")
    return height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="GDS of release 1.3's top")
    parser.add_argument("new", help="GDS of release 1.4.1's top")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("-o", "--output", required=True, help="PNG to write")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"),
                        help="window in um, instead of the difference's bounding box with the margin")
    parser.add_argument("--margin", type=float, default=3.0, help="margin round the difference in um")
    parser.add_argument("--width", type=int, default=1600, help="width of the picture in pixels")
    parser.add_argument("--bands", type=int, help="bands the window is cut into (by default from its shape)")
    parser.add_argument("--whole-die", action="store_true",
                        help="find the difference by an XOR over the whole die, even with the cells below the top equal")
    parser.add_argument("--top", help="top cell, if a file holds more than one")
    parser.add_argument("--threads", type=int, default=2, help="threads of the XOR and the drawing")
    parser.add_argument("--names", nargs=2, default=("release 1.4.1", "release 1.3"), metavar=("NEW", "OLD"),
                        help="the releases of the two files, for the legend")
    args = parser.parse_args()

    start = time.monotonic()
    try:
        if args.width < 200:
            raise PictureError(f"--width must be 200 pixels or more, not {args.width}")
        if args.bands is not None and not 1 <= args.bands <= 12:
            raise PictureError(f"--bands must be 1 to 12, not {args.bands}")
        if args.margin < 0:
            raise PictureError(f"--margin must not be negative, not {args.margin:g}")
        if args.threads < 1:
            raise PictureError(f"--threads must be 1 or more, not {args.threads}")
        if args.window and (args.window[2] <= args.window[0] or args.window[3] <= args.window[1]):
            raise PictureError(f"the window {' '.join(f'{value:g}' for value in args.window)} is empty")
        if not os.path.isdir(os.path.dirname(os.path.abspath(args.output))):
            raise PictureError(f"no folder for {args.output}")
        # A picture left from an earlier run must not stand in for this one.
        if os.path.exists(args.output):
            os.remove(args.output)
        keys = kit_layers(args.layers)
        old, old_top = read_layout(args.old, args.top)
        new, new_top = read_layout(args.new, args.top)
        if old.dbu != new.dbu:
            raise PictureError(f"database units differ: {old.dbu:g} um against {new.dbu:g} um")
        if old_top.name != new_top.name:
            raise PictureError(f"top cells differ: {old_top.name} against {new_top.name}")
        dbu = old.dbu

        # Window
        if args.window:
            window = db.DBox(*args.window).to_itype(dbu)
            layers = compare(old, old_top, new, new_top, keys, window)
        else:
            candidate = None if args.whole_die else changed_box(old, old_top, new, new_top, keys)
            if candidate is None:
                candidate = whole_die_box(old, old_top, new, new_top, keys, args.threads)
            if candidate.empty():
                raise PictureError(f"{args.old} and {args.new} do not differ on {' '.join(LAYERS)}")
            layers = compare(old, old_top, new, new_top, keys, candidate.enlarged(1, 1))
            difference = db.Box()
            for _, added, removed in layers.values():
                difference += added.bbox() + removed.bbox()
            if difference.empty():
                raise PictureError(f"{args.old} and {args.new} do not differ on {' '.join(LAYERS)}")
            margin = int(round(args.margin / dbu))
            window = difference.enlarged(margin, margin)
            layers = compare(old, old_top, new, new_top, keys, window)
        if all(added.is_empty() and removed.is_empty() for _, added, removed in layers.values()):
            raise PictureError(f"{args.old} and {args.new} do not differ on {' '.join(LAYERS)} "
                               f"within {window.to_dtype(dbu)}")
        outlines = cell_outlines(new, new_top, keys[OUTLINE], window)

        # Picture
        bands = band_count(window, args.bands)
        picture, cell, numbers = build_picture(layers, outlines, window, bands, dbu, tuple(args.names))
        height = render(picture, cell, numbers, args.output, args.width, args.threads)
    except PictureError as error:
        print(f"picture: ERROR: {error}")
        return 2

    def tally(which):
        return ", ".join(f"{name} {layers[name][which].count()} ({layers[name][which].area() * dbu * dbu:.3f} um2)"
                         for name in LAYERS)

    print(f"picture: {args.output} {args.width}x{height} px, window {window.to_dtype(dbu)} um in {bands} "
          f"band{'s' if bands > 1 else ''}; added {tally(1)}; removed {tally(2)}; {time.monotonic() - start:.0f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        traceback.print_exc()
        print(f"picture: ERROR: {type(error).__name__}: {error}")
        sys.exit(2)
