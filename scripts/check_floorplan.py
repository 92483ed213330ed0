#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import glob
import re
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
              "E": "R90", "W": "R270", "FE": "MYR90", "FW": "MXR90"}
# orientations as matrices (xx, xy, yx, yy): x' = xx x + xy y, y' = yx x + yy y
TURNS = {"R0": (1, 0, 0, 1), "R90": (0, -1, 1, 0), "R180": (-1, 0, 0, -1), "R270": (0, 1, -1, 0),
         "MY": (-1, 0, 0, 1), "MX": (1, 0, 0, -1), "MYR90": (0, -1, -1, 0), "MXR90": (0, 1, 1, 0)}
HORIZONTAL = {"M2", "M4", "M6", "M8"}

TARGETS = {
    "top": {
        "aspect": (1.2, 0.05),
        "edge": 4.0,
        "channel": 12.0,
        "spine": 48.0,
        # size, and the layers that it closes; it stands on the spine a third
        # of the die width from the east edge
        "keepout": (30.0, LAYERS[:7]),
        "max_layer": "M7",
        "pins": [("clk", "north"), ("rst_n", "north"), ("pclk", "north"), ("presetn", "north"),
                 ("apb_*", "north"), ("load_*", "west"), ("result_*", "east"), ("scan_*", "south")],
        # own chains: port bit and the clock port of its flops
        "chains": {32: "clk", 33: "clk", 34: "pclk"},
        "balanced": [(32, 33)],
    },
    "lane": {
        "utilization": (53.0, 3.0),
        "max_layer": "M6",
        "pin_layers": {"M3", "M5"},
        "pin_clear": (50.0, 84.0),
        "chains": {0: None, 1: None, 2: None, 3: None},
        "balanced": [(0, 1, 2, 3)],
    },
    "lane_vspine": {
        "die": (154.44, 99.63, 0.05),
        "utilization": (53.0, 3.0),
        "max_layer": "M6",
        "pin_edge": "east",
        "pin_layers": {"M4", "M6"},
        "pin_clear": (51.0, 85.0),
        "pin_layer_of": {"clk": "M6"},
        "memory_grid": 0.048,
        "chains": {0: None, 1: None, 2: None, 3: None},
        "balanced": [(0, 1, 2, 3)],
    },
    "top_vspine": {
        "die_max": (366.0, 444.0),
        "edge": 4.05,
        "channel": (11.0, 12.0),
        "spine": 48.0,
        # on the die's vertical centre line, a third of the height from the north edge
        "keepout": (30.0, LAYERS[:7]),
        "lane_grid": 0.192,
        "max_layer": "M7",
        "pins": [("clk", "west"), ("rst_n", "west"), ("pclk", "west"), ("presetn", "west"),
                 ("apb_*", "west"), ("load_*", "south"), ("result_*", "north"), ("scan_*", "east")],
        "chains": {32: "clk", 33: "clk", 34: "pclk"},
        "balanced": [(32, 33)],
    },
}


class Miss(Exception):
    pass


def read_lefs(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, flags=re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z ]+?)\s*;", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)),
                               kind.group(1) if kind else "")
    if not sizes:
        raise Miss("no macro sizes in the LEF files")
    return sizes


def read_pins(paths, macros):
    """Signal pin shapes of the named macros, as {macro: {pin: [(layer, box in um)]}}."""
    pins = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, flags=re.S | re.M):
            if name not in macros:
                continue
            shapes = pins.setdefault(name, {})
            for pin, inside in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, flags=re.S | re.M):
                use = re.search(r"\bUSE\s+(\w+)", inside)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                boxes = shapes.setdefault(pin, [])
                for port in re.findall(r"^\s*PORT\b(.*?)^\s*END\b", inside, flags=re.S | re.M):
                    layer = None
                    for keyword, rest in re.findall(r"\b(LAYER|RECT|POLYGON)\b([^;]*);", port):
                        words = rest.split()
                        if keyword == "LAYER":
                            layer = words[0]
                            continue
                        if words[:1] == ["MASK"]:
                            words = words[2:]
                        numbers = [float(word) for word in words]
                        if layer is None or len(numbers) < 4 or len(numbers) % 2:
                            raise Miss(f"{path}: pin {pin} of {name} has a shape that cannot be read")
                        xs, ys = numbers[0::2], numbers[1::2]
                        boxes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
                if not boxes:
                    raise Miss(f"{path}: pin {pin} of {name} has no RECT or POLYGON")
    return pins


def turn(point, orientation):
    xx, xy, yx, yy = TURNS[orientation]
    return (xx * point[0] + xy * point[1], yx * point[0] + yy * point[1])


