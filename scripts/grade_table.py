#!/usr/bin/env python3
"""README table of both grades side by side, from the figure files of their runs."""

import argparse
import sys

GRADES = ("xpc", "xpc_l2")


class TableError(Exception):
    pass


def read_figures(path):
    figures = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise TableError(f"{path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line or line.startswith("#"):
            continue
        key, tab, value = line.partition("\t")
        if not tab or not key or not value:
            raise TableError(f"{path}:{number}: not a key<TAB>value line: {line!r}")
        if key in figures:
            raise TableError(f"{path}:{number}: {key} is given twice")
        figures[key] = value
    return figures


def number(text):
    """Thousands separators for whole numbers, as in the rest of the README."""
    return f"{int(text):,}" if text.lstrip("-").isdigit() else text


def area(size):
    width, _x, height = size.split()
    return f"{float(width) * float(height):,.1f}"


def failed_checks(figures):
    failed = sorted(key.split(".", 1)[1] + ("" if value == "fail" else f" ({value})")
                    for key, value in figures.items()
                    if key.startswith("check.") and value not in ("pass", "n/a"))
    return f", failed: {', '.join(failed)}" if failed else ""


# Rows: label, then a function of one grade's figures
ROWS = (
    ("Run", lambda f: f"`{f['run']}`"),
    ("Matrix lanes", lambda f: f["design.lanes"]),
    ("Frame, channel rate", lambda f: f"{number(f['bench.frame_cycles'])} cycles, "
                                      f"{f['bench.channel_rate_msps']} MS/s"),
    ("Cells, synthesized", lambda f: number(f["cells.synthesized"])),
    ("Cells, placed (without taps and fill)", lambda f: number(f["cells.placed"])),
    ("Hold buffers", lambda f: f"{number(f['cells.hold_buffers'])} "
                               f"({f['cells.hold_buffers_pct']}% of placed cells)"),
    ("Die", lambda f: f"{f['die.size_um']} um, {area(f['die.size_um'])} um2"),
    ("Core", lambda f: f"{f['core.size_um']} um, {number(f['core.area_um2'])} um2"),
    ("Utilization, routed", lambda f: f"{f['utilization_pct']}%"),
    ("Setup WNS at SS", lambda f: f"{f['timing.func.SS.setup_ps']} ps `func`, "
                                  f"{f['timing.shift.SS.setup_ps']} ps `shift`"),
    ("Hold WNS at FF", lambda f: f"{f['timing.func.FF.hold_ps']} ps `func`, "
                                 f"{f['timing.shift.FF.hold_ps']} ps `shift`"),
    ("Clock skew", lambda f: f"{f['clock.skew_ps']} ps"),
    ("Clock-pin slew at TT", lambda f: f"{f['clock.slew.func.TT_ps']} ps "
                                       f"(at most {f['clock.slew.limit_ps']})"),
    ("Power at TT on the workload", lambda f: f"{f['power.total_mw']} mW, "
                                              f"{f['power.leakage_mw']} mW leakage"),
    ("IR drop", lambda f: f"{f['ir.VDD.drop_pct']}% VDD, {f['ir.VSS.drop_pct']}% VSS "
                          f"(at most {f['ir.VDD.limit_pct']}%)"),
    ("SLVT share", lambda f: f"{f['cells.slvt_pct']}% (at most 32%)"),
    ("Sign-off of the run", lambda f: f"`SIGNOFF {f['signoff.verdict']}`"
                                      + (" with `--release`" if f["signoff.release"] == "yes" else "")
                                      + failed_checks(f)),
)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for grade in GRADES:
        parser.add_argument(grade, help=f"figures of the {grade} run, "
                                        f"from scripts/integration_figures.py")
    args = parser.parse_args()
    try:
        columns = []
        for grade in GRADES:
            path = getattr(args, grade)
            figures = read_figures(path)
            if grade == "xpc":
                figures.setdefault("design.lanes", "1")
            if figures.get("grade", "xpc") != grade:
                raise TableError(f"{path}: figures of {figures.get('grade')}, not {grade}")
            try:
                columns.append([cell(figures) for _label, cell in ROWS])
            except KeyError as error:
                raise TableError(f"{path}: no figure {error}")
    except TableError as error:
        print(f"grade_table: {error}", file=sys.stderr)
        return 1
    print("| | `xpc` | `xpc_l2` |")
    print("|---|---|---|")
    for index, (label, _cell) in enumerate(ROWS):
        print(f"| {label} | {columns[0][index]} | {columns[1][index]} |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
