#!/usr/bin/env bash
# Negative runs of the random-start check, from the repository root
#
# First the design assertions are kept on from time zero, so the start state of seed 2 trips them in
# the first cycles, before any reset has acted. Then a run with no vectors is asked for. Each time the
# check must name the failing run and end in RANDOM-START FAIL, and the first time the runs from zeros
# and all ones must still pass.
set -euo pipefail

cd "$(dirname "$0")/.."
build=${RANDOM_START_BUILD:-build/random_start}/broken
mkdir -p "$build"

ok=1

status=0
RANDOM_START_BUILD=$build RANDOM_START_RUNS="+test=resets" RANDOM_START_SEEDS="2" \
  PLUSARGS="+assertions_from_start" bash tests/run_random_start.sh > "$build/assertions.log" 2>&1 || status=$?
cat "$build/assertions.log"
if [ "$status" -eq 0 ] \
    || ! grep -q "^FAIL seed2 test=resets: .*Assertion failed" "$build/assertions.log" \
    || ! grep -q "^PASS zeros test=resets" "$build/assertions.log" \
    || ! grep -q "^PASS ones test=resets" "$build/assertions.log" \
    || [ "$(tail -1 "$build/assertions.log")" != "RANDOM-START FAIL" ]; then
  ok=0
fi

status=0
RANDOM_START_BUILD=$build RANDOM_START_RUNS="+test=no_such_run" RANDOM_START_SEEDS="1" \
  bash tests/run_random_start.sh > "$build/missing.log" 2>&1 || status=$?
cat "$build/missing.log"
if [ "$status" -eq 0 ] \
    || [ "$(grep -c "^FAIL .* test=no_such_run: .*BENCH FAIL" "$build/missing.log")" -ne 3 ] \
    || grep -q "^PASS " "$build/missing.log" \
    || [ "$(tail -1 "$build/missing.log")" != "RANDOM-START FAIL" ]; then
  ok=0
fi

if [ "$ok" -eq 1 ]; then
  echo "NEGATIVE PASS"
else
  echo "NEGATIVE FAIL"
  exit 1
fi
