#!/usr/bin/env bash
# Four-state reset check of dqc_top: no control output is unknown after reset
set -euo pipefail

usage="usage: $0 [--apb-reset-cycles N] [--apb-outputs-at-release] [--netlist FILE]... | [--files FILE...]
(without files or netlists, the RTL)
  --apb-reset-cycles N      hold presetn for N pclk cycles (2 unless given)
  --apb-outputs-at-release  APB reset alone first, with rst_n low: apb_pready,
                            apb_pslverr and apb_irq must be 0 from the last pclk
                            edge that samples presetn low"

root=$(cd "$(dirname "$0")/.." && pwd)
netlists=()
files=()
plusargs=()
at_release=0

absolute() {
  case "$1" in
    /*) echo "$1" ;;
    *) echo "$PWD/$1" ;;
  esac
}

while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlists+=("$(absolute "$2")"); shift 2 ;;
    --files) shift; while [ $# -gt 0 ] && [ "${1#--}" = "$1" ]; do files+=("$(absolute "$1")"); shift; done ;;
    --apb-reset-cycles)
      case "${2:-}" in
        '' | *[!0-9]*) echo "xcheck: --apb-reset-cycles needs a number of cycles" >&2; exit 1 ;;
      esac
      plusargs+=("+apb_reset_cycles=$2"); shift 2 ;;
    --apb-outputs-at-release) plusargs+=(+apb_outputs_at_release); at_release=1; shift ;;
    *) echo "xcheck: unknown argument $1" >&2; echo "$usage" >&2; exit 1 ;;
  esac
done

work=${CHECK_LOGS:-$root/build/checks/xcheck}
mkdir -p "$work"
cd "$root"

options=()
if [ ${#netlists[@]} -gt 0 ]; then
  source scripts/cell_models.sh
  cell_models "$work/models" >"$work/models.list"
  mapfile -t models <"$work/models.list"
  options+=(--gates)
  files=("${models[@]}" sim/fakeram_*.sv "${netlists[@]}")
elif [ ${#files[@]} -eq 0 ]; then
  # RTL in dependency order, with the models of the kit's cells and macros
  files=(rtl/common/*.sv rtl/lane/*_pkg.sv)
  for file in rtl/lane/*.sv rtl/top/*.sv; do
    case "$file" in
      *_pkg.sv) ;;
      *) files+=("$file") ;;
    esac
  done
  files+=(sim/*.sv)
fi

# RTL that places kit cells itself, such as the revision cells, also takes
# the cells' models
if [ ${#netlists[@]} -eq 0 ] && grep -q -l -E '\b[A-Z][A-Za-z0-9]*_ASAP7_75t_[LRS]L?\b' "${files[@]}" 2>/dev/null; then
  source scripts/cell_models.sh
  cell_models "$work/models" >"$work/models.list" || exit 1
  mapfile -t models <"$work/models.list"
  files=("${models[@]}" "${files[@]}")
fi

for file in "${files[@]}"; do
  if [ ! -r "$file" ]; then
    echo "FAIL: cannot read $file"
    exit 1
  fi
done

echo "read ${#files[@]} source files of dqc_top, from ${files[0]} to ${files[-1]}"
log=$work/xcheck.log
status=0
tools/hooks/simulate.sh "${options[@]}" --top xcheck_tb --seed 1 "${files[@]}" scripts/xcheck_tb.sv "${plusargs[@]}" \
  >"$log" 2>&1 || status=$?
grep -e 'unknown' -e 'XCHECK PASS' -e 'pclk edge' -i -e 'error' "$log" | head -40 || true
if [ $status -ne 0 ] || ! grep -q 'XCHECK PASS' "$log"; then
  echo "FAIL: control outputs of dqc_top after reset (exit $status, log $log)"
  exit 1
fi
if [ $at_release -eq 1 ]; then
  echo "PASS: APB outputs of dqc_top are 0 from the last pclk edge of the APB reset"
fi
echo "PASS: control outputs of dqc_top are known after reset"
