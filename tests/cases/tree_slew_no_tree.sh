#!/usr/bin/env bash
# The tree slew report must stop, not print a table of zeros, on a database without the
# designed core_clk tree: the placed database, from before the tree stage.
set -u
cd "$(dirname "$0")/../.."

export BUILD_DIR=${BUILD_DIR:-build/heuchera_dpd}
export LANES=${LANES:-2}
work=build/checks/cases/tree_slew_no_tree
mkdir -p $work

TREE_DB=$BUILD_DIR/placed.odb TREE_REPORT=$work/tree_slew.txt \
  openroad -threads 2 -no_init -exit flow/tree_slew.tcl > $work/report.log 2>&1
status=$?
if [ $status -ne 0 ] && grep -q 'tree_slew: no ctree_ buffers' $work/report.log && [ ! -f $work/tree_slew.txt ]; then
  echo "tree_slew_no_tree: the report stops without the tree, as it must"
else
  echo "tree_slew_no_tree: the report did not stop (exit $status)"
  exit 1
fi
