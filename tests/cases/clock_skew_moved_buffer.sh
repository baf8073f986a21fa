#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

export BUILD_DIR=${BUILD_DIR:-build/heuchera_dpd}
export LANES=${LANES:-2}
work=build/checks/cases/clock_skew_moved_buffer
mkdir -p $work

# DATABASE WITH ONE BUFFER MOVED
SOURCE_DB=${CLOCK_DB:-$BUILD_DIR/cts.odb} MOVED_DB=$work/moved.odb \
  openroad -threads 2 -no_init -exit tests/cases/clock_skew_moved_buffer.tcl > $work/move.log 2>&1 \
  || { tail -5 $work/move.log; exit 2; }
grep '^moved' $work/move.log

# CHECK
# Moved cells carry no routing, so the tree is timed on placement parasitics
CLOCK_DB=$work/moved.odb CLOCK_PARASITICS=placement CLOCK_SKEW_DIR=$work CLOCK_SKEW_REPORT=$work/clock_skew.txt \
  openroad -threads 2 -no_init -exit flow/clock_skew.tcl > $work/check.log 2>&1
grep -E '^(clock|core_clk|daca_clk|dacb_clk|obs_clk|ring_clk) ' $work/check.log
if grep -qE '^clock tree: FAIL .*daca_clk (skew|insertion)' $work/check.log; then
  echo "clock_skew_moved_buffer: daca_clk fails, as it must"
else
  echo "clock_skew_moved_buffer: the check did not flag daca_clk"
  exit 1
fi
