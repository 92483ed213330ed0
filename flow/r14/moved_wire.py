#!/usr/bin/env python3
"""Copy of a routed DEF with one wire segment of one net moved by one track onto a free track."""

import argparse
import re
import sys
from collections import defaultdict

TRACKS = re.compile(r"TRACKS ([XY]) -?\d+ DO \d+ STEP (\d+) LAYER (\S+) ;")
BLOCKAGE = re.compile(r"\s*- LAYER (\S+) .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
DIEAREA = re.compile(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;")
NET = re.compile(r"\s*- (\S+)")
STATEMENT = re.compile(r"\s*(?:\+ ROUTED|\+ FIXED|NEW) (\S+)(?: (\d+))?(?: \+ SHAPE \S+)?"
                       r" \( (-?\d+) (-?\d+)(?: -?\d+)? \)(?: \( (\*|-?\d+) (\*|-?\d+)(?: -?\d+)? \))?"
                       r"(?: RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \))?(?: (\S+))?\s*;?")

# A statement of two points alone, so that no via moves with the wire
SEGMENT = re.compile(r"(\s*(?:\+ ROUTED|NEW) (\S+) )\( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)\s*")
BIN = 2000


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--layer", default="M5")
    parser.add_argument("--net", help="net whose wire moves; the first net with a plain segment if not given")
    parser.add_argument("--min-length", type=int, default=1000, help="shortest segment to move, in DEF units")
    args = parser.parse_args()

    number = re.fullmatch(r"M(\d+)", args.layer)
    if not number:
        print(f"moved_wire: {args.layer} is no metal layer")
        return 1
    level = int(number.group(1))
    touching = re.compile(rf"(?i)via_?({level - 1}_?{level}|{level}_?{level + 1})(\D.*)?")

    with open(args.def_file) as stream:
        lines = stream.readlines()

    steps, blockages, die = {}, [], None
    for line in lines:
        found = TRACKS.match(line)
        if found and found.group(3) == args.layer:
            steps[found.group(1)] = int(found.group(2))
        found = BLOCKAGE.match(line)
        if found and found.group(1) == args.layer:
            blockages.append(tuple(int(value) for value in found.groups()[1:]))
        found = DIEAREA.match(line)
        if found:
            die = tuple(int(value) for value in found.groups())
        if line.startswith("SPECIALNETS "):
            break
    if set(steps) != {"X", "Y"} or die is None:
        print(f"moved_wire: no tracks of {args.layer} in both directions, or no die area, in {args.def_file}")
        return 1
    pitch = max(steps.values())

    # Shapes on the layer
    # Every wire, patch and via pad of the layer, in both net sections, is
    # kept as its outline grown by one pitch less a unit. A track is free
    # where no other net's outline reaches it, so a wire one track away is
    # allowed and one on the track or beside a segment's end is not.
    shapes = defaultdict(list)
    segments = []
    section, net = None, None
    for index, line in enumerate(lines):
        if line.startswith(("SPECIALNETS ", "NETS ")):
            section = line.split()[0]
            continue
        if line.startswith(("END SPECIALNETS", "END NETS")):
            section = None
            continue
        if section is None:
            continue
        stripped = line.strip()
        if stripped.startswith("- "):
            net = NET.match(line).group(1)
        if not stripped.startswith(("+ ROUTED", "+ FIXED", "NEW")):
            continue
        found = STATEMENT.fullmatch(line.rstrip("\n"))
        if not found:
            print(f"moved_wire: cannot read line {index + 1} of {args.def_file}: {stripped}")
            return 1
        layer, width, x, y, x2, y2, *rect, via = found.groups()
        x, y = int(x), int(y)
        end = (x, y) if x2 is None else (x if x2 == "*" else int(x2), y if y2 == "*" else int(y2))
        outlines = []
        if layer == args.layer:
            grow = max(pitch - 1, int(width or 0) // 2 + pitch // 2)
            if rect[0] is not None:
                left, bottom, right, top = (int(value) for value in rect)
                outlines.append((x + left - grow, y + bottom - grow, x + right + grow, y + top + grow))
            else:
                outlines.append((min(x, end[0]) - grow, min(y, end[1]) - grow,
                                 max(x, end[0]) + grow, max(y, end[1]) + grow))
        if via and touching.fullmatch(via):
            outlines.append((end[0] - pitch + 1, end[1] - pitch + 1, end[0] + pitch - 1, end[1] + pitch - 1))
        for outline in outlines:
            for column in range(outline[0] // BIN, outline[2] // BIN + 1):
                for row in range(outline[1] // BIN, outline[3] // BIN + 1):
                    shapes[(column, row)].append((net, outline))
        if section == "NETS" and layer == args.layer:
            segments.append((index, net))

    def free(wire, own_net):
        if wire[0] < die[0] or wire[1] < die[1] or wire[2] > die[2] or wire[3] > die[3]:
            return False
        if any(overlaps(wire, (box[0] - pitch, box[1] - pitch, box[2] + pitch, box[3] + pitch))
               for box in blockages):
            return False
        for column in range(wire[0] // BIN, wire[2] // BIN + 1):
            for row in range(wire[1] // BIN, wire[3] // BIN + 1):
                if any(other != own_net and overlaps(wire, outline) for other, outline in shapes[(column, row)]):
                    return False
        return True

    # Segment to move
    # A vertical segment moves by the pitch of the X tracks, a horizontal
    # one by that of the Y tracks, to whichever side is free.
    moved = None
    for index, net in segments:
        if args.net and net != args.net:
            continue
        found = SEGMENT.fullmatch(lines[index].rstrip("\n"))
        if not found:
            continue
        x, y = int(found.group(3)), int(found.group(4))
        if found.group(5) == "*" and found.group(6) != "*":
            low, high = sorted((y, int(found.group(6))))
            end = f"( * {found.group(6)} )"
            starts = [((x + shift, y), (x + shift, low, x + shift + 1, high)) for shift in (steps["X"], -steps["X"])]
        elif found.group(6) == "*" and found.group(5) != "*":
            low, high = sorted((x, int(found.group(5))))
            end = f"( {found.group(5)} * )"
            starts = [((x, y + shift), (low, y + shift, high, y + shift + 1)) for shift in (steps["Y"], -steps["Y"])]
        else:
            continue
        if high - low < args.min_length:
            continue
        for start, wire in starts:
            if free(wire, net):
                lines[index] = f"{found.group(1)}( {start[0]} {start[1]} ) {end}\n"
                moved = (net, found.group(0).strip(), lines[index].strip())
                break
        if moved:
            break
    if moved is None:
        print(f"moved_wire: no plain {args.layer} segment of {args.net or 'a net'} with a free track beside it "
              f"in {args.def_file}")
        return 1

    with open(args.output, "w") as stream:
        stream.writelines(lines)
    net, before, after = moved
    print(f"moved_wire: net {net}, '{before}' moved by one track to '{after}' in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
