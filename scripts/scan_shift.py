#!/usr/bin/env python3
"""Cell models and verdict of the scan shift simulation (scripts/scan_shift.sh).

  scan_shift.py cells NETLIST LIBDIR WORK   -> WORK/cells.v, WORK/stage_inversion.txt
  scan_shift.py judge CHAINS STAGE_INVERSION TRACE

cells: models for every master the netlist uses. Yosys builds the
combinational cells and plain flops from the Liberty functions. The scan flops
(SDFH*) and clock gates (ICG*) are written here from their own Liberty groups:
the flop's ff next_state and output function, the gate's statetable, which must
be the positive-edge precontrol latch. Each scan flop's shift function (SE = 1)
must not depend on D and must be SI or !SI at the output; whether it inverts
goes to stage_inversion.txt, from which the expected polarity of a chain
follows. Macros take the project's models in tb/macros/.

judge: holds every scan_out stream to its scan_in stream delayed by the
chain's length from the database walk and inverted by its stage and inverter
count. Exits 1 on any failing chain, structural error or unreadable input.
"""
import gzip
import re
import subprocess
import sys
from pathlib import Path

KINDS = ("AO", "INVBUF", "OA", "SIMPLE")
VTS = ("LVT", "SLVT")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
ICG_TABLE = "L L L : - : L , L L H : - : H , L H L : - : H , L H H : - : H , H - - : - : N"


def fail(text):
    print(f"scan_shift: {text}")
    sys.exit(1)


# Liberty Boolean expressions: ' and ! (not), ^, * & or juxtaposition (and),
# + | (or), from high to low precedence. Parsed to a tree.
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'^*&+|()]|\S", text)
    pos = 0

    def peek():
        return tokens[pos] if pos < len(tokens) else None

    def take():
        nonlocal pos
        pos += 1
        return tokens[pos - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(text)
        elif re.fullmatch(r"[A-Za-z_]\w*|[01]", token or ""):
            node = ("var", token)
        else:
            raise ValueError(text)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def xor():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = xor()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, xor())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if pos != len(tokens):
        raise ValueError(text)
    return tree


def to_verilog(node):
    if node[0] == "var":
        return {"0": "1'b0", "1": "1'b1"}.get(node[1], node[1])
    if node[0] == "not":
        return f"~{to_verilog(node[1])}"
    op = {"and": "&", "or": "|", "xor": "^"}[node[0]]
    return f"({to_verilog(node[1])} {op} {to_verilog(node[2])})"


def evaluate(node, values):
    if node[0] == "var":
        return int(node[1]) if node[1] in "01" else values[node[1]]
    if node[0] == "not":
        return 1 - evaluate(node[1], values)
    a, b = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": a & b, "or": a | b, "xor": a ^ b}[node[0]]


def cell_text(lib, name):
    start = lib.find(f"cell ({name})")
    if start < 0:
        return None
    end = lib.find("\n  cell (", start + 1)
    return lib[start:end if end > 0 else len(lib)]


def pin_function(cell, pin):
    match = re.search(r"pin \(" + pin + r"\)\s*\{([^{}]*)", cell)
    found = match and re.search(r'\bfunction : "([^"]*)"', match.group(1))
    return found.group(1) if found else None


def scan_flop_model(name, cell):
    ff = re.search(r"ff \((\w+),\s*(\w+)\)\s*\{([^{}]*)\}", cell)
    if not ff:
        fail(f"{name}: no ff group in the Liberty")
    state, state_n, body = ff.groups()
    clocked = re.search(r'clocked_on : "([^"]*)"', body)
    nxt = re.search(r'next_state : "([^"]*)"', body)
    if not clocked or not nxt or not re.fullmatch(r"\w+", clocked.group(1)):
        fail(f"{name}: ff group without a plain clocked_on and next_state")
    output = pin_function(cell, "QN")
    if output not in (state, state_n):
        fail(f"{name}: QN function {output!r} is neither {state} nor {state_n}")
    tree = parse_function(nxt.group(1))
    # Shift: SE = 1, for both D
    shift = {(d, si): evaluate(tree, {"D": d, "SI": si, "SE": 1}) for d in (0, 1) for si in (0, 1)}
    if shift[(0, 0)] != shift[(1, 0)] or shift[(0, 1)] != shift[(1, 1)] or shift[(0, 0)] == shift[(0, 1)]:
        fail(f"{name}: with SE = 1 the next state {nxt.group(1)!r} is not SI or !SI alone")
    inverts = int(shift[(0, 0)] == 1) ^ int(output == state_n)
    model = (
        f"// {name}: {state} <= {nxt.group(1)} at {clocked.group(1)} rising, QN = {output}\n"
        f"module {name}(input CLK, input D, input SE, input SI, output QN);\n"
        f"  reg {state};\n"
        f"  always @(posedge {clocked.group(1)}) {state} <= {to_verilog(tree)};\n"
        f"  assign QN = {'~' if output == state_n else ''}{state};\n"
        f"endmodule\n"
    )
    return model, inverts