def on_track(tracks, position):
    """Whether a position lies within one DEF unit of a track."""
    for start, count, step in tracks:
        index = min(max(round((position - start) / step), 0), count - 1)
        if abs(position - start - index * step) <= 1:
            return True
    return False


def section(text, name):
    found = re.search(r"^\s*%s\b[^;]*;(.*?)^\s*END\s+%s\b" % (name, name), text, flags=re.S | re.M)
    return found.group(1) if found else ""


def points(text):
    return [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]


class Design:
    def __init__(self, path):
        text = open(path).read()
        self.units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
        die = points(re.search(r"DIEAREA([^;]*);", text).group(1))
        self.die = (min(p[0] for p in die), min(p[1] for p in die),
                    max(p[0] for p in die), max(p[1] for p in die))

        self.components = {}
        for record in section(text, "COMPONENTS").split(";"):
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", record, flags=re.S)
            if not found:
                continue
            name, master, rest = found.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
            self.components[name] = (master, place and (int(place.group(2)), int(place.group(3)),
                                                         DEF_ORIENT[place.group(4)]))

        self.pins = {}
        self.pin_orientations = {}
        for record in section(text, "PINS").split(";"):
            found = re.match(r"\s*-\s+(\S+)", record)
            if not found:
                continue
            layers = re.findall(r"\+\s+LAYER\s+(\w+)\s*((?:\(\s*-?\d+\s+-?\d+\s*\)\s*){2})", record)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
            self.pins[found.group(1)] = (layers, place and (int(place.group(1)), int(place.group(2))))
            turned = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s*\([^)]*\)\s*(\w+)", record)
            self.pin_orientations[found.group(1)] = DEF_ORIENT.get(turned.group(1) if turned else "N", "R0")

        # TRACKS by layer and axis, as (start, count, step)
        self.tracks = {}
        statements = re.findall(r"^\s*TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)"
                                r"(?:\s+MASK\s+\d+(?:\s+SAMEMASK)?)?\s+LAYER\s+([^;]+);", text, flags=re.M)
        for axis, start, count, step, layers in statements:
            for layer in layers.split():
                self.tracks.setdefault((layer, axis), []).append((int(start), int(count), int(step)))
        self.unread_tracks = len(re.findall(r"^\s*TRACKS\b", text, flags=re.M)) - len(statements)
        self.complete = bool(re.search(r"^\s*END\s+DESIGN\b", text, flags=re.M))

        self.placement_blockages = []
        self.layer_blockages = []
        for record in section(text, "BLOCKAGES").split(";"):
            boxes = re.findall(r"RECT\s*((?:\(\s*-?\d+\s+-?\d+\s*\)\s*){2})", record)
            layer = re.search(r"-\s+LAYER\s+(\w+)", record)
            for box in boxes:
                corners = points(box)
                box = (min(c[0] for c in corners), min(c[1] for c in corners),
                       max(c[0] for c in corners), max(c[1] for c in corners))
                if layer:
                    self.layer_blockages.append((layer.group(1), box))
                elif re.search(r"-\s+PLACEMENT", record):
                    self.placement_blockages.append(box)

        self.vias = {}
        for record in section(text, "VIAS").split(";"):
            found = re.match(r"\s*-\s+(\S+)(.*)", record, flags=re.S)
            if found:
                self.vias[found.group(1)] = set(re.findall(r"\b(M\d)\b", found.group(2)))

        self.nets = {}
        self.wires = []
        for record in section(text, "NETS").split(";"):
            found = re.match(r"\s*-\s+(\S+)(.*)", record, flags=re.S)
            if not found:
                continue
            name, rest = found.groups()
            head = rest.split("+")[0]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            self.wires += self.routes(rest)
        self.special = []
        for record in section(text, "SPECIALNETS").split(";"):
            self.special += self.routes(record)

        self.rows = [(int(x), int(y), int(count), int(step)) for x, y, count, step in re.findall(
            r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)", text, flags=re.M)]
        self.by_pin = {}
        self.port_net = {}
        for net, terms in self.nets.items():
            for inst, pin in terms:
                if inst == "PIN":
                    self.port_net[pin] = net
                else:
                    self.by_pin.setdefault(inst, {})[net] = pin

    def routes(self, record):
        """Boxes of the routed segments and vias of one net, as (layers, box)."""
        shapes = []
        for segment in re.split(r"\b(?:ROUTED|FIXED|COVER|NEW)\s+(?=M\d)", record)[1:]:
            segment = re.sub(r"\+\s*(?:SHAPE|MASK)\s+\w+", "", segment).split("+")[0]
            found = re.match(r"(M\d)\s+(\d+)?", segment)
            layer, width = found.group(1), int(found.group(2) or 0)
            tokens = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)|([A-Za-z_]\w*)",
                                segment[found.end():])
            last = None
            for x, y, via in tokens:
                if via:
                    if last and via not in ("RECT", "VIRTUAL"):
                        point = (last[0], last[1], last[0], last[1])
                        shapes.append((self.vias.get(via, {"unknown"}), point))
                    continue
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last:
                    half = width // 2
                    shapes.append(({layer}, (min(x, last[0]) - half, min(y, last[1]) - half,
                                             max(x, last[0]) + half, max(y, last[1]) + half)))
                last = (x, y)
        return shapes

    def um(self, value):
        return value / self.units

    def box(self, name, sizes):
        master, place = self.components[name]
        if place is None:
            raise Miss(f"{name} is not placed")
        width, height = sizes[master][:2]
        if place[2] in ("R90", "R270", "MYR90", "MXR90"):
            width, height = height, width
        x, y = self.um(place[0]), self.um(place[1])
        return (x, y, x + width, y + height)


