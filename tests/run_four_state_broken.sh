#!/usr/bin/env bash
# Negative run of the four-state reset check, from the repository root
#
# The bench is built with BROKEN, which holds the smp_ready register at X for
# two cycles after reset. This run passes only when the check fails on
# smp_ready and on no other output.
set -euo pipefail

cd "$(dirname "$0")/.."
build=build/four_state/broken
mkdir -p "$build"

status=0
FOUR_STATE_BUILD=$build bash tests/run_four_state.sh -DBROKEN > "$build/check.log" 2>&1 || status=$?
cat "$build/check.log"

# the bench must have reached the fault, and only smp_ready may be reported
if [ "$status" -ne 0 ] \
    && grep -q "^forcing the smp_ready register to X" "$build/check.log" \
    && grep -q "^UNKNOWN smp_ready = " "$build/check.log" \
    && ! grep "^UNKNOWN" "$build/check.log" | grep -qv "^UNKNOWN smp_ready " \
    && grep -q "unknown control output value" "$build/check.log"; then
  echo "NEGATIVE PASS"
else
  echo "NEGATIVE FAIL"
  exit 1
fi
