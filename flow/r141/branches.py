#!/usr/bin/env python3
"""New and dead branches of release 1.4.1's change on release 1.3's routed top.

plan:  from release 1.3's DEF and the edit list, finds the dead branch of
       every cut net and writes the router's scratch problem (obstructions,
       the new nets, a stand-in port for each joined net's kept wiring).
merge: puts the routed new branches into the edited DEF and takes out the
       dead branches, leaving every other shape as release 1.3 drew it.
check: compares a final DEF with release 1.3's net by net and fails on any
       difference outside the change.
"""

import argparse
import collections
import json
import re
import sys

ROUTE_LAYERS = ("M2", "M3", "M4")
ROUTE_CUTS = ("V1", "V2", "V3")
LOWER_LAYERS = ("M1", "V1", "M2", "V2", "M3", "V3", "M4")
NEW_VIAS = ("VIA12", "VIA23", "VIA34")

# Length of metal that meets each route layer's least area with a margin:
# 0.000666 um2 at 18 nm on M2 and M3 (37 nm), 0.002 um2 at 24 nm on M4 (84 nm)
MIN_PATCH = {"M2": 40, "M3": 40, "M4": 90}


class PlanError(Exception):
    pass


# Technology

def read_tech(path):
    """Layer widths and each via's rectangles, in database units (1000 per um)."""
    widths, vias, order = {}, {}, []
    layer = via = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and via is None:
                layer = words[1]
                order.append(layer)
            elif words[0] == "WIDTH" and layer and via is None:
                widths.setdefault(layer, round(float(words[1]) * 1000))
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
                layer = None
            elif via and words[0] == "LAYER":
                via_layer = words[1]
            elif via and words[0] == "RECT":
                numbers = [round(float(value) * 1000) for value in words[1:5]]
                vias[via].append((via_layer, tuple(numbers)))
            elif via and words[0] == "END" and words[1] == via:
                via = None
    return widths, vias, order


# Routed nets of a DEF

Shape = collections.namedtuple("Shape", "text kind layer rects point")


def tokens(text):
    return re.findall(r"\(|\)|[^\s()]+", text)


def parse_element(text, widths, vias):
    """One routing element ('M2 ( x y ) ( * y2 )', '... VIA23', '... RECT ( ... )')."""
    words = tokens(text)
    layer = words[0]
    points, index, rects, kind = [], 1, [], None
    last = None
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if len(values) > 2:
                raise PlanError(f"extension values are not read: {text}")
            last = (x, y)
            points.append(last)
            index = close + 1
        elif word == "RECT":
            values = [int(value) for value in words[index + 2:index + 6]]
            x, y = last
            rects.append((layer, (x + values[0], y + values[1], x + values[2], y + values[3])))
            kind = "rect"
            index += 7
        elif word in vias:
            x, y = last
            for via_layer, (x1, y1, x2, y2) in vias[word]:
                rects.append((via_layer, (x + x1, y + y1, x + x2, y + y2)))
            kind = "via"
            layer = word
            index += 1
        elif word == "TAPER":
            # back to the layer's own rule, whose width the non-default
            # rules of these layouts share (read_rules)
            index += 1
        elif word in ("MASK", "VIRTUAL", "STYLE", "SHAPE", "TAPERRULE"):
            raise PlanError(f"{word} in a route is not read: {text}")
        else:
            raise PlanError(f"unknown word {word} in a route: {text}")
    if len(points) == 2:
        if kind is not None:
            raise PlanError(f"a segment and a via or patch in one element: {text}")
        (x1, y1), (x2, y2) = sorted(points)
        half = widths[layer] // 2
        if x1 != x2 and y1 != y2:
            raise PlanError(f"diagonal segment: {text}")
        rects.append((layer, (x1 - half, y1 - half, x2 + half, y2 + half)))
        kind = "segment"
    elif len(points) != 1 or kind is None:
        raise PlanError(f"route element not read: {text}")
    return Shape(text.strip(), kind, layer, tuple(rects), points[0])


def read_nets(path, widths, vias):
    """Net name -> dict(header=connections text, use=text, shapes=[Shape])."""
    nets, order = {}, []
    with open(path) as file:
        lines = file.read().split("\n")
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    rules = read_rules(lines)
    statement = []
    for line in lines[start + 1:end]:
        statement.append(line)
        if line.rstrip().endswith(";"):
            net = parse_net("\n".join(statement), widths, vias, rules)
            nets[net["name"]] = net
            order.append(net["name"])
            statement = []
    if statement:
        raise PlanError(f"{path}: unfinished net statement")
    return nets, order, lines, start, end


def read_rules(lines):
    """Non-default rules: name -> {layer: width}."""
    rules, rule = {}, None
    inside_rules = False
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "NONDEFAULTRULES":
            inside_rules = True
        elif words[0] == "END" and words[1:2] == ["NONDEFAULTRULES"]:
            break
        elif inside_rules and words[0] == "-":
            rule = rules.setdefault(words[1], {})
        elif inside_rules and rule is not None and words[:2] == ["+", "LAYER"] and "WIDTH" in words:
            rule[words[2]] = int(words[words.index("WIDTH") + 1])
    return rules


