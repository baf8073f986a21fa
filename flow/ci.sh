#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

config=signoff/heuchera_dpd.toml
build=${BUILD_DIR:-build/heuchera_dpd}
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "ci: $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: $name passed"
  else
    failed=$((failed + 1))
    echo "ci: $name FAILED"
  fi
}

# FUNCTION
step "bench, coverage and mutants" signoff run -j 4 $config --only lock,design,bench,coverage,mutants --out build/ci/function

# OTHER LANE COUNTS
# The sign-off bench builds LANES = 2 only, and some faults show only with more lanes
step "bench at LANES 3 and 4" make bench_lanes

# FLOW THROUGH PLACEMENT
# The halo rule holds only after legalisation, so the checks read the detailed placement.
step "flow to placement" make place BUILD_DIR=$build

# EARLY SIGN-OFF AND FLOORPLAN RULES
if [ -f $build/placed.odb ]; then
  step "early sign-off" signoff run $config --early $build/placed.odb
  step "floorplan rules" make check_floorplan BUILD_DIR=$build CHECK_DB=$build/placed.odb
else
  failed=$((failed + 2))
  echo "ci: early sign-off and floorplan rules FAILED, no placed database"
fi

echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
