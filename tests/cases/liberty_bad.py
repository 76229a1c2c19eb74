#!/usr/bin/env python3
"""Copy a Liberty view with the first setup arc of act_valid 8 ps later.

Usage: liberty_bad.py VIEW_LIB BAD_LIB

check_liberty must fail on the copy, since the arc then stands 8 ps from
the block's own timing against a limit of 5 ps.
"""

import re
import sys

view, bad = sys.argv[1:]
with open(view) as file:
    lines = file.readlines()

pin = None
setup = False
moved = None
for number, line in enumerate(lines):
    match = re.search(r'pin\("([^"]+)"\)', line)
    if match:
        pin = match.group(1)
        setup = False
    if pin == "act_valid" and "timing_type : setup_rising;" in line:
        setup = True
    match = re.search(r'values\("([-0-9.]+)"\);', line)
    if setup and match and moved is None:
        value = float(match.group(1)) + 8.0
        lines[number] = line.replace(match.group(1), f"{value:.5f}")
        moved = (number + 1, match.group(1), value)

if moved is None:
    sys.exit("liberty_bad: no setup arc of act_valid found")
with open(bad, "w") as file:
    file.writelines(lines)
print(f"liberty_bad: line {moved[0]}, setup arc of act_valid moved from {moved[1]} to {moved[2]:.5f} ps")
