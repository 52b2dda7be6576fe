#!/usr/bin/env bash
# ECO stage on the routed database: a round of repair, its result judged on
# extracted parasitics in a session of its own, and one more round if sign-off
# would still see a miss
#   flow/eco.sh THREADS

set -euo pipefail

threads=$1
build=${XPC_BUILD:-build/flow}
reports=$build/reports
mkdir -p "$reports"
rm -f "$reports"/eco_round*.status "$reports"/eco_round*.rpt "$reports"/eco_final.* "$build"/5_3_eco_1.odb

# Each session's wall time and peak memory go beside its report.
session() {
    local name=$1
    shift
    /usr/bin/time -f "$name: %e s, peak %M kB" -a -o "$reports/eco_sessions.txt" \
        env "$@" openroad -no_init -no_splash -exit -threads "$threads" flow/eco.tcl
}
: > "$reports/eco_sessions.txt"

status() {
    cat "$reports/$1.status"
}

# Round 1 on the routed database
session round1 ECO_ROUND=1 ECO_INPUT="$build/5_2_route.odb" ECO_OUTPUT="$build/5_3_eco_1.odb"
first=$(status eco_round1)
echo "ECO round 1: $first"

# Round 2 judges round 1's result before it repairs anything, so it runs
# only after a round that changed the layout.
if [ "$first" = applied ]; then
    session round2 ECO_ROUND=2 ECO_INPUT="$build/5_3_eco_1.odb" ECO_OUTPUT="$build/5_3_eco.odb"
    second=$(status eco_round2)
    echo "ECO round 2: $second"
    if [ "$second" = applied ]; then
        session judge ECO_JUDGE=1 ECO_INPUT="$build/5_3_eco.odb"
        echo "ECO result: $(status eco_final)"
    fi
else
    cp "$build/5_3_eco_1.odb" "$build/5_3_eco.odb"
fi

: > "$reports/eco.rpt"
for report in eco_round1.rpt eco_round2.rpt eco_final.rpt; do
    if [ -f "$reports/$report" ]; then
        cat "$reports/$report" >> "$reports/eco.rpt"
        echo >> "$reports/eco.rpt"
    fi
done
cat "$reports/eco_sessions.txt"
