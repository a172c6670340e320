# Genova-CTT command-tag tracker

Genova-CTT tracks the NVMe-over-fabrics commands in flight on a storage
SmartNIC. Network events (capsules, data-transfer segments, completions) and
host DMA segments enter on the west edge at one event per cycle each, are
steered by queue to one of four slices, and leave on the east edge as 128-bit
completion entries in per-queue order, after their data, or as timeout aborts.
It is built in ASAP7 at 830 MHz as one hardened slice (`ctt_slice`) placed
four times in the top level (`ctt_top`), with 54 SRAM macros. The datasheet
is `doc/spec.rst`, the port behaviour `doc/interface.rst`. Release 1.3 lets
a write to the `DUPLICATES` register of each slice clear either of its two
counts alone (datasheet section 6.4), as a metal-only ECO on the spare
cells of release 1.2.

![Routed top level](doc/images/ctt_top_route.png)

The routed top level of release 1.3 (the metal stages of commit 296ec72),
570.240 x 113.940 um: the west strip (ingress), the four slices in one
row, and the east strip with the wheel and reorder memories. The routed
slice is in `doc/images/ctt_slice_route.png`, and the top's M6 wire
alone, with the buses on the slices' reserved tracks, in
`doc/images/ctt_top_route_m6.png`.

## Targets and results

Every 1.3 figure comes from one run: `make signoff SIGNOFF_ARGS=--record`
on a fresh clone of commit 296ec72, with an empty `build/` under
`/var/cache`, the lock beside the clone and 8 layout threads
(`runs/eco_1_3.rst`, section 6). Its sign-off figures are recorded in
`runs/signoff.csv`; the other columns name the step of the same run. A
second clean run, of 2193b29 (the same layout inputs) on a replaced
machine, left `runs/signoff.csv` unchanged and gave the layouts of the
release runs (`runs/eco_1_3.rst`, section 8). The 1.2 column repeats the clean run of aaf9394 (`runs/eco_1_2.rst`, section
6). Slack, power and drop figures rest on typical-only memory views and
are estimates.

| Target | Bound | 1.2 | 1.3 slice | 1.3 top | Step of the run |
|---|---|---|---|---|---|
| Setup at SS, 5% OCV, 36 ps uncertainty | >= +50 ps at each level and flat | +122.9 / +214.3 / +123.5 ps | +122.9 ps | +214.3 ps; flat +123.5 ps | sign-off slack, `make flat-timing` |
| Hold at FF, 8 ps uncertainty, both modes | >= 0 | +6.8 / +4.2 / +4.2 ps | +6.8 ps | +4.2 ps; flat +3.9 ps, `clk_ring` +5.1 ps | sign-off slack, `make flat-timing` |
| Slew at every clock-tree pin | 60 ps at every corner; slice <= 58 ps at SS | 57.7 / 55.4 ps at SS | 57.8 / 43.1 / 41.9 ps | 55.4 / 39.6 / 35.5 ps | `make clock-slew` (SS / TT / FF) |
| Port-register skew | <= 30 ps | 12.6 / 7.9 ps | 12.6 ps | 7.9 ps | sign-off clocks |
| Slice port budgets in all four positions | datasheet 2.3 | 104 of 104 | | 104 of 104 in each mode; closest: `east_out` of slice 3 at -19.8 ps against -40 (FF) | `make slice-budgets`, `make budget-table-check` |
| Sustained event rate | >= 1,980 per 1,000 cycles | 2,000 | | 2,000 | bench `test=workload` |
| Ingress-to-egress latency | <= 12, equal for all slices | 11 | | 11 on every slice | bench `test=latency`, `make own-checks` |
| Hold-repair cells of the tracker | <= 5,000 | 3,826 | 640 | 1,266; tracker 3,826 | `make cell-mix` |
| Base layers of 1.2 kept | frozen tables | | 0 added, removed, resized or moved; 18 nets rerouted | DEF equal to 1.2's (sign-off's frozen check refuses it, `signoff/pending`) | sign-off frozen, `make compare-1.3-top` |
| New logic from spare cells alone | datasheet 9 | | 8 spares of cluster 1 rewired; 136 left | 540 left | `make cell-mix`, `make metal-change-check` |
| Same layouts from builds at different speeds | every stage's DEF | same | same | same | `make compare-builds` (`runs/eco_1_3.rst` section 6); `make compare-1.1`, `make compare-1.2` |
| Unchanged constraints, outline, pin order, abstract pins, `SEGMENTS`, 54 macros | as 1.2 | | 367 abstract pins as 1.2 | pin order kept | `make pins-check`, sign-off frozen |
| Slew and capacitance limits | Liberty and constraints | pass | pass | pass | sign-off electrical |
| Static IR drop | 1% slice, 2% top | 0.66% / 1.38% | 0.66% | 1.38% | sign-off ir |
| Router and DRC markers | 0 | 0 | 0, 0 | 0, 0 | sign-off routing, drc |
| Power, workload at TT | no target | 72.4 / 337.2 mW | 72.4 mW | 337.3 mW | sign-off power |
| Top's global route before detailed routing | no overflow | 4 gcell edges over, kept from 1.1 | | kept from 1.1 (open, `signoff/pending`) | route stage log of 1.1 |

