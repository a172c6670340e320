#!/usr/bin/env python3
# --------------------------------------------------------------------------
# supply_points.py
# Copies the floorplan's feed points into the top configuration
# --------------------------------------------------------------------------

import argparse
import re
import sys

BEGIN = "# Begin of the feed points written by make supply-points"
END = "# End of the feed points"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fragment")
    parser.add_argument("config")
    args = parser.parse_args()

    with open(args.fragment) as stream:
        fragment = stream.read().strip()
    if not re.search(r"^sources\.VDD = \[", fragment, re.M) or not re.search(r"^sources\.VSS = \[", fragment, re.M):
        sys.exit(f"supply_points: {args.fragment} holds no VDD and VSS sources")

    with open(args.config) as stream:
        text = stream.read()
    start = text.find(BEGIN)
    stop = text.find(END)
    if start < 0 or stop < start:
        sys.exit(f"supply_points: {args.config} has no feed point markers")

    text = text[:start] + BEGIN + "\n" + fragment + "\n" + text[stop:]
    with open(args.config, "w") as stream:
        stream.write(text)
    count = len(re.findall(r'\["M9"', fragment))
    print(f"supply_points: {count} feed points written to {args.config}")


if __name__ == "__main__":
    main()
