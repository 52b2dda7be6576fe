#!/usr/bin/env bash
# Build and run the xpc_fft unit testbench with Verilator, from the repository root
set -euo pipefail

cd "$(dirname "$0")/.."
build=build/unit_fft
mkdir -p "$build"

python3 tests/gen_fft_cases.py --check

verilator --binary --timing -j 4 --timescale 1ns/1ps \
  --top-module xpc_fft_tb --Mdir "$build/obj" -o xpc_fft_tb \
  rtl/xpc_pkg.sv \
  rtl/xpc_clock_gate.sv \
  rtl/xpc_ram_32x46.sv \
  rtl/xpc_fft_first_butterfly.sv \
  rtl/xpc_fft_first_butterfly_ram.sv \
  rtl/xpc_fft_second_butterfly.sv \
  rtl/xpc_fft_twiddle.sv \
  rtl/xpc_fft_multiply.sv \
  rtl/xpc_fft.sv \
  tb/macros/fakeregfile_32x46.v \
  tb/unit/xpc_fft_tb.sv \
  > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

# random initial values, because the datapath has no reset
"$build/obj/xpc_fft_tb" +verilator+rand+reset+2 +verilator+seed+7 "$@" | tee "$build/run.log"
grep -q "^BENCH PASS" "$build/run.log"
