#!/usr/bin/env bash
# ============================================================================
# run.sh    Scan chain flush test of a gate-level netlist
# ============================================================================
exec python3 "$(dirname "$0")/scan_shift.py" "$@"
