#!/usr/bin/env bash
# Hold inside both grades' macros, alone and flat in one top, from their
# hand-off netlists and parasitics: make flat-timing
#   flow/handoff/flat_timing.sh OUT XPC_HANDOFF XPC_L2_HANDOFF [JOBS]
# flow/handoff/flat_top.py writes the top and its parasitics; each mode,
# corner, clock drive and reading of the parasitics is timed in a session of
# its own (flow/handoff/flat_timing.tcl), JOBS sessions at a time; and
# flow/handoff/flat_timing_table.py judges the rows. HOLD_UNCERTAINTY (ps,
# default 8, the block's) may be raised to see the check fail.
set -uo pipefail
out=$1 xpc=$2 l2=$3 jobs=${4:-4}
export HOLD_UNCERTAINTY=${HOLD_UNCERTAINTY:-8}
python=${PYTHON_EXE:-python3}
for file in $xpc/xpc.v $xpc/xpc.spef $l2/xpc_l2.v $l2/xpc_l2.spef; do
    [ -s "$file" ] || { echo "flat_timing: FAIL, $file is missing or empty" >&2; exit 1; }
done
rm -rf "$out"
mkdir -p "$out/rows" "$out/logs"
$python flow/handoff/flat_top.py xpc_pair "$out/xpc_pair.v" "$out/xpc_pair.spef" \
    "$xpc/xpc.v" "$xpc/xpc.spef" "$l2/xpc_l2.v" "$l2/xpc_l2.spef" || exit 1

# One line a session: TOP MODE CORNER DRIVE PARASITICS
{
    for mode in func shift; do
        for corner in SS TT FF; do
            echo "xpc $mode $corner cell own"
            echo "xpc_l2 $mode $corner cell own"
            echo "xpc_pair $mode $corner cell stitched"
        done
        # The pair at FF with the macros' port nets left ideal, as a plain
        # read of each macro's parasitics under its instance leaves them
        echo "xpc_pair $mode FF cell bare"
        # The pair at FF with fixed transitions on its clock ports
        for transition in 20 40 60 80; do
            echo "xpc_pair $mode FF $transition stitched"
        done
    done
} > "$out/sessions.txt"

session() {
    local top=$1 mode=$2 corner=$3 drive=$4 parasitics=$5 netlists spefs
    case $top/$parasitics in
        xpc/own) netlists="$xpc/xpc.v"; spefs="$xpc/xpc.spef" ;;
        xpc_l2/own) netlists="$l2/xpc_l2.v"; spefs="$l2/xpc_l2.spef" ;;
        xpc_pair/stitched|xpc_pair/bare)
            netlists="$xpc/xpc.v $l2/xpc_l2.v $out/xpc_pair.v"
            spefs="u_xpc=$xpc/xpc.spef u_xpc_l2=$l2/xpc_l2.spef"
            [ "$parasitics" = stitched ] && spefs="$spefs $out/xpc_pair.spef" ;;
        *) echo "flat_timing: session $* is not known"; return ;;
    esac
    local name=${top}_${mode}_${corner}_${drive}_$parasitics
    if env TOP=$top MODE=$mode CORNER=$corner CLOCK_DRIVE=$drive PARASITICS=$parasitics \
        NETLISTS="$netlists" SPEFS="$spefs" OUT="$out/rows/$name.tsv" \
        sta -no_splash -exit flow/handoff/flat_timing.tcl > "$out/logs/$name.log" 2>&1 \
        && [ -s "$out/rows/$name.tsv" ]; then
        grep '^flat_timing:' "$out/logs/$name.log"
    else
        echo "flat_timing: session $name FAILED, log in $out/logs/$name.log"
        tail -n 5 "$out/logs/$name.log"
    fi
}
export -f session
export xpc l2 out
xargs -P "$jobs" -L 1 bash -c 'session "$@"' _ < "$out/sessions.txt"
$python flow/handoff/flat_timing_table.py "$out/sessions.txt" "$out/rows" > "$out/flat_timing.txt"
status=$?
cat "$out/flat_timing.txt"
exit $status
