#!/usr/bin/env python3
# --------------------------------------------------------------------------
# cell_mix.py
# Placed cells of both levels by kind
# --------------------------------------------------------------------------

import argparse
import re
import sys

KINDS = [
    ("registers", "flip-flops and latches"),
    ("clock_gates", "integrated clock gates"),
    ("logic", "gates of the logic, tie cells included"),
    ("clock_tree", "buffers and inverters of the clock trees"),
    ("hold", "hold delay cells"),
    ("buffers", "repair, port and bus buffers and inverters"),
    ("taps", "well taps"),
    ("fill", "filler and decoupling cells"),
    ("macros", "memories and slices"),
]

CLOCK_NAMES = re.compile(r"^(clkbuf_|clkinv|clkload|macro_clock_|clock_pin_buffer)")


def kind_of(name, master):
    cell = master.split("_ASAP7")[0]
    if "_ASAP7" not in master:
        return "macros"
    if cell.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC_DFF")):
        return "registers"
    if cell.startswith("ICG"):
        return "clock_gates"
    if cell.startswith("TAPCELL"):
        return "taps"
    if cell.startswith(("FILLER", "DECAP")):
        return "fill"
    if CLOCK_NAMES.match(name):
        return "clock_tree"
    if cell.startswith("HB"):
        return "hold"
    if cell.startswith(("BUF", "INV", "CKINV")):
        return "buffers"
    return "logic"


def read_components(path):
    counts = {kind: 0 for kind, _ in KINDS}
    declared = None
    seen = 0
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                fields = line.split()
                counts[kind_of(fields[1], fields[2])] += 1
                seen += 1
    if declared is None or seen != declared:
        sys.exit(f"cell-mix: {path}: read {seen} components of {declared}")
    return counts


def row(label, values):
    return f"{label:<22} " + " ".join(f"{value:>10,}" for value in values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, help="routed DEF of the slice")
    parser.add_argument("--top", required=True, help="routed DEF of the top")
    parser.add_argument("--slices", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    slice_counts = read_components(args.slice)
    top_counts = read_components(args.top)
    total = {kind: args.slices * slice_counts[kind] + top_counts[kind] for kind, _ in KINDS}
    total["macros"] -= args.slices

    lines = [row("kind", []) + f"{'slice':>10} {'top':>10} {'tracker':>10}"]
    for kind, _ in KINDS:
        lines.append(row(kind, [slice_counts[kind], top_counts[kind], total[kind]]))
    placed = [sum(counts[kind] for kind, _ in KINDS if kind not in ("fill", "macros"))
              for counts in (slice_counts, top_counts, total)]
    lines.append(row("placed_cells", placed))
    lines.append("")
    lines.append("placed_cells counts every standard cell except fill and decoupling cells;")
    lines.append(f"the tracker is {args.slices} slices and the top, and its macros leave out the slices.")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