def parse_net(text, widths, vias, rules=None):
    body = text.strip().rstrip(";")
    match = re.match(r"-\s+(\S+)(.*)", body, re.S)
    if not match:
        raise PlanError(f"net statement not read: {text[:80]}")
    name, rest = match.group(1), match.group(2)
    pieces = re.split(r"\s\+\s*", " " + rest)
    connections = pieces[0].strip()
    properties, shapes = [], []
    for piece in pieces[1:]:
        piece = piece.strip()
        if piece.startswith("ROUTED"):
            for element in re.split(r"\sNEW\s", " " + piece[len("ROUTED"):] + " "):
                if element.strip():
                    shapes.append(parse_element(element.strip(), widths, vias))
        elif piece.startswith("NONDEFAULTRULE"):
            # A rule that only widens spacing draws every wire at the layer's
            # width, so its shapes read as any other net's.
            rule = (rules or {}).get(piece.split()[1])
            if rule is None or any(widths.get(layer, width) != width for layer, width in rule.items()):
                raise PlanError(f"net {name}: non-default rule {piece.split()[1]} with its own widths is not read")
            properties.append(piece)
        elif piece.startswith(("FIXED", "COVER", "NOSHIELD", "SHIELDNET", "VPIN", "SUBNET")):
            raise PlanError(f"net {name}: '{piece.split()[0]}' is not read")
        else:
            properties.append(piece)
    return {"name": name, "connections": connections, "properties": properties, "shapes": shapes}


def inside(a, b):
    return b[0] <= a[0] and b[1] <= a[1] and a[2] <= b[2] and a[3] <= b[3]


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def joined(shape, other):
    for layer, rect in shape.rects:
        for other_layer, other_rect in other.rects:
            if layer == other_layer and touches(rect, other_rect):
                return True
    return False


def anchored(shape, pins):
    return any(layer == pin_layer and touches(rect, pin_rect)
               for layer, rect in shape.rects for pin_layer, pin_rect in pins)


def graph(shapes):
    neighbours = {index: set() for index in range(len(shapes))}
    for first in range(len(shapes)):
        for second in range(first + 1, len(shapes)):
            if joined(shapes[first], shapes[second]):
                neighbours[first].add(second)
                neighbours[second].add(first)
    return neighbours


def blocks(neighbours, alive):
    """Biconnected blocks of the live graph, as sets of nodes."""
    found, depth, low, stack, seen = [], {}, {}, [], set()
    for root in alive:
        if root in seen:
            continue
        depth[root] = low[root] = 0
        seen.add(root)
        work = [(root, None, iter(sorted(neighbours[root] & alive)))]
        while work:
            node, parent, children = work[-1]
            child = next(children, None)
            if child is None:
                work.pop()
                if parent is not None:
                    low[parent] = min(low[parent], low[node])
                    if low[node] >= depth[parent]:
                        block = {parent}
                        while True:
                            edge = stack.pop()
                            block |= set(edge)
                            if edge == (parent, node):
                                break
                        found.append(block)
                continue
            if child == parent:
                continue
            if child not in seen:
                seen.add(child)
                depth[child] = low[child] = depth[node] + 1
                stack.append((node, child))
                work.append((child, node, iter(sorted(neighbours[child] & alive))))
            elif depth[child] < depth[node]:
                low[node] = min(low[node], depth[child])
                stack.append((node, child))
        if not neighbours[root] & alive:
            found.append({root})
    return found


def prune(shapes, fixed, seeds=()):
    """The dead branch: the seeds (shapes on a pin that leaves the net) and
    every shape that is then on no path between the fixed shapes. A leaf
    block of the live graph, one that meets the rest at one shape at most and
    holds no fixed shape beyond it, is dead; so overlapping vias and stubs at
    one place die together. A patch (RECT) carries no current, so it goes
    with the shapes that it touches."""
    neighbours = graph(shapes)
    patches = {index for index, shape in enumerate(shapes) if shape.kind == "rect"}
    dead = set(seeds)
    changed = True
    while changed:
        changed = False
        alive = set(neighbours) - dead - patches
        found = blocks(neighbours, alive)
        count = collections.Counter(node for block in found for node in block)
        for block in found:
            joints = {node for node in block if count[node] > 1}
            if len(joints) > 1 or (block - joints) & fixed or not block - joints:
                continue
            dead |= block - joints
            changed = True
            break
    dead |= {index for index in patches if not neighbours[index] - patches - dead}
    return dead, neighbours


def connected_to(shapes, fixed, left_out):
    """Shapes that still meet the fixed ones once left_out is gone."""
    neighbours = graph(shapes)
    seen = set(fixed) - set(left_out)
    stack = list(seen)
    while stack:
        for other in neighbours[stack.pop()]:
            if other not in seen and other not in left_out:
                seen.add(other)
                stack.append(other)
    return seen


def connected(shapes, pins, left_out):
    """Whether the shapes that stay join every given pin into one piece.
    pins: (instance, pin, layer, rectangle); a pin's shapes are one piece."""
    kept = [index for index in range(len(shapes)) if index not in left_out]
    grouped = collections.defaultdict(list)
    for inst, pin, layer, rect in pins:
        grouped[(inst, pin)].append((layer, rect))
    nodes = [shapes[index] for index in kept] + [Shape("pin", "pin", None, tuple(rects), None)
                                                 for rects in grouped.values()]
    neighbours = graph(nodes)
    seen, stack = {0}, [0]
    while stack:
        for other in neighbours[stack.pop()]:
            if other not in seen:
                seen.add(other)
                stack.append(other)
    return len(seen) == len(nodes)


