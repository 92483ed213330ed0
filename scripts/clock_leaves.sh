#!/usr/bin/env bash
# Clock leaf nets of one level's routed layout, with their arrival and slew at SS and FF
set -euo pipefail

usage="usage: $0 --def LEVEL.def --spef LEVEL.spef --sdc FILE --csv OUT.csv [--lef FILE]... [--lib FILE]...
(%c in a path stands for the corner)"

root=$(cd "$(dirname "$0")/.." && pwd)
corners="SS FF"
def=""
spef=""
sdc=""
csv=""
lefs=()
libs=()

absolute() {
  case "$1" in
    /*) echo "$1" ;;
    *) echo "$PWD/$1" ;;
  esac
}

while [ $# -gt 0 ]; do
  case "$1" in
    --def) def=$(absolute "$2"); shift 2 ;;
    --spef) spef=$(absolute "$2"); shift 2 ;;
    --sdc) sdc=$(absolute "$2"); shift 2 ;;
    --csv) csv=$(absolute "$2"); shift 2 ;;
    --lef) lefs+=("$(absolute "$2")"); shift 2 ;;
    --lib) libs+=("$(absolute "$2")"); shift 2 ;;
    *) echo "clock_leaves: unknown argument $1" >&2; echo "$usage" >&2; exit 1 ;;
  esac
done
if [ -z "$def" ] || [ -z "$spef" ] || [ -z "$sdc" ] || [ -z "$csv" ]; then
  echo "$usage" >&2
  exit 1
fi

logs=${CHECK_LOGS:-$root/build/checks/clock_leaves}
mkdir -p "$logs" "$(dirname "$csv")"
cd "$root"

# One timer session a corner, in the project's root, where the SDC finds
# the grade script
name=$(basename "$csv" .csv)
for corner in $corners; do
  log=$logs/$name.$corner.log
  status=0
  env -u SIGNOFF_ROLE -u SIGNOFF_CORNER TIMING_CORNER="$corner" \
    CHECK_CORNER="$corner" CHECK_DEF="$def" CHECK_SPEF="$spef" CHECK_SDC="$sdc" \
    CHECK_LEFS="${lefs[*]:-}" CHECK_LIBS="${libs[*]:-}" CHECK_CSV="$logs/$name.$corner.csv" \
    timeout 1800 openroad -no_init -no_splash -threads 2 -exit scripts/clock_leaves.tcl \
    >"$log" 2>&1 || status=$?
  grep -v -e '^\[INFO' -e '^\[WARNING' "$log" || true
  if [ $status -ne 0 ] || ! grep -q '^wrote ' "$log"; then
    echo "FAIL: clock leaves at $corner (exit $status, log $log)"
    exit 1
  fi
done

# Both corners in one table
python3 - "$csv" "$logs/$name" $corners <<'EOF'
import csv
import sys

out, stem, corners = sys.argv[1], sys.argv[2], sys.argv[3:]
same = ["net", "clock", "driver", "driver_cell", "kind", "x_um", "y_um", "sinks", "port_registers", "macros", "blocks",
        "gate"]
tables = {}
for corner in corners:
    with open(f"{stem}.{corner}.csv", newline="") as handle:
        tables[corner] = {(row["net"], row["clock"]): row for row in csv.DictReader(handle)}
first = tables[corners[0]]
for corner in corners[1:]:
    if tables[corner].keys() != first.keys():
        sys.exit(f"FAIL: the clock nets at {corner} differ from those at {corners[0]}")
    for key, row in tables[corner].items():
        if any(row[field] != first[key][field] for field in same):
            sys.exit(f"FAIL: {key[0]} ({key[1]}) differs between {corners[0]} and {corner}")
with open(out, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(same + [f"arrival_{corner}_ps" for corner in corners] + [f"slew_{corner}_ps" for corner in corners]
                    + ["worst_slew_ps", "limit_ps"])
    for key in sorted(first):
        rows = [tables[corner][key] for corner in corners]
        slews = [float(row["slew_ps"]) for row in rows]
        limit = min(float(row["limit_ps"]) for row in rows)
        writer.writerow([first[key][field] for field in same] + [row["arrival_ps"] for row in rows]
                        + [row["slew_ps"] for row in rows] + [f"{max(slews):.1f}", f"{limit:.1f}"])
print(f"wrote {len(first)} clock nets at {' and '.join(corners)} to {out}")
EOF
