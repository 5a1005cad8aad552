# ============================================================================
# eco_arcs_fault.py  Lane timing view with one clock-to-output value moved
# ============================================================================
"""Copies a lane Liberty view with the first cell_rise value of the first
timing group of stop_fail made 2 ps later, for the case of the ECO arc
comparison."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
pin = re.search(r'pin\("stop_fail"\) \{', text)
if not pin:
    sys.exit(f"eco_arcs_fault: no pin stop_fail in {source}")
table = re.compile(r'(cell_rise\([^)]*\) \{\s*values\(")(-?\d+(?:\.\d+)?)')
match = table.search(text, pin.end())
if not match:
    sys.exit(f"eco_arcs_fault: no cell_rise table after stop_fail in {source}")
moved = "%g" % (float(match.group(2)) + 2.0)
with open(target, "w") as out:
    out.write(text[:match.start(2)] + moved + text[match.end(2):])
