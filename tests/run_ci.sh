#!/usr/bin/env bash
# ============================================================================
# run_ci.sh    Continuous-integration steps with a pass count
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "ci: $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed"
  else
    failed=$((failed + 1))
    echo "ci: $name FAILED, last lines of build/ci/$name.log:"
    tail -25 "build/ci/$name.log"
  fi
}

# Function checks beside the flow
# The bench and its mutants use the simulator while the flow uses OpenROAD,
# so both run at once to stay near 20 minutes.
make --no-print-directory function > build/ci/function.log 2>&1 &
function_pid=$!

# Proofs that the surviving mutants cannot be seen at the ports
tests/formal/run_proofs.sh > build/ci/formal.log 2>&1 &
formal_pid=$!

# The top's synthesis needs nothing of the slice, so it runs beside the
# slice's flow and checks.
make --no-print-directory top-synth > build/ci/top-synth.log 2>&1 &
top_synth_pid=$!

# Slice to placement, its early sign-off and its own checks, each with its
# bad input
placed_views=build/crowfoot_slice/abstract_placed
step slice-flow make --no-print-directory slice-place slice-abstract-placed
step early-slice signoff run signoff/crowfoot_slice.toml -j 4 --early build/crowfoot_slice/3_place.odb
step scan-shift tests/scan_shift/run.sh crowfoot_slice build/crowfoot_slice/3_place.v \
  build/crowfoot_slice/reports/3_place.scan_chains.rpt --out build/scan_shift/ci --self-test
step x-after-reset python3 tests/x_after_reset/x_after_reset.py --design designs/crowfoot_slice.json \
  build/crowfoot_slice/1_synth.v --out build/x_after_reset/ci --self-test
step reset-crossing tests/reset_crossing/run.sh build/reset_crossing/ci

# The top is placed against the placed slice's views, since CI stops short
# of routing the slice.
wait "$top_synth_pid"
step top-flow make --no-print-directory top-place TOP_ABSTRACT=$placed_views
step early-top signoff run signoff/crowfoot.toml -j 4 --early build/crowfoot/3_place.odb -D slice_views=$placed_views
step floorplan-check openroad -exit -no_splash -threads 1 tests/check_floorplan.tcl

# Background steps
finish() {
  local name=$1 pid=$2
  echo "ci: $name"
  if wait "$pid"; then
    passed=$((passed + 1))
    echo "ci: $name passed"
  else
    failed=$((failed + 1))
    echo "ci: $name FAILED, last lines of build/ci/$name.log:"
    tail -25 "build/ci/$name.log"
  fi
}

finish function "$function_pid"
grep -E "^(PASS|FAIL|SIGNOFF)|figures:" build/ci/function.log
finish formal "$formal_pid"
grep -E "^(PASS|FAIL)" build/ci/formal.log

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
