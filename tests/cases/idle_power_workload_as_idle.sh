#!/usr/bin/env bash
set -eu
cd "$(dirname "$0")/../.."

run=${POWER_RUN:-build/idle_power}

# FULL-LOAD ACTIVITY AS THE IDLE RUN
# Both figures come from the cut workload dump of an earlier run, so the ratio is 100%.
POWER_DIR=$run/workload_as_idle POWER_IDLE_VCD=$run/workload_window.vcd POWER_WORKLOAD_VCD=$run/workload_window.vcd \
  exec flow/idle_power.sh
