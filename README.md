# Genova-CTT command-tag tracker

Genova-CTT tracks the NVMe-over-fabrics commands in flight on a storage
SmartNIC. Network events (capsules, data-transfer segments, completions) and
host DMA segments enter on the west edge at one event per cycle each, are
steered by queue to one of four slices, and leave on the east edge as 128-bit
completion entries in per-queue order, after their data, or as timeout aborts.
It is built in ASAP7 at 830 MHz as one hardened slice (`ctt_slice`) placed
four times in the top level (`ctt_top`), with 54 SRAM macros. The datasheet
is `doc/spec.rst`, the port behaviour `doc/interface.rst`. Release 1.2 adds
the `DUPLICATES` register of each slice (datasheet section 6.4) as a
functional ECO of the routed 1.1 slice, and spare cells at both levels.

![Routed top level](doc/images/ctt_top_route.png)

The routed top level of release 1.2 (the patch stages of commit aaf9394),
570.240 x 113.940 um: the west strip (ingress), the four slices in one
row, and the east strip with the wheel and reorder memories. The routed
slice is in `doc/images/ctt_slice_route.png`, and the top's M6 wire
alone, with the buses on the slices' reserved tracks, in
`doc/images/ctt_top_route_m6.png`.

## Targets and results

Every figure comes from one run: `make signoff SIGNOFF_ARGS=--record` on
a fresh clone of commit aaf9394, with an empty `build/` under
`/var/cache` and 8 layout threads (`runs/eco_1_2.rst`, section 6). Its
sign-off figures are recorded in `runs/signoff.csv`; the other columns
name the step of the same run. The 1.1 column repeats the figures of the
clean run of ee8adc0 (`runs/recovery.rst`, section 5). Slack, power and
drop figures rest on typical-only memory views and are estimates.

| Target | Bound | 1.1 | 1.2 slice | 1.2 top | Step of the run |
|---|---|---|---|---|---|
| Setup at SS, 5% OCV, 36 ps uncertainty | >= +50 ps at each level and flat | +122.2 / +214.3 / +131.1 ps | +122.9 ps | +214.3 ps; flat +123.5 ps | sign-off slack, `make flat-timing` |
| Hold at FF, 8 ps uncertainty, both modes | >= 0 | +5.8 / +4.2 / +4.2 ps | +6.8 ps | +4.2 ps; flat +4.2 ps, `clk_ring` +5.1 ps | sign-off slack, `make flat-timing` |
| Slew at every clock-tree pin | 60 ps at every corner; slice <= 58 ps at SS | 59.9 / 55.4 ps at SS | 57.7 / 43.1 / 41.9 ps | 55.4 / 39.6 / 35.5 ps | `make clock-slew` (SS / TT / FF) |
| Port-register skew | <= 30 ps | 9.1 / 7.9 ps | 12.6 ps | 7.9 ps | sign-off clocks |
| Slice port budgets in all four positions | datasheet 2.3 | 104 of 104 | | 104 of 104 in each mode; closest: `east_out` of slice 3 at -19.8 ps against -40 (FF) | `make slice-budgets`, `make budget-table-check` |
| Sustained event rate | >= 1,980 per 1,000 cycles | 2,000 | | 2,000 | bench `test=workload` |
| Ingress-to-egress latency | <= 12, equal for all slices | 11 | | 11 on every slice | bench `test=latency`, `make own-checks` |
| Hold-repair cells of the tracker | <= 5,000 | 3,618 | 640 | 1,266; tracker 3,826 | `make cell-mix` |
| No 1.1 cell moved; removed or resized cells listed | frozen tables | | 499 added, 52 removed (listed), 0 resized, 0 moved; 699 nets rerouted | 585 added, 0 removed, resized or moved; 84 nets rerouted | sign-off frozen |
| Spare cells, 1 to 2% of logic and registers | datasheet 9 | none | 144 in 12 clusters (1.3%) | 540 in 45 clusters (1.6%) | `make cell-mix` |
| Same layouts from builds at different speeds | every stage's DEF, patch stages too | same | same | same | stage checksums compared by `scripts/stage_checksums.py`, the script of `make compare-builds`; `make compare-1.1` (`runs/eco_1_2.rst` section 6) |
| Unchanged constraints, outline, pin order, abstract pins, `SEGMENTS`, 54 macros | as 1.1 | | 367 abstract pins as 1.1 | 5.005:1, 64,973 um2; pin order kept | `make pins-check`, floorplan check, sign-off frozen |
| Slew and capacitance limits | Liberty and constraints | pass | pass | pass | sign-off electrical |
| SLVT share of cells | <= 28% | 2.1% / 0.8% | 2.0% | 0.8% | `make vt-mix` |
| Static IR drop | 1% slice, 2% top | 0.66% / 1.38% | 0.66% | 1.38% | sign-off ir |
| Router and DRC markers | 0 | 0 | 0, 0 | 0, 0 | sign-off routing, drc |
| Power, workload at TT | no target | 72.3 / 337.0 mW | 72.4 mW | 337.2 mW | sign-off power |
| Top's global route before detailed routing | no overflow | 4 gcell edges over after repair | | kept from 1.1 (open, `signoff/pending`) | route stage log of 1.1 |

