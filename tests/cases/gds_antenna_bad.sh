#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

work=${CASE_DIR:-build/checks/cases/gds_antenna}
mkdir -p $work
PYTHON_EXE=${PYTHON_EXE:-python3}
tech_lef=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
map=$PDK_ROOT/sky130A/libs.tech/klayout/tech/sky130A.map
unexpected=0

if ! $PYTHON_EXE tests/cases/gds_antenna_layout.py $work; then
  echo "gds_antenna_bad: the case layouts were not written"
  exit 2
fi

run_case() {
  local name=$1
  local expected=$2
  local line=${3:-}
  $PYTHON_EXE flow/gds_antenna.py --gds $work/$name.gds --top antenna_case --lef $tech_lef --map $map \
    --top-layer met3 --threads 1 --report $work/$name.txt > $work/$name.log 2>&1
  local status=$?
  echo "$name: exit $status, $(grep '^gds_antenna:' $work/$name.log)"
  if [ $expected = pass ] && { [ $status -ne 0 ] || ! grep -q '^PASS 0 nets over' $work/$name.txt; }; then
    echo "$name: expected a pass"
    unexpected=$((unexpected + 1))
  elif [ $expected = fail ] && { [ $status -eq 0 ] || ! grep -q "$line" $work/$name.txt 2>/dev/null; }; then
    echo "$name: expected a failure with the line '$line'"
    unexpected=$((unexpected + 1))
  fi
}

# GATE ON A LONG MET2 WIRE, NO DIODE
# The wire's side area is 400.28 um x 0.35 um on 0.15 um2 of gate, a ratio of 934 against 400.
run_case bare fail ': 934 on met2, against 400, gate 0.1500 um2, diffusion 0.0000 um2'

# DIODE JOINED ON MET1
# 1 um2 of diffusion raises the met2 limit to 3000.
run_case diode_below pass

# DIODE JOINED ONLY THROUGH MET3
# The diode is not yet joined when met2 is etched, so the met2 limit stays at 400.
run_case diode_above fail ': 934 on met2, against 400, gate 0.1500 um2, diffusion 0.0000 um2'

# RULE MISSING FROM THE LEF
grep -v 'ANTENNADIFFSIDEAREARATIO' $tech_lef > $work/no_rules.lef
$PYTHON_EXE flow/gds_antenna.py --gds $work/bare.gds --top antenna_case --lef $work/no_rules.lef --map $map \
  --top-layer met3 --threads 1 --report $work/no_rules.txt > $work/no_rules.log 2>&1
status=$?
echo "no_rules: exit $status, $(cat $work/no_rules.log)"
if [ $status -eq 0 ] || ! grep -q 'has no ANTENNADIFFSIDEAREARATIO' $work/no_rules.log || [ -e $work/no_rules.txt ]; then
  echo "no_rules: expected a failure and no report"
  unexpected=$((unexpected + 1))
fi

if [ $unexpected -ne 0 ]; then
  echo "gds_antenna_bad: $unexpected cases did not end as expected"
  exit 1
fi
echo "gds_antenna_bad: every case ended as expected"
