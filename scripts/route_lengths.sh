#!/usr/bin/env bash
# Global against detailed routes of one run, by net kind and layer, into
# runs/route_lengths_RUN_*.tsv and the table on standard output
#   scripts/route_lengths.sh RUN BUILD_DIR [THREADS]
# BUILD_DIR holds flow/5_1_grt.odb, flow/6_final.odb and signoff/parasitics/FF.spef.

set -euo pipefail

run=$1
build=$2
threads=${3:-2}
work=build/route_lengths/$run
mkdir -p "$work"

for file in "$build/flow/5_1_grt.odb" "$build/flow/6_final.odb" "$build/signoff/parasitics/FF.spef"; do
    if [ ! -f "$file" ]; then
        echo "route_lengths.sh: $file is missing" >&2
        exit 1
    fi
done

view() {
    local name=$1
    shift
    env OUT="runs/route_lengths_${run}_$name.tsv" "$@" \
        openroad -no_init -no_splash -exit -threads "$threads" scripts/report_route_lengths.tcl \
        > "$work/$name.log" 2>&1 || { tail -n 20 "$work/$name.log" >&2; exit 1; }
}

view detailed VIEW=detailed DB="$build/flow/6_final.odb" SPEF="$build/signoff/parasitics/FF.spef" &
view global VIEW=global DB="$build/flow/5_1_grt.odb" &
view platform VIEW=global GLOBAL_ROUTE_RC=platform DB="$build/flow/5_1_grt.odb" &
for job in $(jobs -p); do
    wait "$job"
done
rm -f runs/route_lengths_"${run}"_*.tsv.lengths

python3 scripts/route_lengths_table.py "runs/route_lengths_${run}_detailed.tsv" \
    "runs/route_lengths_${run}_platform.tsv" "runs/route_lengths_${run}_global.tsv"
