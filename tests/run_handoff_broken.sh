#!/usr/bin/env bash
# Negative runs of the handoff read-backs, from the repository root
#   HANDOFF=build/handoff HANDOFF_FROM=build/flow [BROKEN=build/handoff_broken] tests/run_handoff_broken.sh
#
# Each case copies a finished handoff, breaks one view and runs that view's
# read-back through make. It passes only if the read-back fails, names the
# planted fault and does not stop on an error of its own.
set -uo pipefail

cd "$(dirname "$0")/.."
good=${HANDOFF:-build/handoff}
from=${HANDOFF_FROM:-build/flow}
work=${BROKEN:-build/handoff_broken}
rm -rf "$work"
mkdir -p "$work"
if [ ! -f "$good/SHA256SUMS" ] || [ ! -f "$good/work/reference_func_SS.tsv" ]; then
    echo "run_handoff_broken: no finished handoff in $good"
    exit 1
fi

# A copy of the handoff: the views linked, the small working files copied
copy() {
    local dir=$work/$1
    mkdir -p "$dir/work"
    for file in "$good"/xpc*; do ln -s "$(realpath "$file")" "$dir/"; done
    cp "$good"/work/*.txt "$good"/work/*.tsv "$good"/work/*.sdc "$dir/work/"
    echo "$dir"
}

# Replaces a linked view by a broken copy: break DIR FILE PYTHON
# PYTHON reads the text from stdin and writes the broken text to stdout.
break_view() {
    local dir=$1 file=$2 script=$3
    rm "$dir/$file"
    python3 -c "$script" < "$good/$file" > "$dir/$file"
    if cmp -s "$good/$file" "$dir/$file"; then
        echo "run_handoff_broken: $file did not change"
        exit 1
    fi
}

failures=()
# expect CASE TARGET LOG PATTERN [MAKE ARGS]: the target fails, its log has
# the pattern and the check's verdict, and no Tcl or Python error.
expect() {
    local name=$1 target=$2 log=$3 pattern=$4
    shift 4
    local dir=$work/$name status=0
    make --no-print-directory "$target" HANDOFF="$dir" HANDOFF_FROM="$from" "$@" \
        > "$work/$name.out" 2>&1 || status=$?
    log=$dir/logs/$log.log
    if [ "$status" -ne 0 ] && [ -f "$log" ] && grep -q -E "$pattern" "$log" \
        && grep -q -E "^check_[a-z]+: FAIL" "$log" && ! grep -q -E "^(Error|Traceback)" "$log"; then
        echo "$name: the read-back fails as planted: $(grep -m1 -E "$pattern" "$log")"
    else
        echo "$name: NOT as planted (make exit $status), see $work/$name.out and $log"
        failures+=("$name")
    fi
}

# GDS: one byte of the library's date changed, so it is no longer the file
# that sign-off judged
dir=$(copy gds)
rm "$dir/xpc.gds"
cp "$good/xpc.gds" "$dir/xpc.gds"
printf '\x07' | dd of="$dir/xpc.gds" bs=1 seek=13 conv=notrunc status=none
expect gds handoff-check-gds check_gds "^FAIL: .*xpc.gds differs from"

# LEF: the pin smp_valid left out
dir=$(copy lef)
break_view "$dir" xpc.lef '
import re, sys
text = sys.stdin.read()
sys.stdout.write(re.sub(r"  PIN smp_valid\n.*?  END smp_valid\n", "", text, flags=re.S))'
expect lef handoff-check-lef check_lef "^FAIL: pins of the DEF missing from the abstract: smp_valid$"

# Liberty: the SS setup values of the input with the least setup slack 30 ps
# larger
port=$(awk '$1 == "input" && $2 == "max" { gsub(/[{}]/, "", $3); print $5, $3 }' "$good/work/reference_func_SS.tsv" \
    | sort -g | awk 'NR == 1 { print $2 }')
dir=$(copy lib)
break_view "$dir" xpc_func_SS.lib "
import re, sys
text = sys.stdin.read()
start = text.index('pin(\"$port\")')
end = text.index('pin(', start + 1)
block = re.sub(r'(timing_type : setup_rising;.*?)(?=timing\(\)|\Z)',
    lambda m: re.sub(r'values\(\"(-?[0-9.]+)\"\)', lambda v: 'values(\"%.5f\")' % (float(v[1]) + 30), m[1]),
    text[start:end], flags=re.S)
sys.stdout.write(text[:start] + block + text[end:])"
expect lib handoff-check-lib check_lib_func_SS "^FAIL: input max ${port//[/\\[}: model" \
    HANDOFF_CORNERS=SS HANDOFF_MODES=func

# Liberty: both models of SS as write_timing_model gives them, without the
# derates; the second one only renamed
dir=$(copy lib_nominal)
rm "$dir/xpc_func_SS.lib" "$dir/xpc_func_SS_min.lib"
cp "$good/work/xpc_func_SS.lib" "$dir/xpc_func_SS.lib"
sed '0,/^library (xpc_func_SS)/s//library (xpc_func_SS_min)/' "$good/work/xpc_func_SS.lib" > "$dir/xpc_func_SS_min.lib"
expect lib_nominal handoff-check-lib check_lib_func_SS "^FAIL: input max \S+: model .* flat with derates" \
    HANDOFF_CORNERS=SS HANDOFF_MODES=func

# SDC: a port name that matches nothing
dir=$(copy sdc_name)
break_view "$dir" xpc_func_SS.sdc '
import sys
sys.stdout.write(sys.stdin.read().replace("[get_ports smp_ready]", "[get_ports smp_redy]"))'
expect sdc_name handoff-check-sdc check_sdc_func_SS "^FAIL: get_ports smp_redy matches nothing" \
    HANDOFF_CORNERS=SS HANDOFF_MODES=func

# SDC: the loopback input budget 10 ps short of the flow's
dir=$(copy sdc_budget)
break_view "$dir" xpc_func_SS.sdc '
import re, sys
text = sys.stdin.read()
line = re.search(r"^set_input_delay -clock clk -max (\S+) \[get_ports \{lpb_bin.*$", text, re.M)
sys.stdout.write(text[:line.start(1)] + "%.3f" % (float(line[1]) - 10) + text[line.end(1):])'
expect sdc_budget handoff-check-sdc check_sdc_func_SS "^FAIL: only in the flow.s SDC: set_input_delay .* -max .*lpb_bin" \
    HANDOFF_CORNERS=SS HANDOFF_MODES=func

# SPEF: the parasitics of the net smp_valid left out
dir=$(copy spef)
break_view "$dir" xpc.spef '
import re, sys
text = sys.stdin.read()
index = re.search(r"^(\*\d+) smp_valid$", text, re.M)[1]
start = text.index("*D_NET %s " % index)
end = text.index("*END\n", start) + len("*END\n")
sys.stdout.write(text[:start] + text[end:])'
expect spef handoff-check-spef check_spef "^FAIL: not annotated: smp_valid"

# Netlist with supplies: one decap cut off from VSS
dir=$(copy netlist)
break_view "$dir" xpc.pg.v '
import re, sys
text = sys.stdin.read()
place = re.search(r"^ DECAP\S+ (\S+) \(\.VDD\(VDD\),\n    \.VSS\(VSS\)\);", text, re.M)
sys.stdout.write(text[:place.start()] + place[0].replace(",\n    .VSS(VSS)", "") + text[place.end():])'
expect netlist handoff-check-netlist check_netlist "^FAIL: \S+ \(DECAP\S+\) is not tied to VDD and VSS$"

if [ ${#failures[@]} -ne 0 ]; then
    echo "run_handoff_broken: FAIL (${failures[*]})"
    exit 1
fi
echo "run_handoff_broken: PASS (each read-back fails on its broken view)"
