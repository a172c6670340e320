#!/usr/bin/env python3
# --------------------------------------------------------------------------
# slice_budgets.py
# Slice port figures of flat timing against the port budgets
# --------------------------------------------------------------------------

import argparse
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

COLUMNS = ("slice port direction late early setup_clock setup_edge setup_uncertainty setup_slack setup_required "
           "hold_clock hold_edge hold_uncertainty hold_slack hold_required").split()
STATES = ("constant", "unconnected", "untimed")


class Unparsed(Exception):
    pass


@dataclass
class Group:
    name: str
    direction: str
    clock: str
    patterns: list
    limits: dict = field(default_factory=dict)

    def matches(self, port):
        return any(re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), port) for pattern in self.patterns)


# ==========================================================================
# Budgets from the slice's SDC
# ==========================================================================

SET = re.compile(r"^set\s+(\w+)\s+(.+)$")
PORTS = re.compile(r"^\[get_ports\s+(?:\{([^{}]*)\}|([^\s\[\]{}]+))\]$")
DELAY = re.compile(r"^set_(input|output)_delay\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\$\w+|-?[0-9.]+)\s+(\$\w+|\[get_ports.*\])$")
CLOCK = re.compile(r"^create_clock\s.*\[get_ports\s+\{?(\w+)\}?\]$")
MODE_IF = re.compile(r'^if\s+\{\$ctt_mode\s+eq\s+"(\w+)"\}\s+\{$')


def read_budgets(path, modes):
    """Groups of ports with their budget in every mode, and the clock ports, as the SDC sets them."""
    numbers = {mode: {} for mode in modes}
    port_sets = {}
    clocks = {}
    clock_ports = set()
    groups = {}
    blocks = []
    lines = Path(path).read_text().splitlines()
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        where = f"{path}:{number}"
        if not line or line.startswith("#"):
            continue
        active = [mode for mode in modes if all(mode in block for block in blocks if block is not None)]
        condition = MODE_IF.match(line)
        if condition:
            if condition.group(1) not in modes:
                raise Unparsed(f"{where}: mode {condition.group(1)} is not one of {' '.join(modes)}")
            blocks.append({condition.group(1)})
            continue
        if line.startswith(("if", "}")) and "ctt_mode" in line:
            raise Unparsed(f"{where}: unparsed mode condition: {line}")
        if line.startswith("}") and line not in ("}", "} else {"):
            raise Unparsed(f"{where}: unparsed block: {line}")
        if line == "} else {":
            if not blocks:
                raise Unparsed(f"{where}: else outside a block")
            if blocks[-1] is not None:
                blocks[-1] = set(modes) - blocks[-1]
            continue
        if line == "}":
            if not blocks:
                raise Unparsed(f"{where}: unbalanced brace")
            blocks.pop()
            continue
        if line.endswith("{"):
            blocks.append(None)
            continue

        assignment = SET.match(line)
        if assignment:
            name, value = assignment.groups()
            if re.fullmatch(r"-?[0-9.]+", value):
                for mode in active:
                    numbers[mode][name] = float(value)
            elif PORTS.match(value):
                braced, bare = PORTS.match(value).groups()
                port_sets[name] = (braced if braced is not None else bare).split()
            elif value.startswith("[at_mean_arrival "):
                clocks[name] = value[len("[at_mean_arrival "):-1].strip()
            continue

        created = CLOCK.match(line)
        if created:
            clock_ports.add(created.group(1))
            continue

        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        delay = DELAY.match(line)
        if not delay:
            raise Unparsed(f"{where}: unparsed port delay: {line}")
        direction, clock_var, side, value, target = delay.groups()
        if clock_var not in clocks:
            raise Unparsed(f"{where}: ${clock_var} is no at_mean_arrival clock")
        if target.startswith("$"):
            if target[1:] not in port_sets:
                raise Unparsed(f"{where}: {target} is no get_ports set")
            name, patterns = target[1:], port_sets[target[1:]]
        else:
            ports = PORTS.match(target)
            if not ports:
                raise Unparsed(f"{where}: unparsed ports: {target}")
            patterns = (ports.group(1) if ports.group(1) is not None else ports.group(2)).split()
            name = " ".join(patterns)
        direction = "input" if direction == "input" else "output"
        group = groups.setdefault(name, Group(name, direction, clocks[clock_var], patterns))
        if (group.direction, group.clock) != (direction, clocks[clock_var]):
            raise Unparsed(f"{where}: {name} is given another direction or clock")
        for mode in active:
            if value.startswith("$"):
                if value[1:] not in numbers[mode]:
                    raise Unparsed(f"{where}: {value} has no value in {mode}")
                limit = numbers[mode][value[1:]]
            else:
                limit = float(value)
            group.limits[(mode, side)] = limit
    if blocks:
        raise Unparsed(f"{path}: a block is not closed")
    if not groups:
        raise Unparsed(f"{path} sets no port delay")
    for group in groups.values():
        for mode in modes:
            for side in ("max", "min"):
                if (mode, side) not in group.limits:
                    raise Unparsed(f"{path}: {group.name} has no -{side} delay in {mode}")
    return list(groups.values()), clock_ports


