#!/usr/bin/env python3
"""Sign-off figures of runs side by side, as a reStructuredText table.

    scripts/compare_runs.py LABEL=REPORT_JSON=HOLD_BUFFERS_LOG ...

REPORT_JSON is sign-off's report.json of a run, HOLD_BUFFERS_LOG the output of
scripts/report_hold_buffers.tcl on the same run's final database.
"""

import json
import re
import sys

ROWS = [
    ("Placed cells", "placed_cells", 1, "{:,.0f}"),
    ("Hold buffers", None, 1, "{:,.0f}"),
    ("Cell area (um2)", "cell_area_um2", 1, "{:,.0f}"),
    ("Utilization (%)", "utilisation_pct", 1, "{:.1f}"),
    ("Setup, func, SS (ps)", "setup_slack_func_SS_ns", 1000, "{:+.1f}"),
    ("Hold, func, FF (ps)", "hold_slack_func_FF_ns", 1000, "{:+.1f}"),
    ("Hold, shift, FF (ps)", "hold_slack_shift_FF_ns", 1000, "{:+.1f}"),
    ("Hold, func, TT (ps)", "hold_slack_func_TT_ns", 1000, "{:+.1f}"),
    ("Clock skew (ps)", "clock_skew_ns", 1000, "{:.1f}"),
    ("Clock-pin slew (ps)", "clock_slew_ps", 1, "{:.1f}"),
    ("Leakage power (mW)", "leakage_power_mw", 1, "{:.2f}"),
    ("Total power (mW)", "power_mw", 1, "{:.1f}"),
    ("IR drop (%)", "ir_drop_pct", 1, "{:.2f}"),
]


def hold_buffers(path):
    with open(path) as stream:
        found = re.findall(r"^hold buffers: (\d+)$", stream.read(), re.MULTILINE)
    if len(found) != 1:
        sys.exit(f"compare_runs.py: {path} does not give one hold-buffer count")
    return int(found[0])


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    runs = []
    for argument in sys.argv[1:]:
        parts = argument.split("=")
        if len(parts) != 3:
            sys.exit(f"compare_runs.py: expected LABEL=REPORT_JSON=HOLD_BUFFERS_LOG, not {argument}")
        label, report, log = parts
        with open(report) as stream:
            figures = json.load(stream)["figures"]
        runs.append((label, figures, hold_buffers(log)))

    cells = [[title] for title, *_ in ROWS]
    for label, figures, buffers in runs:
        for row, (title, key, scale, form) in zip(cells, ROWS):
            if key is None:
                value = buffers
            elif key not in figures or figures[key] is None:
                sys.exit(f"compare_runs.py: {label} has no figure {key}")
            else:
                value = figures[key] * scale
            row.append(form.format(value))
    header = ["Figure"] + [label for label, *_ in runs]
    widths = [max(len(line[i]) for line in cells + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)))
    print(rule)
    for line in cells:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)))
    print(rule)


if __name__ == "__main__":
    main()
