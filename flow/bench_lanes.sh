#!/usr/bin/env bash
set -eEuo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "bench_lanes: FAIL $*"
  exit 1
}
trap 'echo "bench_lanes: FAIL at line $LINENO of $0"' ERR

[ $# -ge 1 ] || fail "usage: $0 LANES [TEST...]"
lanes=$1
shift
[[ $lanes =~ ^[2-4]$ ]] || fail "LANES must be 2, 3 or 4, not '$lanes'"

design=${DESIGN_JSON:-design.json}
rtl=${BENCH_RTL:-rtl}
out=${BENCH_DIR:-build/bench_lanes$lanes}
jobs=${BENCH_JOBS:-4}
[ $jobs -le 4 ] || fail "at most 4 build jobs"
for tool in verilator jq timeout; do
  command -v $tool > /dev/null || fail "missing $tool"
done
for file in $design tb/power_cells.sv; do
  [ -f $file ] || fail "missing $file"
done
[ -d $rtl ] || fail "missing RTL folder $rtl"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
rm -rf $out
mkdir -p $out/rtl $out/models $out/logs

# RTL COPY
# Each design file is taken from the RTL folder under its own name. Only the default of the
# top's LANES parameter changes, and nothing else may differ from the source.
top=$(jq -er '.top' $design)
sources=()
for file in $(jq -er '.files[]' $design); do
  [ -f $rtl/$(basename $file) ] || fail "missing $rtl/$(basename $file)"
  cp $rtl/$(basename $file) $out/rtl/
  sources+=($out/rtl/$(basename $file))
done
top_file=$(grep -l "^module $top\b" "${sources[@]}") || fail "no module $top in $rtl"
[ $(grep -cE '^\s*parameter int LANES = [0-9]+$' $top_file) -eq 1 ] \
  || fail "$top_file has no single default for LANES"
default=$(sed -nE 's/^\s*parameter int LANES = ([0-9]+)$/\1/p' $top_file)
sed -i -E "s/^(\s*parameter int LANES = )[0-9]+$/\1$lanes/" $top_file
changed=$(diff $rtl/$(basename $top_file) $top_file | grep -c '^>' || true)
[ $changed -eq $([ $default = $lanes ] && echo 0 || echo 1) ] \
  || fail "$changed lines of $top_file changed, where only the LANES default may"
echo "bench_lanes: LANES $lanes (default $default) from $rtl in $out"

# CELL AND MACRO MODELS
# The macro models print every access unless VERBOSE is 0, so a run-time copy sets it.
models=(tb/power_cells.sv)
for macro in $(jq -r '.macros[]' $design); do
  model=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$macro.v
  [ -f $model ] || fail "missing $model"
  sed -E 's/^(\s*parameter VERBOSE = )1\b/\10/' $model > $out/models/$macro.v
  [ $(diff $model $out/models/$macro.v | grep -c '^>' || true) -eq 1 ] || fail "VERBOSE not found in $model"
  models+=($out/models/$macro.v)
done

# BUILD
bench_top=$(jq -er '.bench.top' $design)
bench_files=$(jq -er '.bench.files[]' $design)
timescale=$(jq -r '.bench.timescale // "1ns/1ps"' $design)
start=$SECONDS
verilator --binary --timing -j $jobs --timescale $timescale --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --top-module $bench_top -o bench --Mdir $out/obj "${models[@]}" "${sources[@]}" $bench_files \
  > $out/logs/build.log 2>&1 || fail "bench build, see $out/logs/build.log"
[ -x $out/obj/bench ] || fail "no bench binary in $out/obj"
echo "bench_lanes: bench built in $((SECONDS - start)) s"

# RUNS
# Each argument is a test name or a whole plusargs entry ("+test=ring +seed=2"). Without
# one, every run of the design's bench is made. Each run has the whole bench's time limit.
# The simulator's own closing lines start with "- " and are left out of the verdict.
period=$(jq -er '.clocks[0].period_ns' $design)
limit=$(jq -er '.bench.seconds' $design)
runs=()
if [ $# -eq 0 ]; then
  while read -r entry; do
    runs+=("$entry")
  done < <(jq -er '.bench.plusargs[]' $design)
else
  for name in "$@"; do
    [[ $name == +* ]] && runs+=("$name") || runs+=("+test=$name")
  done
fi

failed=0
for entry in "${runs[@]}"; do
  name=$(echo "${entry#+}" | sed 's/ +/,/g')
  log=$out/logs/$name.log
  start=$EPOCHREALTIME
  status=0
  timeout $limit $out/obj/bench +verilator+seed+1 $entry +period_ns=$period > $log 2>&1 || status=$?
  seconds=$(awk -v from=$start -v to=$EPOCHREALTIME 'BEGIN { printf "%.2f", to - from }')
  verdict=PASS
  if [ $status -eq 124 ]; then
    verdict="FAIL, over $limit s"
  elif [ $status -ne 0 ]; then
    verdict="FAIL, exit status $status"
  elif grep -qE 'BENCH FAIL|%Error|%Fatal|Assertion failed' $log || [ "$(grep -v '^- ' $log | tail -n 1)" != "BENCH PASS" ]; then
    verdict="FAIL, $(grep -m1 -E '^ERROR|%Error|%Fatal|BENCH FAIL' $log || grep -v '^- ' $log | tail -n 1)"
  fi
  printf 'bench_lanes: LANES %s %-20s %6s s  %s\n' $lanes $name $seconds "$verdict"
  [ "$verdict" = PASS ] || failed=$((failed + 1))
done

[ $failed -eq 0 ] || fail "$failed of ${#runs[@]} runs at LANES $lanes, logs in $out/logs"
echo "bench_lanes: PASS"
