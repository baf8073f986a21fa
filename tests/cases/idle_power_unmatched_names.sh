#!/usr/bin/env bash
set -eu
cd "$(dirname "$0")/../.."

run=${POWER_RUN:-build/idle_power}
out=$run/unmatched_names
mkdir -p $out

# CELL NAMES THAT MATCH NO INSTANCE
# Cells whose names start with an underscore are renamed in copies of the cut dumps of an
# earlier run, as a dump that skipped them would look.
for activity in idle workload; do
  sed -E 's/^(\s*\$scope module )_/\1renamed_/' $run/${activity}_window.vcd > $out/${activity}_window.vcd
done
POWER_DIR=$out POWER_IDLE_VCD=$out/idle_window.vcd POWER_WORKLOAD_VCD=$out/workload_window.vcd \
  exec flow/idle_power.sh
