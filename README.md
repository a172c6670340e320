# Genova-CTT command-tag tracker

Genova-CTT tracks the NVMe-over-fabrics commands in flight on a storage
SmartNIC. Network events (capsules, data-transfer segments, completions) and
host DMA segments enter on the west edge at one event per cycle each, are
steered by queue to one of four slices, and leave on the east edge as 128-bit
completion entries in per-queue order, after their data, or as timeout aborts.
It is built in ASAP7 at 830 MHz as one hardened slice (`ctt_slice`) placed
four times in the top level (`ctt_top`), with 54 SRAM macros. The datasheet
is `doc/spec.rst`, the port behaviour `doc/interface.rst`.

![Routed top level](doc/images/ctt_top_route.png)

The routed top level of the clean run of commit a1ae625, which signs off
at both levels, 570.240 x 113.940 um: the west strip
(ingress), the four slices in one row, and the east strip with the wheel
and reorder memories. The routed slice is in
`doc/images/ctt_slice_route.png`.

![M6 wire of the top](doc/images/ctt_top_route_m6.png)

The M6 wire alone of the same layout: the buses cross slices 0 to 2 on the
reserved tracks, and the nets from the last channel reach the east strip
freely.

**Sign-off state.** The last `make signoff` ran on a fresh clone of
commit a1ae625, with an empty `build/` under `/var/cache` and 8 threads
for the layout, in 47 minutes (`runs/top_closure.rst`, section 3.2). Both
levels gave `SIGNOFF PASS` (slice 28 checks, top 29, `--record`). Of the
project's own steps, flat timing fails on hold of `clk_core` at TT
(-4.0 ps) and FF (-5.4 ps), on paths from the top's scan inputs that the
top's own sign-off meets by +5.5 ps, and the slice budgets fail in 1 of
104 positions (`east_out` of slice 3 at -41.7 ps against -40 at FF). The
bus table was written again from that run, after which its check passes;
every other step passes. The commits after a1ae625 change no input of the
layouts. The register files and wheel memories have typical timing and
power views only, so every slack, power and IR figure rests on them and
is an estimate.

## Targets and results

The figures come from the clean run of a1ae625: its sign-off figures
(recorded in `runs/signoff.csv`), flat timing, `make slice-budgets`,
`make buses-top`, `make cell-mix` and `make own-checks` of the same
layouts.

| Target | Bound | Slice | Top | Run |
|---|---|---|---|---|
| Setup at SS, 5% OCV, 36 ps uncertainty | >= 0 at 1,205 ps | +109.7 ps | +91.2 ps | sign-off slack |
| Hold at FF, 8 ps uncertainty | >= 0 | +7.5 ps | +5.5 ps | sign-off slack |
| Flat timing across both levels | closes in every mode | | setup +103.7 ps (SS); hold -5.4 ps (FF), -4.0 ps (TT), open | `make flat-timing` |
| Slice port budgets in all four positions | datasheet 2.3 | | 1 of 104 broken: `east_out` of slice 3 at -41.7 ps against -40 (FF); resets at 224.7 ps at most against 300 | `make slice-budgets` |
| Slew and capacitance limits | Liberty and constraints | pass | pass | sign-off electrical |
| Sustained event rate | >= 1,980 per 1,000 cycles | | 2,000 | bench `test=workload` |
| Ingress-to-egress latency | <= 12, equal for all slices | | 11 on every slice | bench `test=latency`, `make own-checks` |
| Same-tag context update | one cycle | one cycle | | bench `test=tags` |
| Slice starting utilization | 53% | 53.0% | | slice floorplan |
| Channels between slices | <= 12 um | | 10.368 um | floorplan check |
| Outline | 5:1, die <= 64,975 um2 (slice <= 7,900) | 7,899.8 um2 | 5.005:1, 64,973 um2 | floorplan check, sign-off goals |
| Cells, planned against synthesized and placed | 22,000 / 15,000 / 103,000 | 11,283 synthesized, 19,554 placed | 34,830 synthesized, 57,707 placed; tracker 79,962 and 135,923 | sign-off, `make cell-mix` (datasheet section 9) |
| SLVT share of cells | <= 28% | 1.7% | 5.1% | `make vt-mix` |
| Port-register skew | <= 30 ps | 13.2 ps | 8.9 ps | sign-off clocks |
| Slew at every clock-tree pin | 60 ps at every corner | 57.5 / 48.0 / 45.8 ps | 52.2 / 39.5 / 35.8 ps | `make clock-slew` (SS / TT / FF) |
| Static IR drop | 1% slice, 2% top | 0.66% | 1.41% | sign-off ir |
| Router and DRC markers | 0 | 0, 0 | 0, 0 | sign-off routing, drc |
| Power, workload at TT | | 72.7 mW | 339.7 mW | sign-off power |
| Top M6 wire over slices 0 to 3 | buses on the reserved tracks | | 11,764, 13,923, 13,359, 3,022 um | `make buses-top` |

