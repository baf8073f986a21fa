#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

export BUILD_DIR=${BUILD_DIR:-build/heuchera_dpd}
export LANES=${LANES:-2}
handoff=$BUILD_DIR/handoff
work=${CASE_DIR:-build/checks/cases/handoff_unannotated_net}
mkdir -p $work

# SPEF WITHOUT ONE LOADED NET
# The net of in_a_valid, an input port with loads, loses its *D_NET section. The SPEF may name it
# through its name map.
spef=$handoff/heuchera_dpd_ss.spef
for file in $spef $handoff/heuchera_dpd.v $handoff/heuchera_dpd_func.sdc; do
  if [ ! -s $file ]; then
    echo "handoff_unannotated_net: no $file"
    exit 2
  fi
done
key=$(grep -m1 -E '^\*[0-9]+ in_a_valid$' $spef | cut -d' ' -f1)
awk -v net="${key:-in_a_valid}" '
  $1 == "*D_NET" && $2 == net { skip = 1; removed++ }
  !skip { print }
  skip && $1 == "*END" { skip = 0 }
  END { if (removed != 1) { print "no single *D_NET " net > "/dev/stderr"; exit 1 } }
' $spef > $work/heuchera_dpd_ss.spef || exit 2
ln -sf $(realpath $handoff/heuchera_dpd.v) $work/heuchera_dpd.v
ln -sf $(realpath $handoff/heuchera_dpd_func.sdc) $work/heuchera_dpd_func.sdc

# CHECK
HANDOFF_DIR=$work READBACK_VIEWS=spef_ss bash flow/readback.sh > $work/check.log 2>&1
status=$?
cat $work/readback_failed.txt
if [ $status -ne 0 ] && grep -q '^heuchera_dpd_ss.spef  *FAIL unannotated nets with loads 1 (in_a_valid)' $work/readback_failed.txt; then
  echo "handoff_unannotated_net: the read-back fails on in_a_valid, as it must"
else
  echo "handoff_unannotated_net: the read-back did not flag in_a_valid (exit $status)"
  exit 1
fi
