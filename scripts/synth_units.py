#!/usr/bin/env python3
"""Cells and area by unit from a Yosys synthesis report (1_synth_stat.txt).

Each kept module's own cells go to the unit that holds it: the first level of
its instance path below the top (u_engine, g_lane[1], ...). Units under the
keep size were flattened into the top and count there.
"""

import re
import sys

stat = open(sys.argv[1]).read()
units = {}
sections = re.split(r'^=== (.+) ===$', stat, flags=re.M)
for name, body in zip(sections[1::2], sections[2::2]):
    if name == 'design hierarchy':
        continue
    found = re.search(r'^\s+(\d+)\s+([0-9.E+]+) cells$', body, flags=re.M)
    if not found:
        sys.exit('no cell count in the section of %s' % name)
    path = name.split('$xpc.', 1)[1] if '$xpc.' in name else ''
    unit = path.split('.', 1)[0] if path else 'xpc (top and flattened units)'
    cells, area = units.get(unit, (0, 0.0))
    units[unit] = (cells + int(found.group(1)), area + float(found.group(2)))

total = re.search(r"Chip area for top module '\\xpc': ([0-9.]+)", stat)
if not total:
    sys.exit('no chip area for the top')
print('%-32s %8s %10s' % ('unit', 'cells', 'area um2'))
for unit in sorted(units, key=lambda u: -units[u][0]):
    print('%-32s %8d %10.1f' % (unit, *units[unit]))
print('%-32s %8d %10.1f' % ('total', sum(c for c, _ in units.values()), float(total.group(1))))
