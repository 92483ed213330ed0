#!/usr/bin/env python3
"""Scan chains of a netlist, traced from each scan_in bit through SI and QN."""

import argparse
import json
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
PLAIN_FLOP = re.compile(r"^(ASYNC_)?DFF[HL]\w*_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_")
TIE = re.compile(r"^TIE(HI|LO)\w*_ASAP7_75t_")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


# Chains of the hardened blocks, by module
chain_maps = {}


class TraceError(Exception):
    pass


class Module:
    def __init__(self, name, body, modules):
        self.name = name
        self.ports = body["ports"]
        self.cells = body["cells"]
        self.loads = defaultdict(list)
        self.drivers = {}
        self.scan_flops = set()
        self.plain_flops = set()
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None and cell["type"] in modules:
                directions = {port: info["direction"] for port, info in modules[cell["type"]]["ports"].items()}
            for port, bits in cell["connections"].items():
                if directions is not None:
                    direction = directions.get(port, "input")
                else:
                    direction = "output" if port in OUTPUT_PINS else "input"
                if direction != "input":
                    for bit in bits:
                        self.drivers[bit] = (cell_name, port)
                    continue
                for index, bit in enumerate(bits):
                    self.loads[bit].append((cell_name, port, index))
            if SCAN_FLOP.match(cell["type"]):
                self.scan_flops.add(cell_name)
            elif PLAIN_FLOP.match(cell["type"]):
                self.plain_flops.add(cell_name)
        self.outputs = {}
        self.inputs = {}
        for port, info in self.ports.items():
            if info["direction"] == "output":
                for index, bit in enumerate(info["bits"]):
                    self.outputs.setdefault(bit, []).append((port, index))
            else:
                for bit in info["bits"]:
                    self.inputs[bit] = port

    def port_bits(self, name):
        if name not in self.ports:
            raise TraceError(f"{self.name} has no port {name}")
        return self.ports[name]["bits"]

    def ends(self, bit, inverted=False, seen=None):
        """Scan inputs and chain outputs that a bit reaches through buffers and inverters."""
        seen = seen if seen is not None else set()
        if bit in seen or isinstance(bit, str):
            return []
        seen.add(bit)
        found = [("out", port, index, inverted) for port, index in self.outputs.get(bit, []) if port == "scan_out"]
        for cell_name, port, index in self.loads[bit]:
            cell = self.cells[cell_name]
            kind = cell["type"]
            if SCAN_FLOP.match(kind) and port == "SI":
                found.append(("flop", cell_name, 0, inverted))
            elif port == "scan_in" and kind in chain_maps:
                found.append(("block", cell_name, index, inverted))
            elif port == "A" and (BUFFER.match(kind) or INVERTER.match(kind)):
                found += self.ends(cell["connections"]["Y"][0], inverted ^ bool(INVERTER.match(kind)), seen)
        return found

    def clock_source(self, flop):
        """(tied off, where from) of a flop's clock, through buffers, inverters and clock gates."""
        bits = self.cells[flop]["connections"].get("CLK", [])
        bit = bits[0] if len(bits) == 1 else "x"
        seen = set()
        while True:
            if bit in ("0", "1"):
                return True, f"tied to constant {bit}"
            if isinstance(bit, str) or (bit not in self.inputs and bit not in self.drivers):
                return False, "clock pin open"
            if bit in seen:
                return False, "clock in a loop"
            seen.add(bit)
            if bit in self.inputs:
                return False, f"clock from port {self.inputs[bit]}"
            name, port = self.drivers[bit]
            cell = self.cells[name]
            kind = cell["type"]
            if TIE.match(kind):
                return True, f"tied to {name}"
            if port == "Y" and (BUFFER.match(kind) or INVERTER.match(kind)):
                bit = cell["connections"]["A"][0]
            elif port == "GCLK" and CLOCK_GATE.match(kind):
                bit = cell["connections"]["CLK"][0]
            else:
                return False, f"clock from {name}"


