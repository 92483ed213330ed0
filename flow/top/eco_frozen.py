#!/usr/bin/env python3
"""Writes the [frozen] table of release 1.1's top from the ECO stage's record.

The start is release 1.0's routed top. Start cells keep their places; the
cells that the ECO swept as dead logic of the old cones are the only ones
that go, and each is listed by name under except.
"""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("changes", help="the ECO stage's changes record")
    parser.add_argument("--start", required=True, help="start layout, as the configuration names it")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    removed = []
    header = None
    with open(args.changes) as record:
        for line in record:
            if line.startswith("removed: "):
                header = int(line.split()[1])
            elif line.startswith("  removed "):
                removed.append(line.split()[1])
    if header is None or header != len(removed):
        print(f"eco_frozen: {args.changes} lists {len(removed)} removed cells against a count of {header}")
        return 1
    with open(args.output, "w") as out:
        out.write("# generated-by: flow/top/eco_frozen.py from the ECO stage's record (make signoff/dqc_top_eco.frozen.toml)\n")
        out.write("# Release 1.1's top against release 1.0's routed top\n")
        out.write("[frozen]\n")
        out.write(f'start = "{args.start}"\n')
        out.write('keep = ["pins", "pin_order", "outline", "placement"]\n')
        out.write("except = [\n")
        for name in sorted(removed):
            out.write(f'  "{name}",\n')
        out.write("]\n")
        out.write(f'reason = "the {len(removed)} cells listed are the old cones of the read data, the error response '
                  'and the interrupt, swept as dead logic once the new cones drive those registers"\n')
    print(f"eco_frozen: {len(removed)} removed cells listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
