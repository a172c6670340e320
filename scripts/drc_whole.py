#!/usr/bin/env python3
# --------------------------------------------------------------------------
# drc_whole.py
# The flow's DRC deck from M2 up, and the project's own rule decks, over the
# whole of a die
# --------------------------------------------------------------------------
"""Sign-off runs the flow's deck on a sample of a large die's 10 um windows.
This check runs the deck's rules for M2 to M9 and V1 to V9, the layers
of the routing and the supply grid, on every part of the die: it cuts the die into vertical strips that overlap by a margin,
runs the deck on each strip in a process of its own, and counts a marker
only in the strip whose core (the strip less its overlap) holds the
marker's centre, so that shapes cut at a strip's edge count nowhere. The
deck's sections from the wells to M1, the cells' own layers and the rails
that follow them, are not run here, nor the deck's rules of V1's
enclosure by M1 (V1.M1.EN): sign-off's windows are all that check them
(M1's spacing by edge length aside, which the project's own deck
measures).

The deck is read from the flow where it lies and written, cut to those
sections and without its tiling settings, into the output folder. Each
--own deck (KLayout DRC scripts of the project, with $in_gds and
$report_file) runs on every strip the same way.

A rule listed in the --waive file (a pattern and its reason on each
line) is reported with its count and reason and not judged. Every other
marker fails the check. A strip whose run fails, or whose report can't be
read, fails the check too.
"""

import argparse
import concurrent.futures
import html
import os
import re
import subprocess
import sys

import klayout.db as kdb
import klayout.rdb as krdb


def back_end_deck(source, target):
    """The flow's deck from its M2 section up to its grid checks, flat"""
    with open(source) as handle:
        text = handle.read()
    if "<text>" in text:
        text = html.unescape(text.split("<text>", 1)[1].split("</text>", 1)[0])
    lines = text.split("\n")

    def find(pattern):
        for number, line in enumerate(lines):
            if re.match(pattern, line):
                return number
        sys.exit(f"drc: the deck {source} has no line matching {pattern!r}")

    prologue_end = find(r"# DRC section")
    start = find(r"###\s+M2\s*$")
    end = find(r"#\s+ONGRID")
    setup = re.compile(r"\s*(tiles|tile_borders|deep|flat|report|source|threads|no_borders)\b")
    prologue = [line for line in lines[:prologue_end] if not setup.match(line)]
    # The enclosure of V1 by M1 measures every cell's M1, which takes the
    # better part of an hour a strip: left to sign-off's windows
    skipped = re.compile(r".*(\bm1\.enclosing|\bm1ovlp5v1\b)")
    body = [line for line in lines[start:end] if not skipped.match(line)]
    deck = ["source($in_gds)", 'report("flow deck, M2 and up", $report_file)', "flat"]
    deck += prologue + body
    with open(target, "w") as handle:
        handle.write("# Written by scripts/drc_whole.py from %s\n" % source)
        handle.write("\n".join(deck) + "\n")


def cut_strips(gds, count, margin, folder):
    """Writes count overlapping strips of the die; returns (path, core) each"""
    layout = kdb.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"drc: {gds} has {len(tops)} top cells")
    top = tops[0]
    box = top.dbbox()
    step = box.width() / count
    pieces = []
    for number in range(count):
        x0 = box.left + number * step
        x1 = box.right if number == count - 1 else x0 + step
        clip = kdb.DBox(max(box.left, x0 - margin), box.bottom, min(box.right, x1 + margin), box.top)
        index = layout.clip(top.cell_index(), clip)
        piece = layout.cell(index)
        piece.name = f"{top.name}_strip{number}"
        path = os.path.join(folder, f"strip{number}.gds")
        options = kdb.SaveLayoutOptions()
        options.select_cell(index)
        layout.write(path, options)
        pieces.append((path, (x0, x1 if number < count - 1 else x1 + 1.0)))
    return pieces, box


