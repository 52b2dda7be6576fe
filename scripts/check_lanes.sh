#!/usr/bin/env bash
# Counts the matrix lanes in a synthesized netlist and fails unless the count
# is the one the grade asks for.
set -euo pipefail

netlist=$1
expected=$2
lanes=$(grep -c '^module \\xpc_lane\$' "$netlist" || true)
echo "synthesized lanes: $lanes (grade asks for $expected)"
if [ "$lanes" != "$expected" ]; then
  echo "LANE COUNT FAIL"
  exit 1
fi
