#!/usr/bin/env python3
# ============================================================================
# ir_drop_sum.py  Static drop of lane and top added per rail
# ============================================================================

import argparse
import json
import re
import sys

RAILS = ("VDD", "VSS")
DROP_TEXT = re.compile(r"^\s*([0-9.]+)\s*%.*?,\s*([0-9.]+)\s*mV")


def level_drops(path, design):
    """Drop per rail in percent and mV from one sign-off report, or the
    reason why it cannot be read."""
    try:
        with open(path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        return None, f"{path} cannot be read ({error})"
    if report.get("top") != design:
        return None, f"{path} is a report of {report.get('top')}, not of {design}"
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        return None, f"{path} has no ir check"
    texts = {item.get("name"): item.get("text", "") for item in check.get("items", [])}
    drops = {}
    for rail in RAILS:
        match = DROP_TEXT.match(texts.get(f"drop/{rail}", ""))
        if match:
            drops[rail] = (float(match.group(1)), float(match.group(2)))
    return drops, report.get("name", path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True, help="report.json of the lane's sign-off run")
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--lane-design", default="pce_lane")
    parser.add_argument("--top-design", default="pce_top")
    parser.add_argument("--limit", type=float, default=3.0, help="drop limit per rail in percent")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    failures = 0
    lines = []
    levels = {}
    for level, path, design in (("lane", args.lane, args.lane_design), ("top", args.top, args.top_design)):
        drops, source = level_drops(path, design)
        if drops is None:
            lines.append(f"FAIL  {source}")
            failures += 1
        else:
            lines.append(f"{level:<5} sign-off run {source}, {path}")
        levels[level] = drops or {}

    lines.append("")
    lines.append(f"{'rail':<5} {'lane %':>8} {'top %':>8} {'sum %':>8} {'limit %':>8} "
                 f"{'lane mV':>8} {'top mV':>8} {'sum mV':>8}  verdict")
    for rail in RAILS:
        lane = levels["lane"].get(rail)
        top = levels["top"].get(rail)
        if lane is None or top is None:
            missing = " and ".join(level for level in ("lane", "top") if levels[level].get(rail) is None)
            lines.append(f"{rail:<5} {'-':>8} {'-':>8} {'-':>8} {args.limit:>8.1f} "
                         f"{'-':>8} {'-':>8} {'-':>8}  FAIL  no drop/{rail} figure of the {missing}")
            failures += 1
            continue
        total = lane[0] + top[0]
        ok = total <= args.limit
        failures += 0 if ok else 1
        lines.append(f"{rail:<5} {lane[0]:>8.3f} {top[0]:>8.3f} {total:>8.3f} {args.limit:>8.1f} "
                     f"{lane[1]:>8.2f} {top[1]:>8.2f} {lane[1] + top[1]:>8.2f}  {'pass' if ok else 'FAIL'}")

    lines.append("")
    lines.append(f"FAIL  {failures} rails or inputs missed" if failures
                 else f"pass  lane and top drops add to at most {args.limit:.0f} % on every rail")
    text = "\n".join(lines) + "\n"
    with open(args.output, "w") as report:
        report.write(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
