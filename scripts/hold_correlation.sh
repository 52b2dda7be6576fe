#!/usr/bin/env bash
# Hold endpoints at FF of one run, in sign-off's view of the final layout and
# in the flow's view at global route, joined into runs/hold_endpoints_RUN.csv
#   scripts/hold_correlation.sh RUN BUILD_DIR [THREADS]
# BUILD_DIR holds flow/6_final.odb, flow/5_1_grt.odb and signoff/parasitics/FF.spef.

set -euo pipefail

run=$1
build=$2
threads=${3:-4}
work=build/hold_correlation/$run
mkdir -p "$work"

for file in "$build/flow/6_final.odb" "$build/flow/5_1_grt.odb" "$build/signoff/parasitics/FF.spef"; do
    if [ ! -f "$file" ]; then
        echo "hold_correlation.sh: $file is missing" >&2
        exit 1
    fi
done

view() {
    local name=$1
    shift
    env XPC_BUILD="$work" OUT="$work/$name.tsv" "$@" \
        openroad -no_init -no_splash -exit -threads "$threads" scripts/report_hold_correlation.tcl \
        > "$work/$name.log" 2>&1 || { tail -n 20 "$work/$name.log" >&2; exit 1; }
}

view signoff VIEW=signoff DB="$build/flow/6_final.odb" SPEF="$build/signoff/parasitics/FF.spef" \
    CLOCK_CAPS="$work/signoff_clock.tsv"
view flow VIEW=flow DB="$build/flow/6_final.odb" SPEF="$build/signoff/parasitics/FF.spef" ENDPOINTS="$work/signoff.tsv"
view estimate VIEW=estimate DB="$build/flow/5_1_grt.odb" ENDPOINTS="$work/signoff.tsv" \
    CLOCK_CAPS="$work/estimate_clock.tsv"

python3 scripts/hold_correlation_table.py "$run" "$work" "runs/hold_endpoints_$run.csv"
