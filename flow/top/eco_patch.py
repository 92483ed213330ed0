#!/usr/bin/env python3
"""Functional patch of the routed top from the synthesized netlist of new RTL.

The new netlist's registers that the routed netlist lacks, and the registers
named with --changed, take their fan-in cones from the new netlist: every
combinational cell between the register's data pins and the nearest register
output, macro output or input port. Register names match in both netlists;
gate and net names do not, so the copied gates and nets get an eco_ prefix.
The result is a Tcl file of lists that flow/top/eco_functional.tcl applies to
the routed database.
"""

import argparse
import fnmatch
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
IDENT = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


def fail(message):
    print(f"eco_patch: {message}", file=sys.stderr)
    sys.exit(1)


def read_directions(lefs):
    directions = {}
    macro = pin = None
    for path in lefs:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


def plain(name):
    """A netlist identifier as the database names it: no escape, no trailing blank."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_concat(expr):
    expr = expr.strip()
    if expr.startswith("{"):
        return [plain(part) for part in re.findall(IDENT + r"(?:\s*\[\d+\])?", expr[1:-1])]
    return [plain(expr)] if expr else []


def read_netlist(path):
    """Cells as {name: (master, {pin: net})}, and the input and output ports."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    cells = {}
    inputs, outputs = set(), set()
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "wire", "inout"):
            match = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
            kind, _, high, low, names = match.groups()
            for name in names.split(","):
                name = plain(name)
                bits = [f"{name}[{i}]" for i in range(int(low), int(high) + 1)] if high else [name]
                if kind == "input":
                    inputs.update(bits)
                elif kind == "output":
                    outputs.update(bits)
            continue
        if words[0] == "assign":
            fail(f"{path}: assign statements are not handled: {statement[:80]}")
        match = re.match(r"(\S+)\s+(" + IDENT + r")\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"{path}: unparsed statement: {statement[:80]}")
        master, name, connections = match.groups()
        pins = {}
        for pin, expr in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            nets = split_concat(expr)
            if len(nets) == 1:
                pins[pin] = nets[0]
            elif len(nets) > 1:
                for index, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = net
        cells[plain(name)] = (master, pins)
    return cells, inputs, outputs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="netlist of the routed top")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEFs, for pin directions")
    parser.add_argument("--changed", action="append", default=[], help="registers whose cones change (glob)")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    base, _, _ = read_netlist(args.base)
    new, new_inputs, _ = read_netlist(args.new)

    def is_output(master, pin):
        if master not in directions:
            fail(f"no LEF for {master}")
        return directions[master].get(re.sub(r"\[\d+\]$", "", pin)) == "OUTPUT"

    drivers = {}
    for name, (master, pins) in new.items():
        for pin, net in pins.items():
            if is_output(master, pin):
                drivers[net] = (name, pin)

    registers = {name for name, (master, _) in new.items() if SEQUENTIAL.match(master)}
    added = sorted(name for name in registers if name not in base)
    changed = sorted(name for name in registers if name in base
                     and any(fnmatch.fnmatchcase(name, pattern) for pattern in args.changed))
    for pattern in args.changed:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in changed):
            fail(f"--changed {pattern} matches no register of both netlists")
    for name in added:
        if not SEQUENTIAL.match(new[name][0]) or not new[name][0].startswith("DFF"):
            fail(f"new register {name} is a {new[name][0]}, which the stage does not place")

    # Cones
    cone = set()
    leaves = {}

    def leaf(net):
        if net in drivers:
            cell, pin = drivers[net]
            master = new[cell][0]
            if cell in registers or "_ASAP7_75t_" not in master:
                if cell in added:
                    return ("new", net)
                if cell not in base:
                    fail(f"cone leaf {cell} is in neither netlist")
                return ("pin", cell, pin)
            return None
        if net in new_inputs:
            return ("port", net)
        fail(f"net {net} has no driver in {args.new}")

    def walk(net):
        stack = [net]
        while stack:
            net = stack.pop()
            if net in leaves or (net in drivers and drivers[net][0] in cone):
                continue
            found = leaf(net)
            if found:
                leaves[net] = found
                continue
            cell, _ = drivers[net]
            cone.add(cell)
            master, pins = new[cell]
            for pin, other in pins.items():
                if not is_output(master, pin):
                    stack.append(other)

    for name in added + changed:
        master, pins = new[name]
        for pin, net in pins.items():
            if pin != "CLK" and not is_output(master, pin):
                walk(net)

    def net_ref(net):
        if net in leaves:
            return list(leaves[net])
        return ["new", net]

    def tcl(items):
        return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"

    with open(args.output, "w") as out:
        out.write(f"# generated-by: flow/top/eco_patch.py from {args.base} and {args.new}\n")
        out.write(f"set eco_prefix {args.prefix}\n")
        out.write("set eco_registers {\n")
        for name in added:
            master, pins = new[name]
            connections = []
            for pin, net in sorted(pins.items()):
                if pin == "CLK":
                    continue
                connections.append(f"{pin} {tcl(net_ref(net))}")
            out.write(f"  {{{{{name}}} {master} {{{' '.join(connections)}}}}}\n")
        out.write("}\n")
        out.write("set eco_changed {\n")
        for name in changed:
            master, pins = new[name]
            connections = [f"{pin} {tcl(net_ref(net))}" for pin, net in sorted(pins.items())
                           if pin != "CLK" and not is_output(master, pin)]
            out.write(f"  {{{{{name}}} {{{' '.join(connections)}}}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for name in sorted(cone):
            master, pins = new[name]
            connections = [f"{pin} {tcl(net_ref(net))}" for pin, net in sorted(pins.items())]
            out.write(f"  {{{{{name}}} {master} {{{' '.join(connections)}}}}}\n")
        out.write("}\n")
    print(f"eco_patch: {len(added)} new registers, {len(changed)} changed registers, "
          f"{len(cone)} cone cells, {len(leaves)} leaf nets "
          f"({sum(1 for ref in leaves.values() if ref[0] == 'port')} from ports)")


if __name__ == "__main__":
    main()