def run_deck(deck, gds, report, log):
    # flat=1: every marker in the top cell's coordinates
    command = ["klayout", "-b", "-r", deck, "-rd", f"in_gds={gds}", "-rd", f"report_file={report}",
               "-rd", "flat=1"]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode


def markers(report):
    """(rule, x, y) of each marker's first value, in um"""
    database = krdb.ReportDatabase("")
    database.load(report)
    found = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        for value in item.each_value():
            shape = None
            if value.is_box():
                shape = value.box()
            elif value.is_polygon():
                shape = value.polygon().bbox()
            elif value.is_edge():
                shape = value.edge().bbox()
            elif value.is_edge_pair():
                shape = value.edge_pair().bbox()
            elif value.is_path():
                shape = value.path().bbox()
            if shape is None:
                continue
            centre = shape.center()
            found.append((rule, centre.x, centre.y))
            break
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--deck", required=True, help="the flow's KLayout deck")
    parser.add_argument("--own", action="append", default=[], help="a rule deck of the project")
    parser.add_argument("--waive", help="rules not judged: a regular expression and its reason a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--strips", type=int, default=12)
    parser.add_argument("--jobs", type=int, default=12)
    parser.add_argument("--margin", type=float, default=2.0, help="overlap of the strips in um")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    flow_deck = os.path.join(args.out, "flow_m2_up.drc")
    back_end_deck(args.deck, flow_deck)
    decks = [("flow", flow_deck)] + [(os.path.splitext(os.path.basename(d))[0], os.path.abspath(d))
                                     for d in args.own]

    pieces, die = cut_strips(args.gds, args.strips, args.margin, args.out)
    jobs = []
    for name, deck in decks:
        for number, (path, core) in enumerate(pieces):
            report = os.path.join(args.out, f"{name}_strip{number}.lyrdb")
            log = os.path.join(args.out, f"{name}_strip{number}.log")
            jobs.append((name, deck, path, report, log, core))
    failed_runs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_deck, deck, path, report, log): (name, report, log)
                   for name, deck, path, report, log, _ in jobs}
        for future in concurrent.futures.as_completed(futures):
            name, report, log = futures[future]
            if future.result() != 0 or not os.path.exists(report):
                failed_runs.append(log)

    waived = []
    if args.waive:
        with open(args.waive) as handle:
            for line in handle:
                if line.strip() and not line.startswith("#"):
                    pattern, reason = line.strip().split(None, 1)
                    waived.append((re.compile(pattern), reason))

    counts, places = {}, {}
    for name, deck, path, report, log, core in jobs:
        if log in failed_runs:
            continue
        try:
            found = markers(report)
        except Exception as error:  # an unreadable report fails the check
            failed_runs.append(f"{report}: {error}")
            continue
        for rule, x, y in found:
            if not core[0] <= x < core[1]:
                continue
            key = f"{name}:{rule}"
            counts[key] = counts.get(key, 0) + 1
            places.setdefault(key, []).append((x, y))

    label = f"{args.label}: " if args.label else ""
    print(f"drc: {label}{os.path.basename(args.gds)}, die {die.width():.3f} x {die.height():.3f} um, "
          f"{len(pieces)} strips, {len(decks)} decks: {', '.join(name for name, _ in decks)}")
    judged = 0
    for key in sorted(counts):
        where = "; ".join(f"({x:.3f}, {y:.3f})" for x, y in sorted(places[key])[:4])
        reason = next((text for pattern, text in waived if pattern.fullmatch(key)), None)
        if reason:
            print(f"drc:   not judged  {key}: {counts[key]} ({reason})")
        else:
            judged += counts[key]
            print(f"drc:   FAIL  {key}: {counts[key]} at {where}")
    for log in failed_runs:
        print(f"drc:   FAIL  a run did not finish: {log}")
    if judged or failed_runs:
        print(f"FAIL drc {label}{judged} markers judged, {len(failed_runs)} runs failed")
        return 1
    print(f"PASS drc {label}no marker in a judged rule")
    return 0


if __name__ == "__main__":
    sys.exit(main())
