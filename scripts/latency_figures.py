#!/usr/bin/env python3
# --------------------------------------------------------------------------
# latency_figures.py
# Per-slice latency figures of a bench run log
# --------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

SLICES = 4
BOUND_CYCLES = 12


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    lines = [f"latency by slice", f"log {args.log}", ""]
    problems = []
    text = Path(args.log).read_text(errors="replace") if Path(args.log).is_file() else ""
    if not text:
        problems.append(f"no log {args.log}")
    elif "BENCH PASS" not in text or "BENCH FAIL" in text:
        problems.append("the bench run did not pass")

    # The bench writes latency_sliceN_cycles; its sign-off record adds bench_
    cycles = {}
    for name, slice_index, value in re.findall(r"^FIGURE ((?:bench_)?latency_slice(\d+)_cycles) (\d+)\s*$", text, re.M):
        cycles[int(slice_index)] = int(value)
    for slice_index in range(SLICES):
        if slice_index not in cycles:
            problems.append(f"no figure for slice {slice_index}")
        else:
            lines.append(f"slice {slice_index}  {cycles[slice_index]:>3} cycles")
    if cycles and len(set(cycles.values())) > 1:
        problems.append("the slices differ")
    if cycles and max(cycles.values()) > BOUND_CYCLES:
        problems.append(f"above the bound of {BOUND_CYCLES} cycles")
    lines += [""] + problems
    lines.append(f"{'PASS' if not problems else 'FAIL'} latency: "
                 + (f"{max(cycles.values())} cycles on every slice, bound {BOUND_CYCLES}" if not problems
                    else "; ".join(problems)))
    Path(args.summary).parent.mkdir(parents=True, exist_ok=True)
    Path(args.summary).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if not problems else 1)


if __name__ == "__main__":
    main()
