#!/usr/bin/env bash
# ECO stage on the routed database: a round of repair, its result judged on
# extracted parasitics in a session of its own, and one more round if sign-off
# would still see a miss that the stage repairs
#   flow/eco.sh THREADS

set -euo pipefail

threads=$1
build=${XPC_BUILD:-build/flow}
reports=$build/reports
mkdir -p "$reports"
rm -f "$reports"/eco_round*.status "$reports"/eco_round*.rpt "$reports"/eco_final.* "$reports"/eco.status \
    "$build"/5_3_eco_1.odb

# Each session's wall time and peak memory go beside its report.
session() {
    local name=$1
    shift
    /usr/bin/time -f "$name: %e s, peak %M kB" -a -o "$reports/eco_sessions.txt" \
        env "$@" openroad -no_init -no_splash -exit -threads "$threads" flow/eco.tcl
}
: > "$reports/eco_sessions.txt"

# A session's status file: outcome, misses judged, and what came of them
outcome() {
    sed -n 1p "$reports/$1.status"
}
judged() {
    sed -n 2p "$reports/$1.status"
}
result() {
    sed -n 3p "$reports/$1.status"
}

# Round 1 on the routed database
session round1 ECO_ROUND=1 ECO_INPUT="$build/5_2_route.odb" ECO_OUTPUT="$build/5_3_eco_1.odb"
first=$(outcome eco_round1)
echo "ECO round 1: $first"
last=eco_round1

# Round 2 judges round 1's result before it repairs anything, so it runs
# only after a round that changed the layout. It routes only when it has
# edited something, and a judge session follows only then.
if [ "$first" = applied ]; then
    session round2 ECO_ROUND=2 ECO_INPUT="$build/5_3_eco_1.odb" ECO_OUTPUT="$build/5_3_eco.odb"
    second=$(outcome eco_round2)
    echo "ECO round 2: $second"
    last=eco_round2
    if [ "$second" = applied ]; then
        session judge ECO_JUDGE=1 ECO_INPUT="$build/5_3_eco.odb"
        last=eco_final
    fi
else
    cp "$build/5_3_eco_1.odb" "$build/5_3_eco.odb"
fi

# The last judgement is of the database that the stage hands on.
left=$(judged "$last")
if [ "$left" = "no miss in either mode" ]; then
    echo clean > "$reports/eco.status"
else
    echo "misses: $left" > "$reports/eco.status"
fi
{
    echo "ECO stage: $build/5_3_eco.odb"
    for name in eco_round1 eco_round2 eco_final; do
        if [ -f "$reports/$name.status" ]; then
            echo "  $(result "$name")"
        fi
    done
    echo "Left in sign-off's view of $build/5_3_eco.odb: $left"
    echo
} > "$reports/eco.rpt"
for report in eco_round1.rpt eco_round2.rpt eco_final.rpt; do
    if [ -f "$reports/$report" ]; then
        cat "$reports/$report" >> "$reports/eco.rpt"
        echo >> "$reports/eco.rpt"
    fi
done
echo "ECO result: $(cat "$reports/eco.status")"
cat "$reports/eco_sessions.txt"
