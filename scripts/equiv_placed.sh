#!/usr/bin/env bash
# Placed netlist against synthesis, combinationally, with registers matched by name
#   scripts/equiv_placed.sh [DB [SYNTH [WORK]]]
#
# Passes only if ABC's cec proves every next state, clock pin, scan enable,
# macro input and output port of the two cut netlists equal.

set -euo pipefail

db=${1:-build/flow/3_place_repair.odb}
synth=${2:-build/flow/1_synth.v}
work=${3:-build/equiv}
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$work"

# cut netlists
cut_netlist() {
    if ! SOURCE=$1 OUT=$work/$2_cut.v PINS=$work/pins.txt \
        openroad -no_init -no_splash -exit scripts/equiv_cut.tcl > "$work/cut_$2.log" 2>&1; then
        tail -n 3 "$work/cut_$2.log" >&2
        exit 1
    fi
}
cut_netlist "$db" placed
cut_netlist "$synth" synth
grep -h "^equiv_cut:" "$work/cut_placed.log" "$work/cut_synth.log"

# Both sides as AIGs. The scan outputs stay declared but undriven on both
# sides, and setundef reads them as 0.
{
    for kind in AO INVBUF OA SIMPLE; do
        for vt in LVT SLVT; do
            echo "read_liberty -ignore_miss_func $(ls "$lib_dir"/asap7sc7p5t_${kind}_${vt}_TT_nldm_*.lib.gz)"
        done
    done
    echo "design -save cells"
    for side in synth placed; do
        echo "design -load cells"
        echo "read_verilog $work/${side}_cut.v"
        echo "hierarchy -top xpc"
        echo "flatten"
        echo "setundef -undriven -zero"
        echo "opt_clean"
        echo "techmap"
        echo "opt -fast"
        echo "aigmap"
        echo "write_aiger -symbols $work/${side}.aig"
    done
} > "$work/aig.ys"
yosys -q -l "$work/yosys.log" "$work/aig.ys" > /dev/null 2>&1

yosys-abc -c "cec -T 1200 $work/synth.aig $work/placed.aig" > "$work/cec.log" 2>&1
grep -E "^Networks are|^Verification failed|^Output " "$work/cec.log" | cut -c1-300
grep -q "^Networks are equivalent" "$work/cec.log"
