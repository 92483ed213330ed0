#!/usr/bin/env bash
# The 1.2 GHz grade's core-reset bench, each of its runs in the simulator
set -euo pipefail

usage="usage: $0 --design DESIGN.json [--period NS]"
design=""
period=0.833
while [ $# -gt 0 ]; do
  case "$1" in
    --design) design=$2; shift 2 ;;
    --period) period=$2; shift 2 ;;
    *) echo "reset bench: unknown argument $1" >&2; echo "$usage" >&2; exit 1 ;;
  esac
done
[ -n "$design" ] || { echo "$usage" >&2; exit 1; }

root=$(cd "$(dirname "$0")/.." && pwd)
work=${CHECK_LOGS:-$root/build/checks}/reset_bench
mkdir -p "$work"
cd "$root"

mapfile -t files < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$design")
for file in "${files[@]}" sim/*.sv grades/g1200/dqc_reset_tb.sv; do
  if [ ! -r "$file" ]; then
    echo "FAIL: cannot read $file"
    exit 1
  fi
done

runs=("test=minimum" "test=lengths" "test=traffic +seed=1" "test=traffic +seed=2" "test=apply_pending" "test=joint")
failed=0
for run in "${runs[@]}"; do
  name=${run// +/,}
  log=$work/$name.log
  status=0
  # shellcheck disable=SC2086
  tools/hooks/simulate.sh --top dqc_reset_tb --seed 1 "${files[@]}" sim/*.sv grades/g1200/dqc_reset_tb.sv \
    +$run +period_ns=$period >"$log" 2>&1 || status=$?
  if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    echo "pass: $name ($(grep -c 'core reset' "$log" || true) reset lines)"
  else
    echo "FAIL: $name (exit $status, log $log)"
    grep -m 3 'BENCH FAIL\|rror' "$log" || true
    failed=$((failed + 1))
  fi
done

if [ $failed -ne 0 ]; then
  echo "FAIL: $failed of ${#runs[@]} runs of the reset bench at $period ns"
  exit 1
fi
echo "PASS: ${#runs[@]} runs of the reset bench at $period ns"
