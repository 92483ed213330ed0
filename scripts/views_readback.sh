#!/usr/bin/env bash
# Read-back of the top's abstract and Liberty views, as the chip reads them
set -euo pipefail

usage="usage: $0 --lef TOP.lef [--lib TOP.%c.lib --netlist TOP.v --spef TOP.%c.spef --lane-lib LANE.%c.lib --sdc TOP.sdc]
  [--steps 'layout timing'] [--corners 'SS FF'] [--keepout 'X1 Y1 X2 Y2'] [--floorplan first|vspine]
(%c in a path stands for the corner)"

root=$(cd "$(dirname "$0")/.." && pwd)
steps="layout timing"
corners="SS FF"
top=dqc_top
keepout=""
floorplan=first
lef=""
lib=""
netlist=""
spef=""
lane_lib=""
sdc=""

at() {
  echo "${1//%c/$2}"
}

absolute() {
  case "$1" in
    /*) echo "$1" ;;
    *) echo "$PWD/$1" ;;
  esac
}

while [ $# -gt 0 ]; do
  case "$1" in
    --lef) lef=$(absolute "$2"); shift 2 ;;
    --lib) lib=$(absolute "$2"); shift 2 ;;
    --netlist) netlist=$(absolute "$2"); shift 2 ;;
    --spef) spef=$(absolute "$2"); shift 2 ;;
    --lane-lib) lane_lib=$(absolute "$2"); shift 2 ;;
    --sdc) sdc=$(absolute "$2"); shift 2 ;;
    --steps) steps=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --keepout) keepout=$2; shift 2 ;;
    --floorplan) floorplan=$2; shift 2 ;;
    *) echo "views_readback: unknown argument $1" >&2; echo "$usage" >&2; exit 1 ;;
  esac
done
if [ -z "$lef" ]; then
  echo "$usage" >&2
  exit 1
fi
case " $steps " in
  *" timing "*)
    for value in "$lib" "$netlist" "$spef" "$lane_lib" "$sdc"; do
      if [ -z "$value" ]; then
        echo "$usage" >&2
        exit 1
      fi
    done ;;
esac

logs=${CHECK_LOGS:-$root/build/checks}/views
mkdir -p "$logs"
cd "$root"

# session TOOL STEP CORNER LOG SETTINGS...: one tool session in the project's
# root, where the SDCs find the grade script
session() {
  local tool=$1 step=$2 corner=$3 log=$4
  shift 4
  local status=0
  env -u SIGNOFF_ROLE -u SIGNOFF_CORNER TIMING_CORNER="$corner" CHECK_CORNER="$corner" CHECK_STEP="$step" \
    CHECK_TOP="$top" "$@" timeout 1800 "$tool" -no_init -no_splash -threads 4 -exit scripts/views_readback.tcl \
    >"$log" 2>&1 || status=$?
  if [ $status -ne 0 ]; then
    grep -v -e '^Warning' -e '^\[INFO' -e '^\[WARNING' "$log" | tail -n 5 || true
    echo "views_readback: the $step session at $corner failed (exit $status, log $log)"
    return 1
  fi
}

failed=0

# Abstract
# The layout tool reads the LEF over the kit's technology and writes out its
# shapes, which the script then measures.
layout=$logs/abstract.txt
rm -f "$layout"
if ! session openroad layout TT "$logs/abstract.log" CHECK_LEF="$lef" CHECK_OUT="$layout"; then
  exit 1
fi
case " $steps " in
  *" layout "*)
    python3 scripts/views_readback.py layout "$layout" --floorplan "$floorplan" ${keepout:+--keepout $keepout} || failed=1 ;;
esac

# Port timing at each corner
# The routed top is timed with its own constraints, which are then written
# out as applied and moved onto the Liberty view in a wrapper.
case " $steps " in
  *" timing "*)
    for corner in $corners; do
      routed=$logs/routed.$corner
      view=$logs/view.$corner
      rm -f "$routed" "$routed.sdc" "$routed.references" "$view" "$view.sdc" "$logs/wrapper.$corner.v"
      session sta routed "$corner" "$routed.log" CHECK_OUT="$routed" CHECK_NETLIST="$netlist" \
        CHECK_SPEF="$(at "$spef" "$corner")" CHECK_LANE_LIB="$(at "$lane_lib" "$corner")" CHECK_SDC="$sdc" || exit 1
      python3 scripts/views_readback.py sdc "$routed.sdc" --references "$routed.references" -o "$view.sdc" || exit 1
      python3 scripts/views_readback.py wrapper "$(at "$lib" "$corner")" --cell "$top" --layout "$layout" \
        -o "$logs/wrapper.$corner.v" || exit 1
      session sta view "$corner" "$view.log" CHECK_OUT="$view" CHECK_LIB="$(at "$lib" "$corner")" \
        CHECK_WRAPPER="$logs/wrapper.$corner.v" CHECK_SDC="$view.sdc" || exit 1
    done
    # The view may read up to 3 ps above the routed top, which covers its
    # table interpolation and lumped port loads, and up to 10 ps below it,
    # where its clock-to-output arcs take the cell derate over the block's
    # wires and its tables follow the port driver's slew only in part.
    python3 scripts/views_readback.py compare --routed "$logs/routed.%c" --view "$logs/view.%c" \
      --corners $corners --optimism 3 --pessimism 10 || failed=1 ;;
esac

exit $failed
