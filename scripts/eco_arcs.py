# ============================================================================
# eco_arcs.py  The lane's pin timing in an ECO view against the release view
# ============================================================================
"""Compares every timing group of the lane's pins in an ECO build's Liberty
view with the release view of the same corner: each table (clock-to-output,
output transition, setup and hold at the inputs) is matched by pin, related
pin, timing type and sense, and order, with its indices read from its
template, and the ECO table is read at the release table's points as a
timer reads it (bilinear, linear beyond the ends). The pins named by --pins must match within the tolerance at every
table point; the others are listed with their largest change and do not
decide. Exits 1 on a named pin out of tolerance, a group or table found on
one side only, a table that does not fit its indices, or a view that can't be read.
"""

import argparse
import fnmatch
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return TOKEN.findall(text)


def parse(text):
    """Liberty as nested groups: (name, args, attributes, children)."""
    items = tokens(text)
    position = 0

    def group(name, args):
        nonlocal position
        attributes, children = {}, []
        while position < len(items):
            item = items[position]
            if item == "}":
                position += 1
                return (name, args, attributes, children)
            key = item
            position += 1
            if position >= len(items):
                break
            if items[position] == ":":
                attributes[key] = items[position + 1].strip('"')
                position += 2
                if position < len(items) and items[position] == ";":
                    position += 1
            elif items[position] == "(":
                depth, values = 1, []
                position += 1
                while depth:
                    token = items[position]
                    position += 1
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        depth -= 1
                        if not depth:
                            break
                    elif token != ",":
                        values.append(token.strip('"'))
                if position < len(items) and items[position] == "{":
                    position += 1
                    children.append(group(key, values))
                else:
                    attributes[key] = values
                    if position < len(items) and items[position] == ";":
                        position += 1
            else:
                raise ValueError(f"unparsed Liberty text at '{key} {items[position]}'")
        raise ValueError(f"group {name} does not end")

    position = 0
    if len(items) < 5 or items[0] != "library":
        raise ValueError("no library group")
    position = 5 if items[4] == "{" else None
    if position is None:
        raise ValueError("library group not opened")
    return group("library", [items[2].strip('"')])


def numbers(values):
    return [float(value) for text in values for value in text.split(",") if value.strip()]


def locate(axis, value):
    """Index of the interval of axis used for value, and its weight."""
    if len(axis) == 1:
        return 0, 0.0
    k = 0
    while k < len(axis) - 2 and value > axis[k + 1]:
        k += 1
    return k, (value - axis[k]) / (axis[k + 1] - axis[k])


def lookup(indices, values, x, y):
    """Bilinear interpolation, linear beyond the ends, as a timer reads a table."""
    first, second = indices
    columns = max(len(second), 1)

    def at(i, j):
        return values[i * columns + j]

    i, u = locate(first, x) if first else (0, 0.0)
    if not second:
        return at(i, 0) if len(first) < 2 else at(i, 0) + u * (at(i + 1, 0) - at(i, 0))
    j, v = locate(second, y)
    rows = [i] if len(first) < 2 else [i, i + 1]
    line = []
    for row in rows:
        low = at(row, j)
        line.append(low if len(second) < 2 else low + v * (at(row, j + 1) - low))
    return line[0] if len(line) == 1 else line[0] + u * (line[1] - line[0])


def table_change(release, eco):
    """Largest difference of the ECO table from the release one at the
    release table's points."""
    (index_r, values_r), (index_e, values_e) = release, eco
    first = index_r[0] or (0.0,)
    second = index_r[1] or (0.0,)
    change = 0.0
    for a, x in enumerate(first):
        for b, y in enumerate(second):
            before = values_r[a * len(second) + b] if index_r[1] else values_r[a]
            change = max(change, abs(lookup(index_e, values_e, x, y) - before))
    return change


