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

The routed top level, 570.240 x 113.940 um: the west strip (ingress), the
four slices in one row, and the east strip with the wheel and reorder
memories. The routed slice is in `doc/images/ctt_slice_route.png`.

![M6 wire of the current top flow](doc/images/ctt_top_route_m6.png)

The M6 wire alone of the current top flow, routed on a fresh clone and not
yet signed off: the buses cross slices 0 to 2 on the reserved tracks, and
the nets from the last channel reach the east strip freely.

**Sign-off state.** The slice passes sign-off (`SIGNOFF PASS`, 28 checks,
`signoff run --record` on a fresh clone of commit 35d7693, whose slice
inputs equal those of the current commit). The top last passed sign-off on
the layout of commit f3037a1 (29 checks), whose buses ran in the margins
and whose trees were built to 85 ps. The current top flow routes the buses
over the slices on the reserved M6 tracks and builds its tree to 60 ps,
but its layout does not yet close: on a fresh clone its route leaves 2
router markers (between the abutting wheel banks, as on f3037a1), and its
ECO's route, after 215 input port buffers and slew repair, leaves about
2,000 markers in the west strip (`runs/top_buses.rst`). `make signoff` on this checkout
therefore passes the slice and fails at the top. The register files and
wheel memories have typical timing and power views only, so every slack,
power and IR figure rests on them and is an estimate.

## Targets and results

The slice's figures come from its sign-off run on the fresh clone
(figures in `runs/signoff.csv`), the top's from the layout of f3037a1 and
its recorded sign-off run, flat timing, `make buses-top` and `make
own-checks` of that layout. Figures of the current top flow, which has no
signed-off layout, are marked as such.

| Target | Bound | Slice | Top | Run |
|---|---|---|---|---|
| Setup at SS, 5% OCV, 36 ps uncertainty | >= 0 at 1,205 ps | +107.4 ps | +73.4 ps (f3037a1) | sign-off slack |
| Hold at FF, 8 ps uncertainty | >= 0 | +8.6 ps | +7.2 ps (f3037a1) | sign-off slack |
| Flat timing across both levels | closes in every mode | | setup +94.9 ps, hold +7.2 ps (f3037a1) | `make flat-timing` |
| Slice port budgets in all four positions | datasheet 2.3 | | 9 breaks of bus budgets on f3037a1, scan budgets corrected | `make slice-budgets` |
| Sustained event rate | >= 1,980 per 1,000 cycles | | 2,000 | bench `test=workload` |
| Ingress-to-egress latency | <= 12, equal for all slices | | 11 on every slice | bench `test=latency` |
| Same-tag context update | one cycle | one cycle | | bench `test=tags` |
| Slice starting utilization | 53% | 53.0% | | slice floorplan |
| Channels between slices | <= 12 um | | 10.368 um | floorplan check |
| Outline | 5:1, die <= 64,975 um2 (slice <= 7,900) | 7,899.8 um2 | 5.005:1, 64,973 um2 | floorplan check, sign-off goals |
| Cells, planned against placed | 22,000 / 15,000 / 103,000 | 19,119 placed (11,295 synthesized) | 59,456 placed (f3037a1), 135,932 in the tracker | `make cell-mix` |
| SLVT share of cells | <= 28% | 2.8% | 5.1% (f3037a1) | `make vt-mix` |
| Port-register skew | <= 30 ps | 7.7 ps | 19.7 ps (f3037a1) | sign-off clocks |
| Slew at every clock-tree pin | 60 ps at every corner | 65.0 ps at SS: 4 memory clock buffer inputs over | 73.8 ps at SS on f3037a1: fails; current flow not measured routed | `make clock-slew` |
| Static IR drop | 1% slice, 2% top | 0.75% | 1.40% (VSS), 1.17% (VDD) (f3037a1) | sign-off ir |
| Router and DRC markers | 0 | 0, 0 | 0, 0 (f3037a1); current flow 2 after route (fresh clone) | sign-off routing, drc |
| Power, workload at TT | | 72.6 mW | 339.1 mW (f3037a1) | sign-off power |
| Top M6 wire over slices 0 to 3 | buses on the reserved tracks | | 0 (f3037a1); 12,042, 13,691, 12,775, 3,333 um routed on the fresh clone, not signed off | `make buses-top` |

## Closed and open

| Item | State |
|---|---|
| Datasheet, port behaviour, design review, bus plan, integration notes, pin order | written (`doc/`); pin order and routed bus table generated from the layouts, with checks |
| Protocol and pipeline models | pass (`make model`, `model/murphi/README.rst`) |
| RTL of both levels | frozen at commit f765e96, the last RTL change; coverage runs in CI from commit eb0331c on |
| Testbench and reference model | 11 runs pass; mutants pass at both levels, survivors listed in `doc/verification.rst` |
| Slice layout and sign-off | SIGNOFF PASS on a fresh clone; its tree at 60 ps open: 4 pins at 65.0 ps at SS (`runs/clock_slew.rst`) |
| Slice abstract's reserved tracks | closed: open to both routers (`make check-reserved-tracks`, `runs/top_buses.rst`) |
| Top buses over the slices | open: routed on the reserved tracks with repeaters in the channels, layout not closed (`runs/top_buses.rst`) |
| Top layout and sign-off | open: SIGNOFF PASS on f3037a1 only; the current flow's ECO leaves about 2,000 router markers |
| Top clock tree at 60 ps | open: clock gates of the reorder field at 75 to 80 ps at global route (`runs/clock_slew.rst`) |
| Slice port budgets per position | open: check in `make signoff`; scan budgets corrected in the datasheet; bus budgets not yet measured on a new layout |
| Clean-checkout `make signoff` | open: slice passes; top fails (`build/signoff_steps.txt` of the run) |
| Hand-off views | `make handoff` builds and reads back the views (tried on the layout of f3037a1); release 1.0 not made |
| Flat timing, both levels | every group meets in both modes at all three corners on f3037a1 |
| Scan shift, unknown outputs after reset | pass at both levels on f3037a1 (`runs/own_checks.rst`) |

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
