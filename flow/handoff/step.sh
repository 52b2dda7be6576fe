#!/usr/bin/env bash
# One step of make handoff, logged with its wall time
#   flow/handoff/step.sh HANDOFF NAME COMMAND...
# The output goes to HANDOFF/logs/NAME.log and the time to HANDOFF/times.txt.
# A check's own summary is shown; a failure shows the log's end.
set -uo pipefail

handoff=$1
name=$2
shift 2
mkdir -p "$handoff/logs"
log=$handoff/logs/$name.log

start=$(date +%s.%N)
"$@" > "$log" 2>&1
status=$?
seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')
verdict=$([ "$status" -eq 0 ] && echo ok || echo FAILED)
printf '%-18s %8s s  %s\n' "$name" "$seconds" "$verdict" >> "$handoff/times.txt"

if [ "$status" -ne 0 ]; then
    tail -n 30 "$log" >&2
    echo "handoff: $name FAILED (exit $status) after $seconds s, log in $log" >&2
    exit 1
fi
if [[ $name == check_* ]]; then
    grep -v -E '^\[(INFO|WARNING)' "$log"
fi
echo "handoff: $name done in $seconds s"
