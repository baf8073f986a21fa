#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/heuchera_dpd}
source_netlist=${NETLIST:-$build/final.v}
work=build/checks/cases/four_state_unreset

# NETLIST WITHOUT ONE RESET
# CTRL.band_on_a is loaded only by a ring write, so without its reset it keeps
# its power-up X, which reaches in_a_ready and dac_a_valid through the synchronisers.
register='u_core.u_frame_ctrl.gen_band_sync[0].u_band_on_sync.d$'
mkdir -p $work
awk -v register="$register" '
  index($0, "\\" register) && /^ *sky130_fd_sc_hd__/ { inside = 1 }
  inside && sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1'"'"'b1)") { changed++ }
  inside && /\);/ { inside = 0 }
  { print }
  END { if (changed != 1) { print "no single reset pin on " register > "/dev/stderr"; exit 1 } }
' "$source_netlist" > $work/netlist.v || exit 2

# CHECK
NETLIST=$work/netlist.v FOUR_STATE_DIR=$work/run flow/four_state.sh | tee $work/check.log
if grep -q '^four-state: FAIL .*in_a_ready' $work/check.log; then
  echo "four_state_unreset: in_a_ready unknown, the check failed as it must"
else
  echo "four_state_unreset: the check did not flag in_a_ready"
  exit 1
fi
