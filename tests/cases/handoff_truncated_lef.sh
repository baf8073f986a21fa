#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

export BUILD_DIR=${BUILD_DIR:-build/heuchera_dpd}
export LANES=${LANES:-2}
abstract=$BUILD_DIR/handoff/heuchera_dpd.lef
work=${CASE_DIR:-build/checks/cases/handoff_truncated_lef}
mkdir -p $work

# ABSTRACT CUT IN HALF
if [ ! -s $abstract ]; then
  echo "handoff_truncated_lef: no abstract $abstract"
  exit 2
fi
head -c $(($(stat -c %s $abstract) / 2)) $abstract > $work/heuchera_dpd.lef

# CHECK
HANDOFF_DIR=$work READBACK_VIEWS=lef bash flow/readback.sh > $work/check.log 2>&1
status=$?
cat $work/readback_failed.txt
if [ $status -ne 0 ] && grep -q '^heuchera_dpd.lef  *FAIL' $work/readback_failed.txt; then
  echo "handoff_truncated_lef: the read-back fails, as it must"
else
  echo "handoff_truncated_lef: the read-back passed a truncated abstract (exit $status)"
  exit 1
fi
