#!/usr/bin/env python3
"""Copy of a routed DEF with one standard cell moved right by one site."""

import argparse
import re
import sys

COMPONENT = re.compile(r"(\s*- (\S+) (\S+) .*\+ PLACED \( )(-?\d+) (-?\d+)( \) \S+ ;.*)")
ROW = re.compile(r"ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+) \d+ ;")
KIT_CELL = re.compile(r".*_ASAP7_75t_(L|R|SL|SRAM)")
PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL).*")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--cell", help="instance to move; the first placed logic cell if not given")
    args = parser.parse_args()

    with open(args.def_file) as stream:
        lines = stream.readlines()

    site = None
    for line in lines:
        found = ROW.match(line)
        if found:
            site = int(found.group(1))
            break
    if not site:
        print(f"moved_cell: no row with a site step in {args.def_file}")
        return 1

    moved = None
    in_components = False
    for number, line in enumerate(lines):
        if line.startswith("COMPONENTS "):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not in_components:
            continue
        found = COMPONENT.fullmatch(line.rstrip("\n"))
        if not found:
            continue
        name, master = found.group(2), found.group(3)
        if args.cell:
            if name != args.cell:
                continue
        elif not KIT_CELL.fullmatch(master) or PHYSICAL.fullmatch(master):
            continue
        x, y = int(found.group(4)), int(found.group(5))
        lines[number] = f"{found.group(1)}{x + site} {y}{found.group(6)}\n"
        moved = (name, master, x, y)
        break
    if moved is None:
        print(f"moved_cell: no placed cell {args.cell or 'of the kit'} in {args.def_file}")
        return 1

    with open(args.output, "w") as stream:
        stream.writelines(lines)
    name, master, x, y = moved
    print(f"moved_cell: {name} ({master}) moved from ( {x} {y} ) to ( {x + site} {y} ), one site of {site}, "
          f"in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
