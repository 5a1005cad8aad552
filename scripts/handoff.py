#!/usr/bin/env python3
# ============================================================================
# handoff.py  Hand-off folder of one level, its manifest and check
# ============================================================================

import argparse
import collections
import csv
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

FLOORPLAN_BUMPS = "Kiwano-PCE top floorplan, section 7 (Bumps and static IR drop)"
ROUTING_LAYERS = [f"M{index}" for index in range(1, 10)]
HASH_LINE = re.compile(r"^([0-9a-f]{64})\s+(\d+)\s+(\S+)$")

hashes = {}


def sha256(path):
    real = os.path.realpath(path)
    if real not in hashes:
        digest = hashlib.sha256()
        with open(real, "rb") as source:
            for block in iter(lambda: source.read(1 << 22), b""):
                digest.update(block)
        hashes[real] = digest.hexdigest()
    return hashes[real]


def table(rows, indent=""):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    lines = []
    for row in rows:
        cells = [str(cell).ljust(width) for cell, width in zip(row, widths)]
        lines.append((indent + "  ".join(cells)).rstrip())
    return lines


def um(value):
    return f"{value:.3f}"


# ================================================================ LEF
def read_lef(path):
    macro = {"size": None, "pins": {}, "obs": collections.defaultdict(list)}
    pin = None
    layer = None
    in_obs = False
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"use": "SIGNAL", "direction": None, "rects": []}
                macro["pins"][words[1]] = pin
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "OBS":
                in_obs = True
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                rect = tuple(float(value) for value in words[1:5])
                if in_obs:
                    macro["obs"][layer].append(rect)
                elif pin is not None:
                    pin["rects"].append((layer, rect))
            elif words[0] == "END" and len(words) == 1 and in_obs:
                in_obs = False
    return macro


def sides(rect, width, height):
    x0, y0, x1, y1 = rect
    found = []
    if y0 <= 0:
        found.append("south")
    if y1 >= height:
        found.append("north")
    if x0 <= 0:
        found.append("west")
    if x1 >= width:
        found.append("east")
    return found


