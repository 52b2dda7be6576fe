#!/usr/bin/env bash
# Build and run the control unit testbench with Verilator, from the repository root
set -euo pipefail

cd "$(dirname "$0")/.."
build=build/unit_ctrl
mkdir -p "$build"

verilator --binary --timing --assert -j 4 --timescale 1ns/1ps \
  --top-module xpc_control_tb --Mdir "$build/obj" -o xpc_control_tb \
  rtl/xpc_pkg.sv \
  rtl/xpc_ram_256x64.sv \
  rtl/xpc_sequencer.sv \
  rtl/xpc_input.sv \
  rtl/xpc_output.sv \
  tb/macros/fakeram_256x64.v \
  tb/unit/xpc_control_tb.sv \
  > "$build/build.log" 2>&1 || { cat "$build/build.log"; echo "BENCH FAIL"; exit 1; }

# random initial values, because most registers have no reset
"$build/obj/xpc_control_tb" +verilator+rand+reset+2 +verilator+seed+11 "$@" | tee "$build/run.log"
grep -q "^BENCH PASS" "$build/run.log"
