#!/usr/bin/env python3
# --------------------------------------------------------------------------
# frozen_except.py
# Removed cells of a patch into a frozen table
# --------------------------------------------------------------------------

import argparse
import re
import sys

BEGIN = "# Begin of the cells that the patch removes, written by scripts/frozen_except.py"
END = "# End of the cells that the patch removes"


def removed_cells(path):
    cells = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 2:
                sys.exit(f"frozen-except: unreadable line in {path}: {line.rstrip()}")
            cells.append(words[0])
    return cells


def block(cells):
    lines = [BEGIN, "except = ["]
    for index in range(0, len(cells), 4):
        lines.append("  " + ", ".join(f'"{name}"' for name in cells[index:index + 4]) + ",")
    lines += ["]", END]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="frozen except list from the patch's removed cells")
    parser.add_argument("--check", action="store_true", help="compare, and write nothing")
    parser.add_argument("removed", help="removed.txt of the patch stage")
    parser.add_argument("config", help="sign-off configuration with the markers")
    args = parser.parse_args()

    cells = sorted(removed_cells(args.removed))
    text = open(args.config).read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if not pattern.search(text):
        sys.exit(f"frozen-except: {args.config} has no marked except list")
    wanted = block(cells)
    current = pattern.search(text).group(0)

    if args.check:
        listed = re.findall(r'"([^"]+)"', current)
        missing = sorted(set(cells) - set(listed))
        extra = sorted(set(listed) - set(cells))
        for name in missing:
            print(f"  {name}: removed by the patch, not listed")
        for name in extra:
            print(f"  {name}: listed, not removed by the patch")
        if missing or extra:
            print(f"FAIL frozen-except: {len(missing)} removed cells unlisted, {len(extra)} listed cells kept")
            sys.exit(1)
        print(f"PASS frozen-except: the {len(cells)} cells that the patch removes are listed")
        return

    with open(args.config, "w") as stream:
        stream.write(pattern.sub(lambda match: wanted, text))
    print(f"frozen-except: {len(cells)} cells written to {args.config}")


if __name__ == "__main__":
    main()