def overlaps(one, two):
    return one[0] < two[2] and two[0] < one[2] and one[1] < two[3] and two[1] < one[3]


def routing_limit(flow_dirs):
    """The highest signal layer that the flow folders route on."""
    found = []
    for flow_dir in flow_dirs:
        scripts = sorted(glob.glob(f"{flow_dir}/*.tcl"))
        if not scripts:
            raise Miss(f"no set_routing_layers -signal in {flow_dir}")
        for script in scripts:
            found += re.findall(r"set_routing_layers\b.*?-signal\s+(M\d)-(M\d)", open(script).read())
    if not found:
        raise Miss(f"no set_routing_layers -signal in {', '.join(flow_dirs)}")
    return max((high for low, high in found), key=LAYERS.index)


def follow(design, net, masters):
    """Instances and pins that a net reaches, through buffers and inverters."""
    seen = set()
    todo = [net]
    reached = []
    while todo:
        net = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in design.nets.get(net, []):
            if inst == "PIN":
                reached.append(("PIN", pin))
                continue
            master = masters.get(inst, "")
            if re.match(r"(BUF|INV|HB)\w*ASAP7", master) and pin == "A":
                todo += [n for n, terms in design.by_pin.get(inst, {}).items() if terms == "Y"]
            else:
                reached.append((inst, pin))
    return reached


def trace_chain(design, bit, masters):
    """Flops of the chain from scan_in[bit] to scan_out[bit], in order."""
    start = design.port_net.get(f"scan_in[{bit}]")
    if start is None:
        raise Miss(f"scan_in[{bit}] drives no net")
    flops = []
    net = start
    while True:
        reached = follow(design, net, masters)
        if ("PIN", f"scan_out[{bit}]") in reached:
            return flops
        following = [inst for inst, pin in reached if pin == "SI"]
        if len(following) != 1:
            raise Miss(f"chain {bit} breaks after {len(flops)} flops ({len(following)} next flops)")
        flop = following[0]
        if flop in flops:
            raise Miss(f"chain {bit} loops at {flop}")
        flops.append(flop)
        outputs = [n for n, pin in design.by_pin[flop].items() if pin in ("QN", "Q")]
        if not outputs:
            raise Miss(f"chain {bit} ends at {flop}, whose output is open")
        net = outputs[0]


def clock_port(design, flop, masters):
    net = next((n for n, pin in design.by_pin[flop].items() if pin == "CLK"), None)
    for _ in range(64):
        if net is None:
            return None
        terms = design.nets.get(net, [])
        ports = [pin for inst, pin in terms if inst == "PIN"]
        if ports:
            return ports[0]
        drivers = [inst for inst, pin in terms if inst != "PIN" and pin in ("Y", "GCLK")]
        if not drivers:
            return None
        inputs = design.by_pin[drivers[0]]
        net = next((n for n, pin in inputs.items() if pin in ("CLK", "A")), None)
    return None


