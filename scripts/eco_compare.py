# ============================================================================
# eco_compare.py  PHY figures of an ECO build against the release
# ============================================================================
"""Compares the TX and RX figures of the lane skew report (at the lane's
pins) or of the PHY skew report (per lane at the top's PHY pins) of an ECO
build with those of the release build, at one corner. Every number of a
figure must lie within the tolerance of the release's. Prints both and the
difference, and exits 1 on a figure out of tolerance, missing on either side,
or a report that can't be read.
"""

import argparse
import re
import sys

NUMBER = re.compile(r"[-+]?\d+(?:\.\d+)?")

# Lane skew report lines of the PHY paths, and the per-pin table
LANE_LINE = re.compile(r"^(pass|FAIL)\s+(TX|RX)\s+(.*)$")
PIN_ROW = re.compile(r"^(tx_data\[\d+\]|tx_valid|tx_flush|rx_data\[\d+\]|rx_valid)\s+(.*)$")

# PHY skew report rows of the PHY figures
PHY_FIGURES = ("TX skew", "RX pin-to-flop", "RX capture skew", "rx_clk insertion", "clk_wd insertion")
PHY_ROW = re.compile(r"^(u_lane\d+)\s+(%s)\s+(\S+)\s+(\S+)\s+(\S+)\s" % "|".join(re.escape(f) for f in PHY_FIGURES))


def numbers(text):
    return [float(value) for value in NUMBER.findall(text)]


def read_lane(path):
    figures = {}
    with open(path) as report:
        for line in report:
            line = line.rstrip("\n")
            match = LANE_LINE.match(line)
            if match:
                text = match.group(3)
                # the limit in parentheses is no figure
                text = re.sub(r"\(.*?\)", "", text)
                key = match.group(2) + " " + NUMBER.sub("#", text).strip()
                figures[key] = numbers(text)
                continue
            match = PIN_ROW.match(line)
            if match:
                figures["pin " + match.group(1)] = numbers(match.group(2))
    return figures


def read_phy(path):
    figures = {}
    with open(path) as report:
        for line in report:
            match = PHY_ROW.match(line)
            if match:
                figures[match.group(1) + " " + match.group(2)] = numbers(" ".join(match.group(3, 4, 5)))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--kind", choices=["lane", "phy"], required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    reader = read_lane if args.kind == "lane" else read_phy
    try:
        release = reader(args.release)
        eco = reader(args.eco)
    except OSError as error:
        sys.exit(f"FAIL  {error}")

    rows = []
    failures = 0
    if not release or not eco:
        failures += 1
        rows.append(f"FAIL  no figures read: {len(release)} in the release report, {len(eco)} in the ECO report")
    for key in sorted(set(release) | set(eco)):
        if key not in release or key not in eco:
            failures += 1
            rows.append(f"FAIL  {key}: only in the {'release' if key in release else 'ECO'} report")
            continue
        before, after = release[key], eco[key]
        if len(before) != len(after):
            failures += 1
            rows.append(f"FAIL  {key}: {len(before)} numbers against {len(after)}")
            continue
        change = max((abs(a - b) for a, b in zip(before, after)), default=0.0)
        verdict = "pass" if change <= args.tolerance else "FAIL"
        failures += verdict == "FAIL"
        if not key.startswith("pin ") or verdict == "FAIL":
            rows.append("%-4s  %-60s release %-28s ECO %-28s change %.1f ps"
                        % (verdict, key, " ".join(f"{v:g}" for v in before), " ".join(f"{v:g}" for v in after), change))
    pins = [key for key in release if key.startswith("pin ") and key in eco]
    if pins:
        worst = max(max(abs(a - b) for a, b in zip(release[k], eco[k])) for k in pins)
        rows.append("%-4s  %-60s largest change %.1f ps" % ("pass" if worst <= args.tolerance else "FAIL",
                                                            f"per-pin table, {len(pins)} pins", worst))

    with open(args.output, "w") as out:
        out.write(f"ECO against release, {args.kind} figures, tolerance {args.tolerance:g} ps\n")
        out.write(f"release {args.release}\nECO     {args.eco}\n\n")
        out.write("\n".join(rows) + "\n")
        out.write(f"\n{'pass' if failures == 0 else 'FAIL'}  {failures} figures out of tolerance or missing\n")
    print(open(args.output).read(), end="")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
