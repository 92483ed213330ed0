#!/usr/bin/env python3
"""Compares two abstracts of one block: outline, pins, keep-out and pads.

The outline (SIZE, ORIGIN, CLASS, SYMMETRY and SITE) and every pin (its
direction, use and each shape, on each layer) must be equal. The supply pins
hold the bump pads. The keep-out is the rectangle that neither abstract may
obstruct below M8. Obstructions elsewhere and antenna figures may differ,
and their differences are counted in notes.
"""

import argparse
import re
import sys

RESERVED = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")
KEEPOUT = (280.0, 167.52, 310.0, 197.52)


class LefError(Exception):
    pass


def read(path):
    lines = [line.strip() for line in open(path)]
    macro = None
    outline = {}
    pins = {}
    antennas = {}
    obstructions = {}
    pin = None
    layer = None
    section = None
    for line in lines:
        words = line.rstrip(";").split()
        if not words:
            continue
        if words[0] == "MACRO":
            if macro:
                raise LefError(f"{path}: more than one macro")
            macro = words[1]
            continue
        if macro is None:
            continue
        if section is None and words[0] in ("CLASS", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "FOREIGN"):
            outline[words[0]] = " ".join(words[1:])
        elif words[0] == "PIN":
            pin = words[1]
            section = "pin"
            pins[pin] = {"shapes": []}
            antennas[pin] = []
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
            section = pin = None
        elif words[0] == "END" and section == "obs" and len(words) == 1:
            section = None
        elif words[0] == "END" and section == "port":
            section = "pin"
        elif words[0] == "PORT" and section == "pin":
            section = "port"
        elif section == "pin" and words[0] in ("DIRECTION", "USE", "SHAPE"):
            pins[pin][words[0]] = " ".join(words[1:])
        elif section == "pin" and words[0].startswith("ANTENNA"):
            antennas[pin].append(" ".join(words))
        elif section in ("port", "obs") and words[0] == "LAYER":
            layer = words[1]
        elif section in ("port", "obs") and words[0] in ("RECT", "POLYGON"):
            values = tuple(round(float(value), 4) for value in words[1:] if value not in ("MASK",))
            if section == "port":
                pins[pin]["shapes"].append((layer, words[0], values))
            else:
                obstructions.setdefault(layer, []).append(values)
    if macro is None:
        raise LefError(f"{path}: no macro")
    for entry in pins.values():
        entry["shapes"].sort()
    return macro, outline, pins, antennas, obstructions


def over_keepout(rect):
    x1, y1, x2, y2 = rect[:4]
    kx1, ky1, kx2, ky2 = KEEPOUT
    return x1 < kx2 and x2 > kx1 and y1 < ky2 and y2 > ky1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old")
    parser.add_argument("new")
    args = parser.parse_args()
    try:
        old = read(args.old)
        new = read(args.new)
    except (OSError, LefError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    failures = []
    if old[0] != new[0]:
        failures.append(f"macro {old[0]} became {new[0]}")
    for key in sorted(set(old[1]) | set(new[1])):
        if old[1].get(key) != new[1].get(key):
            failures.append(f"outline {key}: {old[1].get(key)} became {new[1].get(key)}")
    old_pins, new_pins = old[2], new[2]
    for name in sorted(set(old_pins) - set(new_pins)):
        failures.append(f"pin {name} is gone")
    for name in sorted(set(new_pins) - set(old_pins)):
        failures.append(f"pin {name} is new")
    changed = [name for name in sorted(set(old_pins) & set(new_pins)) if old_pins[name] != new_pins[name]]
    for name in changed:
        failures.append(f"pin {name} changed")
    supplies = [name for name, entry in new_pins.items() if entry.get("USE") in ("POWER", "GROUND")]
    pads = sum(len(new_pins[name]["shapes"]) for name in supplies)
    for label, abstract in (("old", old), ("new", new)):
        blocked = [(layer, rect) for layer, rects in abstract[4].items() if layer in RESERVED
                   for rect in rects if over_keepout(rect)]
        if blocked:
            failures.append(f"{label} abstract obstructs the keep-out: {len(blocked)} shapes, "
                            f"first {blocked[0][0]} {blocked[0][1]}")
    antenna_changes = [name for name in sorted(set(old[3]) & set(new[3])) if old[3][name] != new[3][name]]
    obstruction_changes = sum(1 for layer in set(old[4]) | set(new[4])
                              if sorted(old[4].get(layer, [])) != sorted(new[4].get(layer, [])))

    print(f"lef_compare: {args.old} against {args.new}")
    print(f"  outline: {new[1].get('SIZE')}, origin {new[1].get('ORIGIN')}, {'equal' if not any(f.startswith('outline') for f in failures) else 'DIFFERENT'}")
    print(f"  pins: {len(new_pins)} in the new abstract, {len(old_pins)} in the old, {len(changed)} changed")
    print(f"  pads: {pads} shapes on the supply pins {', '.join(sorted(supplies))}")
    print(f"  keep-out {KEEPOUT}: no obstruction on {RESERVED[0]}-{RESERVED[-1]} in either abstract"
          if not any("keep-out" in f for f in failures) else "  keep-out: OBSTRUCTED")
    print(f"  note: antenna figures differ on {len(antenna_changes)} pins"
          + (f" ({', '.join(antenna_changes[:16])}{' ...' if len(antenna_changes) > 16 else ''})" if antenna_changes else ""))
    print(f"  note: obstructions differ on {obstruction_changes} layers")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print("PASS: outline, pins, keep-out and pads equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
