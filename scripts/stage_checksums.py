#!/usr/bin/env python3
# --------------------------------------------------------------------------
# stage_checksums.py
# DEF checksums per level and stage, and their comparison
# --------------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import sys

LEVELS = ["ctt_slice", "ctt_top"]
STAGES = ["floorplan", "place", "clock", "route", "eco", "final"]

ROW = re.compile(r"^(\S+) (\S+) ([0-9a-f]{64}) ([0-9]+)$")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def pick(given, known, kind):
    if given is None:
        return list(known)
    names = [name.strip() for name in given.split(",") if name.strip()]
    unknown = [name for name in names if name not in known]
    if unknown or not names:
        sys.exit(f"stage-checksums: unknown {kind} {', '.join(unknown) or '(none given)'}; "
                 f"known: {', '.join(known)}")
    return [name for name in known if name in names]


def write(args):
    levels = pick(args.levels, LEVELS, "level")
    stages = pick(args.stages, STAGES, "stage")
    paths = [(level, stage, os.path.join(args.build, level, stage, f"{level}.def"))
             for level in levels for stage in stages]

    missing = [(level, stage, path) for level, stage, path in paths if not os.path.isfile(path)]
    if missing:
        for level, stage, path in missing:
            print(f"stage-checksums: no DEF for {level} {stage}: {path}")
        # Drop an earlier list too, since it no longer speaks for this build
        if os.path.exists(args.out):
            os.remove(args.out)
        sys.exit(f"stage-checksums: {len(missing)} of {len(paths)} DEFs missing, no list in {args.out}")

    lines = [f"{level} {stage} {sha256(path)} {os.path.getsize(path)}" for level, stage, path in paths]

    # Write beside the list and rename, so that a stopped run leaves no short list
    partial = f"{args.out}.partial"
    with open(partial, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    os.replace(partial, args.out)
    print("\n".join(lines))
    print(f"stage-checksums: {len(lines)} DEFs of {args.build} in {args.out}")


def read_list(path):
    rows = {}
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        sys.exit(f"compare: cannot read {path}: {error.strerror}")
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = ROW.match(line)
        if not match:
            sys.exit(f"compare: {path} line {number} is not LEVEL STAGE SHA256 BYTES: {line!r}")
        level, stage, digest, size = match.groups()
        if (level, stage) in rows:
            sys.exit(f"compare: {path} line {number} repeats {level} {stage}")
        rows[(level, stage)] = (digest, int(size))
    if not rows:
        sys.exit(f"compare: {path} holds no rows")
    return rows


def order(key):
    level, stage = key
    return (LEVELS.index(level) if level in LEVELS else len(LEVELS), level,
            STAGES.index(stage) if stage in STAGES else len(STAGES), stage)


def compare(args):
    first = read_list(args.first)
    second = read_list(args.second)
    keys = sorted(set(first) | set(second), key=order)
    width = max(len(f"{level} {stage}") for level, stage in keys)

    differ = 0
    for key in keys:
        label = f"{key[0]} {key[1]}"
        if key not in second:
            state = f"DIFFERENT, no row in {args.second}"
        elif key not in first:
            state = f"DIFFERENT, no row in {args.first}"
        elif first[key] != second[key]:
            state = f"DIFFERENT, {first[key][1]} and {second[key][1]} bytes"
        else:
            state = "same"
        differ += state != "same"
        print(f"{label:<{width}}  {state}")

    if differ:
        print(f"FAIL compare: {differ} of {len(keys)} stages differ between {args.first} and {args.second}")
        sys.exit(1)
    print(f"PASS compare: {len(keys)} stages the same in {args.first} and {args.second}")


def main():
    parser = argparse.ArgumentParser()
    modes = parser.add_subparsers(dest="mode", required=True)

    writer = modes.add_parser("write", help="checksum the DEF of each level and stage of a build")
    writer.add_argument("--build", required=True, help="build folder that holds LEVEL/STAGE/LEVEL.def")
    writer.add_argument("--out", required=True)
    writer.add_argument("--levels", help=f"comma list, of {','.join(LEVELS)}")
    writer.add_argument("--stages", help=f"comma list, of {','.join(STAGES)}")
    writer.set_defaults(run=write)

    comparer = modes.add_parser("compare", help="compare the lists of two builds")
    comparer.add_argument("first")
    comparer.add_argument("second")
    comparer.set_defaults(run=compare)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
