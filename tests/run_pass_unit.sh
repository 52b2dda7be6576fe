#!/usr/bin/env bash
# Build and run the lane pass unit testbench with Verilator, from the repository root
set -euo pipefail

cd "$(dirname "$0")/.."
build=build/unit_pass
mkdir -p "$build"

if ! python3 tests/gen_pass_cases.py --check; then
  echo "BENCH FAIL"
  exit 1
fi

status=0
for lanes in 2 1; do
  obj="$build/lanes$lanes"
  if ! verilator --binary --timing --assert -j 4 --timescale 1ns/1ps \
      --top-module xpc_pass_tb -GLANES=$lanes --Mdir "$obj" -o xpc_pass_tb \
      -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
      rtl/xpc_pkg.sv \
      rtl/xpc_clock_gate.sv \
      rtl/xpc_ram_128x64.sv \
      rtl/xpc_ram_256x64.sv \
      rtl/xpc_ram_256x32.sv \
      rtl/xpc_pass_control.sv \
      rtl/xpc_banks.sv \
      rtl/xpc_complex_partial.sv \
      rtl/xpc_lane.sv \
      rtl/xpc_rotator.sv \
      rtl/xpc_lms.sv \
      rtl/xpc_loopback.sv \
      tb/macros/fakeram7_128x64.v \
      tb/macros/fakeram7_256x32.v \
      tb/macros/fakeram_256x64.v \
      tb/unit/xpc_pass_tb.sv \
      > "$obj.build.log" 2>&1; then
    cat "$obj.build.log"
    echo "BENCH FAIL"
    exit 1
  fi

  # random initial values, because the datapath has no reset
  echo "== LANES = $lanes"
  "$obj/xpc_pass_tb" +cases=tests/cases/pass/lanes$lanes \
    +verilator+rand+reset+2 +verilator+seed+5 "$@" | tee "$obj.run.log" || true
  grep -q "^BENCH PASS" "$obj.run.log" || status=1
done

if [ "$status" -eq 0 ]; then
  echo "BENCH PASS"
else
  echo "BENCH FAIL"
fi
exit "$status"