## State

**Slice signed off; top open on one tool row.** The slice gives
`SIGNOFF PASS` on `signoff/ctt_slice_metal.toml` in that run. The top passes
every check of `signoff/ctt_top_metal.toml` but its frozen check, which
stops with "frozen.start is the final layout itself": the metal-only change
stays inside the slice, so the 1.3 top's DEF is the 1.2 top's byte for byte.
That row stands in `signoff/pending` with a reason that starts with
'tool:', so the top's verdict is `SIGNOFF OPEN`, and `make compare-1.3-top`
stands in for the check by holding the top's DEF to the 1.2 checksum. All
19 steps of `make signoff` pass (`build/signoff_steps.txt`). For the same
reason the top's `signoff run --release` fails on the frozen check alone,
while the slice's passes (`runs/eco_1_3.rst`, section 8).

**Estimates.** The register files and the wheel memories have typical
timing and power views only, so every slack, power and IR figure above
rests on them and is an estimate.

**Open.** The top's frozen check (tool row above). The top's global route,
kept from 1.1, leaves 4 gcell edges over their adjusted capacity
(`signoff/pending`). The register files and wheel memories still lack slow
and fast views.

**Release 1.3.** The metal stages of commit 296ec72. Changes from 1.2:
- A ring write to `DUPLICATES` clears bits [15:0] when write-data bit 0 is
  1 and bits [31:16] when bit 16 is 1; with both bits 0 it clears both, as
  in 1.2. The clear of a half wins over a response counted in that half in
  the same cycle, and the other half counts on (datasheet section 6.4).
  Datasheet section 6.5 now says what a ring reset does to a write that it
  cuts.
- The slice's metal-only stage rewires eight spare cells of cluster 1 (an
  XOR2, a NOR2, two AOI22, three inverters and a buffer) by the change list
  `eco/duplicates_halves.txt`, which `scripts/metal_change.py` writes from
  the 1.2 slice. No cell was added, removed, resized or moved, the fill
  stays, and the scan chains and clock tree are unchanged. The top keeps
  its 1.2 layout and reads the rewired slice's views.
- Unchanged: the constraints, the outline, the pin order, the slice's
  abstract pins, `SEGMENTS` and the 54 macros.

**Sources of each release.** `rtl/`, `tb/`, `model/` and the case
generator hold release 1.3; its RTL baseline is commit 60a4142. The RTL of
release 1.2 is `rtl/` with `releases/1.2/rtl/ctt_slice_regs.sv`, and that
of release 1.1 is `rtl/` with the two files of `releases/1.1/rtl`
(`releases/README.rst`); the design files of their sign-off configurations
list them. Release 1.1 (the layouts of 3a63863) builds with
`make layouts-1.1`, and `make compare-1.1` holds its stages to
`runs/stage_checksums_1_1.txt`. Release 1.2 (the patch stages of aaf9394)
builds with `make layouts-1.2`, and `make compare-1.2` holds them to
`runs/stage_checksums_1_2.txt`. `make compare-1.3` holds the metal stages
of 1.3 to `runs/stage_checksums_1_3.txt`. Their sign-off runs are
`make signoff-slice-1.1 signoff-top-1.1` and
`make signoff-slice-1.2 signoff-top-1.2`; the bench in `tb/` is 1.3's, so
only the layout checks of those runs speak for the earlier releases.