## State

**Signed off.** Both levels give `SIGNOFF PASS` on their ECO
configurations (`signoff/ctt_slice_eco.toml`, `signoff/ctt_top_eco.toml`)
in that run (slice 28 checks, top 29), and all 14 steps of `make signoff`
pass in 28 minutes (`build/signoff_steps.txt`): the 1.1 stages against the checksums of
release 1.1, the reserved-track and feed-point checks, the frozen except
list, flat timing, the slice budgets and their datasheet table, the bus
figures and table, the pin order, the cell count, the own checks (scan
shift through every chain, no unknown control output after reset, Vt mix,
latency, clock-tree slew) and the hand-off views with their read-back.
`signoff run --release` then passed at both levels on the same layouts
(`runs/eco_1_2.rst`, section 6).

**Estimates.** The register files and the wheel memories have typical
timing and power views only, so every slack, power and IR figure above
rests on them and is an estimate.

**Open.** The top's global route, kept from 1.1, leaves 4 gcell edges over
their adjusted capacity (`signoff/pending`). The register files and wheel
memories still lack slow and fast views.

**Release 1.2.** The patch stages of commit aaf9394. Changes from 1.1:
- `DUPLICATES` (register 2 of nodes 1 to 4) counts the `DUP_CAPSULE` and
  `DUP_COMPLETION` responses that each slice sends. The RTL of `rtl/`
  stays at its 1.1 baseline (commit f765e96); the change stands in
  `eco/duplicates_rtl.patch`, and the bench, model and cases in
  `eco/duplicates_tb.patch`, which `make eco-sources` applies to a copy.
  The RTL of release 1.2 is that copy.
- A patch stage at each level starts from the final 1.1 database. The
  slice's copies the cones of the 32 new and 32 changed registers from the
  new netlist, hooks the new registers to the core tree and chain 0,
  removes the 52 cells that the old cones leave without a load, gives the
  feed of `clkbuf_leaf_91` a second driver, and pads hold on extracted
  wires. No 1.1 cell moved or was resized.
- Spare cells: clusters of twelve (inverters, NAND, NOR, AOI, OAI, XOR,
  buffer, flip-flop) with a tie cell, 144 in the slice and 540 in the top's
  strips (datasheet section 9).
- `make cell-mix` counts patch and spare cells as classes of their own.
- Unchanged: the constraints, the outline, the pin order, the slice's
  abstract pins, `SEGMENTS` and the 54 macros.

Release 1.1 (the layouts of 3a63863) builds from the same checkout with
`make layouts-1.1`, and `make compare-1.1` holds its stages to the 1.1
checksums in `runs/stage_checksums_1_1.txt`. Its sign-off runs are
`make signoff-slice-1.1 signoff-top-1.1`. The hand-off views are not
committed: `make handoff` builds them from the 1.2 layouts (it runs the
whole flow first on an empty build), writes `build/handoff/manifest.toml`
with sizes and checksums, and reads them back. The integration notes are
`doc/integration.rst`, with the new register for the host's firmware in
section 12, the pin order `doc/pins.rst`, the bus plan `doc/bus_plan.rst`,
and the slice budgets datasheet section 2.3.

## Closed and open

