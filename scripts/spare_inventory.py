#!/usr/bin/env python3
"""Spare cells of a routed level: their mix, their clusters and their reach to the control registers."""

import argparse
import csv
import math
import re
import sys
from collections import Counter, defaultdict
from fnmatch import fnmatchcase

from deflef import Design, Library, ParseError, kit_lefs, place

KINDS = {
    "sdf0": "flip-flop", "sdf1": "flip-flop", "icg": "clock gate", "nand": "NAND2", "nor": "NOR2",
    "inv0": "inverter", "inv1": "inverter", "aoi": "AOI", "oai": "OAI", "mux": "multiplexer (AO22)",
    "xor": "XOR", "buf": "buffer", "delay": "delay cell", "strong": "strong buffer",
    "tie_low": "tie", "tie_high": "tie",
}
TYPES = list(dict.fromkeys(KINDS.values()))
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
CONTROL = {
    "lane": ["u_sequencer.*", "u_rowend.*", "u_results.*"],
    "top": ["u_apb.*", "u_control.*", "u_queue.*", "u_check.*", "u_result_port.*"],
}
OPEN_REGION = {"lane": "strip", "top": "spine"}
REGION_RADIUS = 10.0
REVISION_BITS = 8
SLEW_IN_HAND = 15.0
CANDIDATES = 3
LEAF_COLUMNS = ["net", "clock", "driver", "driver_cell", "kind", "x_um", "y_um", "sinks", "port_registers", "macros",
                "blocks", "gate", "arrival_SS_ps", "arrival_FF_ps", "slew_SS_ps", "slew_FF_ps", "worst_slew_ps",
                "limit_ps"]


class Spare:
    def __init__(self, component, cluster, kind, macro, centre):
        self.name = plain(component.name)
        self.cluster = cluster
        self.kind = kind
        self.type = KINDS[kind]
        self.master = macro.name
        self.area = macro.width * macro.height
        self.strength, self.flavour = master_grade(macro.name)
        self.x, self.y = centre


def plain(name):
    return name.replace("\\", "")


def master_grade(name):
    strength = re.search(r"x(\d+p\d+|p\d+|\d+)f?_ASAP7_75t_", name)
    flavour = re.search(r"_ASAP7_75t_([A-Z]+)$", name)
    if strength is None or flavour is None or flavour.group(1) not in FLAVOURS:
        raise ParseError(f"{name}: no strength or threshold flavour in the name")
    return "x" + strength.group(1), FLAVOURS[flavour.group(1)]


def centre(design, component):
    macro = design.master(component)
    if component.origin is None:
        raise ParseError(f"{design.path}: {component.name} is not placed")
    x1, y1, x2, y2 = place((0.0, 0.0, macro.width, macro.height), component.origin, component.orient,
                           macro.width, macro.height)
    return (x1 + x2) / 2, (y1 + y2) / 2


def is_fill(master):
    return master.startswith(("FILLER", "DECAP"))


def nearest(x, y, places):
    return min((math.hypot(x - px, y - py), name) for name, (px, py) in places.items())


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Leaf:
    def __init__(self, row):
        self.net = plain(row["net"])
        self.clock = row["clock"]
        self.kind = row["kind"]
        self.gate = plain(row["gate"])
        self.driver = (float(row["x_um"]), float(row["y_um"]))
        self.sinks = int(row["sinks"])
        self.port_registers = int(row["port_registers"])
        self.macros = int(row["macros"])
        self.blocks = int(row["blocks"])
        self.arrival = (float(row["arrival_SS_ps"]), float(row["arrival_FF_ps"]))
        self.slew = float(row["worst_slew_ps"])
        self.in_hand = float(row["limit_ps"]) - self.slew
        self.points = [self.driver]

    def status(self, slew_in_hand):
        """Whether a new sink may join this net (leaf, gated or passed), and why not."""
        if self.kind not in ("buffer", "inverter") or self.blocks:
            return "passed", "driven by no leaf buffer"
        if self.port_registers:
            return "passed", f"{self.port_registers} port register" + ("s" if self.port_registers > 1 else "")
        if self.macros:
            return "passed", "memory clock"
        if self.in_hand < slew_in_hand:
            return "passed", f"under {slew_in_hand:g} ps in hand"
        if self.gate:
            return "gated", f"gated by {self.gate}"
        return "leaf", ""


