#!/usr/bin/env bash
# Runs one flow stage unless its output exists and the sha256 of its inputs,
# its command and the tool versions equals the stamp kept beside the output.
# Dates are never looked at, and the checkout's own path is left out of the
# command, so a fresh clone elsewhere reuses what it can.
#
#   flow/run_stage.sh NAME OUTPUT INPUT... -- COMMAND...

set -euo pipefail

name=$1
output=$2
shift 2
inputs=()
while [ "$#" -gt 0 ] && [ "$1" != "--" ]; do
    inputs+=("$1")
    shift
done
if [ "$#" -eq 0 ]; then
    echo "run_stage.sh: no command for stage $name" >&2
    exit 2
fi
shift

for input in "${inputs[@]}"; do
    if [ ! -f "$input" ]; then
        echo "stage $name: input $input is missing" >&2
        exit 1
    fi
done

digest=$( {
    printf '%s\n' "${*//$PWD/.}"
    sha256sum "${inputs[@]}"
    openroad -version 2>/dev/null
    yosys -V
} | sha256sum | cut -d' ' -f1)

stamp=$output.sha256
if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    echo "stage $name: inputs unchanged, keeping $output"
    exit 0
fi

log_dir=$(dirname "$output")/logs
mkdir -p "$log_dir"
log=$log_dir/$name.log
rm -f "$stamp"
echo "stage $name: running, log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
    tail -n 30 "$log" >&2
    echo "stage $name: failed after $(( $(date +%s) - start )) s" >&2
    exit 1
fi
seconds=$(( $(date +%s) - start ))
if [ ! -f "$output" ]; then
    echo "stage $name: finished without writing $output" >&2
    exit 1
fi
echo "$digest" > "$stamp"
echo "$name $seconds" >> "$log_dir/runtimes.txt"
echo "stage $name: done in $seconds s"
