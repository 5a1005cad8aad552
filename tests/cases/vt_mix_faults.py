#!/usr/bin/env python3
# ============================================================================
# vt_mix_faults.py  Lane netlist with every logic cell on SLVT
# ============================================================================

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

with open(args.input) as source:
    text = source.read()

# Fill, decap and tap cells keep their Vt, so only the logic count moves
logic_cell = re.compile(r"^(\s*(?!FILLER|DECAP|TAPCELL)\w+_ASAP7_75t_)(?:L|R)(?=\s)", re.M)
text, count = logic_cell.subn(r"\1SL", text)
if count == 0:
    raise SystemExit("vt mix case: no LVT or RVT logic cell in the netlist")

with open(args.output, "w") as output:
    output.write(text)
print(f"vt mix case: {count} logic cells moved to SLVT")
