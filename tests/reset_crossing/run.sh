#!/usr/bin/env bash
# ============================================================================
# run.sh    Reset crossing check of the top, with its bad case
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/../.."
out=${1:-build/reset_crossing}
here=tests/reset_crossing
status=0

# Top RTL with the slice and the clock gate cell as black boxes
rtl=(rtl/crowfoot_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/crowfoot_pkg.sv$') rtl/models/*.sv)
if ! python3 $here/check_reset_crossing.py --top crowfoot \
    --blackbox crowfoot_slice --blackbox ICGx1_ASAP7_75t_R \
    --reset rst_core_n=clk_core --reset rst_ring_n=clk_ring \
    --out "$out/crowfoot" $here/icg_stub.sv "${rtl[@]}"; then
  status=1
fi

# Bad case: the check must fail on it
if python3 $here/check_reset_crossing.py --top reset_crossing_bad \
    --reset rst_a_n=clk_a --reset rst_b_n=clk_b \
    --out "$out/bad_case" rtl/cf_reset_sync.sv $here/bad_case.sv > "$out/bad_case.txt" 2>&1; then
  echo "FAIL bad case passed"
  cat "$out/bad_case.txt"
  status=1
elif grep -q "^FAIL .*reaches 2 flop bits" "$out/bad_case.txt"; then
  echo "pass bad case fails as expected"
else
  echo "FAIL bad case did not fail on its two readers"
  cat "$out/bad_case.txt"
  status=1
fi

exit $status
