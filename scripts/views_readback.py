#!/usr/bin/env python3
"""Read-back of the top's hand-off views: the abstract's keep-out, pins and pads, and the Liberty's port timing."""

import argparse
import re
import sys

# Keep-out, pins and pads as Crewel-DQC integration notes give them
KEEPOUT = (280.0, 167.52, 310.0, 197.52)
CROSSING = ("M8", "M9")
SIGNAL_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
INTERFACES = [
    ("load", "west", lambda name: name.startswith("load_")),
    ("result", "east", lambda name: name.startswith("result_")),
    ("apb", "north", lambda name: name.startswith("apb_")),
    ("clocks and resets", "north", lambda name: name in ("clk", "pclk", "rst_n", "presetn")),
    ("scan", "south", lambda name: name.startswith("scan_")),
]
CLOCK_PIN = ("clk", "M7", 221.264)

# The vertical-spine floorplan's edges, keep-out and clock pin
FLOORPLANS = {
    "first": (KEEPOUT, INTERFACES, CLOCK_PIN, "x"),
    "vspine": ((167.49, 280.0, 197.49, 310.0), [
        ("load", "south", lambda name: name.startswith("load_")),
        ("result", "north", lambda name: name.startswith("result_")),
        ("apb", "west", lambda name: name.startswith("apb_")),
        ("clocks and resets", "west", lambda name: name in ("clk", "pclk", "rst_n", "presetn")),
        ("scan", "east", lambda name: name.startswith("scan_")),
    ], ("clk", "M6", 221.2), "y"),
}
BUMP_PITCH = 50.0
BUMP_PAD = 16.0
GRID = 0.005


class ReadError(Exception):
    pass


def overlaps(rect, box):
    return rect[0] < box[2] and rect[2] > box[0] and rect[1] < box[3] and rect[3] > box[1]