def clock_gate_model(name, cell):
    table = re.search(r'statetable \("CLK ENA SE", "(\w+)"\)\s*\{\s*\\?\s*table : "([^"]*)"', cell)
    if "latch_posedge_precontrol" not in cell or not table:
        fail(f"{name}: not a positive-edge precontrol clock gate")
    state, rows = table.groups()
    rows = " ".join(rows.replace("\\", " ").replace(",", " , ").split())
    if rows != ICG_TABLE:
        fail(f"{name}: statetable {rows!r} is not the expected latch")
    gclk = re.search(r"pin \(GCLK\)\s*\{([^{}]*)", cell)
    if not gclk or f'state_function : "CLK & {state}"' not in gclk.group(1):
        fail(f"{name}: GCLK is not CLK & {state}")
    return (
        f"// {name}: {state} latches ENA | SE while CLK is low, GCLK = CLK & {state}\n"
        f"module {name}(input CLK, input ENA, input SE, output GCLK);\n"
        f"  reg {state};\n"
        f"  always_latch if (!CLK) {state} = ENA | SE;\n"
        f"  assign GCLK = CLK & {state};\n"
        f"endmodule\n"
    )


def modules(text):
    return {m.group(1): m.group(0) for m in re.finditer(r"^module (\w+)\(.*?^endmodule\n", text, re.M | re.S)}


