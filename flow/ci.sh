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
step "bench and mutants" signoff run -j 4 $config --only lock,design,bench,mutants --out build/ci/function

# FLOW THROUGH GLOBAL PLACEMENT
step "flow to global placement" make global BUILD_DIR=$build

# EARLY SIGN-OFF AND FLOORPLAN RULES
if [ -f $build/global.odb ]; then
  step "early sign-off" signoff run $config --early $build/global.odb
  step "floorplan rules" make check_floorplan BUILD_DIR=$build CHECK_DB=$build/global.odb
else
  failed=$((failed + 2))
  echo "ci: early sign-off and floorplan rules FAILED, no global placement database"
fi

echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
