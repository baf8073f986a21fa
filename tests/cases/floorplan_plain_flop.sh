#!/usr/bin/env bash
# The floorplan check must stop on a plain flop that the SCAN_LEFT_OUT list does not name, and on a
# listed name that is not a plain flop in the layout
set -u
cd "$(dirname "$0")/../.."

export BUILD_DIR=${BUILD_DIR:-build/heuchera_dpd}
export LANES=${LANES:-2}
placed=${PLACED_DB:-$BUILD_DIR/placed.odb}
list=${LEFT_OUT_LIST:-eco/underrun/scan_left_out.txt}
work=${CASES_DIR:-build/checks/cases}/floorplan_plain_flop
mkdir -p $work

WORK=$work SOURCE_DB=$placed SCAN_LEFT_OUT=$list \
  openroad -threads 2 -no_init -exit tests/cases/floorplan_plain_flop.tcl < /dev/null > $work/databases.log 2>&1
if [ $? -ne 0 ] || [ ! -f $work/extra_flop.odb ]; then
  tail -5 $work/databases.log
  echo "floorplan_plain_flop: cannot write the databases with added flops"
  exit 2
fi

# CASES
listed=$(grep -cvE '^(#|\s*$)' $list)
# name, database, list or none, exit status, a line the log must hold
wrong=0
while read -r name database left_out expected line; do
  if [ "$left_out" = none ]; then left_out=""; fi
  CHECK_DB=$database SCAN_LEFT_OUT=$left_out \
    openroad -threads 2 -no_init -exit flow/check_floorplan.tcl < /dev/null > $work/$name.log 2>&1
  status=$?
  result=ok
  if [ $status -ne $expected ] || ! grep -qF -- "$line" $work/$name.log; then
    result=WRONG
    wrong=$((wrong + 1))
  fi
  echo "case $name: exit $status, expected $expected: $result"
  grep -E '^FAIL' $work/$name.log | head -3 | sed 's/^/  /'
done <<CASES
released $placed none 0 PASS  scan/flops
released_listed $placed $list 1 listed, but no plain flop of that name
left_out_unlisted $work/left_out.odb none 1 $listed flops without scan, first
left_out_listed $work/left_out.odb $list 0 LEFT  scan/left_out/
extra_flop_listed $work/extra_flop.odb $list 1 1 of them not listed as left out, first extra_flop
CASES

if [ $wrong -ne 0 ]; then
  echo "floorplan_plain_flop: $wrong cases not as expected"
  exit 1
fi
echo "floorplan_plain_flop: the scan check fails on every bad input, as it must"
