# ============================================================================
# eco_compare_fault.py  Lane skew report with one TX skew moved
# ============================================================================
"""Copies a lane skew report with the earliest TX data-to-tx_fclk skew
made 2 ps later, for the case of the ECO comparison."""

import re
import sys

source, target = sys.argv[1:3]
moved = 0
with open(source) as report, open(target, "w") as out:
    for line in report:
        match = re.match(r"^(\S+\s+TX\s+data-to-tx_fclk skew )(-?\d+\.\d+)( to .*)$", line.rstrip("\n"))
        if match:
            line = "%s%.1f%s\n" % (match.group(1), float(match.group(2)) + 2.0, match.group(3))
            moved += 1
        out.write(line)
if moved != 1:
    sys.exit(f"eco_compare_fault: {moved} TX skew lines in {source}, where one was due")