# ==========================================================================
# Figures of flat timing
# ==========================================================================

def number(text):
    return None if text == "-" else float(text)


def read_figures(path, mode, corner):
    """{'references': {(slice, clock): ps}, 'pins': {(slice, port): facts}}"""
    references = {}
    pins = {}
    ended = False
    session = None
    for line_number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        where = f"{path}:{line_number}"
        if not words or words[0].startswith("#"):
            continue
        if ended:
            raise Unparsed(f"{where}: line after the end")
        kind = words[0]
        try:
            if kind == "session" and len(words) == 3:
                session = tuple(words[1:])
                if session != (mode, corner):
                    raise Unparsed(f"{where}: session {' '.join(session)} in the folder of {mode} {corner}")
            elif kind == "reference" and len(words) == 5:
                references[(words[1], words[2])] = float(words[3])
            elif kind == "columns":
                if words[1:] != list(COLUMNS):
                    raise Unparsed(f"{where}: other columns than this script reads")
            elif kind == "pin" and len(words) == len(COLUMNS) + 1:
                facts = dict(zip(COLUMNS, words[1:]))
                for key in COLUMNS[3:]:
                    if not key.endswith("_clock"):
                        facts[key] = number(facts[key])
                facts["state"] = "timed"
                pins[(facts["slice"], facts["port"])] = facts
            elif kind in STATES and len(words) == 4:
                pins[(words[1], words[2])] = {"slice": words[1], "port": words[2], "direction": words[3],
                                              "state": kind}
            elif kind == "end" and len(words) == 2:
                if int(words[1]) != sum(facts["state"] == "timed" for facts in pins.values()):
                    raise Unparsed(f"{where}: the end counts {words[1]} ports")
                ended = True
            else:
                raise Unparsed(f"{where}: unparsed line: {line[:80]}")
        except ValueError:
            raise Unparsed(f"{where}: unparsed number: {line[:80]}")
    if session is None or not ended:
        raise Unparsed(f"{path} is cut short")
    return {"references": references, "pins": pins}


# ==========================================================================
# Position figures
# ==========================================================================

def late_figures(facts, reference, limit):
    """(latest outside, inside setup slack) of one port, or a reason"""
    if facts["late"] is None or facts["setup_required"] is None:
        return "no setup path"
    edge, uncertainty, required = facts["setup_edge"], facts["setup_uncertainty"], facts["setup_required"]
    if facts["direction"] == "input":
        return facts["late"] - reference, required - reference - limit
    return edge + reference + uncertainty - required, edge + reference + uncertainty - limit - facts["late"]


def early_figures(facts, reference, limit):
    """(earliest outside, inside hold slack) of one port, or a reason"""
    if facts["early"] is None or facts["hold_required"] is None:
        return "no hold path"
    edge, uncertainty, required = facts["hold_edge"], facts["hold_uncertainty"], facts["hold_required"]
    if facts["direction"] == "input":
        return facts["early"] - reference, reference + limit - required
    return edge + reference + uncertainty - required, facts["early"] - (edge + reference + uncertainty - limit)


