#!/usr/bin/env python3
"""Judges the sessions of flow/handoff/flat_timing.sh.

    flat_timing_table.py SESSIONS ROWS_FOLDER

SESSIONS lists one session a line (TOP MODE CORNER DRIVE PARASITICS); each
wrote ROWS_FOLDER/TOP_MODE_CORNER_DRIVE_PARASITICS.tsv with a row for each
macro that it timed (macro, top, mode, corner, drive, parasitics, hold
uncertainty, worst hold slack in ps, startpoint, endpoint). PARASITICS is
"own" for a macro alone, "stitched" for the pair with the top's parasitics
and "bare" for the pair without them.

The check fails if a session left no rows or a malformed one, if a macro
misses hold alone or in the stitched pair with the block's port driver on
its clock pins, if the stitched pair's slack differs from the macro's alone
by more than TOLERANCE ps, or if the stitched pair misses hold with a
clock-pin transition of at most LIMIT ps (the requirements' clock-pin slew
at the registers, taken here as what the chip's tree gives each macro pin).
Larger transitions and the bare reading are reported and not judged.
"""
import os
import sys

LIMIT = 60.0
TOLERANCE = 0.05
MACROS = ("xpc", "xpc_l2")


def read_rows(sessions_path, folder):
    rows = {}
    problems = []
    with open(sessions_path) as file:
        sessions = [line.split() for line in file if line.strip()]
    for top, mode, corner, drive, parasitics in sessions:
        path = os.path.join(folder, f"{top}_{mode}_{corner}_{drive}_{parasitics}.tsv")
        expected = MACROS if top == "xpc_pair" else (top,)
        if not os.path.exists(path):
            problems.append(f"session {top} {mode} {corner} {drive} {parasitics} wrote no rows")
            continue
        found = set()
        with open(path) as file:
            for line in file:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 10:
                    problems.append(f"{path}: unparsed line {line.strip()!r}")
                    continue
                macro, row_top, row_mode, row_corner, row_drive, row_parasitics, uncertainty, slack, start, end = fields
                if (row_top, row_mode, row_corner, row_drive, row_parasitics) != (top, mode, corner, drive, parasitics) \
                        or macro not in expected:
                    problems.append(f"{path}: row of another session: {line.strip()!r}")
                    continue
                try:
                    value = float(slack)
                    float(uncertainty)
                except ValueError:
                    problems.append(f"{path}: slack {slack!r} or uncertainty {uncertainty!r} is not a number")
                    continue
                found.add(macro)
                rows[(macro, parasitics, mode, corner, drive)] = (value, uncertainty, start, end)
        for macro in expected:
            if macro not in found:
                problems.append(f"session {top} {mode} {corner} {drive} {parasitics} has no row for {macro}")
    return sessions, rows, problems


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    sessions, rows, problems = read_rows(sys.argv[1], sys.argv[2])
    misses = []
    uncertainties = {value[1] for value in rows.values()}
    print(f"Worst hold slack (ps) inside each macro, hold uncertainty {', '.join(sorted(uncertainties)) or '?'} ps")
    print("Clock pins driven by the block's port driver (BUFx4); flat is the pair with the top's parasitics,")
    print("bare the pair without them (reported, not judged):")
    print(f"{'macro':8} {'mode':6} {'corner':6} {'alone':>8} {'flat':>8} {'flat-alone':>10} {'bare':>8}")
    for macro in MACROS:
        for mode in ("func", "shift"):
            for corner in ("SS", "TT", "FF"):
                alone = rows.get((macro, "own", mode, corner, "cell"))
                flat = rows.get((macro, "stitched", mode, corner, "cell"))
                bare = rows.get((macro, "bare", mode, corner, "cell"))
                if alone is None or flat is None:
                    continue
                difference = flat[0] - alone[0]
                bare_text = f"{bare[0]:+8.2f}" if bare else f"{'-':>8}"
                print(f"{macro:8} {mode:6} {corner:6} {alone[0]:+8.2f} {flat[0]:+8.2f} {difference:+10.2f} {bare_text}")
                for place, value in (("alone", alone), ("flat", flat)):
                    if value[0] < 0:
                        misses.append(f"{macro} {place} {mode} {corner}: {value[0]:+.2f} ps from {value[2]} to {value[3]}")
                if abs(difference) > TOLERANCE:
                    misses.append(f"{macro} {mode} {corner}: flat differs from alone by {difference:+.2f} ps")
    print(f"The pair at FF with a fixed clock-pin transition (judged up to {LIMIT:g} ps):")
    transitions = sorted({float(drive) for _, _, _, drive, _ in sessions if drive != "cell"})
    print(f"{'macro':8} {'mode':6} " + " ".join(f"{t:>7g}ps" for t in transitions))
    for macro in MACROS:
        for mode in ("func", "shift"):
            cells = []
            for transition in transitions:
                value = rows.get((macro, "stitched", mode, "FF", f"{transition:g}"))
                if value is None:
                    cells.append(f"{'-':>9}")
                    continue
                cells.append(f"{value[0]:+9.2f}")
                if value[0] < 0 and transition <= LIMIT:
                    misses.append(f"{macro} flat {mode} FF at {transition:g} ps: {value[0]:+.2f} ps from {value[2]} to {value[3]}")
            print(f"{macro:8} {mode:6} " + " ".join(cells))
    for macro in MACROS:
        value = rows.get((macro, "stitched", "func", "FF", "cell"))
        if value:
            print(f"{macro} worst flat path at FF in func: {value[2]} -> {value[3]}")
    for problem in problems:
        print(f"flat_timing: {problem}")
    for miss in misses:
        print(f"flat_timing: miss: {miss}")
    if problems or misses or not rows:
        print(f"flat_timing: FAIL ({len(problems)} problems, {len(misses)} misses)")
        sys.exit(1)
    print(f"flat_timing: PASS ({len(rows)} rows from {len(sessions)} sessions, no miss)")


if __name__ == "__main__":
    main()
