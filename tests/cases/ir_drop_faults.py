#!/usr/bin/env python3
# ============================================================================
# ir_drop_faults.py  Sign-off reports with a drop over and one missing
# ============================================================================

import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("--output", required=True, help="folder for lane.json and top.json")
args = parser.parse_args()


def report(design, items):
    return {"name": f"{design}-case", "top": design, "verdict": "PASS",
            "checks": {"ir": {"status": "pass", "items": items}}}


# The lane is inside its share. The top's VDD drop takes the sum to 3.2 %,
# and its VSS figure is left out.
lane = report("pce_lane", [
    {"name": "drop/VDD", "status": "pass", "text": "0.62 % (at most 1), 4.34 mV at a (1, 1)"},
    {"name": "drop/VSS", "status": "pass", "text": "0.65 % (at most 1), 4.55 mV at b (2, 2)"},
])
top = report("pce_top", [
    {"name": "drop/VDD", "status": "pass", "text": "2.6 % (at most 3), 18.2 mV at c (3, 3)"},
])

os.makedirs(args.output, exist_ok=True)
for name, content in (("lane.json", lane), ("top.json", top)):
    with open(os.path.join(args.output, name), "w") as output:
        json.dump(content, output, indent=1)
