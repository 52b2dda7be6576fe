#!/usr/bin/env bash
# Measure the lane-path bound on the lane pass unit testbench, from the repository root
#
# RTL=DIR takes the lane-path sources from DIR instead of rtl/.
set -euo pipefail

cd "$(dirname "$0")/.."
rtl=${RTL:-rtl}
if [ "$rtl" = rtl ]; then
  build=build/bound
else
  build=build/bound/$(basename "$rtl")
fi
mkdir -p "$build"

if ! python3 tests/gen_pass_cases.py --check; then
  echo "BENCH FAIL"
  exit 1
fi

status=0
for lanes in 2 1; do
  obj="$build/lanes$lanes"
  if ! verilator --binary --timing --assert -j 2 --timescale 1ns/1ps \
      --top-module xpc_bound_tb -GLANES=$lanes --Mdir "$obj" -o xpc_bound_tb \
      -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
      "$rtl/xpc_pkg.sv" \
      "$rtl/xpc_clock_gate.sv" \
      "$rtl/xpc_ram_128x64.sv" \
      "$rtl/xpc_ram_256x64.sv" \
      "$rtl/xpc_ram_256x32.sv" \
      "$rtl/xpc_pass_control.sv" \
      "$rtl/xpc_banks.sv" \
      "$rtl/xpc_complex_partial.sv" \
      "$rtl/xpc_lane.sv" \
      "$rtl/xpc_rotator.sv" \
      "$rtl/xpc_lms.sv" \
      "$rtl/xpc_loopback.sv" \
      tb/macros/fakeram7_128x64.v \
      tb/macros/fakeram7_256x32.v \
      tb/macros/fakeram_256x64.v \
      tb/unit/xpc_pass_tb.sv \
      tb/unit/xpc_bound_tb.sv \
      > "$obj.build.log" 2>&1; then
    cat "$obj.build.log"
    echo "BENCH FAIL"
    exit 1
  fi

  # Same seed and random start values as the lane pass unit run. The full log
  # is kept, and only the tally, the measurement and the errors are shown.
  echo "== LANES = $lanes ($rtl)"
  "$obj/xpc_bound_tb" +cases=tests/cases/pass/lanes$lanes \
    +verilator+rand+reset+2 +verilator+seed+5 "$@" > "$obj.run.log" 2>&1 || true
  grep -E '^(FAIL|BOUND|FIGURE|bins|per-bin|  [0-9]+ cycles|[0-9]+ passed)|%Error' "$obj.run.log" || true

  # the bench itself must have passed, or the measurement is of a broken run
  if ! grep -q "^BENCH PASS" "$obj.run.log"; then
    echo "lane pass unit testbench did not pass, see $obj.run.log"
    status=1
  fi
  grep -q "^BOUND PASS" "$obj.run.log" || status=1
done

if [ "$status" -eq 0 ]; then
  echo "BENCH PASS"
else
  echo "BENCH FAIL"
fi
exit "$status"
