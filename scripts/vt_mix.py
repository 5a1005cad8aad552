#!/usr/bin/env python3
# ============================================================================
# vt_mix.py  SLVT share of the logic cells per level
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
PHYSICAL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SRAM_CELL = re.compile(r"^fakeram_\w+$")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def count_cells(module, macros):
    """Logic cells by Vt, physical-only cells, and cells of no known kind."""
    counts = {"LVT": 0, "RVT": 0, "SLVT": 0, "physical": 0}
    unknown = set()
    for cell, _ in module.instances.values():
        match = STANDARD_CELL.match(cell)
        if match and PHYSICAL_CELL.match(cell):
            counts["physical"] += 1
        elif match:
            counts[VT_NAMES[match.group(1)]] += 1
        elif cell not in macros and not SRAM_CELL.match(cell):
            unknown.add(cell)
    return counts, unknown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="routed netlist of the top")
    parser.add_argument("--lane", required=True, help="routed netlist of the lane")
    parser.add_argument("--top-module", default="pce_top")
    parser.add_argument("--lane-module", default="pce_lane")
    parser.add_argument("--limit", type=float, default=35.0, help="SLVT share limit in percent")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lines = []
    failures = 0

    def verdict(ok):
        nonlocal failures
        if not ok:
            failures += 1
        return "pass" if ok else "FAIL"

    lines.append("Vt mix of the logic cells. Fill, decap and tap cells are not counted, nor the")
    lines.append("SRAMs, and each lane copy counts with the lane's own cells.")
    lines.append("")
    lines.append(f"{'level':<24} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'logic':>8} "
                 f"{'SLVT %':>7} {'limit %':>7} {'not counted':>11}  verdict")

    modules = {}
    for path in (args.top, args.lane):
        if not os.path.isfile(path):
            lines.append(f"FAIL  {path} is missing")
            failures += 1
    if not failures:
        modules = netlist.read_modules([args.top, args.lane])
    top = modules.get(args.top_module)
    lane = modules.get(args.lane_module)
    if modules and (top is None or lane is None):
        lines.append(f"FAIL  {args.top_module} or {args.lane_module} is not in the netlists")
        failures += 1

    if top is not None and lane is not None:
        copies = sum(1 for cell, _ in top.instances.values() if cell == args.lane_module)
        lane_counts, lane_unknown = count_cells(lane, set())
        top_counts, top_unknown = count_cells(top, {args.lane_module})
        block_counts = {key: top_counts[key] + copies * lane_counts[key] for key in top_counts}
        rows = [(args.lane_module, lane_counts),
                (f"{args.top_module} own cells", top_counts),
                (f"block, top + {copies} lanes", block_counts)]
        for name, counts in rows:
            logic = counts["LVT"] + counts["RVT"] + counts["SLVT"]
            share = 100.0 * counts["SLVT"] / logic if logic else float("nan")
            lines.append(f"{name:<24} {counts['LVT']:>8} {counts['RVT']:>8} {counts['SLVT']:>8} {logic:>8} "
                         f"{share:>7.1f} {args.limit:>7.0f} {counts['physical']:>11}  "
                         f"{verdict(logic > 0 and share <= args.limit)}")
        if copies == 0:
            lines.append(f"FAIL  the top holds no {args.lane_module}")
            failures += 1
        for name, unknown in ((args.lane_module, lane_unknown), (args.top_module, top_unknown)):
            if unknown:
                lines.append(f"FAIL  {name} has cells of no known kind: {' '.join(sorted(unknown)[:5])}")
                failures += 1

    lines.append("")
    lines.append(f"FAIL  {failures} rows missed or not measured" if failures
                 else f"pass  SLVT at most {args.limit:.0f} % of the logic cells at every level")
    text = "\n".join(lines) + "\n"
    with open(args.output, "w") as report:
        report.write(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
