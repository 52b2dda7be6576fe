#!/usr/bin/env bash
# Scan shift simulation of a placed or routed database, from the repository root
#   DB=build/flow/6_final.odb WORK=build/scan_shift scripts/scan_shift.sh
# NETLIST=FILE simulates FILE against the chains of DB.
set -euo pipefail

cd "$(dirname "$0")/.."
db=${DB:-build/flow/6_final.odb}
work=${WORK:-build/scan_shift}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

if [ ! -f "$db" ]; then
  echo "scan_shift: no database $db"
  exit 1
fi
mkdir -p "$work"
rm -f "$work/chains.txt" "$work/trace.txt" "$work/cells.v"

# Netlist and chain structure
if ! DB=$db NETLIST=$work/netlist.v CHAINS=$work/chains.txt \
    openroad -no_init -no_splash -exit -threads 4 scripts/scan_netlist.tcl > "$work/netlist.log" 2>&1 \
    || [ ! -s "$work/chains.txt" ]; then
  tail -n 5 "$work/netlist.log"
  echo "scan_shift: netlist or chain walk failed, see $work/netlist.log"
  exit 1
fi
netlist=${NETLIST:-$work/netlist.v}

# Cell models
python3 scripts/scan_shift.py cells "$netlist" "$lib_dir" "$work"

# Enough cycles to fill the longest chain twice, a flush and then a pattern
cycles=$(awk '$1 == "chain" && $4 > max { max = $4 } END { print 2 * max + 256 }' "$work/chains.txt")

# The C++ is built at -O0, in a third of the time; it still simulates in
# under a second.
if ! verilator --binary --timing -j 4 --top-module scan_shift_tb --Mdir "$work/obj" -o scan_shift_tb \
    --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    scripts/scan_shift_tb.sv "$work/cells.v" "$netlist" > "$work/verilator.log" 2>&1; then
  grep -m 5 "%Error" "$work/verilator.log" || tail -n 5 "$work/verilator.log"
  echo "scan_shift: Verilator failed, see $work/verilator.log"
  exit 1
fi
if ! "$work/obj/scan_shift_tb" +cycles="$cycles" +trace="$work/trace.txt" +seed=1 \
    +verilator+rand+reset+2 +verilator+seed+7 > "$work/sim.log" 2>&1; then
  tail -n 5 "$work/sim.log"
  echo "scan_shift: simulation failed, see $work/sim.log"
  exit 1
fi

python3 scripts/scan_shift.py judge "$work/chains.txt" "$work/stage_inversion.txt" "$work/trace.txt"
