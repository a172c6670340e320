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

The routed top level that signs off, 570.240 x 113.940 um: the west strip
(ingress), the four slices in one row, and the east strip with the wheel
and reorder memories. The routed slice is in
`doc/images/ctt_slice_route.png`.

![M6 wire of the top](doc/images/ctt_top_route_m6.png)

The M6 wire alone of the same layout: the buses cross slices 0 to 2 on the
reserved tracks, and the nets from the last channel reach the east strip
freely.

**Sign-off state.** Both levels pass sign-off from a fresh clone, with an
empty `build/` under `/var/cache` and 8 threads for the layout. The slice:
`SIGNOFF PASS`, 28 checks, in `make signoff SIGNOFF_ARGS=--record` on a
clone of commit d759e17. The top: `SIGNOFF PASS`, 29 checks, in `make
signoff-top SIGNOFF_ARGS=--record` on the same clone after its final stage
ran again with commit cbb083a (`runs/signoff_top.rst`, where the run
before it, which failed on two M5 spacing markers at a slice edge, is also
recorded). Flat timing, the feed points, the bus table, the pin order, the
cell count, the own checks and the hand-off views pass on that layout. The
slice budgets per position do not: 5 of 104 positions are broken. The
register files and wheel memories have typical timing and power views
only, so every slack, power and IR figure rests on them and is an
estimate.

## Targets and results

The figures come from the sign-off runs above (recorded in
`runs/signoff.csv`), from flat timing, `make buses-top`, `make cell-mix`
and `make own-checks` of the same layouts, all run on the fresh clone of
commit d759e17 with the top's final stage of commit cbb083a.

| Target | Bound | Slice | Top | Run |
|---|---|---|---|---|
| Setup at SS, 5% OCV, 36 ps uncertainty | >= 0 at 1,205 ps | +118.0 ps | +148.0 ps | sign-off slack |
| Hold at FF, 8 ps uncertainty | >= 0 | +6.1 ps | +1.6 ps | sign-off slack |
| Flat timing across both levels | closes in every mode | | setup +120.5 ps (SS), hold +0.2 ps (FF) | `make flat-timing` |
| Slice port budgets in all four positions | datasheet 2.3 | | 5 of 104 broken: network bus inputs of slices 1 to 3 up to 759.0 ps, arm_slot of slices 0 and 1 up to 696.7 ps, against 500 | `make slice-budgets` |
| Sustained event rate | >= 1,980 per 1,000 cycles | | 2,000 | bench `test=workload` |
| Ingress-to-egress latency | <= 12, equal for all slices | | 11 on every slice | bench `test=latency` |
| Same-tag context update | one cycle | one cycle | | bench `test=tags` |
| Slice starting utilization | 53% | 53.0% | | slice floorplan |
| Channels between slices | <= 12 um | | 10.368 um | floorplan check |
| Outline | 5:1, die <= 64,975 um2 (slice <= 7,900) | 7,899.8 um2 | 5.005:1, 64,973 um2 | floorplan check, sign-off goals |
| Cells, planned against placed | 22,000 / 15,000 / 103,000 | 19,136 placed (11,295 synthesized) | 57,825 placed (34,840 synthesized), 134,369 in the tracker | `make cell-mix` |
| SLVT share of cells | <= 28% | 2.1% | 5.8% | `make vt-mix` |
| Port-register skew | <= 30 ps | 9.1 ps | 9.9 ps | sign-off clocks |
| Slew at every clock-tree pin | 60 ps at every corner | 54.1 ps (SS) | 54.8 ps (SS) | `make clock-slew` |
| Static IR drop | 1% slice, 2% top | 0.66% | 1.39% (VSS), 1.17% (VDD) | sign-off ir |
| Router and DRC markers | 0 | 0, 0 | 0, 0 (2 router markers between the abutting wheel banks, which sign-off does not count) | sign-off routing, drc |
| Power, workload at TT | | 72.6 mW | 339.1 mW | sign-off power |
| Top M6 wire over slices 0 to 3 | buses on the reserved tracks | | 12,852, 13,508, 13,390, 3,619 um | `make buses-top` |

## Closed and open

| Item | State |
|---|---|
| Datasheet, port behaviour, design review, bus plan, integration notes, pin order | written (`doc/`); pin order and routed bus table generated from the layout that signs off, with checks |
| Protocol and pipeline models | pass (`make model`, `model/murphi/README.rst`) |
| RTL of both levels | frozen at commit f765e96, the last RTL change; coverage runs in CI from commit eb0331c on |
| Testbench and reference model | 11 runs pass; mutants pass at both levels, survivors listed in `doc/verification.rst` |
| Slice layout and sign-off | closed: SIGNOFF PASS on a fresh clone; tree at 54.1 ps at SS (`runs/clock_slew.rst`) |
| Slice abstract's reserved tracks | closed: open to both routers (`make check-reserved-tracks`, `runs/top_buses.rst`) |
| Top buses over the slices | closed: on the reserved M6 tracks with repeaters in the channels (`doc/bus_plan.rst` sections 4 and 5) |
| Top layout and sign-off | closed: SIGNOFF PASS on a fresh clone (`runs/signoff_top.rst`); hold at FF is thin (+1.6 ps, +0.2 ps flat) |
| Clock trees at 60 ps | closed at both levels on sign-off's parasitics (`runs/clock_slew.rst`) |
| Slice port budgets per position | open: 5 of 104 positions broken on the layout that signs off (`make slice-budgets`, bus plan section 5) |
| Clean-checkout `make signoff` | slice passes in the whole run; the top passed after its final stage was added, with the later steps run one by one (`runs/signoff_top.rst`); slice budgets fail |
| Hand-off views | `make handoff` builds and reads back the views of the layout that signs off |
| Release 1.0 | `signoff run --release` passes at both levels on the layouts of commit b1daa76 (`runs/signoff_top.rst`); no single `make signoff` of that commit was run |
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
