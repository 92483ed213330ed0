#!/usr/bin/env bash
# The locked top-level bench on a later release's RTL, in the simulator: passes
# only when the bench fails, and only on ID and on EVENT[1] with its apb_irq
set -euo pipefail

usage="usage: $0 --rtl DESIGN.json --bench DESIGN.json --id HEX [--period NS]
(the RTL of the first design description, the bench and runs of the second,
HEX the ID that the RTL reads)"
rtl_design=""
bench_design=""
id=""
period=""
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl_design=$2; shift 2 ;;
    --bench) bench_design=$2; shift 2 ;;
    --id) id=$2; shift 2 ;;
    --period) period=$2; shift 2 ;;
    *) echo "locked bench: unknown argument $1" >&2; echo "$usage" >&2; exit 1 ;;
  esac
done
[ -n "$rtl_design" ] && [ -n "$bench_design" ] && [ -n "$id" ] || { echo "$usage" >&2; exit 1; }
id=$(echo "${id#0x}" | tr 'A-F' 'a-f')
if ! [[ $id =~ ^[0-9a-f]{8}$ ]]; then
  echo "FAIL: --id takes 8 hex digits, not $id"
  exit 1
fi

root=$(cd "$(dirname "$0")/.." && pwd)
work=${CHECK_LOGS:-$root/build/checks}/locked_bench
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
echo "locked bench ${bench[*]} on the RTL of $rtl_design, ID $id, clk $period ns"

# Messages that ID or EVENT[1] explain, as the bench prints them: the ID read
# back, EVENT read with bit 1 set, and apb_irq held high by EVENT[1] after a
# clear of bit 0 or where the bench expects it low under IRQ_ENABLE[10]
allowed=(
  "ID reads $id"
  "read across the APB reset gave $id, pslverr 0"
  "first read after the APB reset gave $id, pslverr 0"
  "read across both resets gave $id, pslverr 0"
  "EVENT reads 0000000[23], bits 31:1 set"
  "EVENT reads 0000000[23], unlisted bits set"
  "EVENT reads 00000002 at pclk edge [0-9]+, REACHED was 1 in the setup cycle"
  "REACHED still 1 after the EVENT clear at pclk edge [0-9]+, with no target reached"
  "apb_irq 1 with ERROR [0-9a-f]{3}, REACHED LOW and IRQ_ENABLE [4-7][0-9a-f]{2}"
)
id_messages=4

failed=0
bad=0
id_total=0
event_total=0
for run in "${runs[@]}"; do
  name=${run#+}
  name=${name// +/,}
  log=$work/$name.log
  status=0
  # shellcheck disable=SC2086
  tools/hooks/simulate.sh --top "$top" --seed 1 "${files[@]}" $run +period_ns=$period >"$log" 2>&1 || status=$?

  if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    echo "pass: $name"
    continue
  fi
  closing=$(grep -E '^BENCH FAIL: [0-9]+ errors and [0-9]+ port rule violations' "$log" | head -n 1 || true)
  if [ $status -eq 0 ] || [ -z "$closing" ]; then
    echo "FAIL: $name did not run to its verdict (exit $status, log $log)"
    tail -n 5 "$log"
    bad=$((bad + 1))
    continue
  fi
  failed=$((failed + 1))
  errors=$(echo "$closing" | awk '{print $3}')
  violations=$(echo "$closing" | awk '{print $6}')
  mapfile -t messages < <(sed -n -E 's/^[0-9]+ ERROR \[[^]]*\] //p' "$log")

  problems=()
  if [ "$violations" -ne 0 ]; then
    problems+=("$violations port rule violations")
  fi
  if [ "$errors" -ne ${#messages[@]} ]; then
    problems+=("$errors errors but ${#messages[@]} printed")
  fi
  id_count=0
  event_count=0
  for message in "${messages[@]}"; do
    kind=""
    for n in "${!allowed[@]}"; do
      if [[ $message =~ ^${allowed[$n]}$ ]]; then
        kind=$([ "$n" -lt $id_messages ] && echo id || echo event)
        break
      fi
    done
    case "$kind" in
      id) id_count=$((id_count + 1)) ;;
      event) event_count=$((event_count + 1)) ;;
      *) problems+=("message not about ID or EVENT[1]: $message") ;;
    esac
  done
  id_total=$((id_total + id_count))
  event_total=$((event_total + event_count))

  if [ ${#problems[@]} -eq 0 ]; then
    echo "fails as expected: $name ($id_count on ID, $event_count on EVENT and apb_irq)"
  else
    echo "FAIL: $name fails for another reason (log $log)"
    printf '  %s\n' "${problems[@]}" | head -n 5
    bad=$((bad + 1))
  fi
done

if [ $bad -ne 0 ]; then
  echo "FAIL: $bad of ${#runs[@]} runs of the locked bench fail otherwise than on ID and EVENT[1], or did not run"
  exit 1
fi
if [ $failed -eq 0 ]; then
  echo "FAIL: the locked bench passes all ${#runs[@]} runs on this RTL"
  exit 1
fi
echo "PASS: the locked bench fails $failed of ${#runs[@]} runs, on ID ($id_total messages) and EVENT[1] ($event_total) alone"