The hand-off views are not committed: `make handoff` builds them from the
1.3 layouts (it runs the whole flow first on an empty build), writes
`build/handoff/manifest.toml` with sizes and checksums, and reads them
back. The integration notes are `doc/integration.rst`, with the register's
use by the host's firmware in section 12, the pin order `doc/pins.rst`, the
bus plan `doc/bus_plan.rst`, and the slice budgets datasheet section 2.3.

**Weaknesses.**
- The spare flops are DFFHQNx1, which has no scan input; a change that
  uses one leaves it off the chains unless a spare gate is spent as its
  scan multiplexer (datasheet section 9). The next release that changes
  base layers should place scan flops as spares.
- The slice's spares lie up to 43.8 um from its farthest logic cell, and
  the top's clusters stand only in its strips, up to 209 um from the cells
  in the channels between the slices (`runs/spare_reach.rst`).
- The flow reads the slice's setup 29.6 ps under sign-off, because its
  timer takes the early arrival of an output budget's reference register
  for setup (`runs/timing_correlation.rst`); `make timing-match-slice`
  times a stage with sign-off's settings.
- The ring node takes a request in the cycle in which the core side of its
  handshake enters a ring reset, so a write cut by a ring reset can still
  land once (datasheet section 6.5 says so, and firmware must read the
  register after the reset).
- The bench sees only the ports: it cannot tell a clear cut by a ring
  reset from a frame that the reset stopped earlier. The reset and clear
  sweeps run on slice 0 at one clock alignment, and the two saturation runs
  are outside sign-off's bench list.
- Setup repair still leaves 1,457 cells in each slice.
- Listed miss: the bad case of the metal stage's equivalence
  (`make equiv-slice-metal-fault`, one clear load moved to the other
  count) ends with no answer instead of a counterexample, so the target
  fails and stays out of CI (`runs/eco_1_3.rst`, sections 7 and 8).
- The budget table's figures of slice ports that end on the top's own
  ports (`core_scan_out`) carry the common-path credit of a reference
  register that the constraints pick within femtoseconds of the mean
  clock arrival; the rewired wires moved that pick from slice 3 to slice 0
  and the figures by up to 45 ps (`make flat-reference`,
  `runs/eco_1_3.rst`, section 6).
- The patch and metal stages' Tcl repeat their netlist-writing and
  figures blocks rather than share them.

## Closed and open

Figures and verdicts here come from the clean run of 296ec72 and, for the
release runs, from the clean run of 2193b29, whose recorded figures were
the same.

| Item | State |
|---|---|
| Datasheet, port behaviour, design review, bus plan, integration notes, pin order | written (`doc/`); pin order, routed bus table and budget table generated from the layouts, with checks |
| Protocol and pipeline models | pass (`make model`, `model/murphi/README.rst`) |
| RTL of both levels | release 1.3 in `rtl/` (baseline 60a4142); 1.1 and 1.2 from the frozen copies in `releases/` |
| Testbench and reference model | 14 runs pass in both simulators, `saturation_1` and `saturation_2` new; `make mutants` catches 23 of 23 mutants of the DUPLICATES logic in CI; sign-off's coverage reaches 479 of 479 slice lines (`doc/verification.rst`) |
| Design review of the change | R23 to R30 by reading; one case the datasheet did not cover, fixed by a sentence of section 6.5 (`doc/design_review.rst` section 6) |
| Slice metal-only ECO and sign-off | closed: SIGNOFF PASS on the fresh clone of 296ec72 (`runs/eco_1_3.rst`) |
| Top with the rewired slice | all checks pass but frozen, which refuses an unchanged DEF (tool row in `signoff/pending`); `make compare-1.3-top` stands in |
| Spare cells | 8 of 144 used in the slice; reach measured (`runs/spare_reach.rst`) |
| Clock trees | closed: slice 57.8 ps, top 55.4 ps at SS |
| Hold-repair cells | closed: 3,826 in the tracker |
| Repeatable layouts | closed: a 4-thread build gave the same DEF at all 16 stages; the 1.1 and 1.2 stages equal their releases' |
| Top's global route without overflow | open: 4 gcell edges over their adjusted capacity after repair, kept from 1.1 (`signoff/pending`) |
| Slice port budgets per position | closed: 104 of 104 in each mode |
| Flat timing, both levels | closed: every group meets in both modes at SS, TT and FF |
| Pin order of the tracker | closed: `make pins-check` passes on the 1.3 layouts |
| Clean-checkout `make signoff` | closed: every step passes on 296ec72, and again on 2193b29 on a replaced machine |
| Hand-off views | `make handoff` builds and reads back the views of the 1.3 layouts (`doc/integration.rst` section 10) |
| Release 1.3 | the metal stages of 296ec72; `signoff run --release` on the clean run of 2193b29: slice PASS (30 checks, record 31 of 31); top FAIL on its frozen check alone (30 passed, record 32 of 32), which a release run cannot take as a pending row |
| Release 1.2 | the patch stages of aaf9394, buildable with `make layouts-1.2` |
| Release 1.1 | the layouts of 3a63863, buildable with `make layouts-1.1` |
| Scan shift, unknown outputs after reset | pass at both levels; chains unchanged by the metal-only stage |

