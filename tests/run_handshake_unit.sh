#!/usr/bin/env bash
# Build and run the handshake and reset testbench of the xpc top with
# Verilator, from the repository root, at the lane counts given as arguments
# (default: 1 and 2).
#
# RTL=DIR takes the sources from DIR instead of rtl/; DEFINES adds Verilator
# options, such as +define+XPC_LPB_LOGIC_RESET=... for another version.
set -euo pipefail

cd "$(dirname "$0")/.."
rtl=${RTL:-rtl}
if [ "$rtl" = rtl ]; then
  build=build/unit_handshake
else
  build=build/unit_handshake/$(basename "$rtl")
fi
mkdir -p "$build"

files=()
for f in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
  files+=("$rtl/${f#rtl/}")
done

status=0
for lanes in ${@:-1 2}; do
  obj="$build/lanes$lanes"
  if ! verilator --binary --timing --assert -j 4 --timescale 1ns/1ps \
      --top-module xpc_handshake_tb -GLANES=$lanes --Mdir "$obj" -o xpc_handshake_tb \
      -Wno-fatal ${DEFINES:-} \
      "${files[@]}" tb/macros/*.v tests/four_state/clock_gate.v tb/unit/xpc_handshake_tb.sv \
      > "$obj.build.log" 2>&1; then
    cat "$obj.build.log"
    echo "BENCH FAIL: build at $lanes lane(s)"
    exit 1
  fi
  for test in phasor flush loopback; do
    log="$build/lanes${lanes}_$test.log"
    "$obj/xpc_handshake_tb" +test=$test +verilator+rand+reset+2 +verilator+seed+7 > "$log" 2>&1 || true
    if grep -q "^BENCH PASS" "$log" && ! grep -q -E "^ERROR|^BENCH FAIL|%Error" "$log"; then
      echo "PASS  lanes $lanes test $test"
    else
      echo "FAIL  lanes $lanes test $test"
      grep -E "ERROR|BENCH" "$log" | head -n 5
      status=1
    fi
  done
done
if [ $status -eq 0 ]; then echo "BENCH PASS"; else echo "BENCH FAIL"; fi
exit $status