def read_view(path):
    """{(pin, related, type, sense, when, n): {table: (indices, values)}}"""
    with open(path) as view:
        library = parse(view.read())
    templates = {}
    for child in library[3]:
        if child[0] == "lu_table_template":
            templates[child[1][0]] = child
    cells = [child for child in library[3] if child[0] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells in the view, one expected")
    pins = []
    for child in cells[0][3]:
        if child[0] == "pin":
            pins.append(child)
        elif child[0] == "bus":
            pins.append(child)
            pins.extend(grand for grand in child[3] if grand[0] == "pin")
    arcs = {}
    for pin in pins:
        seen = {}
        for timing in pin[3]:
            if timing[0] != "timing":
                continue
            a = timing[2]
            base = (pin[1][0], a.get("related_pin", ""), a.get("timing_type", ""),
                    a.get("timing_sense", ""), a.get("when", a.get("sdf_cond", "")))
            seen[base] = seen.get(base, 0) + 1
            tables = {}
            for table in timing[3]:
                if "values" not in table[2]:
                    continue
                template = templates.get(table[1][0]) if table[1] else None
                indices = []
                for index in ("index_1", "index_2"):
                    own = table[2].get(index)
                    if own is None and template is not None:
                        own = template[2].get(index)
                    indices.append(tuple(numbers(own)) if own else ())
                tables[table[0]] = (tuple(indices), numbers(table[2]["values"]))
            arcs[base + (seen[base],)] = tables
    if not arcs:
        raise ValueError("no timing group read")
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--release", required=True, help="release Liberty view")
    parser.add_argument("--eco", required=True, help="ECO Liberty view of the same corner")
    parser.add_argument("--pins", nargs="+", required=True, help="pin name patterns that decide")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        release = read_view(args.release)
        eco = read_view(args.eco)
    except (OSError, ValueError, IndexError) as error:
        sys.exit(f"FAIL  {error}")

    def decides(pin):
        return any(fnmatch.fnmatchcase(pin, pattern) for pattern in args.pins)

    per_pin = {}
    failures = []
    for key in sorted(set(release) | set(eco)):
        pin = key[0]
        if key not in release or key not in eco:
            failures.append(f"FAIL  {pin}: group {key[1:]} only in the {'release' if key in release else 'ECO'} view")
            continue
        for name in sorted(set(release[key]) | set(eco[key])):
            if name not in release[key] or name not in eco[key]:
                failures.append(f"FAIL  {pin}: table {name} of {key[1:]} only on one side")
                continue
            (index_r, values_r), (index_e, values_e) = release[key][name], eco[key][name]
            sizes = [max(len(index), 1) for index in index_r], [max(len(index), 1) for index in index_e]
            if len(values_r) != sizes[0][0] * sizes[0][1] or len(values_e) != sizes[1][0] * sizes[1][1] \
                    or bool(index_r[1]) != bool(index_e[1]):
                failures.append(f"FAIL  {pin}: table {name} of {key[1:]} does not fit its indices")
                continue
            # The writer puts the pin's own load and slew among the
            # indices, so the ECO table is read at the release's points.
            change = table_change(release[key][name], eco[key][name])
            worst = per_pin.get(pin, (0.0, ""))
            if change >= worst[0]:
                per_pin[pin] = (change, f"{key[1]} {key[2]} {name}")

    rows = []
    counted = 0
    for pin in sorted(per_pin):
        change, where = per_pin[pin]
        if decides(pin):
            counted += 1
            verdict = "pass" if change <= args.tolerance else "FAIL"
            if verdict == "FAIL":
                failures.append(f"FAIL  {pin}: {change:.2f} ps ({where})")
            rows.append(f"{verdict:4}  {pin:24} largest change {change:7.2f} ps  {where}")
        elif change > args.tolerance:
            rows.append(f"info  {pin:24} largest change {change:7.2f} ps  {where} (not a deciding pin)")
    if not counted:
        failures.append(f"FAIL  no pin matches {' '.join(args.pins)}")

    with open(args.output, "w") as out:
        out.write(f"ECO view against release view, pins {' '.join(args.pins)}, tolerance {args.tolerance:g} ps\n")
        out.write(f"release {args.release}\nECO     {args.eco}\n\n")
        out.write("\n".join(rows + failures) + "\n")
        worst = max((per_pin[p][0] for p in per_pin if decides(p)), default=0.0)
        out.write(f"\n{'pass' if not failures else 'FAIL'}  {counted} deciding pins, largest change "
                  f"{worst:.2f} ps, {len(failures)} failures\n")
    print(open(args.output).read(), end="")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