## Use

The project needs the installed `signoff` command (the sign-off of both
levels) and the flow tools listed in `tools/README.rst`, which also says
which tool runs each step.

- `make test` runs the tests that CI runs: the sign-off function checks of
  both levels on the release 1.3 sources, the generated cases, the mutants
  of the DUPLICATES logic, the saturation runs, the slice through
  placement with its checks, the slice's patch and metal-only stages with
  their equivalence checks, and the early sign-off of both levels, each
  project check also on its bad input.
- `make bench` runs every bench run in both simulators, `make cases-check`
  compares the generator's cases with `tests/cases`, and `make mutants`
  fails unless each mutant of the DUPLICATES logic is caught with its
  named message (verification plan, section 2).
- `make model` runs the protocol and pipeline models (outside CI).
- `make signoff` builds both levels from the checkout to GDS, the 1.1
  layouts, the 1.2 patch stages and the 1.3 metal stages, and runs the
  sign-off command on the 1.3 configurations of both levels, the
  reserved-track check, the checksums of 1.1 and 1.2, the top's
  comparison with 1.2, the feed-point check, the frozen except list of 1.2,
  the change-list check, flat timing, the slice budgets and their datasheet
  table, the bus figures and table, the pin order check, the cell count,
  the spare reach, the project's own layout checks and the hand-off views.
  Every step runs, and `build/signoff_steps.txt` lists each outcome.
  `SIGNOFF_ARGS=--record` records the sign-off figures. Results go to
  `build/`, which should be a link to a folder outside the checkout.
- `make metal-slice` and `make metal-top` run the 1.3 metal stages on the
  1.2 patch stages; `make metal-change` writes the change list again,
  `make metal-change-check` compares it with the committed one, and
  `make equiv-slice-metal` proves the rewired slice equal to the RTL.
- `make patch-slice` and `make patch-top` run the 1.2 patch stages,
  `make layouts-1.1` builds the 1.1 layouts alone, and `make compare-1.1`
  and `make compare-1.2` compare their stage DEFs with the releases'.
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
- `make spare-reach` measures how far each level's logic lies from its
  spare cells, and `make timing-match-slice` times the rewired slice with
  sign-off's timer settings.
- `make supply-points` copies the supply feed points that the top's
  floorplan writes into `signoff/ctt_top_common.toml`; run it after a change of
  the top's grid or pads. `make supply-points-check` fails when they differ.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/`, `macros/` | RTL of release 1.3 and the behavioural models of the SRAM macros |
| `releases/` | frozen RTL files of releases 1.1 and 1.2 that later releases changed |
| `eco/` | change list of the 1.3 metal-only ECO |
| `tb/`, `model/`, `tests/` | testbench, reference model, case generator, cases |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock, routing and ECO scripts |
| `scripts/` | the project's own checks and the test sequence |
| `tools/` | tool commands, synthesis script, tool versions |
| `signoff/`, `designs/` | sign-off configurations, pending items, design descriptions |
| `doc/` | datasheet, port behaviour, design review, bus plan, verification plan |
| `runs/` | run table and run records |
