#!/usr/bin/env bash
# A release's bench on the RTL before its fix, or a bench on a mutant of the
# RTL, in the simulator: passes only when each named run fails, every error
# it prints is one that the fix (or the mutant) explains, and every other run
# passes
set -euo pipefail

usage="usage: $0 --rtl DESIGN.json --bench DESIGN.json [--every REGEX] [--fails 'RUN:REGEX']... [--period NS] [--mutant]
(the RTL of the first design description, before the fix, or with --mutant a
mutant of the RTL; the bench and runs of the second; --every gives messages
for which every run must fail, and each --fails names a run, as plusargs
without the +, that must fail and the further messages that it may print)"
rtl_design=""
bench_design=""
period=""
declare -A expected=()
every=""
subject="the RTL before the fix"
cause="the fix"
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl_design=$2; shift 2 ;;
    --bench) bench_design=$2; shift 2 ;;
    --period) period=$2; shift 2 ;;
    --every) every=$2; shift 2 ;;
    --fails) expected[${2%%:*}]=${2#*:}; shift 2 ;;
    --mutant) subject="the mutant"; cause="the mutant"; shift ;;
    *) echo "fix bench: unknown argument $1" >&2; echo "$usage" >&2; exit 1 ;;
  esac
done
[ -n "$rtl_design" ] && [ -n "$bench_design" ] && { [ ${#expected[@]} -gt 0 ] || [ -n "$every" ]; } || { echo "$usage" >&2; exit 1; }

root=$(cd "$(dirname "$0")/.." && pwd)
work=${CHECK_LOGS:-$root/build/checks}/fix_bench
mkdir -p "$work"
cd "$root"

for design in "$rtl_design" "$bench_design"; do
  if [ ! -r "$design" ]; then
    echo "FAIL: cannot read $design"
    exit 1
  fi
done
json() {
  python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print($2)" "$1"
}
mapfile -t rtl < <(json "$rtl_design" "'\n'.join(d['files'])")
mapfile -t bench < <(json "$bench_design" "'\n'.join(d['bench']['files'])")
mapfile -t runs < <(json "$bench_design" "'\n'.join(d['bench']['plusargs'])")
top=$(json "$bench_design" "d['bench']['top']")
if [ -z "$period" ]; then
  period=$(json "$rtl_design" "d['clocks'][0]['period_ns']")
fi
if [ ${#rtl[@]} -eq 0 ] || [ ${#bench[@]} -eq 0 ] || [ ${#runs[@]} -eq 0 ] || [ -z "$top" ]; then
  echo "FAIL: no RTL, bench files or runs in the design descriptions"
  exit 1
fi

# Runs are named as sign-off names them
names=()
for run in "${runs[@]}"; do
  name=${run#+}
  names+=("${name// +/,}")
done
for name in "${!expected[@]}"; do
  if ! printf '%s\n' "${names[@]}" | grep -qx -- "$name"; then
    echo "FAIL: no run $name in $bench_design"
    exit 1
  fi
done

# RTL that places kit cells itself, such as the revision cells, also takes
# the cells' models
models=()
if grep -q -l -E '\b[A-Z][A-Za-z0-9]*_ASAP7_75t_[LRS]L?\b' "${rtl[@]}" 2>/dev/null; then
  source scripts/cell_models.sh
  cell_models "$work/models" >"$work/models.list" || exit 1
  mapfile -t models <"$work/models.list"
fi
files=("${models[@]}" "${rtl[@]}" sim/*.sv "${bench[@]}")
for file in "${files[@]}"; do
  if [ ! -r "$file" ]; then
    echo "FAIL: cannot read $file"
    exit 1
  fi
done
echo "bench ${bench[*]} on the RTL of $rtl_design, clk $period ns"

bad=0
for index in "${!runs[@]}"; do
  run=${runs[$index]}
  name=${names[$index]}
  log=$work/$name.log
  status=0
  # shellcheck disable=SC2086
  tools/hooks/simulate.sh --top "$top" --seed 1 "${files[@]}" $run +period_ns=$period >"$log" 2>&1 || status=$?
  passed=0
  if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    passed=1
  fi

  patterns=$every
  if [ -n "${expected[$name]+set}" ]; then
    patterns=${patterns:+$patterns|}${expected[$name]}
  fi
  if [ -z "$patterns" ]; then
    if [ $passed -eq 1 ]; then
      echo "pass: $name"
    else
      echo "FAIL: $name fails on $subject too, or did not run (exit $status, log $log)"
      tail -n 5 "$log"
      bad=$((bad + 1))
    fi
    continue
  fi

  if [ $passed -eq 1 ]; then
    echo "FAIL: $name passes on $subject"
    bad=$((bad + 1))
    continue
  fi
  closing=$(grep -E '^BENCH FAIL: [0-9]+ errors and [0-9]+ port rule violations' "$log" | head -n 1 || true)
  if [ $status -eq 0 ] || [ -z "$closing" ]; then
    echo "FAIL: $name did not run to its verdict (exit $status, log $log)"
    tail -n 5 "$log"
    bad=$((bad + 1))
    continue
  fi
  mapfile -t messages < <(sed -n -E 's/^[0-9]+ ERROR \[[^]]*\] //p; s/^[0-9]+ CHECK FAILED: //p' "$log")
  errors=$(echo "$closing" | awk '{print $3}')
  violations=$(echo "$closing" | awk '{print $6}')
  problems=()
  if [ $((errors + violations)) -eq 0 ] || [ ${#messages[@]} -eq 0 ]; then
    problems+=("no message printed")
  fi
  for message in "${messages[@]}"; do
    if ! [[ $message =~ ^($patterns)$ ]]; then
      problems+=("message that $cause does not explain: $message")
    fi
  done
  if [ ${#problems[@]} -eq 0 ]; then
    echo "fails as expected: $name ($errors errors, $violations port rule violations)"
  else
    echo "FAIL: $name fails for another reason (log $log)"
    printf '  %s\n' "${problems[@]}" | head -n 5
    bad=$((bad + 1))
  fi
done

if [ $bad -ne 0 ]; then
  echo "FAIL: $bad of ${#runs[@]} runs do not fail or pass as $cause explains"
  exit 1
fi
if [ -n "$every" ]; then
  echo "PASS: all ${#runs[@]} runs fail on $subject, on its faults alone"
else
  echo "PASS: ${#expected[@]} of ${#runs[@]} runs fail on $subject, on its faults alone, and the others pass"
fi
