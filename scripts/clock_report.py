#!/usr/bin/env python3
# --------------------------------------------------------------------------
# clock_report.py
# Clock slew and insertion figures of one level
# --------------------------------------------------------------------------

import argparse
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CORNERS = (("SS", "slow"), ("TT", "typical"), ("FF", "fast"))
MODES = ("func", "shift")
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
CELL_LIBS = ("AO_{vt}_{corner}_nldm_211120.lib.gz", "INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
             "OA_{vt}_{corner}_nldm_211120.lib.gz", "SEQ_{vt}_{corner}_nldm_220123.lib",
             "SIMPLE_{vt}_{corner}_nldm_211120.lib.gz")


def fail(message):
    print(f"FAIL clock-slew: {message}")
    sys.exit(1)


def session(args, corner, role, mode):
    libs = [PLATFORM / "lib" / "NLDM" / ("asap7sc7p5t_" + name.format(vt=vt, corner=corner))
            for vt in ("RVT", "LVT", "SLVT") for name in CELL_LIBS]
    libs += [PLATFORM / "lib" / "NLDM" / f"{macro}.lib" for macro in args.macros]
    libs += [lib.replace("CORNER", role) for lib in args.block_libs]
    lefs = [PLATFORM / "lef" / "asap7_tech_1x_201209.lef"]
    lefs += [PLATFORM / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += [PLATFORM / "lef" / f"{macro}.lef" for macro in args.macros] + args.block_lefs
    out = Path(args.dir) / f"{mode}_{corner}.txt"
    # The sign-off extraction serves only if it is newer than the layout
    spef = ""
    candidate = Path(args.spef_dir) / f"{corner}.spef" if args.spef_dir else None
    if candidate and candidate.is_file() and Path(args.layout).is_file() \
            and candidate.stat().st_mtime >= Path(args.layout).stat().st_mtime:
        spef = str(candidate)
    if args.spef:
        spef = args.spef
    env = dict(os.environ, CHECK_LEVEL=args.level, CHECK_CORNER=corner, CHECK_ROLE=role, CHECK_MODE=mode,
               CHECK_DEF=args.layout, CHECK_LEFS=" ".join(map(str, lefs)), CHECK_LIBS=" ".join(map(str, libs)),
               CHECK_SDC=args.sdc.replace("MODE", mode), CHECK_OUT=str(out), CHECK_SPEF=spef,
               CHECK_RULES=str(PLATFORM / "rcx_patterns.rules"), CHECK_ESTIMATE="1" if args.estimate else "0",
               CHECK_RC=str(Path(args.rc).resolve()) if args.rc else "")
    for missing in [path for path in [*map(str, libs + lefs), args.layout, env["CHECK_SDC"]]
                    if not Path(path).is_file()]:
        return f"missing file {missing}"
    out.unlink(missing_ok=True)
    log = out.with_suffix(".log")
    try:
        with open(log, "w") as handle:
            subprocess.run([*shlex.split(args.timer), str(Path(__file__).with_name("clock_slew.tcl"))],
                           stdout=handle, stderr=subprocess.STDOUT, env=env, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return f"{mode} {corner} timed out after {args.timeout} s"
    except OSError as error:
        return f"{mode} {corner}: the timer did not start: {error}"
    if "STA-1650" in log.read_text(errors="replace"):
        return f"{mode} {corner}: the parasitics name nets that the layout lacks ({spef})"
    return None


def read_session(path):
    if not path.is_file():
        return None, f"{path} was not written"
    facts = {"pins": [], "limits": {}, "latency": {}, "skew": {}, "errors": []}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "pin":
            facts["pins"].append((words[1], words[2], words[3], float(words[4]), words[5]))
        elif words[0] == "limit":
            facts["limits"][words[1]] = float(words[2])
        elif words[0] == "latency":
            facts["latency"][words[1]] = dict(zip(words[2::2], map(float, words[3::2])))
        elif words[0] == "skew":
            facts["skew"][words[1]] = float(words[3])
        elif words[0] in ("bare_drivers", "clock_pins"):
            facts[words[0]] = int(words[1])
        elif words[0] == "parasitics":
            facts["parasitics"] = " ".join(words[1:])
        elif words[0] == "error":
            facts["errors"].append(" ".join(words[1:]))
        elif words[0] == "done":
            facts["done"] = True
    if not facts.get("done"):
        return None, f"{path} is cut short"
    return facts, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--layout", required=True, help="DEF")
    parser.add_argument("--sdc", required=True, help="SDC path with MODE for the mode")
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--block-lefs", nargs="*", default=[])
    parser.add_argument("--block-libs", nargs="*", default=[], help="with CORNER for slow, typical, fast")
    parser.add_argument("--spef-dir", default="")
    parser.add_argument("--spef", default="", help="one extraction for every corner, whatever its age")
    parser.add_argument("--estimate", action="store_true", help="placed layout: estimated wires")
    parser.add_argument("--rc", default="")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--timer", default=os.environ.get("CLOCK_TIMER", ""),
                        help="command that runs a Tcl script and exits, without the script")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--reuse", action="store_true", help="collate the sessions already run")
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--corners", nargs="+", default=[corner for corner, _ in CORNERS])
    args = parser.parse_args()

    if not args.reuse and not args.timer.strip():
        fail("no timer command: give --timer or CLOCK_TIMER")
    Path(args.dir).mkdir(parents=True, exist_ok=True)
    runs = [(corner, role, mode) for mode in args.modes for corner, role in CORNERS if corner in args.corners]
    problems = []
    if not args.reuse:
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            problems = [problem for problem in pool.map(lambda run: session(args, *run), runs) if problem]

    lines = [f"clock slew {args.level}", f"layout {args.layout}", ""]
    figures = ["", "Insertion delay at register and macro clock pins (ps) and setup skew:", "",
               f"{'mode':<6} {'corner':<6} {'clock':<9} {'sinks':>6} {'min':>7} {'mean':>7} {'max':>7} "
               f"{'skew':>7} {'unclocked':>9}"]
    lines.append(f"{'mode':<6} {'corner':<6} {'pins':>5} {'limit':>6} {'worst':>7} {'over':>5}  worst pin")
    over_total = 0
    parasitics = set()
    for corner, role, mode in runs:
        facts, problem = read_session(Path(args.dir) / f"{mode}_{corner}.txt")
        if problem:
            problems.append(problem)
            continue
        problems += [f"{mode} {corner}: {error}" for error in facts["errors"]]
        if facts.get("bare_drivers", 1):
            problems.append(f"{mode} {corner}: {facts.get('bare_drivers')} loaded drivers without parasitics")
        if not facts["pins"]:
            problems.append(f"{mode} {corner}: no clock pin found")
            continue
        unlimited = [pin for pin in facts["pins"] if pin[4] == "none"]
        if unlimited:
            problems.append(f"{mode} {corner}: {len(unlimited)} clock pins without a clock-path limit")
        over = [pin for pin in facts["pins"] if pin[4] != "none" and pin[3] > float(pin[4])]
        over_total += len(over)
        worst = max(facts["pins"], key=lambda pin: pin[3])
        lines.append(f"{mode:<6} {corner:<6} {len(facts['pins']):>5} {worst[4]:>6} {worst[3]:>7.1f} "
                     f"{len(over):>5}  {worst[1]} ({worst[0]}, {worst[2]})")
        for kind, name, master, slew, limit in sorted(over, key=lambda pin: -pin[3])[:10]:
            lines.append(f"{'':<14} over: {name} ({kind}, {master}) {slew:.1f} > {limit}")
        for clock, latency in sorted(facts["latency"].items()):
            figures.append(f"{mode:<6} {corner:<6} {clock:<9} {int(latency['sinks']):>6} {latency['min']:>7.1f} "
                           f"{latency['mean']:>7.1f} {latency['max']:>7.1f} {facts['skew'].get(clock, float('nan')):>7.1f} {int(latency.get('unclocked', 0)):>9}")
        parasitics.add(facts.get("parasitics", "unknown"))
    lines.insert(2, "parasitics " + (", ".join(sorted(parasitics)) or "none"))
    lines += figures + [""]
    lines += [f"cannot check: {problem}" for problem in problems]
    good = not problems and not over_total
    lines.append(f"{'PASS' if good else 'FAIL'} clock-slew {args.level}: {over_total} clock pins over the limit"
                 + (f", {len(problems)} sessions or files unusable" if problems else ""))
    Path(args.summary).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if good else 1)


if __name__ == "__main__":
    main()
