#!/usr/bin/env python3
# ============================================================================
# handoff_faults.py  Faulty copies of a hand-off view and folder
# ============================================================================

import argparse
import os
import re
import shutil
import sys

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
TIMING = re.compile(r"^\s*timing\(\)\s*\{")


def groups(lines):
    """(pin, first line, last line, text) of every timing group."""
    found = []
    depth = 0
    pin = None
    start = None
    for index, line in enumerate(lines):
        match = PIN.match(line)
        if match:
            pin = match.group(1)
        if TIMING.match(line):
            start = index
            start_depth = depth
        depth += line.count("{") - line.count("}")
        if start is not None and depth == start_depth:
            found.append((pin, start, index, "".join(lines[start:index + 1])))
            start = None
    return found


def faulty_view(source, target):
    with open(source) as lib:
        lines = lib.readlines()
    dropped = set()

    # ---------------------------------------------------------------- forwarded clock arc
    arcs = [(start, end) for pin, start, end, text in groups(lines)
            if re.fullmatch(r"tx_fclk(\[\d+\])?", pin or "") and re.search(r'related_pin : "clk_wd', text)]
    if not arcs:
        sys.exit(f"{source} has no arc from clk_wd to tx_fclk to remove")
    for start, end in arcs:
        dropped.update(range(start, end + 1))

    # ---------------------------------------------------------------- hold checks of one input
    holds = [(pin, start, end) for pin, start, end, text in groups(lines) if re.search(r"timing_type : hold_", text)]
    if not holds:
        sys.exit(f"{source} has no hold check to remove")
    victim = holds[0][0]
    for pin, start, end in holds:
        if pin == victim:
            dropped.update(range(start, end + 1))

    with open(target, "w") as lib:
        lib.writelines(line for index, line in enumerate(lines) if index not in dropped)
    print(f"{target}: {len(arcs)} clk_wd arcs of tx_fclk and the hold checks of {victim} removed")


def faulty_folder(source, target, empty, removed):
    if os.path.isdir(target):
        shutil.rmtree(target)
    os.makedirs(target)
    names = os.listdir(source)
    for name in (empty, removed):
        if name not in names:
            sys.exit(f"{source} has no {name}")
    for name in names:
        if name == removed:
            continue
        if name == empty:
            open(os.path.join(target, name), "w").close()
        else:
            os.symlink(os.path.abspath(os.path.join(source, name)), os.path.join(target, name))
    print(f"{target}: {empty} empty, {removed} left out")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["view", "folder"])
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--empty")
    parser.add_argument("--remove")
    args = parser.parse_args()
    if args.kind == "view":
        faulty_view(args.input, args.output)
    else:
        faulty_folder(args.input, args.output, args.empty, args.remove)


if __name__ == "__main__":
    main()