def trace(module):
    """{chain: (scan_out index, [flops], parity)} of one module."""
    chains = {}
    on_chain = set()
    for chain, bit in enumerate(module.port_bits("scan_in")):
        flops, parity = [], 0
        while True:
            ends = module.ends(bit)
            if len(ends) != 1:
                where = f"after {flops[-1]}" if flops else "at its input"
                kind = "ends nowhere" if not ends else f"splits into {len(ends)} ({', '.join(str(end[1]) for end in ends[:3])})"
                raise TraceError(f"{module.name}: chain {chain} {kind} {where}")
            kind, name, index, inverted = ends[0]
            parity ^= inverted
            if kind == "out":
                chains[chain] = (index, flops, parity)
                break
            if kind == "flop":
                if name in on_chain:
                    raise TraceError(f"{module.name}: chain {chain} meets {name} a second time")
                on_chain.add(name)
                flops.append(name)
                parity ^= 1
                bit = module.cells[name]["connections"]["QN"][0]
                continue
            block = module.cells[name]
            out_index, block_flops, block_parity = chain_maps[block["type"]][index]
            flops += [f"{name}/{flop}" for flop in block_flops]
            parity ^= block_parity
            bit = block["connections"]["scan_out"][out_index]
    return chains, module.scan_flops - on_chain


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist_json", help="the netlists as Yosys JSON")
    parser.add_argument("--top", required=True, help="module whose chains are flushed")
    parser.add_argument("--block", action="append", default=[], help="module of a hardened block below the top")
    parser.add_argument("--hex", required=True, help="chain file for the testbench: parity and length a line")
    parser.add_argument("--report", required=True, help="chain order, one chain a paragraph")
    args = parser.parse_args()
    failures = []

    try:
        with open(args.netlist_json) as handle:
            modules = json.load(handle)["modules"]
        for name in args.block + [args.top]:
            if name not in modules:
                raise TraceError(f"the netlist has no module {name}")
            module = Module(name, modules[name], modules)
            chains, off_chain = trace(module)
            chain_maps[name] = chains
            for chain, (out_index, flops, parity) in sorted(chains.items()):
                print(f"{name} chain {chain}: {len(flops)} flops to scan_out[{out_index}], "
                      f"{'inverting' if parity else 'not inverting'}")

            # Flops off the chains
            # A scan flop off every chain passes only with its clock pin tied
            # off, as an unused spare has it. Flops without a scan input are
            # listed, since the reset synchronizers are kept off the chains.
            tied, clocked = [], []
            for flop in sorted(off_chain):
                off, source = module.clock_source(flop)
                (tied if off else clocked).append(f"{flop} ({source})")
            if tied:
                print(f"note: {len(tied)} scan flops of {name} are on no chain with their clock pins tied off, "
                      f"first {tied[0]}")
            if clocked:
                failures.append(f"{len(clocked)} scan flops of {name} have a clock and are on no chain: "
                                + ", ".join(clocked[:5]) + (", ..." if len(clocked) > 5 else ""))
            plain = sorted(module.plain_flops)
            if plain:
                with_clock = sum(not module.clock_source(flop)[0] for flop in plain)
                print(f"note: {len(plain)} flops of {name} have no scan input ({with_clock} with a clock), "
                      f"first {plain[0]}")
    except (OSError, ValueError, KeyError, IndexError, TraceError) as error:
        print(f"FAIL: {error}")
        return 1
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        return 1

    chains = chain_maps[args.top]
    crossed = [chain for chain, (out_index, _, _) in chains.items() if out_index != chain]
    if crossed:
        chain = crossed[0]
        print(f"FAIL: chain {chain} of {args.top} leaves at scan_out[{chains[chain][0]}]")
        return 1
    empty = [chain for chain, (_, flops, _) in chains.items() if not flops]
    if empty:
        print(f"FAIL: chain {empty[0]} of {args.top} holds no flop")
        return 1
    with open(args.hex, "w") as handle:
        for chain in sorted(chains):
            _, flops, parity = chains[chain]
            handle.write(f"{parity << 24 | len(flops):08x}\n")
    with open(args.report, "w") as handle:
        for chain in sorted(chains):
            _, flops, parity = chains[chain]
            handle.write(f"chain {chain}: {len(flops)} flops, parity {parity}\n")
            handle.write("".join(f"  {flop}\n" for flop in flops) + "\n")
    print(f"traced {len(chains)} chains of {args.top}, {sum(len(item[1]) for item in chains.values())} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
