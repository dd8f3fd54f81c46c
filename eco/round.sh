#!/usr/bin/env bash
# ============================================================================
# round.sh    One ECO round: edits, then the route in fresh sessions
# ============================================================================
set -uo pipefail

# Usage: eco/round.sh OPENROAD-COMMAND..., with the environment of
# eco/round.tcl. A route that stops with DRT-1231 is started again in a new
# session, with the named pin's net routed again too.

"$@" eco/round.tcl || exit 1

pins=""
for attempt in 1 2 3 4 5 6 7 8 9 10; do
  attempt_log=$(mktemp)
  ECO_REROUTE_PINS="$pins" "$@" eco/route.tcl 2>&1 | tee "$attempt_log"
  status=${PIPESTATUS[0]}
  pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$attempt_log" | head -1)
  rm -f "$attempt_log"
  if [ "$status" -eq 0 ]; then
    exit 0
  fi
  if [ -z "$pin" ]; then
    exit "$status"
  fi
  case " $pins " in
    *" $pin "*)
      echo "round: attempt $attempt stopped on DRT-1231 at $pin again"
      exit 1
      ;;
  esac
  echo "round: attempt $attempt stopped on DRT-1231 at $pin, routing again"
  pins="$pins $pin"
done
echo "round: still stopping on DRT-1231 after 10 attempts"
exit 1