def def_blockages(path):
    """Routing blockages of a DEF, by layer, in microns."""
    found = []
    units = 1000.0
    with open(path) as source:
        for line in source:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            match = re.match(r"\s*-\s+LAYER\s+(\S+).*RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                found.append((match.group(1), tuple(int(value) / units for value in match.groups()[1:])))
            if line.startswith("END BLOCKAGES"):
                break
    return found


def clipped(rects, window):
    x0, y0, x1, y1 = window
    inside = []
    for a0, b0, a1, b1 in rects:
        box = (max(a0, x0), max(b0, y0), min(a1, x1), min(b1, y1))
        if box[0] < box[2] and box[1] < box[3]:
            inside.append(box)
    return inside


def union_area(rects):
    import klayout.db as db

    region = db.Region()
    for x0, y0, x1, y1 in rects:
        region.insert(db.Box(round(x0 * 1000), round(y0 * 1000), round(x1 * 1000), round(y1 * 1000)))
    return region.merged().area() / 1e6


def straps(rects):
    """Direction, widths and gaps of a layer's straps, or None for other shapes."""
    horizontal = [rect for rect in rects if rect[2] - rect[0] > rect[3] - rect[1]]
    vertical = [rect for rect in rects if rect[2] - rect[0] <= rect[3] - rect[1]]
    if horizontal and vertical:
        return None
    across = (lambda rect: (rect[1], rect[3])) if horizontal else (lambda rect: (rect[0], rect[2]))
    spans = sorted(across(rect) for rect in rects)
    widths = sorted({round(high - low, 3) for low, high in spans})
    gaps = [spans[index + 1][0] - spans[index][1] for index in range(len(spans) - 1)]
    centres = [(low + high) / 2 for low, high in spans]
    return {
        "direction": "horizontal" if horizontal else "vertical",
        "widths": widths,
        "gaps": (min(gaps), max(gaps)) if gaps else None,
        "centres": (min(centres), max(centres)),
    }


def lef_section(path, def_path, upper_layers, fails):
    macro = read_lef(path)
    if macro["size"] is None:
        fails.append(f"{os.path.basename(path)} has no SIZE")
        return [], macro
    width, height = macro["size"]
    lines = [f"Abstract {os.path.basename(path)}, {um(width)} by {um(height)} um", ""]

    # ---------------------------------------------------------------- pins by side and layer
    counts = collections.Counter()
    supplies = []
    for name, pin in sorted(macro["pins"].items()):
        if not pin["rects"]:
            fails.append(f"pin {name} has no shape in {os.path.basename(path)}")
            continue
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append((name, pin))
            continue
        placed = [(side, layer) for layer, rect in pin["rects"] for side in sides(rect, width, height)]
        if not placed:
            fails.append(f"pin {name} of {os.path.basename(path)} lies on no edge")
            continue
        counts[placed[0]] += 1
    rows = [("Side", "Layer", "Signal pins")]
    rows += [(side, layer, count) for (side, layer), count in sorted(counts.items())]
    lines += table(rows, "  ")
    for name, pin in supplies:
        layers = sorted({layer for layer, rect in pin["rects"]})
        lines.append(f"  {name} ({pin['use'].lower()}) on {', '.join(layers)}, {len(pin['rects'])} shapes")
    lines.append("")

    # ---------------------------------------------------------------- blockages
    die = width * height
    rows = [("Layer", "Blocked", "Shapes")]
    for layer in ROUTING_LAYERS:
        rects = macro["obs"].get(layer, [])
        share = union_area(rects) / die if rects else 0.0
        rows.append((layer, f"{100 * share:.1f}%", len(rects)))
    lines.append("The blockages cover the following share of the die on each routing layer.")
    lines += table(rows, "  ")

    # ---------------------------------------------------------------- blockages left open
    # A routing blockage of the layout that the abstract does not block is
    # room kept for the parent's wiring.
    if def_path:
        for layer, window in def_blockages(def_path):
            inside = clipped(macro["obs"].get(layer, []), window)
            area = (window[2] - window[0]) * (window[3] - window[1])
            share = union_area(inside) / area if inside else 0.0
            if share < 0.5:
                lines.append("")
                lines.append(f"The layout's {layer} blockage from ({um(window[0])}, {um(window[1])}) to "
                             f"({um(window[2])}, {um(window[3])}) um is left open in the abstract for the parent's "
                             f"wiring. There the abstract blocks {len(inside)} shapes, {100 * share:.1f}% of its area.")

    # ---------------------------------------------------------------- layers above the routing
    for layer in upper_layers:
        rects = macro["obs"].get(layer, [])
        pin_rects = [(name, rect) for name, pin in supplies for pin_layer, rect in pin["rects"] if pin_layer == layer]
        lines.append("")
        if rects:
            shape = straps(rects)
            if shape is None:
                lines.append(f"{layer} is blocked by {len(rects)} shapes of the supply mesh.")
            else:
                low, high = shape["gaps"] or (0.0, 0.0)
                lines.append(f"{layer} is blocked only by the {len(rects)} {shape['direction']} supply straps of the top's "
                             f"mesh, {' or '.join(um(value) for value in shape['widths'])} um wide, which leave "
                             f"{um(low)} to {um(high)} um free between neighbours for the chip's routing.")
        else:
            lines.append(f"{layer} has no blockage.")
        if pin_rects:
            shape = straps([rect for name, rect in pin_rects])
            names = sorted({name for name, rect in pin_rects})
            if shape is None:
                lines.append(f"{layer} carries the {' and '.join(names)} pins.")
            else:
                low, high = shape["gaps"] or (0.0, 0.0)
                axis = "y" if shape["direction"] == "horizontal" else "x"
                lines.append(f"{layer} carries the {' and '.join(names)} pins, {len(pin_rects)} {shape['direction']} "
                             f"straps {' or '.join(um(value) for value in shape['widths'])} um wide with centres from "
                             f"{axis} = {um(shape['centres'][0])} to {um(shape['centres'][1])} um, {um(low)} um apart "
                             f"at the least. The bumps land on these straps as given in {FLOORPLAN_BUMPS}.")
    return lines, macro


# ================================================================ GDS
def cell_content(layout, cell):
    shapes = collections.Counter()
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    children = collections.Counter()
    for instance in cell.each_inst():
        children[(layout.cell(instance.cell_index).name, instance.na, instance.nb)] += 1
    return shapes, children


def gds_section(path, design, blocks, empty_pattern, fails):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    name = os.path.basename(path)
    if tops != [design]:
        fails.append(f"{name} has the top cells {tops}, not {design}")
        return []
    top = layout.cell(design)
    placements = collections.Counter(layout.cell(instance.cell_index).name for instance in top.each_inst())
    lines = [f"GDS {name}, top cell {design}"]
    rows = [("Cell", "Placed", "Layout")]

    # ---------------------------------------------------------------- blocks merged from their own GDS
    for block, block_path in blocks:
        cell = layout.cell(block)
        if cell is None or cell.is_empty():
            fails.append(f"{name} has no layout for {block}")
            continue
        own = db.Layout()
        own.read(block_path)
        own_cell = own.cell(block)
        if own_cell is None or cell_content(layout, cell) != cell_content(own, own_cell):
            fails.append(f"{block} in {name} differs from {block_path}")
            continue
        rows.append((block, placements[block], f"the same shapes and cells as {block_path}"))

    # ---------------------------------------------------------------- empty cells
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if not cell.is_empty():
            continue
        if empty_pattern and re.fullmatch(empty_pattern, cell.name):
            rows.append((cell.name, placements[cell.name], "none, a black box"))
        else:
            fails.append(f"{cell.name} has no layout in {name}")
    lines += table(rows, "  ") if len(rows) > 1 else ["  every placed cell has its layout"]
    return lines


# ================================================================ pin order
def pin_order_section(path, macro, fails):
    name = os.path.basename(path)
    south = {pin_name for pin_name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")
             and any(rect[1] <= 0 for layer, rect in pin["rects"])}
    misses = []
    rows = 0
    with open(path) as source:
        # The file opens with a comment block, which is not part of the table.
        for row in csv.DictReader(line for line in source if not line.startswith("#")):
            rows += 1
            pin = macro["pins"].get(row["port"])
            if pin is None:
                misses.append(f"{row['port']} is not a pin of the abstract")
                continue
            if not any(layer == row["layer"] and rect[1] <= 0
                       and abs((rect[0] + rect[2]) / 2 - float(row["x_um"])) <= 0.0015
                       for layer, rect in pin["rects"]):
                misses.append(f"{row['port']} is not at x = {row['x_um']} um on {row['layer']} of the south edge")
            south.discard(row["port"])
    misses += [f"{pin_name} is on the south edge but not in {name}" for pin_name in sorted(south)]
    for miss in misses[:10]:
        fails.append(f"{name}: {miss}")
    if len(misses) > 10:
        fails.append(f"{name}: and {len(misses) - 10} more differences from the abstract")
    if misses:
        return [f"{name}: {len(misses)} of {rows} ports differ from the abstract"]
    return [f"{name} lists {rows} ports, each on the south edge at the layer and position of the abstract."]


# ================================================================ reports
def report_line(path, database):
    with open(path) as report:
        text = report.read()
    verdicts = collections.Counter(line.split()[0] for line in text.splitlines() if re.match(r"^(pass|FAIL)\s", line))
    first = text.splitlines()[0].strip() if text.strip() else "empty"
    note = ""
    if os.path.exists(database) and os.path.getmtime(path) < os.path.getmtime(database):
        note = f", written before {os.path.basename(database)}"
    return first, f"{verdicts['pass']} pass, {verdicts['FAIL']} FAIL{note}"


# ================================================================ sign-off run
def signoff_lines(path, fails):
    try:
        with open(path) as source:
            report = json.load(source)
        verdict = report["verdict"]
        inputs = report.get("inputs", {})
    except (OSError, ValueError, KeyError) as error:
        fails.append(f"the sign-off report {path} can't be read: {error}")
        return [f"Sign-off run   {path} can't be read"]
    run = os.path.basename(os.path.dirname(path))
    state = "signed off" if verdict == "PASS" else "not signed off"
    lines = [f"Sign-off run   {run}: SIGNOFF {verdict}, {state} ({path})"]
    same = []
    differ = []
    for input_path, digest in sorted(inputs.items()):
        if os.path.exists(input_path) and sha256(input_path) == digest:
            same.append(input_path)
        else:
            differ.append(input_path + ("" if os.path.exists(input_path) else " (missing)"))
    lines.append(f"               {len(same)} of {len(inputs)} files that the run read are as it read them")
    for input_path in differ:
        lines.append(f"               differs: {input_path}")
    return lines


def commit_line():
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        return None, f"git: {error}"
    changed = [line for line in status.splitlines() if line.strip()]
    state = f"tree dirty, {len(changed)} paths changed or untracked" if changed else "tree clean"
    return commit, f"Commit         {commit}, {state}"


# ================================================================ collect
def collect(args):
    fails = []
    out = args.out
    if os.path.isdir(out):
        shutil.rmtree(out)
    os.makedirs(out)

    # ---------------------------------------------------------------- files
    copied = []
    for item in args.copy:
        source, name = item.split("=") if "=" in item else (item, os.path.basename(item))
        if not os.path.isfile(source):
            fails.append(f"{source} is missing")
            continue
        shutil.copy2(source, os.path.join(out, name))
        copied.append((name, source))
    reports = []
    for source in args.report:
        if not os.path.isfile(source):
            fails.append(f"the report {source} is missing")
            continue
        reports.append(source)
    for pattern in args.extra_reports:
        reports += [path for path in sorted(glob.glob(pattern)) if path not in reports]
    for source in reports:
        shutil.copy2(source, os.path.join(out, os.path.basename(source)))
        copied.append((os.path.basename(source), source))
    for name, source in copied:
        if os.path.getsize(os.path.join(out, name)) == 0:
            fails.append(f"{source} is empty")

    def handed(suffix):
        return [os.path.join(out, name) for name, source in copied if name.endswith(suffix)]

    # ---------------------------------------------------------------- header
    commit, line = commit_line()
    if commit is None:
        fails.append(line)
    body = [line]
    if args.signoff:
        body += signoff_lines(args.signoff, fails)
    else:
        fails.append("no sign-off run is named for this level")
    body.append("")

    # ---------------------------------------------------------------- timing views
    libs = sorted(handed(".lib"))
    if libs:
        body.append("Timing views, one corner each, with both modes merged:")
        rows = []
        for path in libs:
            with open(path) as lib:
                head = lib.read(4096)
            match = re.search(r'^\s*comment : "([^"]*)";', head, re.M)
            rows.append((os.path.basename(path), match.group(1) if match and match.group(1) else "as characterized"))
        body += table(rows, "  ")
        body.append("")

    # ---------------------------------------------------------------- parasitics
    with open(args.rules) as rules:
        models = len(re.findall(r"^DensityModel\s+\d+", rules.read(), re.M))
    if models != 1:
        fails.append(f"{args.rules} holds {models} extraction models, and the hand-off gives one SPEF")
    for path in handed(".spef"):
        body.append(f"{os.path.basename(path)} serves every corner, since the extraction rules "
                    f"({os.path.basename(args.rules)}) hold {models} model.")
    body.append("")

    # ---------------------------------------------------------------- constraints
    sdcs = sorted(handed(".sdc"))
    if sdcs:
        body.append("Constraints, as sign-off reads them from the repository root:")
        rows = []
        for path in sdcs:
            with open(path) as sdc:
                sourced = re.findall(r"^\s*source\s+(\S+)", sdc.read(), re.M)
            needs = []
            for name in sourced:
                if os.path.basename(name) in [os.path.basename(other) for other in sdcs]:
                    needs.append(f"{name} (given here)")
                else:
                    needs.append(f"{name} (sign-off's clock arrival helper, not handed off)")
            rows.append((os.path.basename(path), "sources " + ", ".join(needs) if needs else "sources nothing"))
        body += table(rows, "  ")
        body.append("")

    # ---------------------------------------------------------------- abstract
    macro = None
    for path in handed(".lef"):
        def_path = (handed(".def") or [None])[0]
        lines, macro = lef_section(path, def_path, args.upper_layers, fails)
        body += lines + [""]

    # ---------------------------------------------------------------- layout
    for path in handed(".gds"):
        blocks = [tuple(item.split("=")) for item in args.gds_block]
        body += gds_section(path, args.design, blocks, args.gds_empty, fails) + [""]

    # ---------------------------------------------------------------- pin order
    if args.pin_order:
        pin_order = os.path.join(out, os.path.basename(args.pin_order))
        if macro is None or macro["size"] is None:
            fails.append("no abstract to hold the pin order against")
        elif not os.path.isfile(pin_order):
            fails.append(f"{args.pin_order} is not in the hand-off")
        else:
            body += pin_order_section(pin_order, macro, fails) + [""]

    # ---------------------------------------------------------------- reports
    if reports:
        body.append("Reports, with their first line and verdict lines:")
        rows = [(os.path.basename(path), *report_line(path, args.database)) for path in reports]
        body += table(rows, "  ")
        body.append("")

    # ---------------------------------------------------------------- checksums
    rows = [("sha256", "bytes", "file")]
    for name, source in sorted(copied):
        path = os.path.join(out, name)
        rows.append((sha256(path), os.path.getsize(path), name))
    body += table(rows)

    title = f"{args.design} hand-off"
    status = ["Status         complete"] if not fails else ["Status         INCOMPLETE"] + [f"  FAIL  {fail}" for fail in fails]
    written = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime())
    with open(os.path.join(out, "manifest.txt"), "w") as manifest:
        manifest.write("\n".join([title, "=" * len(title), "", f"Written        {written}", *status, *body]) + "\n")

    for fail in fails:
        print(f"FAIL  {args.design}: {fail}")
    print(f"{'FAIL' if fails else 'pass'}  {args.design}: {len(copied)} files in {out}")
    return 1 if fails else 0


