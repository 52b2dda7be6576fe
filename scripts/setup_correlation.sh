#!/usr/bin/env bash
# Setup endpoints at SS of one run, in sign-off's view of the routed database
# before the ECO and in the flow's view at global route, joined into
# runs/setup_endpoints_RUN.csv
#   scripts/setup_correlation.sh RUN BUILD_DIR [THREADS] [COUNT]
# BUILD_DIR holds flow/5_1_grt.odb and flow/5_2_route.odb. Each view's COUNT
# worst endpoints are timed in every view.

set -euo pipefail

run=$1
build=$2
threads=${3:-4}
count=${4:-300}
work=build/setup_correlation/$run
mkdir -p "$work"

for file in "$build/flow/5_1_grt.odb" "$build/flow/5_2_route.odb"; do
    if [ ! -f "$file" ]; then
        echo "setup_correlation.sh: $file is missing" >&2
        exit 1
    fi
done

view() {
    local name=$1
    local view_threads=$2
    shift 2
    env XPC_BUILD="$work" CHECK=setup OUT="$work/$name.tsv" "$@" \
        openroad -no_init -no_splash -exit -threads "$view_threads" scripts/report_hold_correlation.tcl \
        > "$work/$name.log" 2>&1 || { tail -n 20 "$work/$name.log" >&2; exit 1; }
}

# Extraction as sign-off and the ECO stage do it, once a run
spef=$work/eco/5_2_route.spef
if [ ! -f "$spef" ] || [ "$build/flow/5_2_route.odb" -nt "$spef" ]; then
    env XPC_BUILD="$work" ECO_DB="$build/flow/5_2_route.odb" \
        openroad -no_init -no_splash -exit -threads "$threads" flow/eco_report.tcl \
        > "$work/extract.log" 2>&1 || { tail -n 20 "$work/extract.log" >&2; exit 1; }
fi

# Worst endpoints of each view, then all of them in every view
view signoff_worst "$threads" VIEW=signoff DB="$build/flow/5_2_route.odb" SPEF="$spef" WORST="$count" SLACK=-1e9
view estimate "$threads" VIEW=estimate DB="$build/flow/5_1_grt.odb" ENDPOINTS="$work/signoff_worst.tsv" \
    WORST="$count" STAGES="$work/estimate_stages.tsv" NETS="$work/estimate_nets.tsv"
half=$(( (threads + 1) / 2 ))
view signoff "$half" VIEW=signoff DB="$build/flow/5_2_route.odb" SPEF="$spef" ENDPOINTS="$work/estimate.tsv" \
    STAGES="$work/signoff_stages.tsv" NETS="$work/signoff_nets.tsv" &
view flow "$half" VIEW=flow DB="$build/flow/5_2_route.odb" SPEF="$spef" ENDPOINTS="$work/estimate.tsv" &
for job in $(jobs -p); do
    wait "$job"
done

python3 scripts/setup_correlation_table.py "$run" "$work" "runs/setup_endpoints_$run.csv"
