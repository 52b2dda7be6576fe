#!/usr/bin/env bash
# Negative test of scripts/scan_shift.sh, from the repository root
#   DB=build/flow/3_place_repair.odb tests/run_scan_shift_broken.sh
#
# Reconnects the SI pin of chain 3's second flop to the net that feeds the
# first, so that the netlist's chain 3 skips a flop, and simulates that copy
# against the database's chains. Passes only if the check fails on chain 3
# alone.
set -euo pipefail

cd "$(dirname "$0")/.."
db=${DB:-build/flow/6_final.odb}
work=build/scan_shift_broken
chain=3
mkdir -p "$work"

DB=$db NETLIST=$work/clean.v CHAINS=$work/clean_chains.txt \
  openroad -no_init -no_splash -exit -threads 4 scripts/scan_netlist.tcl > "$work/clean.log" 2>&1

python3 - "$work" "$chain" <<'EOF'
import re, sys
work, chain = sys.argv[1], sys.argv[2]
chains = open(f"{work}/clean_chains.txt").read()
first = re.search(rf"^chain {chain} .* first \{{(.*)\}} last", chains, re.M)[1].replace("\\", "")
text = open(f"{work}/clean.v").read()
flops = {m[1]: m for m in re.finditer(r"SDFH\w+ \\?(\S+) +\(([^;]*)\);", text)}
pins = lambda m: dict(re.findall(r"\.(\w+)\(([^()]*)\)", m[2]))
si, qn = pins(flops[first])["SI"], pins(flops[first])["QN"]
second = [m for m in flops.values() if pins(m)["SI"] == qn]
assert len(second) == 1, "the first flop's QN feeds no single SI pin directly"
m = second[0]
broken = m[0].replace(f".SI({qn})", f".SI({si})")
open(f"{work}/broken.v", "w").write(text[:m.start()] + broken + text[m.end():])
print(f"broken: SI of {m[1]} moved from {qn.strip()} (QN of {first}) to {si.strip()}")
EOF

status=0
DB=$db WORK=$work NETLIST=$work/broken.v scripts/scan_shift.sh | tee "$work/check.log" || status=$?
failing=$(grep -E "^chain [0-9]+ .* FAIL$" "$work/check.log" | cut -d' ' -f2 | tr '\n' ' ')
if [ "$status" -ne 0 ] && [ "$failing" = "$chain " ] && grep -q "^scan_shift: FAIL (chains: $chain)$" "$work/check.log"; then
  echo "run_scan_shift_broken: PASS (the check fails on chain $chain alone)"
else
  echo "run_scan_shift_broken: FAIL (exit $status, failing chains: ${failing:-none})"
  exit 1
fi
