#!/usr/bin/env bash
# Rebuilds the layout from the sources, runs the sign-off command and the project's own checks,
# and prints one line for each. Every step runs whatever the one before it gave.
set -u
cd "$(dirname "$0")/.."

config=signoff/heuchera_dpd.toml
build=${BUILD_DIR:-build/heuchera_dpd}
cores=${SIGNOFF_CORES:-7}
passed=0
failed=0
results=()

step() {
  local name=$1
  shift
  echo "signoff: $name"
  if "$@"; then
    passed=$((passed + 1))
    results+=("PASS  $name")
  else
    failed=$((failed + 1))
    results+=("FAIL  $name")
  fi
}

# LAYOUT
step "flow to GDS" make final gds BUILD_DIR=$build
step "layout picture" make $build/final.png BUILD_DIR=$build

# SIGN-OFF COMMAND
# It runs beside the own checks, which read the same final views. An open verdict (exit 0)
# still leaves its misses in the pending list.
mkdir -p $build/logs
signoff run -j $cores -D build=$build --record ${SIGNOFF_ARGS:-} $config > $build/logs/signoff_run.log 2>&1 &
signoff_pid=$!

# OWN CHECKS
step "floorplan rules" make check_floorplan BUILD_DIR=$build CHECK_DB=$build/placed.odb
step "scan shift" make scan_shift BUILD_DIR=$build
step "four-state" make four_state BUILD_DIR=$build
step "clock skew and insertion" make clock_skew BUILD_DIR=$build
step "idle power" make idle_power BUILD_DIR=$build
step "GDS antennas" make gds_antenna BUILD_DIR=$build
step "bench at LANES 3 and 4" make bench_lanes

step "signoff run" wait $signoff_pid
cat $build/logs/signoff_run.log

printf '%s\n' "${results[@]}"
echo "signoff: $passed passed, $failed failed"
[ $failed -eq 0 ]
