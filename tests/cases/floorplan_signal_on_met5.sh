#!/usr/bin/env bash
# The floorplan check must stop on a signal wire on met5 in a routed database
set -u
cd "$(dirname "$0")/../.."

export BUILD_DIR=${BUILD_DIR:-build/heuchera_dpd}
export LANES=${LANES:-2}
routed=${ROUTED_DB:-$BUILD_DIR/final.odb}
work=${CASES_DIR:-build/checks/cases}/floorplan_signal_on_met5
mkdir -p $work

WORK=$work SOURCE_DB=$routed openroad -threads 2 -no_init -exit tests/cases/floorplan_signal_on_met5.tcl \
  < /dev/null > $work/database.log 2>&1
if [ $? -ne 0 ] || [ ! -f $work/signal_on_met5.odb ]; then
  tail -5 $work/database.log
  echo "floorplan_signal_on_met5: cannot write the database with a met5 signal wire"
  exit 2
fi

CHECK_DB=$work/signal_on_met5.odb CHECK_AFTER_TREE=1 \
  openroad -threads 2 -no_init -exit flow/check_floorplan.tcl < /dev/null > $work/check.log 2>&1
status=$?
grep -E '^(FAIL|PASS)  layers/signal' $work/check.log
if [ $status -ne 1 ] || ! grep -qE '^FAIL  layers/signal  [1-9][0-9]* signal wire shapes above met4' $work/check.log; then
  echo "floorplan_signal_on_met5: the check did not stop on the met5 wire (exit $status)"
  exit 1
fi
echo "floorplan_signal_on_met5: the layer check fails on a met5 signal wire, as it must"