def read_leaves(path, design):
    """Clock nets of the clock leaf table, with the places of their pins in the layout."""
    nets = {plain(name): net for name, net in design.nets.items()}
    leaves = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != LEAF_COLUMNS:
            raise ParseError(f"{path}: the header is not that of a clock leaf table")
        for row in reader:
            try:
                if None in row or None in row.values():
                    raise ValueError("wrong number of fields")
                leaf = Leaf(row)
            except ValueError as error:
                raise ParseError(f"{path} line {reader.line_num}: cannot read it ({error})")
            if leaf.net not in nets:
                raise ParseError(f"{path} line {reader.line_num}: the layout has no net {leaf.net}")
            for component, _ in nets[leaf.net].connections:
                if component != "PIN":
                    leaf.points.append(centre(design, design.components[component]))
            leaves.append(leaf)
    if not leaves:
        raise ParseError(f"{path}: no clock net")
    return leaves


def read_chains(path):
    """{chain: [flops]} of a chain report, in shift order."""
    chains = {}
    counts = {}
    chain = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            head = re.fullmatch(r"chain (\d+): (\d+) flops, parity [01]\n?", line)
            if head:
                chain = int(head.group(1))
                chains[chain] = []
                counts[chain] = int(head.group(2))
            elif line.startswith("  ") and line.strip() and chain is not None:
                chains[chain].append(line.strip())
            elif line.strip():
                raise ParseError(f"{path} line {number}: cannot read it")
    for chain, flops in chains.items():
        if len(flops) != counts[chain]:
            raise ParseError(f"{path}: chain {chain} lists {len(flops)} flops, not {counts[chain]}")
    if not chains:
        raise ParseError(f"{path}: no chain")
    return chains


def nearest_hop(place, flops):
    """(added wire, distance to the nearest flop, hop) of a chain for a flop at place."""
    gap = min(manhattan(place, point) for _, point in flops)
    hops = [(manhattan(a, place) + manhattan(place, b) - manhattan(a, b), f"{first} -> {second}")
            for (first, a), (second, b) in zip(flops, flops[1:])]
    if not hops:
        return gap, gap, f"beside {flops[0][0]}"
    added, hop = min(hops)
    return added, gap, hop


