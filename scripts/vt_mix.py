#!/usr/bin/env python3
# --------------------------------------------------------------------------
# vt_mix.py
# SLVT share of the standard cells of a layout
# --------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT_PCT = 28.0


def fail(message):
    print(f"FAIL vt-mix: {message}")
    sys.exit(1)


def lef_classes(paths):
    classes = {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"missing file {path}")
        for name, kind in re.findall(r"^MACRO (\S+)\s*\n\s*CLASS ([A-Z ]+?) ;", Path(path).read_text(), re.M):
            classes[name] = kind
    return classes


def def_masters(path):
    if not Path(path).is_file():
        fail(f"missing file {path}")
    masters = Counter()
    inside = False
    declared = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                declared = int(line.split()[1])
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                masters[line.split()[2]] += 1
    if declared is None or sum(masters.values()) != declared:
        fail(f"COMPONENTS of {path} unreadable ({sum(masters.values())} read, {declared} declared)")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="the kit's cell LEFs")
    parser.add_argument("--label", default="")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    classes = lef_classes(args.lef)
    masters = def_masters(args.layout)

    # Taps, fill and decap (CORE WELLTAP and CORE SPACER in the kit's LEF)
    # carry no logic, and the fill takes whatever flavour fits a gap, so they
    # are counted apart. Leaving them out raises the share.
    counts = Counter()
    for master, number in masters.items():
        kind = classes.get(master)
        flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if kind is None:
            group = "other"
        elif kind in ("CORE WELLTAP", "CORE SPACER"):
            group = "physical"
        elif not flavour:
            fail(f"cell {master} has no flavour")
        else:
            group = "logic"
        counts[group, flavour.group(1) if flavour else "-"] += number

    logic = {vt: counts["logic", vt] for vt in ("SL", "L", "R")}
    physical = {vt: counts["physical", vt] for vt in ("SL", "L", "R")}
    logic_total = sum(logic.values())
    if not logic_total:
        fail(f"no standard cell in {args.layout}")
    share = 100.0 * logic["SL"] / logic_total
    every = sum(logic.values()) + sum(physical.values())
    share_every = 100.0 * (logic["SL"] + physical["SL"]) / every
    other = sum(number for (group, _), number in counts.items() if group == "other")

    lines = [f"vt mix {args.label}".rstrip(), f"layout {args.layout}", "",
             f"{'cells':<24} {'SLVT':>7} {'LVT':>7} {'RVT':>7} {'all':>7} {'SLVT share':>11}",
             f"{'logic and clock':<24} {logic['SL']:>7} {logic['L']:>7} {logic['R']:>7} {logic_total:>7} "
             f"{share:>10.1f}%",
             f"{'taps, fill and decap':<24} {physical['SL']:>7} {physical['L']:>7} {physical['R']:>7} "
             f"{sum(physical.values()):>7}",
             f"{'every standard cell':<24} {logic['SL'] + physical['SL']:>7} {logic['L'] + physical['L']:>7} "
             f"{logic['R'] + physical['R']:>7} {every:>7} {share_every:>10.1f}%",
             f"{'macros and blocks':<24} {other:>7}", "",
             f"{'PASS' if share <= LIMIT_PCT else 'FAIL'} vt-mix {args.label}: SLVT {share:.1f}% of "
             f"{logic_total} logic cells, limit {LIMIT_PCT:.0f}%"]
    Path(args.summary).parent.mkdir(parents=True, exist_ok=True)
    Path(args.summary).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if share <= LIMIT_PCT else 1)


if __name__ == "__main__":
    main()
