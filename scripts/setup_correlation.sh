#!/usr/bin/env bash
# Setup endpoints at SS of one run, in sign-off's view of the routed database
# before the ECO and in the flow's view at global route, joined into
# runs/setup_endpoints_RUN.csv
#   [STAGE=yes] scripts/setup_correlation.sh RUN BUILD_DIR [THREADS] [COUNT]
# BUILD_DIR holds flow/5_1_grt.odb and flow/5_2_route.odb. Each view's COUNT
# worst endpoints are timed in every view. STAGE=yes also runs the routing
# stage again from BUILD_DIR/flow/4_cts.odb and times the same endpoints in
# the stage's own view. The run must end with the slacks that its log
# BUILD_DIR/flow/logs/route_global.log gives after repair.

set -euo pipefail

run=$1
build=$2
threads=${3:-4}
count=${4:-300}
stage=${STAGE:-no}
work=build/setup_correlation/$run
mkdir -p "$work"

inputs=("$build/flow/5_1_grt.odb" "$build/flow/5_2_route.odb")
case $stage in
    yes) inputs+=("$build/flow/4_cts.odb" "$build/flow/logs/route_global.log") ;;
    no) ;;
    *) echo "setup_correlation.sh: STAGE is yes or no, not $stage" >&2; exit 1 ;;
esac
for file in "${inputs[@]}"; do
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
# The two sessions on the routed database share THREADS, and run one after
# the other when there is a single thread.
half=$(( threads / 2 ))
view signoff "$(( threads - half ))" VIEW=signoff DB="$build/flow/5_2_route.odb" SPEF="$spef" \
    ENDPOINTS="$work/estimate.tsv" STAGES="$work/signoff_stages.tsv" NETS="$work/signoff_nets.tsv" &
if [ "$half" -eq 0 ]; then
    wait $!
    half=1
fi
view flow "$half" VIEW=flow DB="$build/flow/5_2_route.odb" SPEF="$spef" ENDPOINTS="$work/estimate.tsv" &
for job in $(jobs -p); do
    wait "$job"
done

# The stage's own view
table_args=()
if [ "$stage" = yes ]; then
    mkdir -p "$work/stage"
    ln -sfn "$(realpath "$build/flow/4_cts.odb")" "$work/stage/4_cts.odb"
    view stage "$threads" VIEW=stage XPC_BUILD="$work/stage" DB="$work/stage/4_cts.odb" \
        ENDPOINTS="$work/estimate.tsv" STAGES="$work/stage_stages.tsv" NETS="$work/stage_nets.tsv"
    logged=$(grep -A2 '^after repair' "$build/flow/logs/route_global.log" | grep 'corner:' || true)
    repeated=$(grep -A2 '^after repair' "$work/stage.log" | grep 'corner:' || true)
    if [ -z "$logged" ] || [ "$logged" != "$repeated" ]; then
        printf 'setup_correlation.sh: the stage run again ends with\n%s\nbut its log gives\n%s\n' \
            "$repeated" "$logged" >&2
        exit 1
    fi
    table_args=(--stage)
fi

python3 scripts/setup_correlation_table.py "$run" "$work" "runs/setup_endpoints_$run.csv" "${table_args[@]}"
