#!/usr/bin/env python3
"""Prints the lane count that a design description builds, or with --defines its defines as -D options."""

import json
import sys

args = sys.argv[1:]
as_defines = args[:1] == ['--defines']
design = json.load(open(args[-1]))
defines = design.get('defines') or []

if as_defines:
    print(' '.join('-D' + define for define in defines))
    sys.exit(0)

lanes = 1
for define in defines:
    name, _, value = define.partition('=')
    if name == 'XPC_LANES':
        lanes = int(value)
if lanes not in (1, 2):
    sys.exit('%s: XPC_LANES is %d, the top takes 1 or 2' % (args[-1], lanes))
print(lanes)
