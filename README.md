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

The routed top level of release 1.0 (the layouts of commit b1daa76, which
sign off), 570.240 x 113.940 um: the west strip
(ingress), the four slices in one row, and the east strip with the wheel
and reorder memories. The routed slice is in
`doc/images/ctt_slice_route.png`.

![M6 wire of the top](doc/images/ctt_top_route_m6.png)

The M6 wire alone of the same layout: the buses cross slices 0 to 2 on the
reserved tracks, and the nets from the last channel reach the east strip
freely.

**Sign-off state.** The last `make signoff` ran on a fresh clone of
commit 9b8830f, with an empty `build/` under `/var/cache` and 8 threads
for the layout (`runs/slice_budgets.rst`, section 5). The slice gave
`SIGNOFF PASS` (28 checks, `--record`). The top did not: 28 checks pass
and `electrical` fails on five data pins of the reorder field at 255.1 ps
of slew against 200 ps (`signoff/pending`). Flat timing, the feed points,
the pin order, the cell count, the reserved tracks and the hand-off views
pass on that layout; the slice budgets fail in 1 of 104 positions, and the
top's tree reaches 61.5 ps on one pin. The bus table was written again
from that run. The layouts of commit b1daa76 (release 1.0 below) are the
last that signed off at both levels. The register files and wheel memories
have typical timing and power views only, so every slack, power and IR
figure rests on them and is an estimate.

## Targets and results

The figures come from the clean run of 9b8830f: its sign-off figures
(recorded in `runs/signoff.csv`), flat timing, `make slice-budgets`,
`make buses-top` and `make own-checks` of the same layouts. Rows marked
b1daa76 come from the runs of the earlier release layouts
(`runs/signoff_slice.rst`, `runs/signoff_top.rst`).

| Target | Bound | Slice | Top | Run |
|---|---|---|---|---|
| Setup at SS, 5% OCV, 36 ps uncertainty | >= 0 at 1,205 ps | +109.7 ps | +116.5 ps | sign-off slack |
| Hold at FF, 8 ps uncertainty | >= 0 | +7.5 ps | +6.3 ps | sign-off slack |
| Flat timing across both levels | closes in every mode | | setup +103.7 ps (SS), hold +3.5 ps (FF) | `make flat-timing` |
| Slice port budgets in all four positions | datasheet 2.3 | | 1 of 104 broken: `rst_ring_core_n` of slice 3 at 311.2 ps against 300; every bus input within its 850 ps | `make slice-budgets` |
| Slew and capacitance limits | Liberty and constraints | pass | 5 pins over 200 ps (255.1 ps at SS), open | sign-off electrical |
| Sustained event rate | >= 1,980 per 1,000 cycles | | 2,000 | bench `test=workload` |
| Ingress-to-egress latency | <= 12, equal for all slices | | 11 on every slice | bench `test=latency` |
| Same-tag context update | one cycle | one cycle | | bench `test=tags` |
| Slice starting utilization | 53% | 53.0% | | slice floorplan |
| Channels between slices | <= 12 um | | 10.368 um | floorplan check |
| Outline | 5:1, die <= 64,975 um2 (slice <= 7,900) | 7,899.8 um2 | 5.005:1, 64,973 um2 | floorplan check, sign-off goals |
| Cells, planned against placed | 22,000 / 15,000 / 103,000 | 19,136 placed (11,295 synthesized), b1daa76 | 57,825 placed (34,840 synthesized), 134,369 in the tracker, b1daa76 | `make cell-mix` |
| SLVT share of cells | <= 28% | 1.7% | 5.9% | `make vt-mix` |
| Port-register skew | <= 30 ps | 13.2 ps | 20.6 ps | sign-off clocks |
| Slew at every clock-tree pin | 60 ps at every corner | 57.5 ps (SS) | 61.5 ps (SS) on one pin, open | `make clock-slew` |
| Static IR drop | 1% slice, 2% top | 0.66% | 1.39% | sign-off ir |
| Router and DRC markers | 0 | 0, 0 | 0, 0 | sign-off routing, drc |
| Power, workload at TT | | 72.7 mW | 339.9 mW | sign-off power |
| Top M6 wire over slices 0 to 3 | buses on the reserved tracks | | 12,608, 13,413, 13,344, 4,254 um | `make buses-top` |

## Closed and open

| Item | State |
|---|---|
| Datasheet, port behaviour, design review, bus plan, integration notes, pin order | written (`doc/`); pin order and routed bus table generated from the layouts, with checks |
| Protocol and pipeline models | pass (`make model`, `model/murphi/README.rst`) |
| RTL of both levels | frozen at commit f765e96, the last RTL change; coverage runs in CI from commit eb0331c on |
| Testbench and reference model | 11 runs pass; mutants pass at both levels, survivors listed in `doc/verification.rst` |
| Slice layout and sign-off | closed: SIGNOFF PASS on the fresh clone of 9b8830f; tree at 57.5 ps at SS |
| Slice abstract's reserved tracks | closed: open to both routers (`make check-reserved-tracks`, `runs/top_buses.rst`) |
| Top buses over the slices | closed: on the reserved M6 tracks with repeaters in the channels (`doc/bus_plan.rst` sections 4 and 5) |
| Top layout and sign-off | open on 9b8830f: electrical fails on 5 pins of the reorder field (`signoff/pending`); passed on b1daa76 |
| Clock trees at 60 ps | slice closed (57.5 ps); top open on 9b8830f at 61.5 ps on one pin (54.8 ps on b1daa76) |
| Slice port budgets per position | bus inputs closed with the 850 ps budget; open: the reset `rst_ring_core_n` of slice 3 at 311.2 ps against 300, whose register the placer puts far from the slice (`runs/slice_budgets.rst`) |
| Pin order of the tracker | closed: the floorplan places every pin from `doc/pins.rst`, and the clean run kept it |
| Clean-checkout `make signoff` | run on 9b8830f: 8 of its 12 steps pass; signoff-top, slice-budgets and own-checks fail as above, and bus-table-check failed on the table of the earlier layout, since written again from this run |
| Hand-off views | `make handoff` builds and reads back the views of the layouts of each run |
| Release 1.0 | the layouts of commit b1daa76, on which `signoff run --release` passed at both levels (`runs/signoff_top.rst`); their slice budgets break in 5 positions under the old 500 ps input budget and in none under the 850 ps budget; no single `make signoff` reproduced them |
| Flat timing, both levels | every group meets in both modes at all three corners |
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