def position_rows(groups, clock_ports, figures, mode, slices, problems):
    late, early = figures
    rows = []
    for slice_name in slices:
        ports = sorted({port for (name, port) in late["pins"] if name == slice_name}
                       | {port for (name, port) in early["pins"] if name == slice_name})
        if not ports:
            problems.append(f"{mode}: no figures of {slice_name}")
            continue
        members = {group.name: [] for group in groups}
        for port in ports:
            if port in clock_ports:
                continue
            owners = [group for group in groups if group.matches(port)]
            if not owners:
                problems.append(f"{mode}: {slice_name}/{port} has no budget in the SDC")
            elif len(owners) > 1:
                problems.append(f"{mode}: {slice_name}/{port} is in {' and '.join(group.name for group in owners)}")
            else:
                members[owners[0].name].append(port)
        for group in groups:
            row = {"mode": mode, "slice": slice_name, "group": group, "ports": len(members[group.name]),
                   "constant": 0, "unconnected": 0, "timed": 0, "late": None, "early": None,
                   "setup": None, "hold": None, "late_port": "", "early_port": "", "breaks": []}
            if not members[group.name]:
                problems.append(f"{mode}: no port of {slice_name} is in {group.name}")
            for port in members[group.name]:
                states = {side["pins"].get((slice_name, port), {}).get("state") for side in (late, early)}
                if None in states:
                    problems.append(f"{mode}: {slice_name}/{port} is missing from a session")
                    continue
                if states & {"untimed"}:
                    problems.append(f"{mode}: {slice_name}/{port} has no timed path")
                    continue
                if states <= {"constant", "unconnected"}:
                    row[states.pop()] += 1
                    continue
                if states != {"timed"}:
                    problems.append(f"{mode}: {slice_name}/{port} is timed in one session only")
                    continue
                sides = []
                for side, reckon, key in ((late, late_figures, "max"), (early, early_figures, "min")):
                    facts = side["pins"][(slice_name, port)]
                    reference = side["references"].get((slice_name, group.clock))
                    if reference is None:
                        problems.append(f"{mode}: no {group.clock} reference of {slice_name}")
                        break
                    check = "setup" if key == "max" else "hold"
                    if facts[f"{check}_clock"] != group.clock:
                        problems.append(f"{mode}: the {check} path through {slice_name}/{port} is captured by "
                                        f"{facts[f'{check}_clock']}, its budget counts from {group.clock}")
                        break
                    result = reckon(facts, reference, group.limits[(mode, key)])
                    if isinstance(result, str):
                        problems.append(f"{mode}: {slice_name}/{port}: {result}")
                        break
                    sides.append(result)
                if len(sides) != 2:
                    continue
                (outside_late, setup), (outside_early, hold) = sides
                row["timed"] += 1
                if row["late"] is None or outside_late > row["late"]:
                    row["late"], row["late_port"] = outside_late, port
                if row["early"] is None or outside_early < row["early"]:
                    row["early"], row["early_port"] = outside_early, port
                row["setup"] = setup if row["setup"] is None else min(row["setup"], setup)
                row["hold"] = hold if row["hold"] is None else min(row["hold"], hold)
            if row["late"] is not None and row["late"] > group.limits[(mode, "max")]:
                row["breaks"].append(f"latest {row['late']:.1f} ps ({row['late_port']}) over the maximum "
                                     f"{group.limits[(mode, 'max')]:.0f}")
            if row["early"] is not None and row["early"] < group.limits[(mode, "min")]:
                row["breaks"].append(f"earliest {row['early']:.1f} ps ({row['early_port']}) under the minimum "
                                     f"{group.limits[(mode, 'min')]:.0f}")
            rows.append(row)
    return rows


# ==========================================================================
# Tables
# ==========================================================================

def cell(value, row):
    if value is not None:
        return f"{value:.1f}"
    held = [state for state in ("constant", "unconnected") if row[state]]
    return held[0] if held and not row["timed"] else "-"


def verdict(row):
    if row["breaks"]:
        return "BREAKS"
    if row["timed"]:
        return "meets"
    return "constant" if row["constant"] else "not timed"