| Item | State |
|---|---|
| Datasheet, port behaviour, design review, bus plan, integration notes, pin order | written (`doc/`); pin order, routed bus table and budget table generated from the layouts, with checks |
| Protocol and pipeline models | pass (`make model`, `model/murphi/README.rst`) |
| RTL of both levels | 1.1 baseline frozen at commit f765e96; release 1.2 is that RTL with `eco/duplicates_rtl.patch` |
| Testbench and reference model | 12 runs of the 1.2 sources pass in both simulators, the new `duplicates` run among them; sign-off's mutants and coverage run in CI on the 1.2 sources; `make eco-mutants` catches 13 of 13 mutants of the new logic (`doc/verification.rst`) |
| Design review of the change | R17 to R22 by reading, no failing case (`doc/design_review.rst` section 5) |
| Slice ECO and sign-off | closed: SIGNOFF PASS on the fresh clone of aaf9394 (`runs/eco_1_2.rst`) |
| Top ECO and sign-off | closed: SIGNOFF PASS on the fresh clone of aaf9394 |
| Spare cells | closed: 144 in the slice, 540 in the top, counted by `make cell-mix` |
| Clock trees | closed: slice 57.7 ps, top 55.4 ps at SS |
| Hold-repair cells | closed: 3,826 in the tracker |
| Repeatable layouts | closed: a 4-thread build gave the same DEF at all 14 stages; the 1.1 stages equal release 1.1's |
| Top's global route without overflow | open: 4 gcell edges over their adjusted capacity after repair, kept from 1.1 (`signoff/pending`) |
| Slice port budgets per position | closed: 104 of 104 in each mode |
| Flat timing, both levels | closed: every group meets in both modes at SS, TT and FF |
| Pin order of the tracker | closed: `make pins-check` passes on the 1.2 layouts |
| Clean-checkout `make signoff` | closed: every step passes on aaf9394 |
| Hand-off views | `make handoff` builds and reads back the views of the 1.2 layouts (`doc/integration.rst` section 10) |
| Release 1.2 | the patch stages of aaf9394; `signoff run --release` at both levels (`runs/eco_1_2.rst` section 6) |
| Release 1.1 | the layouts of 3a63863, buildable with `make layouts-1.1` |
| Scan shift, unknown outputs after reset | pass at both levels; the slice's chain 0 holds 1,300 flops with the new registers |

## Use

The project needs the installed `signoff` command (the sign-off of both
levels) and the flow tools listed in `tools/README.rst`, which also says
which tool runs each step.

- `make test` runs the tests that CI runs: the sign-off function checks of
  both levels on the release 1.2 sources, the generated cases of 1.1 and
  1.2, the slice through placement with its checks, the equivalence check
  and the early sign-off of both levels, each project check also on its bad
  input.
- `make bench` runs every bench run in both simulators.
- `make eco-sources` applies the patches of release 1.2 in `eco/` to a copy
  under `build/eco/src`. `make eco-bench` runs the twelve bench runs of the
  patched sources in both simulators, `make eco-cases-check` compares the
  patched generator's cases with `tests/cases`, and `make eco-mutants`
  (outside CI, about 6 minutes) fails unless the `duplicates` run catches
  each mutant of the DUPLICATES logic (verification plan, section 2).
- `make model` runs the protocol and pipeline models (outside CI).
- `make signoff` builds both levels from the checkout to GDS, the 1.1
  layouts and the 1.2 patch stages, and runs the sign-off command on the
  ECO configurations of both levels, the reserved-track check, the 1.1
  checksums, the feed-point check, the frozen except list, flat timing, the
  slice budgets and their datasheet table, the bus figures and table, the
  pin order check, the cell count, the project's own layout checks and the
  hand-off views. Every step runs, and `build/signoff_steps.txt` lists each
  outcome. `SIGNOFF_ARGS=--record` records the sign-off figures. Results go
  to `build/`, which should be a link to a folder outside the checkout.
- `make patch-slice` and `make patch-top` run the 1.2 patch stages on the
  final 1.1 databases, `make layouts-1.1` builds the 1.1 layouts alone, and
  `make compare-1.1` compares their stage DEFs with release 1.1's.
  `make frozen-except` writes the patch's removed cells into the slice's
  frozen table.
- `make handoff` builds the hand-off views of both levels (GDS, LEF,
  Liberty at SS, TT and FF, netlists, SPEF, SDC of each mode) with a
  manifest, and reads them back.
- `make pins-doc`, `make bus-table` and `make budget-table` write
  `doc/pins.rst`, the bus plan's routed table and the datasheet's budget
  table from the built layouts and flat timing.
- `make stage-checksums` lists the checksum of every stage's DEF at both
  levels in `build/stage_checksums.txt`. `make compare-builds
  OTHER_CHECKSUMS=FILE` writes it again and fails unless each stage matches
  the list of another build of the same commit.
- `make supply-points` copies the supply feed points that the top's
  floorplan writes into `signoff/ctt_top_common.toml`; run it after a change of
  the top's grid or pads. `make supply-points-check` fails when they differ.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/`, `macros/` | RTL (the 1.1 baseline) and the behavioural models of the SRAM macros |
| `eco/` | patches of release 1.2 to the RTL, bench and model |
| `tb/`, `model/`, `tests/` | testbench, reference model, case generator, cases |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock, routing and ECO scripts |
| `scripts/` | the project's own checks and the test sequence |
| `tools/` | tool commands, synthesis script, tool versions |
| `signoff/`, `designs/` | sign-off configurations, pending items, design descriptions |
| `doc/` | datasheet, port behaviour, design review, bus plan, verification plan |
| `runs/` | run table and run records |
