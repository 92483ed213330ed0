#!/usr/bin/env bash
# Scan shift simulation of a final netlist
set -euo pipefail

usage="usage: $0 --top MODULE --netlist FILE [--block MODULE=FILE]..."

root=$(cd "$(dirname "$0")/.." && pwd)
top=""
netlists=()
blocks=()

absolute() {
  case "$1" in
    /*) echo "$1" ;;
    *) echo "$PWD/$1" ;;
  esac
}

while [ $# -gt 0 ]; do
  case "$1" in
    --top) top=$2; shift 2 ;;
    --netlist) netlists+=("$(absolute "$2")"); shift 2 ;;
    --block) blocks+=("${2%%=*}"); netlists+=("$(absolute "${2#*=}")"); shift 2 ;;
    *) echo "scan_shift: unknown argument $1" >&2; echo "$usage" >&2; exit 1 ;;
  esac
done
if [ -z "$top" ] || [ ${#netlists[@]} -eq 0 ]; then
  echo "$usage" >&2
  exit 1
fi
for netlist in "${netlists[@]}"; do
  if [ ! -r "$netlist" ]; then
    echo "FAIL: cannot read $netlist"
    exit 1
  fi
done

work=${CHECK_LOGS:-$root/build/checks/scan}/$top
rm -rf "$work"
mkdir -p "$work"
cd "$root"

# Chains, traced from the netlist
if ! yosys -q -l "$work/read.log" -p "read_verilog -sv ${netlists[*]}; write_json $work/netlist.json" >/dev/null; then
  echo "FAIL: cannot read the netlists (log $work/read.log)"
  exit 1
fi
echo "read ${netlists[*]}"
block_options=()
for block in "${blocks[@]}"; do
  block_options+=(--block "$block")
done
# A clocked scan flop off every chain fails the trace, and the shift is not
# run, since its chains would pass without it.
if ! python3 scripts/scan_trace.py "$work/netlist.json" --top "$top" "${block_options[@]}" \
  --hex "$work/chains.hex" --report "$work/chains.txt"; then
  echo "FAIL: scan trace of $top"
  exit 1
fi
chains=$(wc -l <"$work/chains.hex")

# Cell models
source scripts/cell_models.sh
cell_models "$work/models" >"$work/models.list"
mapfile -t models <"$work/models.list"

# Shift
defines=(--define "SCAN_DUT=$top" --define "SCAN_CHAINS=$chains")
if python3 -c "import json, sys; sys.exit('pclk' not in json.load(open('$work/netlist.json'))['modules']['$top']['ports'])"; then
  defines+=(--define SCAN_PCLK)
fi
status=0
tools/hooks/simulate.sh --gates --top scan_shift_tb "${defines[@]}" --seed 1 \
  "${models[@]}" sim/fakeram_*.sv "${netlists[@]}" scripts/scan_shift_tb.sv "+chains=$work/chains.hex" \
  >"$work/shift.log" 2>&1 || status=$?
grep -e '^chain' -e 'SCAN PASS' -i -e 'error' "$work/shift.log" | head -60 || true
if [ $status -ne 0 ] || ! grep -q 'SCAN PASS' "$work/shift.log"; then
  echo "FAIL: scan shift of $top (exit $status, log $work/shift.log)"
  exit 1
fi
echo "PASS: $chains chains of $top shift"