def read_revision(design, failures):
    """Value of the revision cells, or None at a level without them."""
    cells = {plain(name): component for name, component in design.components.items()
             if plain(name).startswith("u_revision.")}
    if not cells:
        return None
    outputs = {}
    for net in design.nets.values():
        for component, pin in net.connections:
            if plain(component) in cells:
                outputs[(plain(component), pin)] = net
    value = 0
    rows = []
    for bit in range(REVISION_BITS):
        drivers = []
        for side, pin in (("u_high", "H"), ("u_low", "L")):
            name = f"u_revision.g_bit[{bit}].{side}"
            if name not in cells:
                raise ParseError(f"{design.path}: revision bit {bit} has no {side} cell")
            net = outputs.get((name, pin))
            if net is not None and len(net.connections) > 1:
                drivers.append((side, cells[name].master, plain(net.name), len(net.connections) - 1))
        if len(drivers) != 1:
            failures.append(f"revision bit {bit} is driven by {len(drivers)} of its two cells")
            rows.append((bit, "-", "-", "-", 0))
            continue
        side, master, net, loads = drivers[0]
        if master.startswith("TIEHI"):
            value |= 1 << bit
        elif not master.startswith("TIELO"):
            failures.append(f"revision bit {bit} is driven by {master}, which is no tie cell")
        rows.append((bit, side, master, net, loads))
    return value, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF of the level")
    parser.add_argument("--level", choices=sorted(CONTROL), required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF beside the kit's, such as a lane abstract")
    parser.add_argument("--control", action="append", default=[], metavar="PATTERN",
                        help="control register names (fnmatch, without backslashes); the level's modules if none")
    parser.add_argument("--distance", type=float, metavar="UM",
                        help="farthest a control register may lie from its nearest cluster")
    parser.add_argument("--max-utilization", type=float, metavar="PCT")
    parser.add_argument("--revision", type=lambda text: int(text, 0), help="value the revision cells must give")
    parser.add_argument("--region-radius", type=float, default=REGION_RADIUS, metavar="UM",
                        help=f"reach of a control module for the cluster regions (default {REGION_RADIUS:g} um)")
    parser.add_argument("--csv", metavar="FILE", help="one row a spare cell")
    parser.add_argument("--leaves", metavar="FILE", help="clock leaf table of the level (scripts/clock_leaves.sh)")
    parser.add_argument("--chains", metavar="FILE", help="chain report of the level's netlist (scripts/scan_trace.py)")
    parser.add_argument("--candidates", type=int, default=CANDIDATES, metavar="N",
                        help=f"leaves and chains listed for each cluster and clock (default {CANDIDATES})")
    parser.add_argument("--slew-in-hand", type=float, default=SLEW_IN_HAND, metavar="PS",
                        help=f"least slew in hand on a leaf that takes a new sink (default {SLEW_IN_HAND:g} ps)")
    args = parser.parse_args()
    control = args.control or CONTROL[args.level]
    failures = []
    if args.chains and not args.leaves:
        print("FAIL: --chains needs --leaves, which gives the chains their clocks")
        return 1

    # Layout
    try:
        library = Library(kit_lefs() + args.lef)
        design = Design(args.def_file, library)
        spares = []
        registers = {}
        cells = 0
        cell_area = 0.0
        used = 0.0
        macro_area = 0.0
        for component in design.components.values():
            macro = design.master(component)
            area = macro.width * macro.height
            if is_fill(macro.name):
                continue
            used += area
            if macro.kind.startswith("BLOCK"):
                macro_area += area
                continue
            if macro.kind == "CORE WELLTAP":
                continue
            cells += 1
            cell_area += area
            name = plain(component.name)
            spare = re.fullmatch(r"spare_(\d+)_(\w+)", name)
            if spare:
                if spare.group(2) not in KINDS:
                    raise ParseError(f"{args.def_file}: {name}: no spare kind {spare.group(2)}")
                spares.append(Spare(component, int(spare.group(1)), spare.group(2), macro,
                                    centre(design, component)))
            elif macro.name.startswith(("DFF", "SDF", "ICG")) and any(fnmatchcase(name, p) for p in control):
                registers[name] = centre(design, component)
        x1, y1, x2, y2 = design.core()
        revision = read_revision(design, failures)
        leaves = read_leaves(args.leaves, design) if args.leaves else None
        chains = read_chains(args.chains) if args.chains else {}
    except (OSError, ParseError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL: {error}")
        return 1

    print(f"read {args.def_file}: {len(design.components)} components, {cells} cells without fill, taps "
          f"and macros")
    if not spares:
        print("FAIL: no spare cells (spare_NN_<kind>) in the layout")
        return 1
    if not registers:
        print(f"FAIL: no register matches the control patterns {' '.join(control)}")
        return 1

    # Mix
    clusters = defaultdict(list)
    for spare in spares:
        clusters[spare.cluster].append(spare)
    spare_area = sum(spare.area for spare in spares)
    print(f"spares: {len(spares)} cells in {len(clusters)} clusters, {spare_area:.2f} um2, "
          f"{100.0 * len(spares) / cells:.2f}% of the cells and {100.0 * spare_area / cell_area:.2f}% of their area")
    # A spare is in use once a pin of it joins a net other than its
    # cluster's tie nets; the tie cells themselves are not counted.
    in_use = set()
    spare_names = {spare.name: spare for spare in spares}
    for net in design.nets.values():
        tie = re.fullmatch(r"spare_\d+_(high|low)", plain(net.name))
        for component, _ in net.connections:
            name = plain(component)
            if name in spare_names and not tie and spare_names[name].type != "tie":
                in_use.add(name)
    print(f"  {'type':20} {'master':26} {'strength':>8} {'flavour':>7} {'cells':>6} {'um2':>8} {'in use':>6} {'free':>5}")
    mix = Counter((spare.type, spare.master) for spare in spares)
    used_mix = Counter((spare.type, spare.master) for spare in spares if spare.name in in_use)
    for type_name in TYPES:
        for (kind, master), count in sorted(mix.items()):
            if kind == type_name:
                strength, flavour = master_grade(master)
                area = library.macros[master].width * library.macros[master].height * count
                used_count = used_mix[(kind, master)]
                free = "" if kind == "tie" else f"{count - used_count:5d}"
                print(f"  {kind:20} {master:26} {strength:>8} {flavour:>7} {count:6d} {area:8.2f} "
                      f"{used_count if kind != 'tie' else '':>6} {free:>5}")
    if in_use:
        print(f"spares in use: {len(in_use)} ({' '.join(sorted(in_use))})")
    else:
        print("spares in use: none")
    flavours = Counter(spare.flavour for spare in spares)
    print("  flavours: " + ", ".join(f"{flavour} {flavours[flavour]}" for flavour in FLAVOURS.values()
                                     if flavours[flavour]))
    mixes = Counter(tuple(sorted(spare.kind for spare in members)) for members in clusters.values())
    usual, count = mixes.most_common(1)[0]
    if len(mixes) > 1 and 2 * count <= len(clusters):
        print(f"NOTE: the {len(clusters)} clusters hold {len(mixes)} different mixes")
    elif len(mixes) > 1:
        for number, members in sorted(clusters.items()):
            kinds = Counter(spare.kind for spare in members)
            missing = sorted((Counter(usual) - kinds).elements())
            extra = sorted((kinds - Counter(usual)).elements())
            if missing or extra:
                print(f"NOTE: cluster {number:02d} differs from the others: missing {' '.join(missing) or 'none'}, "
                      f"extra {' '.join(extra) or 'none'}")

    # Clusters and regions
    # A cluster belongs to the module of its nearest control register when
    # that register lies within the radius, else to the open strip or spine.
    places = {}
    regions = {}
    print(f"clusters (region: module of the nearest control register within {args.region_radius:g} um, "
          f"else {OPEN_REGION[args.level]})")
    print(f"  {'cluster':8} {'x um':>8} {'y um':>8} {'cells':>5}  {'region':14} nearest control register")
    for number, members in sorted(clusters.items()):
        x = sum(spare.x for spare in members) / len(members)
        y = sum(spare.y for spare in members) / len(members)
        places[number] = (x, y)
        gap, register = nearest(x, y, registers)
        regions[number] = register.split(".")[0] if gap <= args.region_radius else OPEN_REGION[args.level]
        print(f"  {number:02d}       {x:8.2f} {y:8.2f} {len(members):5d}  {regions[number]:14} "
              f"{register} at {gap:.1f} um")
    by_region = Counter(regions.values())
    print("  by region: " + ", ".join(f"{region} {count}" for region, count in sorted(by_region.items())))

    # Reach
    reach = sorted(((*nearest(x, y, places), name) for name, (x, y) in registers.items()), reverse=True)
    worst = reach[0][0]
    mean = sum(gap for gap, _, _ in reach) / len(reach)
    print(f"control registers: {len(registers)} match {' '.join(control)}")
    print(f"distance to the nearest cluster: maximum {worst:.1f} um, mean {mean:.1f} um"
          + (f" (bound {args.distance:g} um)" if args.distance is not None else ""))
    for gap, number, name in reach[:5]:
        print(f"  {gap:6.1f} um  cluster {number:02d}  {name}")
    if args.distance is not None:
        far = [name for gap, _, name in reach if gap > args.distance]
        if far:
            failures.append(f"{len(far)} of {len(registers)} control registers lie farther than {args.distance:g} um "
                            f"from every cluster (worst {worst:.1f} um, {reach[0][2]})")

    # Utilization
    # Sign-off counts every cell but fill, and the macros, over the rows' extent.
    utilization = 100.0 * used / ((x2 - x1) * (y2 - y1))
    print(f"utilization {utilization:.2f}%: cells {used - macro_area:.1f} um2 and macros {macro_area:.1f} um2 "
          f"over a core of {x2 - x1:.2f} x {y2 - y1:.2f} um"
          + (f" (limit {args.max_utilization:g}%)" if args.max_utilization is not None else ""))
    if args.max_utilization is not None and utilization > args.max_utilization:
        failures.append(f"utilization {utilization:.2f}% is over {args.max_utilization:g}%")

    # Spare registers
    # The clock gates take the flops' flavour, so the SLVT bar covers them too.
    sequential = [spare for spare in spares if spare.type in ("flip-flop", "clock gate")]
    fast = [spare.name for spare in sequential if spare.flavour == "SLVT"]
    flops = [spare for spare in sequential if spare.type == "flip-flop"]
    unscanned = [spare.name for spare in flops if not spare.master.startswith("SDF")]
    grades = Counter(f"{spare.master.split('_')[0]} {spare.flavour}" for spare in sequential)
    print("spare registers: " + ", ".join(f"{grade} {count}" for grade, count in sorted(grades.items())))
    if fast:
        failures.append(f"{len(fast)} of {len(sequential)} spare registers are SLVT ({', '.join(fast[:3])})")
    if unscanned:
        message = f"{len(unscanned)} of {len(flops)} spare flops have no scan input ({', '.join(unscanned[:3])})"
        if args.level == "lane":
            failures.append(message)
        else:
            print(f"NOTE: {message}")

    # Revision
    if revision is None:
        print("revision cells: none")
        if args.revision is not None:
            failures.append("no revision cells (u_revision.g_bit[N].u_high, u_low) in the layout")
    else:
        value, rows = revision
        print(f"revision cells: 0x{value:02x}")
        print(f"  {'bit':>3}  {'driver':6}  {'master':22} {'net':26} loads")
        for bit, side, master, net, loads in rows:
            print(f"  {bit:3d}  {side:6}  {master:22} {net:26} {loads}")
        if args.revision is not None and value != args.revision:
            failures.append(f"the revision cells give 0x{value:02x}, not 0x{args.revision:02x}")

    # Clock leaves and chains by cluster
    # A used spare flop joins a leaf of its register's clock and gate, and a
    # chain of the same clock. Leaves that clock port registers or a memory,
    # or that have less slew in hand than the margin, take no new sink and
    # are passed over.
    if leaves is not None:
        clock_of_net = defaultdict(set)
        for leaf in leaves:
            clock_of_net[leaf.net].add(leaf.clock)
        clocks = sorted({leaf.clock for leaf in leaves})
        print(f"clock leaves: {len(leaves)} clock nets in {args.leaves}")
        print(f"  {'clock':6} {'nets':>5} {'sinks':>6} {'open':>5} {'gated':>5}  passed over")
        for clock in clocks:
            mine = [leaf for leaf in leaves if leaf.clock == clock]
            states = Counter(leaf.status(args.slew_in_hand)[0] for leaf in mine)
            reasons = Counter(re.sub(r"^\d+ port registers?$", "with port registers", why)
                              for state, why in (leaf.status(args.slew_in_hand) for leaf in mine)
                              if state == "passed")
            print(f"  {clock:6} {len(mine):5d} {sum(leaf.sinks for leaf in mine):6d} {states['leaf']:5d} "
                  f"{states['gated']:5d}  "
                  + (", ".join(f"{count} {reason}" for reason, count in sorted(reasons.items())) or "none"))
            if not states["leaf"]:
                failures.append(f"no leaf of {clock} can take a new sink")

        clock_nets = {}
        for net in design.nets.values():
            for component, pin in net.connections:
                if component != "PIN" and pin == "CLK":
                    clock_nets[plain(component)] = plain(net.name)
        components = {plain(name): component for name, component in design.components.items()}
        domains = {}
        chain_flops = {}
        for chain, flops in sorted(chains.items()):
            here = [flop for flop in flops if "/" not in flop]
            if not here:
                continue
            missing = [flop for flop in here if flop not in components]
            if missing:
                failures.append(f"chain {chain}: the layout has no {missing[0]} ({len(missing)} flops in all)")
                continue
            unclocked = [flop for flop in here if clock_nets.get(flop) not in clock_of_net]
            if unclocked:
                failures.append(f"chain {chain}: {unclocked[0]} has its clock on {clock_nets.get(unclocked[0])}, "
                                f"which is no clock net of the leaf table")
                continue
            found = set().union(*(clock_of_net[clock_nets[flop]] for flop in here))
            if len(found) > 1:
                failures.append(f"chain {chain} holds flops of {' and '.join(sorted(found))}")
                continue
            domains[chain] = found.pop()
            chain_flops[chain] = [(flop, centre(design, components[flop])) for flop in here]
        if args.chains:
            print(f"scan chains: {len(chains)} in {args.chains}, {len(chain_flops)} with flops in the layout ("
                  + "; ".join(f"{clock} {' '.join(str(chain) for chain in sorted(domains) if domains[chain] == clock)}"
                              for clock in clocks if clock in domains.values()) + ")")

        used = [spare for spare in spares if spare.type == "flip-flop" and clock_nets.get(spare.name) in clock_of_net]
        print(f"spare flops in use: {len(used) or 'none'}")
        for spare in used:
            net = clock_nets[spare.name]
            chain = [number for number, flops in chain_flops.items() if spare.name in dict(flops)]
            for leaf in (leaf for leaf in leaves if leaf.net == net):
                state, why = leaf.status(args.slew_in_hand)
                print(f"  {spare.name} on {leaf.net} ({leaf.clock}, {leaf.sinks} sinks, "
                      f"{leaf.in_hand:.1f} ps in hand), " + (f"chain {chain[0]}" if chain else "on no chain"))
                if state == "passed":
                    print(f"NOTE: {spare.name} is on a leaf that takes no new sink: {why}")

        print(f"candidates by cluster: for each clock the {args.candidates} nearest ungated leaves that can take "
              f"a new sink, nearer leaves that are gated or passed over, and the {args.candidates} nearest chains "
              f"with the hop that the cluster adds least wire to (Manhattan distances, to the nearest pin of a leaf; "
              f"arrival of the triggering edge at SS and FF; worst slew of both)")
        print(f"    {'clock':5} {'':6} {'net or chain':34} {'um':>6} {'sinks':>5}  {'SS ps':>6} {'FF ps':>6}  "
              f"{'slew':>5} {'in hand':>7}")
        for number, place in sorted(places.items()):
            print(f"  cluster {number:02d} at ({place[0]:.2f}, {place[1]:.2f}) um, {regions[number]}")
            for clock in clocks:
                ranked = sorted(((min(manhattan(place, point) for point in leaf.points), leaf.net, leaf,
                                  *leaf.status(args.slew_in_hand)) for leaf in leaves if leaf.clock == clock),
                                key=lambda item: item[:2])
                taken = [item for item in ranked if item[3] == "leaf"][:args.candidates]
                reach = taken[-1][0] if taken else math.inf
                nearer = [item for item in ranked if item[3] != "leaf" and item[0] < reach]
                for gap, _, leaf, state, why in sorted(taken + nearer[:args.candidates], key=lambda item: item[:2]):
                    print(f"    {clock:5} {state:6} {leaf.net:34} {gap:6.1f} {leaf.sinks:5d}  "
                          f"{leaf.arrival[0]:6.1f} {leaf.arrival[1]:6.1f}  {leaf.slew:5.1f} {leaf.in_hand:7.1f}"
                          + (f"  {why}" if why else ""))
                if len(nearer) > args.candidates:
                    print(f"    {clock:5} {'':6} and {len(nearer) - args.candidates} more nearer leaves "
                          f"gated or passed over")
                if not taken:
                    print(f"    {clock:5} {'':6} no leaf can take a new sink")
                ranked_chains = sorted((*nearest_hop(place, flops), chain)
                                       for chain, flops in chain_flops.items() if domains[chain] == clock)
                for added, gap, hop, chain in sorted(ranked_chains, key=lambda item: (item[1], item[3]))[
                        :args.candidates]:
                    print(f"    {clock:5} {'chain':6} {chain:<34d} {gap:6.1f}  hop {hop} adds {added:.1f} um")

    # Cell rows
    if args.csv:
        try:
            with open(args.csv, "w", newline="") as handle:
                writer = csv.writer(handle)
                writer.writerow(["cell", "type", "master", "strength", "flavour", "x_um", "y_um", "cluster", "region"])
                for spare in sorted(spares, key=lambda spare: (spare.cluster, spare.name)):
                    writer.writerow([spare.name, spare.type, spare.master, spare.strength, spare.flavour,
                                     f"{spare.x:.3f}", f"{spare.y:.3f}", f"{spare.cluster:02d}",
                                     regions[spare.cluster]])
        except OSError as error:
            failures.append(f"cannot write {args.csv}: {error}")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print("PASS: spare inventory")
    return 0


if __name__ == "__main__":
    sys.exit(main())
