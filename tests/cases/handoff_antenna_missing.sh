#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

export BUILD_DIR=${BUILD_DIR:-build/heuchera_dpd}
export LANES=${LANES:-2}
abstract=$BUILD_DIR/handoff/heuchera_dpd.lef
work=${CASE_DIR:-build/checks/cases/handoff_antenna_missing}
mkdir -p $work

# ABSTRACT WITHOUT ANTENNA AREAS
if ! grep -q '^ *ANTENNAGATEAREA ' $abstract 2>/dev/null; then
  echo "handoff_antenna_missing: no abstract with antenna areas at $abstract"
  exit 2
fi
grep -v '^ *ANTENNA' $abstract > $work/heuchera_dpd.lef

# CHECK
HANDOFF_DIR=$work READBACK_VIEWS=lef bash flow/readback.sh > $work/check.log 2>&1
status=$?
cat $work/readback_failed.txt
if [ $status -ne 0 ] && grep -q '^heuchera_dpd.lef  *FAIL antenna areas missing: gate area on 0 of' $work/readback_failed.txt; then
  echo "handoff_antenna_missing: the read-back fails, as it must"
else
  echo "handoff_antenna_missing: the read-back passed an abstract without antenna areas (exit $status)"
  exit 1
fi