def along(segment, other, layer):
    """Where other meets the segment, as a coordinate along its centre line."""
    (x1, y1, x2, y2) = segment.rects[0][1]
    horizontal = (x2 - x1) > (y2 - y1)
    places = []
    for other_layer, rect in other.rects:
        if other_layer != layer or not touches(rect, segment.rects[0][1]):
            continue
        if other.kind == "via":
            places.append(other.point[0] if horizontal else other.point[1])
        elif other.kind == "segment" and ((rect[2] - rect[0]) > (rect[3] - rect[1])) != horizontal:
            places.append((rect[0] + rect[2]) // 2 if horizontal else (rect[1] + rect[3]) // 2)
        else:
            low = max(rect[0], x1) if horizontal else max(rect[1], y1)
            high = min(rect[2], x2) if horizontal else min(rect[3], y2)
            places.append((low + high) // 2)
    return places


def cut_back(segment, live, dead, width):
    """A segment cut back from its dead side to the last place where a live
    shape still meets it; None if nothing is cut."""
    layer, (x1, y1, x2, y2) = segment.rects[0]
    horizontal = (x2 - x1) > (y2 - y1)
    half = width // 2
    low, high = (x1 + half, x2 - half) if horizontal else (y1 + half, y2 - half)
    live_places = [place for other in live for place in along(segment, other, layer)]
    dead_places = [place for other in dead for place in along(segment, other, layer)]
    if not live_places or not dead_places:
        return None
    new_low = min(live_places) if min(dead_places) < min(live_places) else low
    new_high = max(live_places) if max(dead_places) > max(live_places) else high
    new_low, new_high = max(new_low, low), min(new_high, high)
    if (new_low, new_high) == (low, high):
        return None
    if new_low == new_high:
        return ("", None)
    if horizontal:
        y = (y1 + y2) // 2
        return f"{layer} ( {new_low} {y} ) ( {new_high} * )", (new_low - half, y - half, new_high + half, y + half)
    x = (x1 + x2) // 2
    return f"{layer} ( {x} {new_low} ) ( * {new_high} )", (x - half, new_low - half, x + half, new_high + half)


# The edits

def read_edits(path):
    """The edit list in order: each pin's last move counts, so a pin joined
    and then moved on, or cut and joined again, ends where it ends."""
    new, pins, ports = [], collections.defaultdict(list), collections.defaultdict(list)
    state = {}
    geometry = collections.defaultdict(list)
    with open(path) as file:
        for number, line in enumerate(file, 1):
            # Net names are compared with the DEF's, in which brackets are
            # escaped; instance names go back to the router as they are, and
            # are compared unescaped (pin_key).
            words = line.split()
            if not words:
                continue
            words[1] = unescape(words[1])
            kind = words[0]
            if kind == "new":
                new.append(words[1])
            elif kind == "cut":
                key = (words[1], words[2], words[3])
                if state.get(key) == "joined":
                    state[key] = "gone"
                elif state.get(key) in (None, "cut", "kept"):
                    state[key] = "cut"
                    geometry[key].append((words[4], tuple(int(v) for v in words[5:9])))
            elif kind == "join":
                key = (words[1], words[2], words[3])
                if state.get(key) == "cut":
                    state[key] = "kept"
                    geometry.pop(key, None)
                else:
                    state[key] = "joined"
            elif kind == "pin":
                pins[words[1]].append((words[2], words[3], words[4], tuple(int(v) for v in words[5:9])))
            elif kind == "port":
                ports[words[1]].append(words[2])
            else:
                raise PlanError(f"{path}:{number}: line not read: {line.strip()}")
    cuts, joins = collections.defaultdict(list), collections.defaultdict(list)
    for (net, inst, pin), what in state.items():
        if what == "cut":
            cuts[net] += [(inst, pin, layer, rect) for layer, rect in geometry[(net, inst, pin)]]
        elif what == "joined":
            joins[net].append((inst, pin))
    return new, dict(cuts), dict(joins), dict(pins), dict(ports)


def unescape(name):
    return name.replace("\\", "")


def pin_key(pin):
    """An instance pin as compared: the edit list may name an instance with
    its brackets escaped, as the database does, or plain."""
    return unescape(pin[0]), pin[1]


def lone_via_patches(final, dead, pin_boxes):
    """Patches for vias that the dead branch leaves without wire on M2 to M4,
    which would keep too little metal there; each runs along its layer into
    the room that the dead wire leaves."""
    patches = []
    for shape in final:
        if shape.kind != "via":
            continue
        for layer, rect in shape.rects:
            if layer not in MIN_PATCH:
                continue
            if any(other is not shape and other.kind in ("segment", "rect") and
                   any(other_layer == layer and touches(rect, other_rect) for other_layer, other_rect in other.rects)
                   for other in final):
                continue
            if any(box_layer == layer and touches(rect, box) for box_layer, box in pin_boxes):
                continue
            toward = [other for other in dead if any(other_layer == layer and touches(rect, other_rect)
                                                     for other_layer, other_rect in other.rects)]
            if not toward:
                continue
            x, y = shape.point
            dx1, dy1, dx2, dy2 = rect[0] - x, rect[1] - y, rect[2] - x, rect[3] - y
            far = toward[0].rects[0][1]
            length = MIN_PATCH[layer]
            if layer in ("M2", "M4"):
                if (far[0] + far[2]) // 2 >= x:
                    dx2 = dx1 + length
                else:
                    dx1 = dx2 - length
            else:
                if (far[1] + far[3]) // 2 >= y:
                    dy2 = dy1 + length
                else:
                    dy1 = dy2 - length
            patches.append(f"{layer} ( {x} {y} ) RECT ( {dx1} {dy1} {dx2} {dy2} )")
    return patches


def plan(args):
    widths, vias, _ = read_tech(args.tech)
    nets, _, _, _, _ = read_nets(args.start, widths, vias)
    by_name = {unescape(name): name for name in nets}
    new, cuts, joins, pins, ports = read_edits(args.edits)

    # Per touched released net: the shape that its new pins join (the
    # nearest segment on M2 to M4 that stays), then its dead branch, found
    # with that shape and the remaining pins held.
    dead_shapes, trims, routes, ports_out, attach, kept_pin_rects = {}, {}, {}, {}, {}, {}
    upper_stubs, patches = {}, {}
    avoid = collections.defaultdict(list)
    for line in open(args.avoid) if args.avoid else []:
        if line.strip() and not line.lstrip().startswith("#"):
            net_name, text = line.rstrip("\n").split(" ", 1)
            avoid[net_name].append(text.strip())
    for net_name in new:
        routes[net_name] = {"net": net_name, "pins": [list(p) for p in joins.get(net_name, [])]}
    for net_name in sorted(set(cuts) | set(joins)):
        if net_name in new:
            continue
        if ports.get(net_name):
            raise PlanError(f"touched net {net_name} reaches a port, which the branch search does not read")
        net = nets[by_name[net_name]]
        shapes = net["shapes"]
        if not shapes:
            raise PlanError(f"touched net {net_name} has no wiring")
        removed = cuts.get(net_name, [])
        added = joins.get(net_name, [])
        removed_pins = {(inst, pin) for inst, pin, _, _ in removed}
        kept = [pin for pin in pins.get(net_name, []) if pin_key(pin) not in {pin_key(p) for p in added}]
        before, _ = prune(shapes, {i for i, shape in enumerate(shapes) if anchored(shape, [(p[2], p[3]) for p in kept + removed])})
        if before or not connected(shapes, kept + list(removed), set()):
            raise PlanError(f"{net_name}: release 1.3's wiring does not read as one tree over its pins")
        kept_rects = [(layer, rect) for _, _, layer, rect in kept]
        seeds = {index for index, shape in enumerate(shapes)
                 if anchored(shape, [(layer, rect) for _, _, layer, rect in removed])}
        fixed = {index for index, shape in enumerate(shapes) if index not in seeds and anchored(shape, kept_rects)}
        best = None
        if added:
            live, _ = prune(shapes, fixed, seeds)
            centres = [((rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2)
                       for inst, pin in added for p_inst, p_pin, layer, rect in pins.get(net_name, [])
                       if pin_key((p_inst, p_pin)) == pin_key((inst, pin))]
            if not centres:
                raise PlanError(f"{net_name}: no pin shapes for {added}")
            reach = connected_to(shapes, fixed, seeds)
            best_distance = None
            for index, shape in enumerate(shapes):
                if index in seeds or index not in reach or shape.kind != "segment" or shape.layer not in ROUTE_LAYERS:
                    continue
                if shape.text in avoid.get(net_name, ()):
                    continue
                rect = shape.rects[0][1]
                distance = sum(max(rect[0] - x, 0, x - rect[2]) + max(rect[1] - y, 0, y - rect[3])
                               for x, y in centres) // len(centres)
                # A short piece leaves the router no room to land beside the
                # vias at its ends, so it counts as 2 um further away.
                if rect[2] - rect[0] + rect[3] - rect[1] < 200:
                    distance += 2000
                if best_distance is None or distance < best_distance:
                    best, best_distance = index, distance
            if best is None:
                raise PlanError(f"{net_name} gains pins but keeps no segment on {'-'.join(ROUTE_LAYERS)} to join")
            fixed.add(best)

        # Wire on M5 and above, and its vias, stays even where the change
        # leaves it dead, so that those masks are kept; the branch is cut
        # below it, on M2 to M4, and the stub stays on its net.
        upper = {index for index, shape in enumerate(shapes)
                 if any(layer not in LOWER_LAYERS for layer, _ in shape.rects)} - seeds
        dead, neighbours = prune(shapes, fixed | upper, seeds)
        kept_upper = upper & prune(shapes, fixed, seeds)[0]
        if kept_upper:
            upper_stubs[net_name] = sorted(shapes[index].text for index in kept_upper)
        if removed and not dead:
            raise PlanError(f"{net_name}: no dead branch found for {sorted(removed_pins)}")
        if not connected(shapes, kept, dead):
            raise PlanError(f"{net_name}: taking out the dead branch would part the net")
        if dead:
            dead_shapes[net_name] = sorted(dead)
        pin_shapes = [Shape("pin", "pin", layer, ((layer, rect),), None) for layer, rect in kept_rects]
        for index in range(len(shapes)):
            if index in dead or shapes[index].kind != "segment" or index == best:
                continue
            if neighbours[index] & dead:
                live = [shapes[other] for other in neighbours[index] - dead] + pin_shapes
                result = cut_back(shapes[index], live, [shapes[other] for other in neighbours[index] & dead],
                                  widths[shapes[index].layer])
                # Met at one place only, the segment is dead as a whole.
                if result and result[1] is None:
                    dead.add(index)
                elif result:
                    trims.setdefault(net_name, {})[index] = result
        if dead:
            dead_shapes[net_name] = sorted(dead)
        kept_pin_rects[net_name] = [[layer, *rect] for layer, rect in kept_rects]
        final = [parse_element(trims[net_name][index][0], widths, vias) if index in trims.get(net_name, {}) else shape
                 for index, shape in enumerate(shapes) if index not in dead]
        net_patches = lone_via_patches(final, [shapes[index] for index in dead], kept_rects)
        if net_patches:
            patches[net_name] = net_patches
        if not added:
            continue

        # The port is the joined segment with the shapes of its net that
        # touch it on its layer, so that it reads as one piece of metal and
        # no shape of its own net stands beside it as an obstruction.
        layer = shapes[best].layer
        rect = shapes[best].rects[0][1]
        piece, boxes = {best}, [[layer, *rect]]
        grown = True
        while grown:
            grown = False
            for index, shape in enumerate(shapes):
                if index in dead or index in piece:
                    continue
                for shape_layer, other in shape.rects:
                    if shape_layer == layer and any(touches(other, box[1:]) for box in boxes):
                        boxes.append([layer, *other])
                        piece.add(index)
                        grown = True
                        break
        routes[net_name] = {"net": f"branch_{len(ports_out)}", "pins": [list(p) for p in added],
                            "joins": shapes[best].text, "distance": best_distance}
        ports_out[net_name] = boxes
        attach[net_name] = (layer, piece)

    # Obstructions: every other shape on the route layers and their cuts
    layers = set(ROUTE_LAYERS) | set(ROUTE_CUTS)
    points = [(rect[0], rect[1]) for boxes in ports_out.values() for _, *rect in boxes]
    for net_name, info in routes.items():
        for inst, pin in info["pins"]:
            for p_inst, p_pin, layer, rect in pins.get(net_name, []):
                if pin_key((p_inst, p_pin)) == pin_key((inst, pin)):
                    points.append((rect[0], rect[1]))
    if not points:
        raise PlanError("the edits join no pin, so there is nothing to route")
    margin = int(args.margin * 1000)
    window = (min(x for x, _ in points) - margin, min(y for _, y in points) - margin,
              max(x for x, _ in points) + margin, max(y for _, y in points) + margin)
    obstructions = []
    for name, net in nets.items():
        net_name = unescape(name)
        if net_name in new:
            continue
        dead = set(dead_shapes.get(net_name, []))
        for index, shape in enumerate(net["shapes"]):
            if index in dead:
                continue
            rects = shape.rects
            if index in trims.get(net_name, {}):
                rects = ((shape.rects[0][0], trims[net_name][index][1]),)
            for layer, rect in rects:
                if layer not in layers or not touches(rect, window):
                    continue
                # The metal of the joined piece's vias stands on no other layer
                # either, since the branch may land beside it; their cuts
                # stay, for the spacing between cuts.
                if net_name in attach and index in attach[net_name][1] and \
                        (layer == attach[net_name][0] or shape.kind == "via" and layer in ROUTE_LAYERS):
                    continue
                obstructions.append([layer, *rect])

    for net_name, texts in patches.items():
        for text in texts:
            layer, rect = parse_element(text, widths, vias).rects[0]
            obstructions.append([layer, *rect])

    scratch = {"window": window, "routes": routes, "ports": ports_out, "obstructions": obstructions,
               "dead": {net: [nets[by_name[net]]["shapes"][i].text for i in indices]
                        for net, indices in dead_shapes.items()},
               "trims": {net: {nets[by_name[net]]["shapes"][i].text: text for i, (text, _) in items.items()}
                         for net, items in trims.items()},
               "pins": kept_pin_rects, "upper_stubs": upper_stubs, "patches": patches,
               "all_pins": {net: [[inst, pin, layer, *rect] for inst, pin, layer, rect in pins.get(net, [])]
                            for net in set(routes) | set(dead_shapes)}}
    with open(args.output, "w") as file:
        json.dump(scratch, file, indent=1)
    write_scratch_tcl(scratch, args.tcl)
    for net, indices in sorted(dead_shapes.items()):
        shapes = nets[by_name[net]]["shapes"]
        layers_gone = sorted({shapes[i].layer for i in indices})
        print(f"plan: {net}: dead branch of {len(indices)} shapes on {' '.join(layers_gone)}"
              f"{', ' + str(len(trims.get(net, {}))) + ' segments cut back' if trims.get(net) else ''}")
    for net, texts in sorted(upper_stubs.items()):
        print(f"plan: {net}: {len(texts)} dead shapes on M5 and above stay as a stub: {'; '.join(texts)}")
    for net, info in sorted(routes.items()):
        kind = "new net" if net in new else f"joins '{info['joins']}' at {info['distance'] / 1000:.2f} um"
        print(f"plan: {net}: {len(info['pins'])} pins to route, {kind}")
    print(f"plan: window {window[0] / 1000:.1f} {window[1] / 1000:.1f} {window[2] / 1000:.1f} {window[3] / 1000:.1f} um,"
          f" {len(obstructions)} obstructions")


def write_scratch_tcl(scratch, path):
    with open(path, "w") as file:
        file.write("# generated by flow/r141/branches.py plan\n")
        file.write("set scratch_window {%d %d %d %d}\n" % tuple(scratch["window"]))
        file.write("set scratch_routes {\n")
        for net, info in sorted(scratch["routes"].items()):
            pins = " ".join("{%s %s}" % (inst, pin) for inst, pin in info["pins"])
            file.write("  {{%s} {%s} {%s}}\n" % (net, info["net"], pins))
        file.write("}\n")
        file.write("set scratch_ports {\n")
        for net, boxes in sorted(scratch["ports"].items()):
            file.write("  {{%s} {%s}}\n" % (net, " ".join("{%s %d %d %d %d}" % tuple(box) for box in boxes)))
        file.write("}\n")
        file.write("set scratch_obstructions {\n")
        for box in scratch["obstructions"]:
            file.write("  {%s %d %d %d %d}\n" % tuple(box))
        file.write("}\n")


def merge(args):
    widths, vias, _ = read_tech(args.tech)
    with open(args.plan) as file:
        scratch = json.load(file)
    start, _, _, _, _ = read_nets(args.start, widths, vias)
    edited, order, lines, first, last = read_nets(args.edited, widths, vias)
    routed, _, _, _, _ = read_nets(args.routed, widths, vias)
    by_name = {unescape(name): name for name in edited}
    start_by_name = {unescape(name): name for name in start}
    routed_by_name = {unescape(name): name for name in routed}
    statements, record = {}, {}
    touched = set(scratch["dead"]) | set(scratch["routes"])
    for net_name in sorted(touched):
        name = by_name[net_name]
        released = start[start_by_name[net_name]]["shapes"] if net_name in start_by_name else []
        dead_texts = collections.Counter(scratch["dead"].get(net_name, []))
        kept, dead = [], []
        for shape in released:
            if dead_texts[shape.text]:
                dead_texts[shape.text] -= 1
                dead.append(shape)
            else:
                kept.append(shape)
        if +dead_texts:
            raise PlanError(f"{net_name}: dead shapes not found in release 1.3's wiring: {list(+dead_texts)}")
        new_shapes = []
        if net_name in scratch["routes"]:
            branch = scratch["routes"][net_name]["net"]
            if branch not in routed_by_name:
                raise PlanError(f"{net_name}: the router's result has no net {branch}")
            new_shapes = routed[routed_by_name[branch]]["shapes"]
            if not new_shapes:
                raise PlanError(f"{net_name}: the router left {branch} without wiring")
            # The router wires over the port that stands for the kept
            # wiring; that wire is the kept wiring itself, so it goes.
            port = [(box[0], tuple(box[1:])) for box in scratch["ports"].get(net_name, [])]
            new_shapes = [shape for shape in new_shapes if shape.kind == "via" or not all(
                any(layer == port_layer and inside(rect, box) for port_layer, box in port)
                for layer, rect in shape.rects)]
            for shape in new_shapes:
                if shape.kind == "via" and shape.layer not in NEW_VIAS or \
                        shape.kind != "via" and shape.layer not in ROUTE_LAYERS:
                    raise PlanError(f"{net_name}: new branch off the route layers: {shape.text}")

        # Kept segments that met the dead branch are cut back to the last
        # place where a kept or new shape or a pin still meets them.
        pins = [Shape("pin", "pin", box[0], ((box[0], tuple(box[1:])),), None)
                for box in scratch["pins"].get(net_name, [])]
        texts, cut = [], {}
        for shape in kept:
            if shape.kind == "segment" and dead and any(joined(shape, other) for other in dead):
                live = [other for other in kept + new_shapes if other is not shape and joined(shape, other)] + pins
                result = cut_back(shape, live, [other for other in dead if joined(shape, other)],
                                  widths[shape.layer])
                if result and result[1] is None:
                    cut[shape.text] = ""
                    continue
                if result:
                    cut[shape.text] = result[0]
                    texts.append(result[0])
                    continue
            texts.append(shape.text)

        patches = scratch["patches"].get(net_name, [])
        shapes = texts + [shape.text for shape in new_shapes] + patches
        record[net_name] = {"cut_back": cut, "patches": patches}

        net = edited[name]
        text = f"    - {name} {net['connections']}"
        for prop in net["properties"]:
            text += f" + {prop}"
        if shapes:
            text += "\n      + ROUTED " + "\n      NEW ".join(shapes)
        statements[name] = text + " ;"
    out = []
    statement = []
    for line in lines[first + 1:last]:
        statement.append(line)
        if line.rstrip().endswith(";"):
            name = re.match(r"\s*-\s+(\S+)", statement[0]).group(1)
            out.append(statements.get(name, "\n".join(statement)))
            statement = []
    missing = set(statements) - set(order)
    if missing:
        raise PlanError(f"nets not in the edited DEF: {sorted(missing)}")
    with open(args.output, "w") as file:
        file.write("\n".join(lines[:first + 1] + out + lines[last:]))
    with open(args.record, "w") as file:
        json.dump(record, file, indent=1)
    print(f"merge: {len(statements)} nets written with their new and dead branches, "
          f"{sum(len(item['cut_back']) for item in record.values())} segments cut back, "
          f"{sum(len(item['patches']) for item in record.values())} patches")


def check(args):
    widths, vias, _ = read_tech(args.tech)
    with open(args.plan) as file:
        scratch = json.load(file)
    start, _, _, _, _ = read_nets(args.start, widths, vias)
    final, _, _, _, _ = read_nets(args.final, widths, vias)
    with open(args.record) as file:
        record = json.load(file)
    change = {unescape(name) for name in scratch["routes"]} | set(scratch["dead"])
    start_names = {unescape(name): name for name in start}
    final_names = {unescape(name): name for name in final}
    faults = []
    for net_name in sorted(set(start_names) | set(final_names)):
        before = collections.Counter(s.text for s in start[start_names[net_name]]["shapes"]) \
            if net_name in start_names else collections.Counter()
        after = collections.Counter(s.text for s in final[final_names[net_name]]["shapes"]) \
            if net_name in final_names else collections.Counter()
        if net_name not in change:
            if before != after or net_name not in final_names or net_name not in start_names:
                faults.append(f"{net_name}: outside the change, differs from release 1.3 "
                              f"({sum((before - after).values())} shapes gone, {sum((after - before).values())} new)")
            continue
        dead = collections.Counter(scratch["dead"].get(net_name, []))
        cut = record.get(net_name, {}).get("cut_back", {})
        gone = before - after
        for text, count in gone.items():
            if count > dead[text] + (1 if text in cut else 0):
                faults.append(f"{net_name}: released shape gone outside its dead branch: {text}")
        new = after - before
        for text in new:
            shape = parse_element(text, widths, vias)
            if shape.kind == "via" and shape.layer not in NEW_VIAS or \
                    shape.kind != "via" and shape.layer not in ROUTE_LAYERS:
                faults.append(f"{net_name}: new shape off {'-'.join(ROUTE_LAYERS)}: {text}")

        # The net's wiring, kept and new, must join all its pins in one piece.
        pins = [(inst, pin, layer, tuple(rect)) for inst, pin, layer, *rect in scratch.get("all_pins", {}).get(net_name, [])]
        if "all_pins" in scratch and net_name in final_names:
            shapes = final[final_names[net_name]]["shapes"]
            if not pins or not connected(shapes, pins, set()):
                faults.append(f"{net_name}: its wiring does not join its pins in one piece")
    # Cells, fill, pins, tracks and supply wiring: everything but the signal
    # nets must be release 1.3's, line for line.
    outside = []
    for path in (args.start, args.final):
        with open(path) as file:
            lines = file.read().split("\n")
        first = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
        last = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
        outside.append(lines[:first] + lines[last + 1:])
    if outside[0] != outside[1]:
        changed = sum(1 for a, b in zip(*outside) if a != b) + abs(len(outside[0]) - len(outside[1]))
        faults.append(f"the DEF outside its signal nets differs from release 1.3's on {changed} lines")
    for fault in faults:
        print(f"check: {fault}")
    print(f"check: {len(change)} nets in the change, {len(start_names)} released nets compared, {len(faults)} faults")
    return 1 if faults else 0


def read_tracks(path):
    """Route layers' track centres: layer -> (direction, sorted coordinates)."""
    tracks = collections.defaultdict(set)
    with open(path) as file:
        for line in file:
            if line.startswith("NETS "):
                break
            words = line.split()
            if words[:1] == ["TRACKS"] and words[-2] in ROUTE_LAYERS:
                start, count, step = int(words[2]), int(words[4]), int(words[6])
                tracks[(words[-2], words[1])].update(start + step * index for index in range(count))
    # M2 and M4 run across, M3 along
    return {"M2": ("Y", sorted(tracks[("M2", "Y")])), "M3": ("X", sorted(tracks[("M3", "X")])),
            "M4": ("Y", sorted(tracks[("M4", "Y")]))}


def report(args):
    """The route plan as tables: every net of the change with its pins, the
    free tracks on M2 to M4 across the box from its new pins to what they
    join, its new branch, dead branch and upper stub."""
    widths, vias, _ = read_tech(args.tech)
    with open(args.plan) as file:
        scratch = json.load(file)
    with open(args.record) as file:
        record = json.load(file)
    start, _, _, _, _ = read_nets(args.start, widths, vias)
    final, _, _, _, _ = read_nets(args.final, widths, vias)
    start_names = {unescape(name): name for name in start}
    final_names = {unescape(name): name for name in final}
    tracks = read_tracks(args.start)
    blocked = collections.defaultdict(list)
    for layer, *rect in scratch["obstructions"]:
        if layer in ROUTE_LAYERS:
            blocked[layer].append(rect)

    def free_tracks(box, layer):
        direction, centres = tracks[layer]
        half = widths[layer] // 2
        count = total = 0
        low, high = (box[1], box[3]) if direction == "Y" else (box[0], box[2])
        for centre in centres:
            if not low <= centre <= high:
                continue
            total += 1
            lane = (box[0], centre - half, box[2], centre + half) if direction == "Y" else \
                (centre - half, box[1], centre + half, box[3])
            if not any(touches(lane, rect) for rect in blocked[layer]):
                count += 1
        return f"{count}/{total}"

    def layers_of(shapes):
        return " ".join(sorted({layer for shape in shapes for layer, _ in shape.rects
                                if not layer.startswith("V") or layer in ("V1",)} - {"V1"},
                               key=lambda name: (name[0], int(name[1:]) if name[1:].isdigit() else 0))) or "-"

    rows = []
    for net_name in sorted(set(scratch["routes"]) | set(scratch["dead"])):
        released = start[start_names[net_name]]["shapes"] if net_name in start_names else []
        after = final[final_names[net_name]]["shapes"]
        before_texts = collections.Counter(shape.text for shape in released)
        after_texts = collections.Counter(shape.text for shape in after)
        new = [parse_element(text, widths, vias) for text in after_texts - before_texts]
        gone = [parse_element(text, widths, vias) for text in before_texts - after_texts]
        length = sum(max(rect[2] - rect[0], rect[3] - rect[1]) - widths[shape.layer]
                     for shape in new if shape.kind == "segment" for _, rect in shape.rects[:1])
        route = scratch["routes"].get(net_name)
        kind = "new" if route and route["net"] == net_name else ("joined" if route else "")
        if scratch["dead"].get(net_name):
            kind = (kind + " and cut").strip() if kind else "cut"
        pins = ", ".join(f"{inst}/{pin}" for inst, pin in route["pins"]) if route else "-"
        joins = route.get("joins", "-") if route else "-"
        boxes = [shape.rects[0][1] for shape in new]
        if boxes:
            box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
            free = " ".join(f"{layer} {free_tracks(box, layer)}" for layer in ROUTE_LAYERS)
        else:
            free = "-"
        rows.append((net_name, kind, pins, layers_of(released), joins, f"{length / 1000:.1f}", free,
                     layers_of(gone) if gone else "-", str(len(scratch.get("upper_stubs", {}).get(net_name, []))) or "0"))
    headers = ("Net", "Kind", "New pins", "Released metal", "Joins", "New wire (um)", "Free tracks across its box",
               "Metal cut out", "Upper stub shapes")
    widths_out = [max(len(str(row[index])) for row in rows + [headers]) for index in range(len(headers))]
    line = "  ".join("=" * width for width in widths_out)
    out = [f".. generated by flow/r141/branches.py report from {args.plan}", "", line,
           "  ".join(header.ljust(width) for header, width in zip(headers, widths_out)), line]
    for row in rows:
        out.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths_out)).rstrip())
    out.append(line)
    with open(args.output, "w") as file:
        file.write("\n".join(out) + "\n")
    print(f"report: {len(rows)} nets of the change in {args.output}")