class Check:
    """The targets of one level, held against its placed DEF; misses collect in a list."""

    def __init__(self, level, design, sizes):
        self.level = level
        self.targets = TARGETS[level]
        self.design = design
        self.sizes = sizes
        self.misses = []
        self.masters = {name: master for name, (master, place) in design.components.items()}
        unknown = sorted({master for master in self.masters.values() if master not in sizes})
        if unknown:
            raise Miss(f"no LEF size for {', '.join(unknown[:5])}")
        self.blocks = sorted(name for name, master in self.masters.items()
                             if sizes[master][2].startswith("BLOCK"))
        self.die = tuple(design.um(value) for value in design.die)
        self.width = self.die[2] - self.die[0]
        self.height = self.die[3] - self.die[1]

    def expect(self, condition, text):
        if not condition:
            self.misses.append(text)

    def utilization(self, rows):
        """Cells, taps and macros over the core, taken as the extent of the rows."""
        if not rows:
            raise Miss("no rows in the DEF")
        design = self.design
        row_height = min(self.sizes[m][1] for m in self.masters.values()
                         if not self.sizes[m][2].startswith("BLOCK"))
        core = (min(design.um(x) for x, y, count, step in rows), min(design.um(y) for x, y, count, step in rows),
                max(design.um(x + count * step) for x, y, count, step in rows),
                max(design.um(y) + row_height for x, y, count, step in rows))
        used = sum(self.sizes[m][0] * self.sizes[m][1] for m in self.masters.values())
        utilization = 100.0 * used / ((core[2] - core[0]) * (core[3] - core[1]))
        print(f"{self.level}: die {self.width:.3f} x {self.height:.3f} um, core {core[2] - core[0]:.3f} x "
              f"{core[3] - core[1]:.3f} um, utilization {utilization:.1f}%")
        if "utilization" in self.targets:
            goal, margin = self.targets["utilization"]
            self.expect(abs(utilization - goal) <= margin,
                        f"utilization {utilization:.1f}% is outside {goal} +/- {margin}%")
        return core

    def layers(self, flow_dirs):
        """The flow's routing limit, the pins and any signal wire."""
        top = self.targets["max_layer"]
        try:
            max_layer = routing_limit(flow_dirs)
            self.expect(max_layer == top, f"the flow routes signals up to {max_layer}, not {top}")
        except Miss as miss:
            self.misses.append(str(miss))
        limit = LAYERS.index(top)
        for name, (layers, place) in self.design.pins.items():
            if name in ("VDD", "VSS"):
                continue
            self.expect(layers and place, f"pin {name} is not placed")
            for layer, shape in layers:
                self.expect(LAYERS.index(layer) <= limit, f"pin {name} is on {layer}")
        high = [layers for layers, box in self.design.wires
                if any(layer in LAYERS and LAYERS.index(layer) > limit for layer in layers)]
        self.expect(not high, f"{len(high)} signal wire shapes above {top}")

    def side(self, name):
        place = self.design.pins[name][1]
        x, y = self.design.um(place[0]), self.design.um(place[1])
        gaps = {"west": x - self.die[0], "east": self.die[2] - x, "south": y - self.die[1], "north": self.die[3] - y}
        return min(gaps, key=gaps.get)

    def pin_sides(self):
        signal = [name for name, (layers, place) in self.design.pins.items()
                  if name not in ("VDD", "VSS") and place]
        for pattern, wanted in self.targets.get("pins", []):
            matched = [name for name in signal if fnmatch.fnmatchcase(name, pattern)]
            self.expect(matched, f"no pin matches {pattern}")
            wrong = [name for name in matched if self.side(name) != wanted]
            self.expect(not wrong, f"{len(wrong)} of the {pattern} pins are not on the {wanted} edge, "
                                   f"such as {wrong[:3]}")
        if "pin_layers" in self.targets:
            clear = self.targets["pin_clear"]
            edge = self.targets.get("pin_edge", "north")
            axis = 0 if edge in ("north", "south") else 1
            for name in signal:
                layers = {layer for layer, shape in self.design.pins[name][0]}
                along = self.design.um(self.design.pins[name][1][axis]) - self.die[axis]
                self.expect(self.side(name) == edge, f"lane pin {name} is not on the {edge} edge")
                self.expect(layers <= self.targets["pin_layers"], f"lane pin {name} is on {sorted(layers)}")
                self.expect(not clear[0] < along < clear[1],
                            f"lane pin {name} lies at {'xy'[axis]} {along:.2f} um, in the clear stretch")

    def lanes(self):
        """Lane rows, columns and orientations; returns the spine's extent."""
        targets = self.targets
        self.expect(len(self.blocks) == 8, f"{len(self.blocks)} lanes, not 8")
        columns = {}
        for name in self.blocks:
            found = re.search(r"u_lane(\d)$", name)
            if not found:
                self.misses.append(f"macro {name} is no lane")
                continue
            index = int(found.group(1))
            north = index < 4
            orientation = self.design.components[name][1][2]
            wanted = "MX" if north else "R0"
            self.expect(orientation == wanted, f"{name} is {orientation}, not {wanted}")
            columns.setdefault(index % 4, {})[north] = self.design.box(name, self.sizes)
        if sorted(columns) != [0, 1, 2, 3] or any(sorted(column) != [False, True] for column in columns.values()):
            self.misses.append("the lanes do not stand in four columns of two")
            return None
        lefts = [columns[c][True][0] for c in range(4)]
        rights = [columns[c][True][2] for c in range(4)]
        self.expect(all(abs(columns[c][True][0] - columns[c][False][0]) < 0.01 for c in range(4)),
                    "a column's lanes are not aligned")
        self.expect(lefts == sorted(lefts), "columns out of lane order")
        gaps = [lefts[c + 1] - rights[c] for c in range(3)]
        self.expect(all(targets["channel"] - 1.0 <= gap <= targets["channel"] for gap in gaps),
                    f"channels of {['%.2f' % gap for gap in gaps]} um, not at most {targets['channel']}")
        spine = (max(columns[c][False][3] for c in range(4)), min(columns[c][True][1] for c in range(4)))
        self.expect(abs(spine[1] - spine[0] - targets["spine"]) <= 0.5,
                    f"spine of {spine[1] - spine[0]:.2f} um, not {targets['spine']}")
        margins = [lefts[0] - self.die[0], self.die[2] - rights[3],
                   min(columns[c][False][1] for c in range(4)) - self.die[1],
                   self.die[3] - max(columns[c][True][3] for c in range(4))]
        self.expect(all(abs(margin - targets["edge"]) <= 0.5 for margin in margins),
                    f"die edge margins of {['%.2f' % m for m in margins]} um, not {targets['edge']}")
        goal, margin = targets["aspect"]
        self.expect(abs(self.width / self.height - goal) <= margin,
                    f"die of {self.width:.2f} x {self.height:.2f} um, not about {goal}:1")
        print(f"top: columns at {['%.3f' % left for left in lefts]} um, channels "
              f"{['%.3f' % gap for gap in gaps]} um, spine {spine[0]:.3f} to {spine[1]:.3f} um")
        return spine

    def keepout(self, centre, within, where):
        """The blockages, and no cell, rail or signal wire inside."""
        design = self.design
        size, layers = self.targets["keepout"]
        found = None
        for box in design.placement_blockages:
            box = tuple(design.um(value) for value in box)
            if (abs(box[2] - box[0] - size) < 0.01 and abs(box[3] - box[1] - size) < 0.01
                    and abs((box[0] + box[2]) / 2 - centre[0]) <= within[0]
                    and centre[1] is not None and abs((box[1] + box[3]) / 2 - centre[1]) <= within[1]):
                found = box
        if found is None:
            self.misses.append(f"no {size:.0f} x {size:.0f} um placement blockage centred {where}")
            return
        print(f"{self.level}: keep-out {found[0]:.3f} {found[1]:.3f} {found[2]:.3f} {found[3]:.3f} um")
        for layer in layers:
            covered = any(name == layer and all(abs(design.um(a) - b) < 0.01 for a, b in zip(box, found))
                          for name, box in design.layer_blockages)
            self.expect(covered, f"no {layer} routing blockage over the keep-out")
        inside = [name for name, (master, place) in design.components.items()
                  if place and overlaps(design.box(name, self.sizes), found)]
        self.expect(not inside, f"{len(inside)} cells in the keep-out, such as {inside[:3]}")
        box = tuple(int(round(value * design.units)) for value in found)
        for kind, shapes in (("signal", design.wires), ("supply", design.special)):
            crossing = [shape for names, shape in shapes
                        if overlaps(shape, box) and (names & set(layers) or "unknown" in names)]
            self.expect(not crossing, f"{len(crossing)} {kind} shapes on M1 to M7 in the keep-out")

    def memories(self, core):
        """West column mirrored (MY), east one not, column buffers at the north (spine) end."""
        srams = {name: self.design.box(name, self.sizes) for name in self.blocks}
        self.expect(len(srams) == 4, f"{len(srams)} memories, not 4")
        middle = (core[0] + core[2]) / 2
        for side, wanted in (("west", "MY"), ("east", "R0")):
            column = {name: box for name, box in srams.items() if ((box[0] + box[2]) / 2 < middle) == (side == "west")}
            for name in column:
                orientation = self.design.components[name][1][2]
                self.expect(orientation == wanted, f"{name} is {orientation}, not {wanted}")
            kinds = {self.masters[name]: box for name, box in column.items()}
            if sorted(kinds) != ["fakeram_256x128", "fakeram_256x64"]:
                self.misses.append(f"the {side} column holds {sorted(kinds)}")
                continue
            self.expect(kinds["fakeram_256x64"][1] >= kinds["fakeram_256x128"][3] - 0.01,
                        f"the {side} column buffer is not at the north end")

    def outline(self):
        targets = self.targets
        if "die" in targets:
            width, height, margin = targets["die"]
            self.expect(abs(self.width - width) <= margin and abs(self.height - height) <= margin,
                        f"die of {self.width:.3f} x {self.height:.3f} um, not {width} x {height} um")
        if "die_max" in targets:
            width, height = targets["die_max"]
            self.expect(self.width <= width and self.height <= height,
                        f"die of {self.width:.3f} x {self.height:.3f} um, over the slot of {width} x {height} um")

    def tracks(self, layer):
        """Tracks along which a layer's wires run: y positions on a horizontal layer, x on a vertical one."""
        design = self.design
        if design.unread_tracks:
            raise Miss(f"{design.unread_tracks} TRACKS statements cannot be read")
        if layer not in LAYERS:
            raise Miss(f"no track direction for layer {layer}")
        axis = "Y" if layer in HORIZONTAL else "X"
        found = design.tracks.get((layer, axis))
        if not found:
            raise Miss(f"no TRACKS {axis} for {layer} in the DEF")
        return axis, found

    def pin_tracks(self):
        """Lane pins centred on their layer's tracks, and the clock on its own layer."""
        design = self.design
        signal = [name for name, (layers, place) in design.pins.items()
                  if name not in ("VDD", "VSS") and place]
        for name, wanted in self.targets["pin_layer_of"].items():
            layers = {layer for layer, shape in design.pins.get(name, ([], None))[0]}
            self.expect(layers == {wanted}, f"lane pin {name} is on {sorted(layers)}, not {wanted}")
        off = {}
        for name in signal:
            layers, place = design.pins[name]
            for layer, shape in layers:
                corners = [turn(point, design.pin_orientations[name]) for point in points(shape)]
                axis, tracks = self.tracks(layer)
                along = 1 if axis == "Y" else 0
                position = place[along] + (corners[0][along] + corners[1][along]) / 2
                if not on_track(tracks, position):
                    off.setdefault(layer, []).append(f"{name} at {axis.lower()} {design.um(position):.3f}")
        for layer, names in sorted(off.items()):
            self.misses.append(f"{len(names)} lane pins off the {layer} tracks, such as {names[:3]}")
        print(f"{self.level}: {len(signal)} signal pins checked on the tracks")

    def stacked_memories(self, core):
        """Ring and weight table mirrored from the west edge, column buffers stacked at the east edge."""
        design = self.design
        srams = {name: design.box(name, self.sizes) for name in self.blocks}
        self.expect(len(srams) == 4, f"{len(srams)} memories, not 4")
        ring = [name for name in srams if "u_invden" in name]
        weights = [name for name in srams if "u_weights" in name]
        buffers = sorted((name for name in srams if "u_colbuf" in name), key=lambda name: srams[name][1])
        if len(ring) != 1 or len(weights) != 1 or len(buffers) != 2:
            self.misses.append(f"the memories {sorted(srams)} are not one u_invden, one u_weights and two u_colbuf")
            return
        ring, weights = ring[0], weights[0]

        step = self.targets["memory_grid"] * design.units
        for name in srams:
            orientation = design.components[name][1][2]
            wanted = "R0" if name in buffers else "MY"
            self.expect(orientation == wanted, f"{name} is {orientation}, not {wanted}")
            y = design.components[name][1][1]
            self.expect(abs(y - step * round(y / step)) < 0.5,
                        f"{name} stands at y {design.um(y):.3f} um, off the {self.targets['memory_grid']} um grid")

        self.expect(srams[ring][0] <= min(box[0] for box in srams.values()), f"{ring} is not the westernmost memory")
        self.expect(srams[weights][0] >= srams[ring][2] - 0.01, f"{weights} is not east of {ring}")
        for name in buffers:
            self.expect(abs(srams[name][2] - core[2]) <= 0.1,
                        f"{name} ends at x {srams[name][2]:.3f} um, not at the core's east edge ({core[2]:.3f} um)")
        low, high = srams[buffers[0]], srams[buffers[1]]
        self.expect(abs(low[0] - high[0]) < 0.01 and high[1] >= low[3] - 0.01,
                    f"the column buffers {buffers} do not stand one above the other")
        print(f"{self.level}: memories " + ", ".join(f"{name} at {srams[name][0]:.3f} {srams[name][1]:.3f}"
                                                     for name in sorted(srams, key=lambda name: srams[name][:2])))

    def lane_rows(self):
        """Lanes in four rows of two on a vertical spine, and the clock pin in the middle channel."""
        design = self.design
        targets = self.targets
        self.expect(len(self.blocks) == 8, f"{len(self.blocks)} lanes, not 8")
        rows = {}
        grid = targets["lane_grid"]
        step = grid * design.units
        for name in self.blocks:
            found = re.search(r"u_lane(\d)$", name)
            if not found:
                self.misses.append(f"macro {name} is no lane")
                continue
            index = int(found.group(1))
            west = index < 4
            place = design.components[name][1]
            wanted = "R0" if west else "MY"
            self.expect(place[2] == wanted, f"{name} is {place[2]}, not {wanted}")
            rows.setdefault(index % 4, {})[west] = design.box(name, self.sizes)
            y = place[1] - design.die[1]
            self.expect(abs(y - step * round(y / step)) <= 1,
                        f"{name} stands at y {design.um(y):.3f} um from the die edge, off the {grid} um grid")
        if sorted(rows) != [0, 1, 2, 3] or any(sorted(row) != [False, True] for row in rows.values()):
            self.misses.append("the lanes do not stand in four rows of two")
            return

        west = [rows[row][True] for row in range(4)]
        east = [rows[row][False] for row in range(4)]
        for side, column in (("west", west), ("east", east)):
            self.expect(all(abs(box[0] - column[0][0]) < 0.01 for box in column),
                        f"the {side} column's lanes are not aligned")
        self.expect(all(abs(west[row][1] - east[row][1]) < 0.01 for row in range(4)), "a row's lanes are not aligned")
        bottoms = [min(west[row][1], east[row][1]) for row in range(4)]
        tops = [max(west[row][3], east[row][3]) for row in range(4)]
        self.expect(bottoms == sorted(bottoms), "rows out of lane order")
        gaps = [bottoms[row + 1] - tops[row] for row in range(3)]
        low, high = targets["channel"]
        self.expect(all(low <= gap <= high for gap in gaps),
                    f"channels of {['%.3f' % gap for gap in gaps]} um, not between {low} and {high}")
        spine = (max(box[2] for box in west), min(box[0] for box in east))
        self.expect(abs(spine[1] - spine[0] - targets["spine"]) <= 0.5,
                    f"spine of {spine[1] - spine[0]:.2f} um, not {targets['spine']}")
        margins = [min(box[0] for box in west) - self.die[0], self.die[2] - max(box[2] for box in east),
                   bottoms[0] - self.die[1], self.die[3] - tops[3]]
        self.expect(all(abs(margin - targets["edge"]) <= 0.5 for margin in margins),
                    f"die edge margins of {['%.2f' % m for m in margins]} um, not {targets['edge']}")

        clock = design.pins.get("clk", ([], None))[1]
        if clock:
            y = design.um(clock[1])
            self.expect(tops[1] < y < bottoms[2], f"clk enters at y {y:.3f} um, outside the middle channel "
                                                  f"({tops[1]:.3f} to {bottoms[2]:.3f} um)")
        print(f"{self.level}: rows at {['%.3f' % bottom for bottom in bottoms]} um, channels "
              f"{['%.3f' % gap for gap in gaps]} um, spine {spine[0]:.3f} to {spine[1]:.3f} um")

    def lane_pins(self, lefs):
        """Every signal pin of every lane, placed as its lane is, on a top track of its layer."""
        design = self.design
        lanes = [name for name in self.blocks if re.search(r"u_lane\d$", name)]
        pins = read_pins(lefs, {self.masters[name] for name in lanes})
        counts = []
        for name in lanes:
            master, place = design.components[name]
            if not pins.get(master):
                raise Miss(f"no signal pins of {master} in the LEF files")
            width, height = (design.units * size for size in self.sizes[master][:2])
            outline = [turn(corner, place[2]) for corner in ((0, 0), (width, height))]
            shift = (place[0] - min(x for x, y in outline), place[1] - min(y for x, y in outline))
            off = []
            for pin, boxes in sorted(pins[master].items()):
                for layer, box in boxes:
                    corners = [turn((design.units * x, design.units * y), place[2])
                               for x, y in ((box[0], box[1]), (box[2], box[3]))]
                    axis, tracks = self.tracks(layer)
                    along = 1 if axis == "Y" else 0
                    if not on_track(tracks, shift[along] + (corners[0][along] + corners[1][along]) / 2):
                        off.append(pin)
                        break
            counts.append(f"{name} {len(pins[master])}")
            self.expect(not off, f"{name}: {len(off)} of its {len(pins[master])} pins off the top's tracks, "
                                 f"such as {off[:4]}")
        print(f"{self.level}: lane pins checked on the tracks: {', '.join(counts)}")

    def chains(self, off_chain):
        design = self.design
        chains = {}
        for bit, clock in self.targets["chains"].items():
            try:
                chains[bit] = trace_chain(design, bit, self.masters)
            except Miss as miss:
                self.misses.append(str(miss))
                continue
            self.expect(chains[bit], f"chain {bit} holds no flop")
            foreign = [flop for flop in chains[bit] if clock and clock_port(design, flop, self.masters) != clock]
            self.expect(not foreign, f"chain {bit} holds {len(foreign)} flops not clocked by {clock}, "
                                     f"such as {foreign[:2]}")
        for group in self.targets["balanced"]:
            counts = [len(chains[bit]) for bit in group if bit in chains]
            self.expect(len(counts) < len(group) or max(counts) - min(counts) <= 1,
                        f"chains {group} hold {counts} flops")
        stitched = {flop for flops in chains.values() for flop in flops}
        scan_flops = {name for name, master in self.masters.items() if master.startswith("SDF")}
        self.expect(scan_flops <= stitched, f"{len(scan_flops - stitched)} scan flops on no chain")
        for pattern in off_chain:
            on = [flop for flop in stitched if fnmatch.fnmatchcase(flop, pattern)]
            self.expect(not on, f"{len(on)} flops matching {pattern} are on a chain")
        print(f"{self.level}: chains " + ", ".join(f"{bit}: {len(flops)}" for bit, flops in sorted(chains.items())))

        # At the top, bits 31:0 pass through to the chains of lane bit / 4
        if not self.level.startswith("top"):
            return
        for bit in range(32):
            lane, index = divmod(bit, 4)
            reached = follow(design, design.port_net.get(f"scan_in[{bit}]", ""), self.masters)
            self.expect((f"u_lane{lane}", f"scan_in[{index}]") in reached,
                        f"scan_in[{bit}] does not reach u_lane{lane}")
            source = [net for net, pin in design.by_pin.get(f"u_lane{lane}", {}).items()
                      if pin == f"scan_out[{index}]"]
            self.expect(source and ("PIN", f"scan_out[{bit}]") in follow(design, source[0], self.masters),
                        f"u_lane{lane} scan_out[{index}] does not reach scan_out[{bit}]")