def cells(netlist, lib_dir, work):
    lib_dir, work = Path(lib_dir), Path(work)
    body = Path(netlist).read_text()
    used = set(re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_]\w*)\s*\(", body, re.M)) - KEYWORDS
    used.discard("xpc")
    if not used:
        fail(f"no cell instances found in {netlist}")

    libs = [next(lib_dir.glob(f"asap7sc7p5t_{kind}_{vt}_TT_nldm_*.lib.gz")) for kind in KINDS for vt in VTS]
    seq = [lib_dir / f"asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib" for vt in VTS]
    script = [f"read_liberty {lib}" for lib in libs]
    script += [f"read_liberty -ignore_miss_func {lib}" for lib in seq]
    script.append(f"write_verilog -noattr {work / 'yosys_cells.v'}")
    (work / "cells.ys").write_text("\n".join(script) + "\n")
    run = subprocess.run(["yosys", "-q", "-l", str(work / "yosys.log"), str(work / "cells.ys")],
                         stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if run.returncode:
        fail(f"yosys failed, see {work / 'yosys.log'}")
    generated = modules((work / "yosys_cells.v").read_text())

    seq_text = "".join(path.read_text() for path in seq)
    macro_dir = Path("tb/macros")
    out = ["// Cell models for the scan shift simulation, by scripts/scan_shift.py\n"]
    inversion = {}
    missing = []
    for name in sorted(used):
        if name.startswith("SDFH"):
            cell = cell_text(seq_text, name)
            if cell is None:
                missing.append(name)
                continue
            model, inversion[name] = scan_flop_model(name, cell)
            out.append(model)
        elif name.startswith("ICG"):
            cell = cell_text(seq_text, name)
            if cell is None:
                missing.append(name)
                continue
            out.append(clock_gate_model(name, cell))
        elif (macro_dir / f"{name}.v").exists():
            out.append((macro_dir / f"{name}.v").read_text())
        elif name in generated:
            out.append(generated[name])
        else:
            missing.append(name)
    if missing:
        fail(f"no model for {' '.join(missing)}")
    if not inversion:
        fail("the netlist has no scan flop")
    (work / "cells.v").write_text("\n".join(out))
    (work / "stage_inversion.txt").write_text("".join(f"{k} {v}\n" for k, v in sorted(inversion.items())))
    print(f"scan_shift: {len(used)} cell types modelled, scan flops "
          + ", ".join(f"{k} {'inverts' if v else 'keeps'}" for k, v in sorted(inversion.items())))


def judge(chains_path, inversion_path, trace_path):
    inversions = {}
    for line in Path(inversion_path).read_text().splitlines():
        name, value = line.split()
        inversions[name] = int(value)
    if len(set(inversions.values())) != 1:
        fail(f"scan flops differ in inversion: {inversions}")
    stage = next(iter(inversions.values()))

    expected, errors, flops = {}, [], None
    for line in Path(chains_path).read_text().splitlines():
        if m := re.fullmatch(r"chain (\d+) length (\d+) inverters (\d+) clock (\w+) first .* last .*", line):
            expected[int(m[1])] = (int(m[2]), int(m[3]), m[4])
        elif m := re.fullmatch(r"flops (\d+) clk (\d+) aclk (\d+) sync (\d+)", line):
            flops = tuple(int(x) for x in m.groups())
        elif line.startswith("error "):
            errors.append(line[6:])
        else:
            fail(f"unparsed line in {chains_path}: {line!r}")
    if sorted(expected) != list(range(8)) or flops is None:
        fail(f"{chains_path} lacks chains or the flop count")

    lines = Path(trace_path).read_text().splitlines()
    head = re.fullmatch(r"scan_shift_tb cycles (\d+)", lines[0]) if lines else None
    if not head or lines[-1] != "scan_shift_tb done" or len(lines) != int(head[1]) + 2:
        fail(f"{trace_path} is incomplete")
    sin, sout = [], []
    for k, line in enumerate(lines[1:-1]):
        m = re.fullmatch(r"(\d+) ([0-9a-f]{2}) ([0-9a-f]{2})", line)
        if not m or int(m[1]) != k:
            fail(f"unparsed trace line {line!r}")
        sin.append(int(m[2], 16))
        sout.append(int(m[3], 16))
    cycles = len(sin)

    total, clk_flops, aclk_flops, sync = flops
    print(f"scan flops {total}: clk {clk_flops}, aclk {aclk_flops}; {sync} synchronizer flops outside the chains")
    print(f"scan flop shift stage {'inverts' if stage else 'keeps'} SI (Liberty); {cycles} cycles simulated")
    if sum(expected[i][0] for i in range(7)) != clk_flops or expected[7][0] != aclk_flops:
        errors.append(f"chain lengths {sum(expected[i][0] for i in range(7))} (0 to 6) and {expected[7][0]} (7) "
                      f"differ from the clk and aclk flop counts {clk_flops} and {aclk_flops}")
    if clk_flops + aclk_flops != total:
        errors.append(f"clk and aclk flops add up to {clk_flops + aclk_flops}, not {total}")

    failed = []
    for chain in range(8):
        length, inverters, clock = expected[chain]
        polarity = (length * stage + inverters) % 2
        s = [(v >> chain) & 1 for v in sin]
        o = [(v >> chain) & 1 for v in sout]
        # Observed delay and polarity: the ones that explain the whole trace
        observed = [(d, p) for d in range(1, cycles - 64) for p in (0, 1)
                    if all(o[t] == s[t - d] ^ p for t in range(d, cycles))]
        structure = [e for e in errors if e.startswith(f"chain {chain}:")]
        mismatches = 0
        first = None
        compared = cycles - length
        if length >= 1 and compared >= length:
            for t in range(length, cycles):
                if o[t] != s[t - length] ^ polarity:
                    mismatches += 1
                    first = t if first is None else first
        ok = not structure and length >= 1 and compared >= length and mismatches == 0
        seen = ", ".join(f"length {d} polarity {p}" for d, p in observed) or "no length and polarity fit"
        print(f"chain {chain} ({clock}): expected length {length} polarity {polarity} "
              f"({length} stages, {inverters} inverters); simulated {seen}; "
              f"{compared} cycles compared, {mismatches} mismatches"
              + (f" from cycle {first}" if first is not None else "") + (" PASS" if ok else " FAIL"))
        for e in structure:
            print(f"  {e}")
        if not ok:
            failed.append(chain)
    for e in errors:
        if not re.match(r"chain \d+:", e):
            print(f"error: {e}")
    if failed or any(not re.match(r"chain \d+:", e) for e in errors):
        print(f"scan_shift: FAIL (chains: {' '.join(map(str, failed)) or 'none'})")
        sys.exit(1)
    print("scan_shift: PASS (8 chains)")


if __name__ == "__main__":
    if len(sys.argv) == 5 and sys.argv[1] == "cells":
        cells(*sys.argv[2:])
    elif len(sys.argv) == 5 and sys.argv[1] == "judge":
        judge(*sys.argv[2:])
    else:
        fail(__doc__.strip().splitlines()[2])
