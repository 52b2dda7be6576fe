#!/usr/bin/env bash
# Four-state reset check of xpc with Icarus Verilog, from the repository root
#
# Arguments go to iverilog (the negative run adds -DBROKEN). XPC_DESIGN names
# the design description, FOUR_STATE_BUILD moves the work folder, and PLUSARGS
# go to vvp.
set -euo pipefail

cd "$(dirname "$0")/.."
build=${FOUR_STATE_BUILD:-build/four_state}
mkdir -p "$build"

for tool in python3 yosys iverilog vvp timeout; do
  command -v "$tool" > /dev/null || { echo "missing $tool"; echo "FOUR-STATE FAIL"; exit 1; }
done

design=${XPC_DESIGN:-design.json}
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
defines=$(python3 scripts/design_lanes.py --defines "$design")
lanes=$(python3 scripts/design_lanes.py "$design")
macros="tb/macros/fakeram7_128x64.v tb/macros/fakeram7_256x32.v tb/macros/fakeram_256x64.v tb/macros/fakeregfile_32x46.v"
gate=tests/four_state/clock_gate.v

# Icarus cannot elaborate the RTL (concurrent assertions in xpc_output, a
# part-select of a variably indexed packed array in xpc_lms), so slang reads it and Yosys writes a flat netlist. The
# netlist keeps every flop as a plain register without an initial value, and
# the macros and clock gate stay black boxes to be filled by their models.
if ! yosys -q -l "$build/yosys.log" -p "read_verilog -lib $macros $gate; \
    read_slang $defines $rtl --top xpc; hierarchy -top xpc; proc; flatten; opt_clean; \
    write_verilog -noattr $build/xpc_flat.v" > /dev/null; then
  tail -20 "$build/yosys.log"
  echo "FOUR-STATE FAIL"
  exit 1
fi

# the flat netlist must hold the grade's lane count
built_lanes=$(grep -o 'g_lane\[[0-9]\]' "$build/xpc_flat.v" | sort -u | wc -l)
echo "four-state netlist of $design: $built_lanes lanes, LANES = $lanes"
if [ "$built_lanes" -ne "$lanes" ]; then
  echo "FOUR-STATE FAIL"
  exit 1
fi

if ! iverilog -g2012 -Wall -Wno-timescale $defines "$@" -o "$build/xpc_four_state.vvp" \
    -s xpc_four_state_tb tests/four_state/xpc_four_state_tb.sv "$build/xpc_flat.v" $macros $gate \
    > "$build/iverilog.log" 2>&1; then
  cat "$build/iverilog.log"
  echo "FOUR-STATE FAIL"
  exit 1
fi

status=0
timeout 600 vvp -n "$build/xpc_four_state.vvp" ${PLUSARGS:-} > "$build/run.log" 2>&1 || status=$?
cat "$build/run.log"

# failed RTL assertions and vvp run-time errors leave the exit status at 0
if [ "$status" -ne 0 ] || grep -q "ERROR" "$build/run.log" || ! grep -q "^FOUR-STATE PASS" "$build/run.log"; then
  echo "FOUR-STATE FAIL"
  exit 1
fi