def check(level, def_path, lefs, flow_dirs, off_chain):
    design = Design(def_path)
    if level.endswith("_vspine") and not design.complete:
        raise Miss("the DEF ends before END DESIGN")
    run = Check(level, design, read_lefs(lefs))
    core = run.utilization(design.rows)
    run.layers(flow_dirs)
    run.pin_sides()
    if level == "top":
        spine = run.lanes()
        centre_x = run.die[0] + 2.0 * run.width / 3.0
        run.keepout((centre_x, spine and (spine[0] + spine[1]) / 2), (1.0, 0.5), f"at x {centre_x:.1f} on the spine")
    elif level == "lane":
        run.memories(core)
    elif level == "lane_vspine":
        run.outline()
        run.pin_tracks()
        run.stacked_memories(core)
    else:
        run.outline()
        run.lane_rows()
        centre = (run.die[0] + run.width / 2, run.die[1] + run.height - run.height / 3)
        run.keepout(centre, (1.0, 1.0), f"at {centre[0]:.1f}, {centre[1]:.1f} um")
        run.lane_pins(lefs)
    run.chains(off_chain)
    return run.misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_file", help="placed DEF of the level")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the sizes of the masters")
    parser.add_argument("--flow", action="append", required=True,
                        help="folder of the level's flow scripts, once or more")
    parser.add_argument("--off-chain", action="append", default=[],
                        help="pattern of flops that must stay off the chains")
    arguments = parser.parse_args()
    try:
        misses = check(arguments.level, arguments.def_file, arguments.lef, arguments.flow, arguments.off_chain)
    except (Miss, OSError, ValueError, KeyError, AttributeError, IndexError) as error:
        print(f"{arguments.level}: FAIL, cannot check: {error}")
        return 1
    for miss in misses:
        print(f"{arguments.level}: MISS {miss}")
    print(f"{arguments.level}: {'FAIL' if misses else 'PASS'}, {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