# ================================================================ check
def check(args):
    fails = []
    manifest = os.path.join(args.dir, "manifest.txt")
    listed = {}
    try:
        with open(manifest) as source:
            text = source.read()
    except OSError as error:
        text = ""
        fails.append(f"the manifest can't be read: {error}")
    if "INCOMPLETE" in text:
        fails.append("the manifest says the hand-off is incomplete")
    for line in text.splitlines():
        match = HASH_LINE.match(line)
        if match:
            listed[match.group(3)] = (match.group(1), int(match.group(2)))
    if text and not listed:
        fails.append("the manifest lists no files")

    for name in args.require:
        if name not in listed:
            fails.append(f"{name} is not in the manifest")
    for name, (digest, size) in sorted(listed.items()):
        path = os.path.join(args.dir, name)
        if not os.path.isfile(path):
            fails.append(f"{name} is missing")
        elif os.path.getsize(path) == 0:
            fails.append(f"{name} is empty")
        elif os.path.getsize(path) != size or sha256(path) != digest:
            fails.append(f"{name} differs from its manifest checksum")
    if os.path.isdir(args.dir):
        for name in sorted(os.listdir(args.dir)):
            if name != "manifest.txt" and name not in listed:
                fails.append(f"{name} is not in the manifest")

    for fail in fails:
        print(f"FAIL  {args.dir}: {fail}")
    if not fails:
        print(f"pass  {args.dir}: {len(listed)} files, each present, not empty and as listed")
    return 1 if fails else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    gather = commands.add_parser("collect")
    gather.add_argument("--design", required=True)
    gather.add_argument("--out", required=True)
    gather.add_argument("--database", required=True, help="the level's final database, for the age of its reports")
    gather.add_argument("--copy", nargs="+", default=[], help="SOURCE or SOURCE=NAME")
    gather.add_argument("--report", nargs="*", default=[], help="reports that must exist")
    gather.add_argument("--extra-reports", nargs="*", default=[], help="patterns of further reports")
    gather.add_argument("--signoff", default="", help="report.json of the sign-off run")
    gather.add_argument("--rules", required=True, help="extraction rules of the SPEF")
    gather.add_argument("--upper-layers", nargs="*", default=[])
    gather.add_argument("--gds-block", nargs="*", default=[], help="BLOCK=GDS merged into this level's GDS")
    gather.add_argument("--gds-empty", default="", help="pattern of cells without layout")
    gather.add_argument("--pin-order", default="")

    verify = commands.add_parser("check")
    verify.add_argument("--dir", required=True)
    verify.add_argument("--require", nargs="*", default=[])

    args = parser.parse_args()
    sys.exit(collect(args) if args.command == "collect" else check(args))


if __name__ == "__main__":
    main()
