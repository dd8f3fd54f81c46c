#!/usr/bin/env bash
# ============================================================================
# run_signoff.sh    Sign-off runs of both levels and the own checks
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/signoff-checks
jobs=${SIGNOFF_JOBS:-14}
record=${RECORD:+--record}
# RELEASE=1 applies the release bars to each level's run: its figures are
# compared with runs/signoff.csv. The sign-off tool refuses to write the
# record in a release run, so the two are not combined.
release=${RELEASE:+--release}
if [ -n "$record" ] && [ -n "$release" ]; then
  echo "signoff: RECORD=1 and RELEASE=1 together: the tool writes the record only in a run of its own" >&2
  exit 2
fi
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "signoff: $name"
  if "$@" > "build/signoff-checks/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff: $name passed"
  else
    failed=$((failed + 1))
    echo "signoff: $name FAILED, last lines of build/signoff-checks/$name.log:"
    tail -15 "build/signoff-checks/$name.log"
  fi
  grep -E "^SIGNOFF |^(PASS|FAIL) " "build/signoff-checks/$name.log" | tail -12
}

# A step in the background, and its end
background() {
  local name=$1
  shift
  echo "signoff: $name (in the background)"
  ( "$@" > "build/signoff-checks/$name.log" 2>&1; echo $? > "build/signoff-checks/$name.rc" ) &
}

finish() {
  local name=$1 pid=$2
  wait "$pid"
  if [ "$(cat "build/signoff-checks/$name.rc" 2>/dev/null)" = 0 ]; then
    passed=$((passed + 1))
    echo "signoff: $name passed"
  else
    failed=$((failed + 1))
    echo "signoff: $name FAILED, last lines of build/signoff-checks/$name.log:"
    tail -15 "build/signoff-checks/$name.log"
  fi
  grep -E "^SIGNOFF |^(PASS|FAIL) " "build/signoff-checks/$name.log" | tail -12
}

# ============================================================================
# Sign-off of each level
# ============================================================================

# Each top's levels check reads its slice's run, so the slices run first.
# No two top runs go side by side: a top's run holds up to 22 GB, and two of
# them on 47 GB ran out of memory (a release run of both tops, side by side on
# seven cores each, lost the base top's run to the kernel's OOM killer).
# The 1.0 GHz slice runs beside the base top, whose run lasts far longer, and
# the tops run one after the other. The same order serves a recording run,
# which keeps one writer of runs/signoff.csv at a time.
top_jobs=$((jobs > 4 ? jobs - 4 : 1))
step slice    signoff run signoff/crowfoot_slice.toml -j "$jobs" $record $release
rm -f build/signoff-checks/slice-1g.rc
background slice-1g signoff run signoff/crowfoot_slice_1g.toml -j 4 $record $release
slice_1g_pid=$!
step top      signoff run signoff/crowfoot.toml -j "$top_jobs" $record $release
finish slice-1g "$slice_1g_pid"
step top-1g   signoff run signoff/crowfoot_1g.toml -j "$jobs" $record $release

# ============================================================================
# Own checks
# ============================================================================

step outline          openroad -exit -no_splash -threads 2 flow/common/check_outline.tcl
step slvt-share       openroad -exit -no_splash -threads 2 flow/common/check_vt_share.tcl
step outline-1g       env SLICE_DB=build/crowfoot_slice_1g/6_final.odb TOP_DB=build/crowfoot_1g/6_final.odb \
  openroad -exit -no_splash -threads 2 flow/common/check_outline.tcl
step slvt-share-1g    env SLICE_DB=build/crowfoot_slice_1g/6_final.odb TOP_DB=build/crowfoot_1g/6_final.odb \
  openroad -exit -no_splash -threads 2 flow/common/check_vt_share.tcl
step floorplan        openroad -exit -no_splash -threads 1 tests/check_floorplan.tcl
step reset-crossing  tests/reset_crossing/run.sh build/reset_crossing/signoff
step x-after-reset-slice python3 tests/x_after_reset/x_after_reset.py --design designs/crowfoot_slice.json \
  build/crowfoot_slice_window/6_final.v
step x-after-reset-top   python3 tests/x_after_reset/x_after_reset.py --design designs/crowfoot.json \
  build/crowfoot/6_final.v build/crowfoot_slice_window/6_final.v

step scan-shift-slice  tests/scan_shift/run.sh crowfoot_slice build/crowfoot_slice_window/6_final.v \
  build/crowfoot_slice/reports/4_cts.scan_chains.rpt --out build/scan_shift/crowfoot_slice
step scan-shift-top    tests/scan_shift/run.sh crowfoot build/crowfoot/6_final.v \
  build/crowfoot/reports/4_cts.scan_chains.rpt build/crowfoot_slice_window/6_final.v \
  build/crowfoot_slice/reports/4_cts.scan_chains.rpt --out build/scan_shift/crowfoot

# Flat timing and the clock tree across both levels read the sign-off runs'
# netlists and parasitics.
step flat-timing       env FLAT_JOBS=2 sta -no_splash -exit flow/common/flat_timing.tcl
step clock-insertion   env FLAT_JOBS=2 sta -no_splash -exit flow/common/clock_insertion.tcl

# The 1.0 GHz revision on its own runs, with the base's shift constraints
flat_1g=(FLAT_JOBS=2 FLAT_SDC_func=constraints/crowfoot.func_1g.sdc
  FLAT_TOP_NETLIST=build/signoff/crowfoot_1g/layout/final.v
  FLAT_SLICE_NETLIST=build/signoff/crowfoot_slice_1g/layout/final.v
  FLAT_TOP_PARASITICS=build/signoff/crowfoot_1g/parasitics
  FLAT_SLICE_PARASITICS=build/signoff/crowfoot_slice_1g/parasitics)
step flat-timing-1g     env "${flat_1g[@]}" FLAT_OUT=build/flat/timing_1g sta -no_splash -exit flow/common/flat_timing.tcl
step clock-insertion-1g env "${flat_1g[@]}" FLAT_OUT=build/flat/clocks_1g sta -no_splash -exit flow/common/clock_insertion.tcl

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
