#!/usr/bin/env python3
# Logic difference of release 1.4 on a release 1.3 top netlist, mapped onto its spare cells

import argparse
import gzip
import json
import math
import random
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1


def fail(message):
    sys.exit(f"difference: {message}")


# Liberty functions
# Sequential outputs, clock gates and anything that names an internal state
# are leaves of the simulation.
def read_functions(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                index += 1
            body = text[start:index]
            sequential = bool(re.search(r"\b(ff|latch|clock_gating_integrated_cell)\s*[\(:]", body))
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', body, re.S):
                direction = re.search(r"direction\s*:\s*(\w+)", pin.group(2))
                function = re.search(r'function\s*:\s*"([^"]*)"', pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "", function.group(1) if function else None)
            cells[name] = (sequential, pins)
    return cells


def compile_function(text, inputs):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    for token in re.findall(r"[A-Za-z_]\w*", expression):
        if token not in inputs:
            return None
    source = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return eval(f"lambda v: ({source}) & MASK", {"MASK": MASK})


# Netlist
def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+\w+\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"no module in {path}")
    body = module.group(2)
    ports = {}
    for kind, rng, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if rng:
                high, low = map(int, rng[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
        aliases[clean(left)] = clean(right)
    instances = {}
    for cell, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        if cell in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        connections = {pin: clean(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins) if net.strip()}
        instances[clean(name)] = (cell, connections)
    return ports, aliases, instances


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


# Placement of instances from the DEF
def read_places(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"no components in {path}")
    places = {}
    for name, rest in re.findall(r"^\s*-\s+(\S+)\s+\S+(.*?);", section.group(0), re.M | re.S):
        point = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        if point:
            places[clean(name)] = (int(point.group(1)) / 1000.0, int(point.group(2)) / 1000.0)
    return places


class Design:
    def __init__(self, netlist, def_path, functions):
        self.ports, self.aliases, self.instances = read_netlist(netlist)
        self.places = read_places(def_path)
        self.functions = functions
        self.driver = {}
        self.loads = {}
        self.evaluators = {}
        for name, (cell, pins) in self.instances.items():
            if cell not in functions:
                sequential, library_pins = True, {}
            else:
                sequential, library_pins = functions[cell]
            for pin, net in pins.items():
                direction = library_pins.get(pin, ("", None))[0]
                if direction == "output" or (cell not in functions and pin in ("Y", "QN", "Q", "H", "L", "GCLK")):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.random = random.Random(14)
        self.leaves = {}
        self.values = {}

    def net(self, name):
        return self.aliases.get(name, name)

    def leaf(self, net):
        if net not in self.leaves:
            if net in ("1'b0", "1'h0"):
                self.leaves[net] = 0
            elif net in ("1'b1", "1'h1"):
                self.leaves[net] = MASK
            elif re.fullmatch(r"apb_paddr\[([6-9]|1[01])\]", net):
                # The upper word address bits are mostly low, so that the
                # decodes of the mapped registers are exercised.
                self.leaves[net] = self.random.getrandbits(WIDTH) & self.random.getrandbits(WIDTH) \
                    & self.random.getrandbits(WIDTH)
            else:
                self.leaves[net] = self.random.getrandbits(WIDTH)
        return self.leaves[net]

    def value(self, net, overrides=None):
        if overrides is not None:
            return self._value(net, overrides, {})
        return self._value(net, {}, self.values)

    def _value(self, net, overrides, memo):
        net = self.net(net)
        if net in overrides:
            return overrides[net]
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo or current in overrides:
                stack.pop()
                continue
            source = self.driver.get(current)
            function = self.function_of(source) if source else None
            if function is None:
                memo[current] = self.leaf(current)
                stack.pop()
                continue
            evaluate, inputs = function
            pending = [self.net(n) for n in inputs.values() if self.net(n) not in memo and self.net(n) not in overrides]
            if pending:
                stack.extend(pending)
                continue
            values = {pin: overrides.get(self.net(n), memo.get(self.net(n))) for pin, n in inputs.items()}
            memo[current] = evaluate(values)
            stack.pop()
        return overrides.get(net, memo.get(net))

    def function_of(self, source):
        name, pin = source
        cell, pins = self.instances[name]
        key = (cell, pin)
        if key not in self.evaluators:
            self.evaluators[key] = None
            if cell in self.functions:
                sequential, library_pins = self.functions[cell]
                text = library_pins.get(pin, ("", None))[1]
                if text is not None and not sequential:
                    inputs = [p for p, (direction, _) in library_pins.items() if direction == "input"]
                    text = text.strip()
                    if text in ("0", "1"):
                        self.evaluators[key] = (lambda v, c=int(text): MASK if c else 0, [])
                    else:
                        compiled = compile_function(text, inputs)
                        if compiled is None:
                            fail(f"cannot read the function of {cell} {pin}: {text}")
                        self.evaluators[key] = (compiled, inputs)
        entry = self.evaluators[key]
        if entry is None:
            return None
        compiled, inputs = entry
        return compiled, {p: pins[p] for p in inputs if p in pins}

    def register(self, pattern):
        found = [name for name in self.instances if re.search(pattern, name)]
        if len(found) != 1:
            fail(f"{len(found)} registers match {pattern}")
        return found[0]

    def pin_net(self, instance, pin):
        net = self.instances[instance][1].get(pin)
        if net is None:
            fail(f"{instance} has no {pin}")
        return self.net(net)

    def place(self, instance):
        if instance not in self.places:
            fail(f"{instance} is not placed")
        return self.places[instance]

    def cone(self, net, depth):
        found = {}
        frontier = [(self.net(net), 0)]
        while frontier:
            current, level = frontier.pop()
            if current in found and found[current] <= level:
                continue
            found[current] = level
            source = self.driver.get(current)
            if level == depth or not source or self.function_of(source) is None:
                continue
            for input_net in self.function_of(source)[1].values():
                frontier.append((self.net(input_net), level + 1))
        return found


# Signals with their polarity: (net, True) carries the signal, (net, False)
# its complement.
def find_signal(design, signature, candidates, near, label, required=True):
    matches = []
    for net in candidates:
        value = design.value(net)
        if value == signature:
            matches.append((net, True))
        elif value == (~signature & MASK):
            matches.append((net, False))
    if not matches:
        if required:
            fail(f"no net carries {label}")
        return None
    return min(matches, key=lambda match: (distance(design, match[0], near), match[0]))


def distance(design, net, near):
    source = design.driver.get(net)
    if not source or source[0] not in design.places:
        return 1.0e9
    x, y = design.places[source[0]]
    return math.hypot(x - near[0], y - near[1])


def port_net(design, port):
    if port not in design.ports:
        fail(f"no port {port}")
    return design.net(port)


class Spares:
    """Free spare cells by cluster, handed out nearest first"""

    def __init__(self, design):
        self.design = design
        self.free = {}
        self.centres = {}
        for name, (cell, pins) in design.instances.items():
            match = re.match(r"^(spare_\d+)_(\w+)$", name)
            if not match:
                continue
            cluster, role = match.groups()
            self.free.setdefault(cluster, {}).setdefault(re.sub(r"\d+$", "", role), []).append(name)
            if role == "sdf0":
                self.centres[cluster] = design.place(name)
        for roles in self.free.values():
            for names in roles.values():
                names.sort()
        self.used = []

    def nearest(self, near):
        return sorted(self.centres, key=lambda c: (math.hypot(self.centres[c][0] - near[0],
                                                              self.centres[c][1] - near[1]), c))

    def take(self, role, near, cluster=None):
        for candidate in ([cluster] if cluster else self.nearest(near)):
            names = self.free[candidate].get(role, [])
            if names:
                name = names.pop(0)
                self.used.append(name)
                return name, candidate
        fail(f"no free spare {role}")


class Mapper:
    """Builds the new logic from spare gates, with the inputs of each gate
    that the function leaves unused held on the cluster's tie nets"""

    def __init__(self, design, spares):
        self.design = design
        self.spares = spares
        self.connections = []
        self.nets = []
        self.gates = []
        self.count = 0

    def new_net(self, label):
        self.count += 1
        net = label if label.startswith("r14_") else f"r14_{label}"
        self.nets.append(net)
        return net

    def tie(self, cluster, level):
        return f"{cluster}_{'high' if level else 'low'}"

    def gate(self, role, near, inputs, label, function, cluster=None):
        name, cluster = self.spares.take(role, near, cluster)
        output = self.new_net(label)
        pins = {}
        for pin, value in inputs.items():
            pins[pin] = self.tie(cluster, value) if isinstance(value, int) else value
        for pin, net in pins.items():
            self.connections.append((name, pin, net))
        self.connections.append((name, "Y", output))
        self.gates.append((name, label, function, pins, output))
        return output

    # (net, polarity) helpers; each returns a signal with its polarity
    def invert(self, signal, near):
        net, polarity = signal
        return (self.gate("inv", near, {"A": net}, f"{clean_label(net)}_n", "!A"), not polarity)

    # A NAND or NOR comes from the nearest cluster that has a gate left
    # that can serve as one, with its third input on a tie net.
    def nand(self, a, b, near, label):
        return self.first_free(near, label, "!(a & b)", (("nand", {"A": a, "B": b}), ("aoi", {"A1": a, "A2": b, "B": 0}),
                                                         ("oai", {"A1": a, "A2": 0, "B": b})))

    def nor(self, a, b, near, label):
        return self.first_free(near, label, "!(a | b)", (("nor", {"A": a, "B": b}), ("oai", {"A1": a, "A2": b, "B": 1}),
                                                         ("aoi", {"A1": a, "A2": 1, "B": b})))

    def first_free(self, near, label, function, choices):
        for cluster in self.spares.nearest(near):
            for role, pins in choices:
                if self.spares.free[cluster].get(role):
                    return self.gate(role, near, pins, label, function, cluster)
        fail(f"no spare gate left for {function}")

    def conjunction(self, a, b, near, label):
        if a[1] != b[1]:
            b = self.invert(b, near)
        if a[1]:
            return (self.nand(a[0], b[0], near, label), False)
        return (self.nor(a[0], b[0], near, label), True)

    def disjunction(self, a, b, near, label):
        if a[1] != b[1]:
            b = self.invert(b, near)
        if a[1]:
            return (self.nor(a[0], b[0], near, label), False)
        return (self.nand(a[0], b[0], near, label), True)

    def positive(self, signal, near):
        return signal if signal[1] else self.invert(signal, near)

    def or_with_and(self, base, a, b, near, label):
        """base | a & b, all positive, in one AO22"""
        return self.gate("mux", near, {"A1": a, "A2": b, "B1": base, "B2": 1}, label, "a & b | base")


def clean_label(net):
    return re.sub(r"\W+", "_", net).strip("_")[-24:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--revision", default="0x03")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    design = Design(args.netlist, args.def_path, read_functions(args.lib))

    # Registers that the change reads or feeds
    reached_register = design.register(r"^u_apb\.u_results_event\.reached\$")
    write_event_register = design.register(r"^u_apb\.write_event\$")
    pready_register = design.register(r"^u_apb\.apb_pready\$")
    reset_register = design.register(r"^u_apb\.rst_n\$")
    irq_register = design.register(r"^u_apb\.apb_irq\$")
    read_register = design.register(r"^u_apb\.apb_prdata\[1\]\$")
    enable_register = design.register(r"^u_apb\.irq_enable\[10\]\$")
    reached_place = design.place(reached_register)

    # Reference functions, from the registers' stored values (QN is the
    # complement) and the ports
    def stored(register):
        return ~design.value(design.pin_net(register, "QN")) & MASK

    def port(name):
        return design.value(port_net(design, name))

    reached = stored(reached_register)
    write_event = stored(write_event_register)
    pready = stored(pready_register)
    reset_n = stored(reset_register)
    psel, penable = port("apb_psel"), port("apb_penable")
    pwdata = [port(f"apb_pwdata[{bit}]") for bit in range(2)]
    paddr = {bit: port(f"apb_paddr[{bit}]") for bit in range(2, 12)}
    complete = psel & penable & pready
    capture = psel & ~(penable & pready) & MASK
    clear = [complete & write_event & pwdata[bit] for bit in range(2)]
    keep = reached & ~clear[0] & MASK
    upper = 0
    for bit in range(6, 12):
        upper |= paddr[bit]
    word_event = paddr[5] & ~(paddr[4] | paddr[3] | paddr[2] | upper) & MASK
    select_event = capture & word_event

    # The released next states must be what the reference says
    reached_d = design.pin_net(reached_register, "D")
    every_net = list(design.driver) + [p for p in design.ports if design.ports[p] == "input"]
    if design.value(reached_d) & reset_n != design.value(reached_d):
        fail("REACHED's next state is not held low by the APB reset")

    # The reach condition: a net in REACHED's next-state cone that does not
    # depend on REACHED, and with which the next state is rst & (reach | keep)
    reached_q = design.pin_net(reached_register, "QN")
    flipped = {reached_q: ~design.value(reached_q) & MASK}
    reach = None
    cone = design.cone(reached_d, 4)
    for net in sorted(cone, key=lambda n: (cone[n], n)):
        value = design.value(net)
        if design.value(net, flipped) != value:
            continue
        for polarity, signal in ((True, value), (False, ~value & MASK)):
            if design.value(reached_d) == reset_n & (signal | keep):
                reach = (net, polarity)
                break
        if reach:
            break
    if not reach:
        fail("no net in REACHED's next-state cone carries the reach condition")

    # Other signals, each from the netlist's own nets where one carries it
    keep_signal = find_signal(design, keep, list(cone), reached_place, "REACHED & !clear", required=False)
    reset_signal = find_signal(design, reset_n, every_net, reached_place, "the APB reset")
    clear_signal = find_signal(design, clear[1], every_net, reached_place, "the OVERRUN clear", required=False)
    complete_write = find_signal(design, complete & write_event, every_net, reached_place,
                                 "a completing write of EVENT", required=False)
    complete_signal = find_signal(design, complete, every_net, reached_place, "a completing access")
    write_event_signal = (design.pin_net(write_event_register, "QN"), False)
    write_data = find_signal(design, pwdata[1], every_net, reached_place, "apb_pwdata[1]")
    select_signal = find_signal(design, select_event, every_net, design.place(read_register),
                                "a captured access to EVENT", required=False)
    word_signal = find_signal(design, word_event, every_net, design.place(read_register),
                              "the EVENT word address", required=False)
    capture_signal = find_signal(design, capture, every_net, design.place(read_register),
                                 "a captured access", required=False)
    found = {"reach": reach, "keep": keep_signal, "reset": reset_signal, "clear_overrun": clear_signal,
             "complete_write_event": complete_write, "complete": complete_signal, "pwdata1": write_data, "select_event": select_signal,
             "word_event": word_signal, "capture": capture_signal}

    # Mapping
    spares = Spares(design)
    flop, flop_cluster = spares.take("sdf", reached_place)
    flop_place = design.place(flop)
    scan_inverter, _ = spares.take("inv", flop_place, flop_cluster)
    mapper = Mapper(design, spares)
    overrun_q = mapper.new_net("overrun_n")
    mapper.connections.append((flop, "QN", overrun_q))
    overrun_n = (overrun_q, False)

    if keep_signal is None:
        fail("REACHED & !clear has no net of its own; build it here")
    if clear_signal is None:
        if complete_write is None:
            complete_write = mapper.conjunction(complete_signal, write_event_signal, flop_place, "complete_event")
        clear_signal = mapper.conjunction(complete_write, write_data, flop_place, "clear_overrun")
    set_signal = mapper.conjunction(reach, keep_signal, flop_place, "overrun_set")
    hold_signal = mapper.conjunction(overrun_n, (clear_signal[0], not clear_signal[1]), flop_place, "overrun_hold")
    next_signal = mapper.disjunction(set_signal, hold_signal, flop_place, "overrun_any")
    next_signal = mapper.conjunction(reset_signal, next_signal, flop_place, "overrun_next")
    next_net = mapper.positive(next_signal, flop_place)[0]
    mapper.connections.append((flop, "D", next_net))

    # Interrupt: the released next state, or OVERRUN's under IRQ_ENABLE[10]
    irq_place = design.place(irq_register)
    irq_d = design.pin_net(irq_register, "D")
    enable_next = (design.pin_net(enable_register, "D"), True)
    irq_next = mapper.or_with_and(irq_d, next_net, enable_next[0], irq_place, "irq_next")
    mapper.connections.append((irq_register, "D", irq_next))

    # Read-back of EVENT[1]
    read_place = design.place(read_register)
    read_d = design.pin_net(read_register, "D")
    overrun_p = mapper.invert(overrun_n, read_place)
    if select_signal is None:
        if word_signal is None or capture_signal is None:
            fail("no nets carry the decode of EVENT; build it here")
        select_signal = mapper.conjunction(capture_signal, word_signal, read_place, "select_event")
    select_p = mapper.positive(select_signal, read_place)
    read_next = mapper.or_with_and(read_d, select_p[0], overrun_p[0], read_place, "read_next")
    mapper.connections.append((read_register, "D", read_next))

    # Check: the new next states against the reference, with OVERRUN as a
    # fresh register value
    overrides = dict(design.values)
    overrun_value = design.random.getrandbits(WIDTH)
    overrides[overrun_q] = ~overrun_value & MASK
    changed = evaluate_new(design, mapper, overrides)
    want_overrun = reset_n & ((design.value(reach[0]) if reach[1] else ~design.value(reach[0])) & keep
                              | overrun_value & ~clear[1]) & MASK
    if changed[next_net] != want_overrun:
        fail("the mapped OVERRUN next state differs from the reference")
    if changed[irq_next] != design.value(irq_d) | changed[next_net] & design.value(enable_next[0]):
        fail("the mapped interrupt differs from the reference")
    if changed[read_next] != design.value(read_d) | select_event & overrun_value:
        fail("the mapped read-back differs from the reference")

    # Revision: bits whose value changes move to the other tie cell
    revision = int(args.revision, 0)

    # Scan: the spare flop joins the APB chain after REACHED, with the
    # cluster's inverter in front of the next flop, so that the chain keeps
    # its polarity
    next_scan = [(name, pin) for name, pin in design.loads.get(reached_q, []) if pin == "SI"]
    if len(next_scan) != 1:
        fail(f"REACHED drives {len(next_scan)} scan inputs")
    scan_next, _ = next_scan[0]
    scan_net = mapper.new_net("scan_hop")
    mapper.connections += [(flop, "SI", reached_q), (scan_inverter, "A", overrun_q), (scan_inverter, "Y", scan_net),
                           (scan_next, "SI", scan_net), (flop, "SE", design.pin_net(reached_register, "SE"))]
    clock_net = design.pin_net(reached_register, "CLK")
    mapper.connections.append((flop, "CLK", clock_net))

    difference = {
        "flop": flop, "cluster": flop_cluster, "clock": clock_net, "scan_after": reached_register,
        "scan_before": scan_next, "scan_inverter": scan_inverter, "revision": revision,
        "signals": {key: list(value) if value else None for key, value in found.items()},
        "nets": mapper.nets, "connections": [list(c) for c in mapper.connections],
        "used": spares.used,
    }
    json.dump(difference, open(args.output, "w"), indent=1)

    # The same edits for the router, one per line
    with open(re.sub(r"\.json$", "", args.output) + ".tcl", "w") as edits:
        edits.write("# generated by flow/r14/difference.py from " + args.netlist + "\n")
        for net in mapper.nets:
            edits.write(f"r14_net {{{net}}}\n")
        for name, pin, net in mapper.connections:
            edits.write(f"r14_connect {{{name}}} {pin} {{{net}}}\n")
        edits.write(f"r14_revision {revision}\n")
        edits.write(f"set r14_flop {{{flop}}}\n")
        edits.write(f"set r14_reached_clock {{{reached_register}/CLK}}\n")
        endpoints = [(irq_register, "D"), (read_register, "D"), (scan_next, "SI")]
        edits.write("set r14_endpoints {" + " ".join(f"{{{name}}} {pin}" for name, pin in endpoints) + "}\n")

    with open(args.report, "w") as report:
        report.write(f"netlist {args.netlist}\n")
        for key, value in found.items():
            if value:
                source = design.driver.get(value[0], ("port", ""))
                report.write(f"signal {key}: {'' if value[1] else '!'}{value[0]} (driven by {source[0]})\n")
            else:
                report.write(f"signal {key}: no net of its own\n")
        report.write(f"flop {flop} in {flop_cluster}, clock {clock_net}, scan after {reached_register} before {scan_next}\n")
        for name, label, function, pins, output in mapper.gates:
            cell = design.instances[name][0]
            report.write(f"gate {name} {cell} {label}: {output} = {function} with "
                         + " ".join(f"{p}={n}" for p, n in sorted(pins.items())) + "\n")
        report.write(f"spares used: {len(spares.used)} ({' '.join(spares.used)})\n")
    print(f"difference: {len(spares.used)} spare cells, {len(mapper.nets)} new nets, "
          f"{len(mapper.connections)} connections; checked against the reference")


def evaluate_new(design, mapper, overrides):
    """Values of the new nets, in the order the gates were made"""
    values = dict(overrides)
    for name, label, function, pins, output in mapper.gates:
        cell = design.instances[name][0]
        sequential, library_pins = design.functions[cell]
        text = library_pins["Y"][1]
        inputs = [p for p, (direction, _) in library_pins.items() if direction == "input"]
        compiled = compile_function(text, inputs)
        pin_values = {}
        for pin in inputs:
            net = pins[pin]
            if net.endswith("_high") and net.startswith("spare_"):
                pin_values[pin] = MASK
            elif net.endswith("_low") and net.startswith("spare_"):
                pin_values[pin] = 0
            elif net in values:
                pin_values[pin] = values[net]
            else:
                pin_values[pin] = design.value(net)
        values[output] = compiled(pin_values)
    return values


if __name__ == "__main__":
    main()