def masks_inside(args):
    """Fails unless every layer that the mask comparison found changed
    changed only inside the change's window."""
    with open(args.plan) as file:
        window = [value / 1000 for value in json.load(file)["window"]]
    found = outside = 0
    with open(args.report) as file:
        for line in file:
            match = re.match(r"(.+?) (\d+/\d+): .* within \(([-\d.]+),([-\d.]+);([-\d.]+),([-\d.]+)\)", line)
            if not match:
                continue
            found += 1
            x1, y1, x2, y2 = (float(value) for value in match.groups()[2:])
            if x1 < window[0] or y1 < window[1] or x2 > window[2] or y2 > window[3]:
                print(f"inside: {match.group(1)} {match.group(2)} changed at ({x1},{y1};{x2},{y2}), "
                      f"outside the change's window")
                outside += 1
    if not found:
        print(f"inside: {args.report} names no changed layer")
        return 2
    print(f"inside: {found} changed layers, {outside} with changes outside the window "
          f"({window[0]:.1f},{window[1]:.1f};{window[2]:.1f},{window[3]:.1f})")
    return 1 if outside else 0


def nets(args):
    with open(args.plan) as file:
        scratch = json.load(file)
    print(" ".join(sorted(set(scratch["routes"]) | set(scratch["dead"]))))


