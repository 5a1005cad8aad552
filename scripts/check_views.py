#!/usr/bin/env python3
# ============================================================================
# check_views.py  Contents check of a block's Liberty timing views
# ============================================================================

import argparse
import re
import sys

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
TIMING = re.compile(r"^\s*timing\(\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_pins(path):
    pins = {}
    comment = None
    depth = 0
    pin = None
    pin_depth = None
    group = None
    with open(path) as lib:
        for line in lib:
            match = PIN.match(line)
            if match:
                pin = {"direction": None, "clock": False, "groups": []}
                pins[match.group(1)] = pin
                pin_depth = depth
            elif pin is not None and TIMING.match(line):
                group = {"related_pin": None, "timing_type": "combinational"}
                pin["groups"].append(group)
            else:
                match = ATTRIBUTE.match(line)
                if match:
                    name, value = match.groups()
                    if group is not None and name in group:
                        group[name] = value
                    elif pin is not None and group is None and name == "direction":
                        pin["direction"] = value
                    elif pin is not None and group is None and name == "clock":
                        pin["clock"] = value == "true"
                    elif pin is None and name == "comment" and comment is None:
                        comment = value
            depth += line.count("{") - line.count("}")
            if group is not None and pin is not None and depth <= pin_depth + 1:
                group = None
            if pin is not None and depth <= pin_depth:
                pin = None
    return pins, comment


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def index_of(name):
    match = re.search(r"(\[\d+\])$", name)
    return match.group(1) if match else ""


def check(path, arcs, constants, resets, estimate):
    misses = []
    pins, comment = read_pins(path)
    if not pins:
        return [f"{path}: no pins read"]

    # ---------------------------------------------------------------- clock insertion
    clocks = [name for name, pin in pins.items() if pin["clock"] and pin["direction"] == "input"]
    if not clocks:
        misses.append("no input pin is marked as a clock")
    for name in clocks:
        types = {group["timing_type"] for group in pins[name]["groups"]}
        for needed in ("min_clock_tree_path", "max_clock_tree_path"):
            if needed not in types:
                misses.append(f"clock pin {name} has no {needed}")

    # ---------------------------------------------------------------- forwarded clock arcs
    for arc in arcs:
        source, target = arc.split(":")
        outputs = [name for name in pins if base_name(name) == target]
        if not outputs:
            misses.append(f"no output pin {target}")
        for name in outputs:
            related = source + index_of(name)
            if not any(group["related_pin"] == related for group in pins[name]["groups"]):
                misses.append(f"{name} has no arc from {related}")

    # ---------------------------------------------------------------- input checks
    for name, pin in pins.items():
        if pin["direction"] != "input" or pin["clock"]:
            continue
        types = {group["timing_type"] for group in pin["groups"]}
        setup = any(kind.startswith(("setup_", "recovery_")) for kind in types)
        hold = any(kind.startswith(("hold_", "removal_")) for kind in types)
        base = base_name(name)
        if base in constants:
            continue
        if base in resets:
            if not setup:
                misses.append(f"reset input {name} has no setup or recovery check")
        elif not (setup and hold):
            missing = " and ".join(kind for kind, found in (("setup", setup), ("hold", hold)) if not found)
            misses.append(f"input {name} has no {missing} check")

    # ---------------------------------------------------------------- estimate mark
    if estimate and not (comment or "").startswith("Estimate"):
        misses.append("the library comment does not mark the view as an estimate")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("libs", nargs="+")
    parser.add_argument("--arc", action="append", default=[], help="SOURCE:OUTPUT, a clock pin to an output pin")
    parser.add_argument("--constant", nargs="*", default=[], help="inputs held constant in every mode")
    parser.add_argument("--reset", nargs="*", default=[], help="asynchronous reset inputs, with no hold check")
    parser.add_argument("--estimate", action="store_true", help="the views must be marked as estimates")
    args = parser.parse_args()

    failed = False
    for path in args.libs:
        try:
            misses = check(path, args.arc, set(args.constant), set(args.reset), args.estimate)
        except OSError as error:
            misses = [str(error)]
        for miss in misses[:20]:
            print(f"FAIL  {path}: {miss}")
        if len(misses) > 20:
            print(f"FAIL  {path}: and {len(misses) - 20} more")
        if misses:
            failed = True
        else:
            print(f"pass  {path}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
