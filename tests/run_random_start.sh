#!/usr/bin/env bash
# Top-level bench of xpc from random and all-ones start states, assertions on, from the repository root
#
# Arguments go to Verilator. XPC_DESIGN names the design description (design.json, or the full-rate
# grade's designs/xpc_l2.json). RANDOM_START_BUILD moves the work folder, RANDOM_START_RUNS narrows the
# runs to some of its plusargs entries (for example "+test=resets +test=latency"),
# RANDOM_START_SEEDS sets the random seeds and PLUSARGS go to every run.
set -euo pipefail
trap 'echo "RANDOM-START FAIL"' ERR

cd "$(dirname "$0")/.."
build=${RANDOM_START_BUILD:-build/random_start}
seeds=${RANDOM_START_SEEDS:-1 2 3}
mkdir -p "$build"

for tool in python3 verilator make timeout; do
  command -v "$tool" > /dev/null || { echo "missing $tool"; echo "RANDOM-START FAIL"; exit 1; }
done

# sources, defines and runs as sign-off's bench check takes them
design=${XPC_DESIGN:-design.json}
export design
read_design() {
  python3 -c 'import json, os; d = json.load(open(os.environ["design"])); print('"$1"')'
}
rtl=$(read_design '" ".join(d["files"])')
bench=$(read_design '" ".join(d["bench"]["files"])')
mapfile -t runs < <(read_design '"\n".join(d["bench"]["plusargs"])')
period=$(read_design 'd["clocks"][0]["period_ns"]')
defines=$(python3 scripts/design_lanes.py --defines "$design")
lanes=$(python3 scripts/design_lanes.py "$design")
echo "random start of $design, LANES = $lanes"
if [ -n "${RANDOM_START_RUNS:-}" ]; then
  mapfile -t runs < <(printf '%s\n' $RANDOM_START_RUNS | sed 's/^/+/; s/^++/+/')
fi
macros="tb/macros/fakeram7_128x64.v tb/macros/fakeram7_256x32.v tb/macros/fakeram_256x64.v tb/macros/fakeregfile_32x46.v"
gate=tests/four_state/clock_gate.v

# Registers without a reset value and the bench's own variables take their start state from the
# run-time plusargs, so one build serves every start.
if ! verilator --binary --timing --assert --x-initial unique --x-assign unique -j 3 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
    --timescale 1ns/1ps --top-module xpc_tb -Itb -Irtl --Mdir "$build/obj" -o bench $defines "$@" \
    $macros $gate $rtl $bench > "$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "RANDOM-START FAIL"
  exit 1
fi

# start states: name and plusargs; zeros is the start of sign-off's bench check
starts=("zeros|+verilator+rand+reset+0")
for seed in $seeds; do
  starts+=("seed$seed|+verilator+rand+reset+2 +verilator+seed+$seed")
done
starts+=("ones|+verilator+rand+reset+1")

passed=0
failed=0
for start in "${starts[@]}"; do
  start_name=${start%%|*}
  start_args=${start#*|}
  mkdir -p "$build/$start_name"
  for run in "${runs[@]}"; do
    run_name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    log="$build/$start_name/$run_name.log"
    status=0
    # shellcheck disable=SC2086
    timeout 300 "$build/obj/bench" $start_args +verilator+error+limit+10 $run +period_ns=$period ${PLUSARGS:-} \
      > "$log" 2>&1 || status=$?

    # Verilator's closing report lines start with "- "
    last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1 || true)
    why=""
    if [ "$status" -ne 0 ]; then
      why="exit status $status"
    elif [ "$last" != "BENCH PASS" ]; then
      why="last line '$last'"
    fi
    if ! grep -q "^FIGURE lanes $lanes\$" "$log"; then
      why="${why:+$why, }no FIGURE lanes $lanes"
    fi
    if grep -q "BENCH FAIL" "$log"; then
      why="${why:+$why, }BENCH FAIL"
    fi
    if grep -qE '%Error|Assertion failed|\$error' "$log"; then
      why="${why:+$why, }$(grep -m1 -E '%Error|Assertion failed|\$error' "$log" | cut -c1-160)"
    fi

    if [ -z "$why" ]; then
      echo "PASS $start_name $run_name"
      passed=$((passed + 1))
    else
      echo "FAIL $start_name $run_name: $why"
      failed=$((failed + 1))
    fi
  done
done

echo "random start: $passed passed, $failed failed"
if [ "$failed" -ne 0 ] || [ "$passed" -eq 0 ]; then
  echo "RANDOM-START FAIL"
  exit 1
fi
echo "RANDOM-START PASS"