def text_table(rows):
    head = (f"{'mode':<6} {'slice':<9} {'group':<14} {'clock':<9} {'ports':>5} {'max':>6} {'latest':>8} "
            f"{'setup':>8} {'min':>5} {'earliest':>8} {'hold':>8}  verdict")
    lines = [head]
    for row in rows:
        group = row["group"]
        fixed = [f"{row[state]} {state}" for state in ("constant", "unconnected") if row[state] and row["timed"]]
        lines.append(f"{row['mode']:<6} {row['slice']:<9} {group.name:<14} {group.clock:<9} {row['ports']:>5} "
                     f"{group.limits[(row['mode'], 'max')]:>6.0f} {cell(row['late'], row):>8} "
                     f"{cell(row['setup'], row):>8} {group.limits[(row['mode'], 'min')]:>5.0f} "
                     f"{cell(row['early'], row):>8} {cell(row['hold'], row):>8}  "
                     f"{verdict(row)}{' (' + ', '.join(fixed) + ')' if fixed else ''}")
    return lines


def rst_table(rows, source):
    titles = ("Slice", "Ports", "Clock", "Max (ps)", "Latest (ps)", "Setup slack inside (ps)",
              "Min (ps)", "Earliest (ps)", "Hold slack inside (ps)")
    body = []
    for row in rows:
        group = row["group"]
        name = f"``{group.name}``" if " " not in group.name else "``" + group.name.replace(" ", "``, ``") + "``"
        body.append((f"``{row['slice']}``", name, group.clock, f"{group.limits[(row['mode'], 'max')]:.0f}",
                     cell(row["late"], row), cell(row["setup"], row), f"{group.limits[(row['mode'], 'min')]:.0f}",
                     cell(row["early"], row), cell(row["hold"], row)))
    widths = [max(len(title), *(len(line[index]) for line in body)) for index, title in enumerate(titles)]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. Generated by scripts/slice_budgets.py from {source}", "", rule,
             "  ".join(title.ljust(width) for title, width in zip(titles, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in body]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="slice SDC that sets the port budgets")
    parser.add_argument("--flat", required=True, help="flat timing folder, with MODE/CORNER/budgets.txt")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--late-corner", default="SS")
    parser.add_argument("--early-corner", default="FF")
    parser.add_argument("--slices", nargs="+", default=[f"u_slice{index}" for index in range(4)])
    parser.add_argument("--summary", required=True)
    parser.add_argument("--rst", help="table of the first mode for the datasheet")
    parser.add_argument("--label", default="slice budgets")
    args = parser.parse_args()

    problems = []
    rows = []
    try:
        groups, clock_ports = read_budgets(args.sdc, args.modes)
    except (OSError, Unparsed) as error:
        groups, clock_ports = [], set()
        problems.append(str(error))
    for mode in args.modes if groups else []:
        figures = []
        for corner in (args.late_corner, args.early_corner):
            path = Path(args.flat) / mode / corner / "budgets.txt"
            try:
                figures.append(read_figures(path, mode, corner))
            except (OSError, Unparsed) as error:
                problems.append(str(error))
        if len(figures) == 2:
            rows += position_rows(groups, clock_ports, figures, mode, args.slices, problems)

    lines = [f"{args.label}: {args.sdc} against {args.flat}",
             f"latest at {args.late_corner}, earliest at {args.early_corner}, outside the slice from the mean clock "
             "arrival at its registers; slack inside at the budget", ""]
    lines += text_table(rows) + [""]
    breaks = [(row, text) for row in rows for text in row["breaks"]]
    lines += [f"FAIL {row['mode']} {row['slice']} {row['group'].name}: {text}" for row, text in breaks]
    lines += [f"cannot check: {problem}" for problem in problems[:40]]
    if len(problems) > 40:
        lines.append(f"cannot check: {len(problems) - 40} more")
    good = rows and not breaks and not problems
    lines.append(f"{'PASS' if good else 'FAIL'} {args.label}: {len(breaks)} budgets broken in {len(rows)} positions"
                 + (f", {len(problems)} figures unusable" if problems else ""))
    Path(args.summary).parent.mkdir(parents=True, exist_ok=True)
    Path(args.summary).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if args.rst and rows:
        first = [row for row in rows if row["mode"] == args.modes[0]]
        Path(args.rst).write_text("\n".join(rst_table(first, f"flat timing in mode {args.modes[0]}")) + "\n")
    sys.exit(0 if good else 1)


if __name__ == "__main__":
    main()