## Closed and open

| Item | State |
|---|---|
| Datasheet, port behaviour, design review, bus plan, integration notes, pin order | written (`doc/`); pin order and routed bus table generated from the layouts, with checks |
| Protocol and pipeline models | pass (`make model`, `model/murphi/README.rst`) |
| RTL of both levels | frozen at commit f765e96, the last RTL change; coverage runs in CI from commit eb0331c on |
| Testbench and reference model | 11 runs pass; mutants pass at both levels, survivors listed in `doc/verification.rst` |
| Slice layout and sign-off | closed: SIGNOFF PASS on the fresh clone of a1ae625; tree at 57.5 ps at SS |
| Slice abstract's reserved tracks | closed: open to both routers (`make check-reserved-tracks`, `runs/top_buses.rst`) |
| Top buses over the slices | closed: on the reserved M6 tracks with repeaters in the channels (`doc/bus_plan.rst` sections 4 and 5) |
| Top layout and sign-off | closed: SIGNOFF PASS on the fresh clone of a1ae625; the ECO now checks the route of its last round (`runs/top_closure.rst`) |
| Clock trees at 60 ps | closed on a1ae625: slice 57.5 ps, top 52.2 ps at SS |
| Slice port budgets per position | bus inputs closed with the 850 ps budget; resets closed with their registers placed at the slices (224.7 ps at most against 300); open: `east_out` of slice 3 reaches the top's registers at -41.7 ps against -40 at FF (`runs/top_closure.rst`) |
| Pin order of the tracker | closed: the floorplan places every pin from `doc/pins.rst`, and the clean run kept it |
| Clean-checkout `make signoff` | run on a1ae625: 9 of its 12 steps pass; flat-timing and slice-budgets fail as above, and bus-table-check failed on the table of the earlier layout, since written again from this run and passing on it |
| Hand-off views | `make handoff` builds and reads back the views of the layouts of each run |
| Release 1.0 | the layouts of commit b1daa76, on which `signoff run --release` passed at both levels (`runs/signoff_top.rst`); their slice budgets break in 5 positions under the old 500 ps input budget and in none under the 850 ps budget; no single `make signoff` reproduced them |
| Flat timing, both levels | open on a1ae625: hold of `clk_core` -4.0 ps (TT) and -5.4 ps (FF) in both modes, from the top's scan inputs, whose budget counts from the mean clock of all the tracker's registers; the top's ECO repairs hold against its own reference and does not see it; every other group meets |
| Scan shift, unknown outputs after reset | pass at both levels (`runs/own_checks.rst`); the scan shift runs in the simulator named in `tools/README.rst` |

## Use

The project needs the installed `signoff` command (the sign-off of both
levels) and the flow tools listed in `tools/README.rst`, which also says
which tool runs each step.

- `make test` runs the tests that CI runs: the sign-off function checks of
  both levels, the generated cases, the slice through placement with its
  checks, the equivalence check and the early sign-off of both levels, each
  project check also on its bad input.
- `make bench` runs every bench run in both simulators.
- `make model` runs the protocol and pipeline models (outside CI).
- `make signoff` builds both levels from the checkout to GDS and runs the
  sign-off command at both levels, the reserved-track check, the feed-point
  check, flat timing, the slice budgets, the bus figures and table, the pin
  order check, the cell count, the project's own layout checks and the
  hand-off views. Every step runs, and `build/signoff_steps.txt` lists each
  outcome. `SIGNOFF_ARGS=--record` records the sign-off figures. Results go
  to `build/`, which should be a link to a folder outside the checkout.
- `make handoff` builds the hand-off views of both levels (GDS, LEF,
  Liberty at SS, TT and FF, netlists, SPEF, SDC of each mode) with a
  manifest, and reads them back.
- `make pins-doc` and `make bus-table` write `doc/pins.rst` and the bus
  plan's routed table from the built layouts.
- `make supply-points` copies the supply feed points that the top's
  floorplan writes into `signoff/ctt_top.toml`; run it after a change of
  the top's grid or pads. `make supply-points-check` fails when they differ.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/`, `macros/` | RTL and the behavioural models of the SRAM macros |
| `tb/`, `model/`, `tests/` | testbench, reference model, case generator, cases |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock, routing and ECO scripts |
| `scripts/` | the project's own checks and the test sequence |
| `tools/` | tool commands, synthesis script, tool versions |
| `signoff/`, `designs/` | sign-off configurations, pending items, design descriptions |
| `doc/` | datasheet, port behaviour, design review, bus plan, verification plan |
| `runs/` | run table and run records |