def trial(args):
    """A copy of a final DEF with one net's wiring taken from another DEF."""
    widths, vias, _ = read_tech(args.tech)
    other, _, _, _, _ = read_nets(args.source, widths, vias)
    names = {unescape(name): name for name in other}
    if args.net not in names:
        raise PlanError(f"{args.source} has no net {args.net}")
    shapes = [shape.text for shape in other[names[args.net]]["shapes"]]
    _, _, lines, first, last = read_nets(args.final, widths, vias)
    out, statement, found = [], [], False
    for line in lines[first + 1:last]:
        statement.append(line)
        if line.rstrip().endswith(";"):
            text = "\n".join(statement)
            name = re.match(r"\s*-\s+(\S+)", statement[0]).group(1)
            if unescape(name) == args.net:
                head = text.split("+ ROUTED")[0].rstrip().rstrip(";").rstrip()
                text = head + "\n      + ROUTED " + "\n      NEW ".join(shapes) + " ;"
                found = True
            out.append(text)
            statement = []
    if not found:
        raise PlanError(f"{args.final} has no net {args.net}")
    with open(args.output, "w") as file:
        file.write("\n".join(lines[:first + 1] + out + lines[last:]))
    print(f"trial: {args.net} drawn as in {args.source}, {len(shapes)} shapes")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("plan")
    one.add_argument("start")
    one.add_argument("--edits", required=True)
    one.add_argument("--tech", required=True)
    one.add_argument("--margin", type=float, default=10.0, help="um around the change")
    one.add_argument("--avoid", help="file of 'NET SEGMENT' lines: segments that a net's branch does not join")
    one.add_argument("-o", "--output", required=True)
    one.add_argument("--tcl", required=True)
    two = commands.add_parser("merge")
    two.add_argument("start")
    two.add_argument("--edited", required=True)
    two.add_argument("--routed", required=True)
    two.add_argument("--plan", required=True)
    two.add_argument("--tech", required=True)
    two.add_argument("-o", "--output", required=True)
    two.add_argument("--record", required=True, help="JSON of the cut-back segments and patches")
    three = commands.add_parser("check")
    three.add_argument("start")
    three.add_argument("final")
    three.add_argument("--plan", required=True)
    three.add_argument("--tech", required=True)
    three.add_argument("--record", required=True, help="the merge's JSON")
    four = commands.add_parser("nets", help="the change's nets, for the stage that times them")
    four.add_argument("plan")
    five = commands.add_parser("trial", help="a final DEF with one net drawn as another DEF draws it")
    five.add_argument("final")
    five.add_argument("--from", dest="source", required=True)
    five.add_argument("--net", required=True)
    five.add_argument("--tech", required=True)
    five.add_argument("-o", "--output", required=True)
    six = commands.add_parser("report", help="the route plan as a table, after the merge")
    six.add_argument("start")
    six.add_argument("final")
    six.add_argument("--plan", required=True)
    six.add_argument("--record", required=True)
    six.add_argument("--tech", required=True)
    six.add_argument("-o", "--output", required=True)
    seven = commands.add_parser("inside", help="the mask comparison's changes inside the change's window")
    seven.add_argument("report")
    seven.add_argument("--plan", required=True)
    args = parser.parse_args()
    try:
        if args.command == "plan":
            plan(args)
        elif args.command == "merge":
            merge(args)
        elif args.command == "nets":
            nets(args)
        elif args.command == "trial":
            trial(args)
        elif args.command == "report":
            report(args)
        elif args.command == "inside":
            sys.exit(masks_inside(args))
        else:
            sys.exit(check(args))
    except (PlanError, OSError, StopIteration, KeyError, ValueError) as error:
        print(f"branches: error: {error!r}", file=sys.stderr)
        sys.exit(2)


if __name__ == "__main__":
    main()