def read_layout(path):
    """Size, pin shapes and obstructions as the layout step wrote them."""
    size, pins, obstructions, directions = None, [], [], {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words[:1] == ["size"]:
                size = (float(words[1]), float(words[2]))
            elif words[:1] == ["pin"] and len(words) == 10:
                name, signal, io, port, layer = words[1:6]
                pins.append((name.strip("{}"), signal, io, int(port), layer, tuple(map(float, words[6:10]))))
            elif words[:1] == ["obs"] and len(words) == 6:
                obstructions.append((words[1], tuple(map(float, words[2:6]))))
            elif words[:1] == ["layer"] and len(words) == 3:
                directions[words[1]] = words[2]
            else:
                raise ReadError(f"{path} line {number}: cannot read '{line.strip()}'")
    if size is None or not pins:
        raise ReadError(f"{path} holds no macro size or no pins")
    return size, pins, obstructions, directions


def open_area(size, shapes, layers):
    """Bounding box and area of what stays open on every given layer, by
    KLayout's regions."""
    import klayout.db as db

    scale = 1000
    die = db.Region(db.Box(0, 0, round(size[0] * scale), round(size[1] * scale)))
    opening = die.dup()
    for layer in layers:
        blocked = db.Region()
        for shape_layer, rect in shapes:
            if shape_layer == layer:
                blocked.insert(db.Box(*(round(value * scale) for value in rect)))
        opening &= die - blocked
    if opening.is_empty():
        return None, 0.0
    box = opening.bbox()
    return tuple(value / scale for value in (box.left, box.bottom, box.right, box.top)), opening.area() / scale ** 2


def check_layout(args):
    try:
        (width, height), pins, obstructions, directions = read_layout(args.layout)
    except (OSError, ReadError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    planned_keepout, interfaces, clock_pin, clock_axis = FLOORPLANS[args.floorplan]
    keepout = tuple(args.keepout) if args.keepout else planned_keepout
    failures = []
    print(f"abstract {width:g} x {height:g} um, {len({pin[0] for pin in pins})} pins, "
          f"{len(obstructions)} obstructions")

    # Keep-out
    shapes = [(layer, rect) for layer, rect in obstructions]
    shapes += [(pin[4], pin[5]) for pin in pins]
    inside = [(layer, rect) for layer, rect in shapes if layer not in CROSSING and overlaps(rect, keepout)]
    reserved = [layer for layer in SIGNAL_LAYERS + ("M1",) if layer in directions]
    found, area = open_area((width, height), shapes, sorted(reserved))
    print("keep-out {:g} {:g} {:g} {:g} um; open on M1 to M7: {}".format(
        *keepout, "nothing" if found is None else "{:g} um2 within {:g} {:g} {:g} {:g} um".format(area, *found)))
    for layer, rect in sorted(inside, key=lambda shape: (not shape[0].startswith("M"), shape))[:8]:
        print("  {} shape {:g} {:g} {:g} {:g} reaches into the keep-out".format(layer, *rect))
    if inside:
        layers = sorted({layer for layer, _ in inside}, key=lambda layer: (not layer.startswith("M"), layer))
        failures.append(f"shapes in the keep-out on {' '.join(layers)} ({len(inside)} in all)")

    # Signal pins by interface
    signal = {}
    for name, kind, io, port, layer, rect in pins:
        if kind not in ("POWER", "GROUND"):
            signal.setdefault(name, []).append((layer, rect))
    tolerance = 0.001
    print("interface          edge   pins  layers")
    for interface, edge, member in interfaces:
        names = sorted(name for name in signal if member(name))
        layers, wrong = set(), []
        for name in names:
            edges = set()
            for layer, rect in signal[name]:
                layers.add(layer)
                if rect[0] <= tolerance:
                    edges.add("west")
                if rect[2] >= width - tolerance:
                    edges.add("east")
                if rect[1] <= tolerance:
                    edges.add("south")
                if rect[3] >= height - tolerance:
                    edges.add("north")
                across = "HORIZONTAL" if edge in ("west", "east") else "VERTICAL"
                if layer not in SIGNAL_LAYERS or directions.get(layer) != across:
                    wrong.append(f"{name} on {layer}")
            if edges != {edge}:
                wrong.append(f"{name} on the {' and '.join(sorted(edges)) or 'no'} edge")
        print(f"{interface:18} {edge:6} {len(names):4}  {' '.join(sorted(layers))}")
        if not names:
            failures.append(f"no {interface} pins")
        for item in wrong[:5]:
            print(f"  {item}")
        if wrong:
            failures.append(f"{len(wrong)} {interface} pins off the {edge} edge or its layers")
    strays = sorted(name for name in signal if not any(member(name) for _, _, member in interfaces))
    if strays:
        failures.append(f"pins of no interface: {' '.join(strays[:5])}")

    name, layer, x = clock_pin
    channel = 6.0
    shapes_of_clock = signal.get(name, [])
    low, high = (0, 2) if clock_axis == "x" else (1, 3)
    centres = [(rect[low] + rect[high]) / 2 for _, rect in shapes_of_clock]
    if not shapes_of_clock or any(shape[0] != layer for shape in shapes_of_clock) \
            or any(abs(centre - x) > channel for centre in centres):
        failures.append(f"{name} is not on {layer} within {channel:g} um of {clock_axis} = {x:g} um")
    else:
        print(f"{name} on {layer} at {clock_axis} = {centres[0]:g} um, {x:g} um planned")

    # Bump pads
    ports = {}
    for pin_name, kind, io, port, layer, rect in pins:
        if kind in ("POWER", "GROUND") and layer == "M9":
            ports.setdefault((pin_name, port), []).append(rect)
    pads = {}
    for (rail, port), rects in ports.items():
        box = (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))
        if abs(box[2] - box[0] - BUMP_PAD) < tolerance and abs(box[3] - box[1] - BUMP_PAD) < tolerance:
            pads.setdefault(rail, []).append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    rails = sorted(pads)
    if len(rails) != 2 or "VDD" not in rails or "VSS" not in rails:
        failures.append(f"bump pads found on {' '.join(rails) or 'no rail'}, expected VDD and VSS")
    else:
        first = min(pads["VDD"])
        for rail, offset in (("VDD", 0.0), ("VSS", BUMP_PITCH / 2)):
            origin = (first[0] + offset, first[1] + offset)
            off_grid = [pad for pad in pads[rail]
                        if any(abs(round(step) - step) > GRID / BUMP_PITCH
                               for step in ((pad[0] - origin[0]) / BUMP_PITCH, (pad[1] - origin[1]) / BUMP_PITCH))]
            column = origin[0] - BUMP_PITCH * ((origin[0] - BUMP_PAD / 2) // BUMP_PITCH)
            row = origin[1] - BUMP_PITCH * ((origin[1] - BUMP_PAD / 2) // BUMP_PITCH)
            sites = 0
            x = column
            while x + BUMP_PAD / 2 <= width + GRID:
                y = row
                while y + BUMP_PAD / 2 <= height + GRID:
                    sites += 1
                    y += BUMP_PITCH
                x += BUMP_PITCH
            print(f"{rail}: {len(pads[rail])} pads of {BUMP_PAD:g} um on M9, {sites} sites of the "
                  f"{BUMP_PITCH:g}-um grid through {origin[0]:g} {origin[1]:g} um")
            if off_grid:
                failures.append(f"{len(off_grid)} {rail} pads off the grid, first at {off_grid[0][0]:g} {off_grid[0][1]:g}")
            if len(pads[rail]) != sites:
                failures.append(f"{rail} has {len(pads[rail])} pads for {sites} sites")
        centres = pads["VDD"] + pads["VSS"]
        middle = ((min(c[0] for c in centres) + max(c[0] for c in centres)) / 2,
                  (min(c[1] for c in centres) + max(c[1] for c in centres)) / 2)
        if abs(middle[0] - width / 2) > GRID or abs(middle[1] - height / 2) > GRID:
            failures.append("the pad grids are not centred on the die")

    for failure in failures:
        print(f"FAIL: {failure}")
    if not failures:
        print("PASS: abstract")
    return 1 if failures else 0


def liberty_ports(path, cell):
    """Port bits of a Liberty cell, by direction."""
    text = open(path).read()
    widths = {}
    for name, body in re.findall(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', text):
        start = re.search(r"bit_from\s*:\s*(\d+)", body)
        end = re.search(r"bit_to\s*:\s*(\d+)", body)
        if start and end:
            widths[name] = (int(start.group(1)), int(end.group(1)))
    found = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(cell), text)
    if not found:
        raise ReadError(f"{path} has no cell {cell}")
    ports, depth, index, group = {}, 1, found.end(), None
    tokens = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{|(\})|(\w+)\s*:\s*([^;]+);')
    while depth and index < len(text):
        match = tokens.search(text, index)
        if not match:
            break
        index = match.end()
        if match.group(1):
            depth += 1
            if depth == 2 and match.group(1) in ("pin", "bus"):
                group = {"kind": match.group(1), "name": match.group(2)}
        elif match.group(3):
            depth -= 1
            if depth == 1 and group:
                ports[group["name"]] = group
                group = None
        elif depth == 2 and group:
            group[match.group(4)] = match.group(5).strip().strip('"')
    for port in ports.values():
        if "direction" not in port:
            raise ReadError(f"port {port['name']} of {cell} has no direction")
        if port["kind"] == "bus":
            if port.get("bus_type") not in widths:
                raise ReadError(f"bus {port['name']} of {cell} has no width")
            port["range"] = widths[port["bus_type"]]
    return ports


def write_wrapper(args):
    try:
        ports = liberty_ports(args.lib, args.cell)
        _, pins, _, _ = read_layout(args.layout)
    except (OSError, ReadError) as error:
        print(f"FAIL: {error}")
        return 1
    bits = set()
    for port in ports.values():
        if port["kind"] == "bus":
            start, end = port["range"]
            bits.update(f"{port['name']}[{bit}]" for bit in range(min(start, end), max(start, end) + 1))
        else:
            bits.add(port["name"])
    signal = {pin[0] for pin in pins if pin[1] not in ("POWER", "GROUND")}
    if bits != signal:
        only_lib = sorted(bits - signal)[:5]
        only_lef = sorted(signal - bits)[:5]
        print(f"FAIL: the Liberty and the abstract differ in their pins (Liberty only: {' '.join(only_lib)}; "
              f"abstract only: {' '.join(only_lef)})")
        return 1
    declarations, connections = [], []
    for name, port in sorted(ports.items()):
        width = "[{}:{}] ".format(*port["range"]) if port["kind"] == "bus" else ""
        declarations.append(f"  {port['direction']} {width}{name};")
        connections.append(f".{name}({name})")
    with open(args.output, "w") as out:
        out.write(f"module views_wrapper ({', '.join(sorted(ports))});\n")
        out.write("\n".join(declarations) + "\n")
        out.write(f"  {args.cell} u_view ({', '.join(connections)});\n")
        out.write("endmodule\n")
    print(f"{args.cell}: {len(bits)} port bits in {args.lib} and in the abstract")
    return 0


def logical_lines(path):
    with open(path) as handle:
        return [line.strip() for line in handle.read().replace("\\\n", " ").splitlines()]


def write_view_sdc(args):
    """The routed top's port constraints for the view. A budget that counts
    from a register's clock arrival gets that arrival added (inputs) or
    taken off (outputs), late for setup and early for hold, since the view's
    clock starts at the port."""
    arrivals = {}
    try:
        for line in open(args.references):
            name, early, late = line.split()
            arrivals[name] = {"min": float(early), "max": float(late)}
        lines = logical_lines(args.applied)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    kept, moved = [], 0
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        command = words[0]
        internal = "get_pins" in line or "get_cells" in line
        if command in ("set_input_delay", "set_output_delay"):
            reference = re.search(r"-reference_pin \[get_pins \{([^}]+)\}\]", line)
            side = "max" if " -max" in line else "min" if " -min" in line else None
            if reference:
                if side is None or "-clock_fall" in line or reference.group(1) not in arrivals:
                    print(f"FAIL: cannot move the budget of '{line}'")
                    return 1
                arrival = arrivals[reference.group(1)][side]
                value = float(words[1]) + (arrival if command == "set_input_delay" else -arrival)
                line = line.replace(reference.group(0), "")
                line = f"{command} {value:.4f} " + line.split(None, 2)[2]
                moved += 1
            elif internal:
                continue
            kept.append(line)
        elif command in ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_driving_cell",
                         "set_load", "set_case_analysis", "set_false_path") and not internal:
            kept.append(line)
    with open(args.output, "w") as out:
        out.write("\n".join(kept) + "\n")
    print(f"{len(kept)} port constraints, {moved} budgets moved to the clock port")
    return 0


def read_slacks(path):
    slacks = {}
    for line in open(path):
        words = line.split()
        if len(words) != 5 or words[0] != "slack":
            raise ReadError(f"{path}: cannot read '{line.strip()}'")
        slacks[tuple(words[1:4])] = None if words[4] == "none" else float(words[4])
    if not slacks:
        raise ReadError(f"{path} holds no slack")
    return slacks


def compare(args):
    failures = []
    rows = []
    for corner in args.corners:
        try:
            routed = read_slacks(args.routed.replace("%c", corner))
            view = read_slacks(args.view.replace("%c", corner))
        except (OSError, ReadError) as error:
            print(f"FAIL: {error}")
            return 1
        for key in routed:
            group, direction, check = key
            own, modelled = routed[key], view.get(key)
            rows.append((group, direction, corner, check, own, modelled))
            if own is None or modelled is None:
                failures.append(f"no {check} path {direction} {group} at {corner} in the "
                                f"{'routed top' if own is None else 'view'}")
            elif modelled - own > args.optimism or own - modelled > args.pessimism:
                failures.append(f"{group} {direction} {check} at {corner}: view {modelled:.1f} ps, "
                                f"routed top {own:.1f} ps")

    def cell(value):
        return "     -" if value is None else f"{value:6.1f}"

    print("worst port slack in ps: routed top, Liberty view, difference")
    print("group   way  corner    setup                    hold")
    for group in dict.fromkeys(row[0] for row in rows):
        for direction in ("in", "out"):
            for corner in args.corners:
                entries = {row[3]: row for row in rows if row[:3] == (group, direction, corner)}
                text = f"{group:7} {direction:4} {corner:6}"
                for check in ("setup", "hold"):
                    _, _, _, _, own, modelled = entries[check]
                    difference = None if own is None or modelled is None else modelled - own
                    text += f"  {cell(own)} {cell(modelled)} {cell(difference)}     "
                print(text.rstrip())
    for failure in failures:
        print(f"FAIL: {failure}")
    limits = f"{args.optimism:g} ps above or {args.pessimism:g} ps below the routed top's"
    if failures:
        print(f"FAIL: the Liberty view's port slack strays more than {limits}")
        return 1
    print(f"PASS: the Liberty view's port slack is within {limits}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    layout = steps.add_parser("layout", help="keep-out, pins and pads of the abstract")
    layout.add_argument("layout", help="shapes written by the layout step")
    layout.add_argument("--keepout", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"),
                        help="the floorplan's own keep-out unless given")
    layout.add_argument("--floorplan", choices=sorted(FLOORPLANS), default="first")
    wrapper = steps.add_parser("wrapper", help="a netlist around the Liberty view")
    wrapper.add_argument("lib")
    wrapper.add_argument("--cell", default="dqc_top")
    wrapper.add_argument("--layout", required=True, help="shapes of the abstract, whose pins must match")
    wrapper.add_argument("-o", "--output", required=True)
    sdc = steps.add_parser("sdc", help="the routed top's port constraints for the view")
    sdc.add_argument("applied")
    sdc.add_argument("--references", required=True)
    sdc.add_argument("-o", "--output", required=True)
    table = steps.add_parser("compare", help="port slacks of the view against the routed top")
    table.add_argument("--routed", required=True)
    table.add_argument("--view", required=True)
    table.add_argument("--corners", nargs="+", required=True)
    table.add_argument("--optimism", type=float, required=True, help="ps the view may show above the routed top")
    table.add_argument("--pessimism", type=float, required=True, help="ps the view may show below it")
    args = parser.parse_args()
    return {"layout": check_layout, "wrapper": write_wrapper, "sdc": write_view_sdc, "compare": compare}[args.step](args)


if __name__ == "__main__":
    sys.exit(main())
