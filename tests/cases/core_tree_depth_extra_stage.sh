#!/usr/bin/env bash
# The tree stage's depth check must stop on a core_clk sink one cell deeper than the rest
set -u
cd "$(dirname "$0")/../.."

export BUILD_DIR=${BUILD_DIR:-build/heuchera_dpd}
export LANES=${LANES:-2}
work=build/checks/cases/core_tree_depth_extra_stage
mkdir -p $work

SOURCE_DB=${CTS_DB:-$BUILD_DIR/cts.odb} \
  openroad -threads 2 -no_init -exit tests/cases/core_tree_depth_extra_stage.tcl > $work/check.log 2>&1
status=$?
grep -E '^(as built|extra stage|with the extra stage|core tree)' $work/check.log
if [ $status -ne 0 ] || ! grep -q '^as built: pass' $work/check.log; then
  echo "core_tree_depth_extra_stage: the tree as built did not pass (exit $status)"
  exit 2
fi
if grep -q '^with the extra stage: FAIL core tree: sinks at depths 6 7, all must be 6' $work/check.log; then
  echo "core_tree_depth_extra_stage: the depth check fails, as it must"
else
  echo "core_tree_depth_extra_stage: the depth check passed a sink one cell deeper"
  exit 1
fi
