#!/usr/bin/env python3
"""Sets the port arcs of two Liberty views of one block side by side.

For each pin that matches --pins, at each corner, the table that prints is
the worst entry of each arc (latest setup and clock-to-output, earliest
hold) in the old and the new view, and the change. Arcs that only one view
has are listed as added or gone. Nothing here judges the change: the report
is for the chip's integration, and it fails only when a view can't be read.
"""

import argparse
import fnmatch
import re
import sys


def read_arcs(path):
    """{pin: {(related_pin, timing_type, table): [values]}} and pin capacitances."""
    text = open(path).read()
    arcs = {}
    capacitance = {}
    for match in re.finditer(r'\n\s*pin\("?([^")]+)"?\)\s*\{', text):
        name = match.group(1)
        depth = 1
        index = match.end()
        start = index
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        body = text[start:index]
        found = re.search(r"\bcapacitance\s*:\s*([-\d.eE]+)", body)
        if found:
            capacitance[name] = float(found.group(1))
        pin_arcs = arcs.setdefault(name, {})
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
            depth = 1
            position = timing.end()
            begin = position
            while depth and position < len(body):
                if body[position] == "{":
                    depth += 1
                elif body[position] == "}":
                    depth -= 1
                position += 1
            group = body[begin:position]
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?', group)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            for table in re.finditer(r"(\w+)\s*\(\s*\w*\s*\)\s*\{\s*values\s*\((.*?)\)\s*;", group, re.S):
                values = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", table.group(2))]
                key = (related.group(1) if related else "-", kind.group(1) if kind else "combinational", table.group(1))
                pin_arcs[key] = values
    if not arcs:
        raise ValueError(f"{path}: no pins read")
    return arcs, capacitance


def worst(kind, values):
    return min(values) if kind.startswith("hold") or kind.startswith("removal") else max(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pins", default="*", help="glob of the pins to compare")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("CORNER", "OLD", "NEW"))
    args = parser.parse_args()
    status = 0
    for corner, old_path, new_path in args.corner:
        try:
            old, old_cap = read_arcs(old_path)
            new, new_cap = read_arcs(new_path)
        except (OSError, ValueError) as error:
            print(f"FAIL: {error}")
            status = 1
            continue
        pins = sorted(name for name in set(old) | set(new) if fnmatch.fnmatchcase(name, args.pins))
        print(f"lib_compare {corner}: {old_path} against {new_path}, {len(pins)} pins")
        print(f"  {'pin':18} {'related':8} {'arc':15} {'table':16} {'old ps':>9} {'new ps':>9} {'change':>8}")
        added = gone = 0
        for name in pins:
            keys = sorted(set(old.get(name, {})) | set(new.get(name, {})))
            for key in keys:
                related, kind, table = key
                if "power" in table or "transition" in table:
                    continue
                a = old.get(name, {}).get(key)
                b = new.get(name, {}).get(key)
                if a is None:
                    added += 1
                    print(f"  {name:18} {related:8} {kind:15} {table:16} {'-':>9} {worst(kind, b):9.1f}    added")
                elif b is None:
                    gone += 1
                    print(f"  {name:18} {related:8} {kind:15} {table:16} {worst(kind, a):9.1f} {'-':>9}     gone")
                else:
                    print(f"  {name:18} {related:8} {kind:15} {table:16} {worst(kind, a):9.1f} {worst(kind, b):9.1f}"
                          f" {worst(kind, b) - worst(kind, a):8.1f}")
            if name in old_cap and name in new_cap and abs(old_cap[name] - new_cap[name]) > 1e-4:
                print(f"  {name:18} capacitance {old_cap[name]:.4f} -> {new_cap[name]:.4f} fF")
        print(f"  {added} arcs added, {gone} gone")
    return status


if __name__ == "__main__":
    sys.exit(main())
