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

The routed top level of release 1.1 (the layouts of commit 3a63863),
570.240 x 113.940 um: the west strip (ingress), the four slices in one
row, and the east strip with the wheel and reorder memories. The routed
slice is in `doc/images/ctt_slice_route.png`, and the top's M6 wire
alone, with the buses on the slices' reserved tracks, in
`doc/images/ctt_top_route_m6.png`.

## Targets and results

Every figure comes from one run: `make signoff SIGNOFF_ARGS=--record` on
a fresh clone of commit ee8adc0, with an empty `build/` under
`/var/cache` and 8 layout threads (`runs/recovery.rst`, section 5). The
commits after 3a63863 change no input of the layouts. Its sign-off
figures are recorded in `runs/signoff.csv`; the other columns name the
step of the same run.

| Target | Bound | Slice | Top | Step of the run |
|---|---|---|---|---|
| Setup at SS, 5% OCV, 36 ps uncertainty | >= 0 at 1,205 ps; 1.1 keeps >= +50 ps | +122.2 ps | +214.3 ps | sign-off slack |
| Hold at FF, 8 ps uncertainty | >= 0 | +5.8 ps | +4.2 ps | sign-off slack |
| Flat timing across both levels | closes in every mode and corner | | setup +131.1 ps (SS), hold +4.2 ps (FF) on `clk_core`; every group meets | `make flat-timing` |
| Slice port budgets in all four positions | datasheet 2.3 | | 104 of 104 hold in each mode; closest: `east_out` of slice 3 at -20.6 ps against -40 (FF) | `make slice-budgets` |
| Slew and capacitance limits | Liberty and constraints | pass | pass | sign-off electrical |
| Sustained event rate | >= 1,980 per 1,000 cycles | | 2,000 | bench `test=workload` |
| Ingress-to-egress latency | <= 12, equal for all slices | | 11 on every slice | bench `test=latency`, `make own-checks` |
| Same-tag context update | one cycle | one cycle | | bench `test=tags` |
| Slice starting utilization | 53% | 53.0% | | slice floorplan |
| Channels between slices | <= 12 um | | 10.368 um | floorplan check |
| Outline | 5:1, die <= 64,975 um2 (slice <= 7,900) | 7,899.8 um2 | 5.005:1, 64,973 um2 | floorplan check, sign-off goals |
| Cells, planned against synthesized and placed | 22,000 / 15,000 / 103,000 | 11,283 synthesized, 17,055 placed | 34,830 synthesized, 49,592 placed; tracker 79,962 and 117,812 | sign-off, `make cell-mix` (datasheet section 9) |
| Hold-repair cells of the tracker | <= 5,000 (1.0: 17,515) | 588 | 1,266; tracker 3,618 | `make cell-mix` |
| Slew-repair cells of the top | >= 30% fewer than 1.0 (6,223) | 2 | 4,115 (34% fewer) | `make cell-mix` |
| Top's global route before detailed routing | no overflow, no region over 100% | 0 edges over | 4 gcell edges over their adjusted capacity by 6 tracks, all with free tracks; no region over 100% | route stage log (open, `signoff/pending`) |
| Detailed route | 0 markers by convergence | 0, in 5 iterations | 0, in 9 iterations; route stage 21 s | route stage log |
| Same layouts from builds at different speeds | every stage's DEF the same; `make signoff` passes in both | same | same; the second build, laid out on 4 cores, passed all 12 steps | `make compare-builds` (`runs/recovery.rst` section 4) |
| SLVT share of cells | <= 28% | 2.1% | 0.8% | `make vt-mix` |
| Port-register skew | <= 30 ps (datasheet 2.3) | 9.1 ps | 7.9 ps | sign-off clocks |
| Slew at every clock-tree pin | 60 ps at every corner | 59.9 / 43.1 / 35.2 ps | 55.4 / 39.6 / 35.5 ps | `make clock-slew` (SS / TT / FF) |
| Static IR drop | 1% slice, 2% top | 0.66% | 1.38% | sign-off ir |
| Router and DRC markers | 0 | 0, 0 | 0, 0 | sign-off routing, drc |
| Power, workload at TT | no target in 1.1 | 72.3 mW | 337.0 mW: memories 322.0, logic 15.0 (clock 5.7) | sign-off power |
| Top M6 wire over slices 0 to 3 | buses on the reserved tracks | | 11,860, 13,352, 13,139, 3,132 um | `make buses-top` |

## State

**Signed off.** Both levels give `SIGNOFF PASS` in that run (slice
28 checks, top 29), and every project step of `make signoff`
passes: the reserved-track and feed-point checks, flat timing, the slice
budgets, the bus figures and table, the pin order, the cell count, the
own checks (scan shift through every chain, no unknown control output
after reset, Vt mix, latency, clock-tree slew) and the hand-off views
with their read-back. `signoff run --release` then passed at both levels
on the same layouts (`runs/recovery.rst`, section 6).

**Estimates.** The register files and the wheel memories have typical
timing and power views only, so every slack, power and IR figure above
rests on them and is an estimate. Of the top's power, the memories' share
is such an estimate throughout.

**Open.** The top's global route leaves 4 gcell edges over their
adjusted capacity (listed in `signoff/pending` with its cause). The
register files and wheel memories still lack slow and fast views.

**Release 1.1.** The layouts of commit 3a63863. Changes from 1.0:
- Hold repair: 3,618 cells in the tracker against 17,515. The scan chains
  visit the registers behind one clock gate together, in columns of 6 um
  (they were 6 nm wide), hold repair pads only the ends that miss its
  margin, and the slice's hold repair has the delay cells.
- Setup repair runs with `scan_en` and `scan_mode` held at 0, as sign-off's
  func mode holds them.
- The top's route converges in under a minute with no marker. The wheel
  memories of each column stand 0.7 um apart (they overlapped by 24 nm),
  and the route and ECO stages fail on any marker left, so that a time
  limit can no longer shape a layout. Two builds at different speeds give
  the same layouts.
- `make cell-mix` counts cells by the stage that inserted them, and
  `make compare-builds` compares the stage checksums of two builds.
- Unchanged: the RTL (commit f765e96), the constraints, the outline, the
  pin order, the slice's abstract pins, `SEGMENTS` and the 54 macros.

Release 1.0 was the layouts of afa4db7; a second machine's build of it
differed in the top (`runs/recovery.rst`). The hand-off views are not
committed: `make handoff` builds them from the layouts (it runs the whole
flow first on an empty build), writes `build/handoff/manifest.toml` with
sizes and checksums, and reads them back. The integration notes are
`doc/integration.rst`, the pin order `doc/pins.rst`, the bus plan
`doc/bus_plan.rst`, and the slice budgets datasheet section 2.3 with the
per-position figures of `make slice-budgets`.

## Closed and open

| Item | State |
|---|---|
| Datasheet, port behaviour, design review, bus plan, integration notes, pin order | written (`doc/`); pin order and routed bus table generated from the layouts, with checks |
| Protocol and pipeline models | pass (`make model`, `model/murphi/README.rst`) |
| RTL of both levels | frozen at commit f765e96, the last RTL change; coverage runs in CI from commit eb0331c on |
| Testbench and reference model | 11 runs pass; mutants pass at both levels, survivors listed in `doc/verification.rst`; `tb/` is in the locked set |
| Release 1.2 bench and model (DUPLICATES) | a patch in `eco/`; 12 runs pass on the patched sources in both simulators, 13 of 13 mutants of the new logic are caught, and CI runs sign-off's function checks on them (verification plan, section 2) |
| Slice layout and sign-off | closed: SIGNOFF PASS on the fresh clone of ee8adc0 |
| Top layout and sign-off | closed: SIGNOFF PASS on the fresh clone of ee8adc0 (`runs/recovery.rst`) |
| Hold-repair cells | closed: 3,618 in the tracker (`runs/recovery.rst` sections 1 to 3) |
| Slew-repair cells | closed: 4,115 at the top, 34% fewer than 1.0; the trees that stay are listed by kind in `runs/recovery.rst` section 1.4 |
| Converging, repeatable route | closed: 0 markers by convergence at both levels; two builds at different speeds gave the same DEF at every stage (`runs/recovery.rst` section 4) |
| Top's global route without overflow | open: 4 gcell edges over their adjusted capacity after repair (`signoff/pending`) |
| Slice abstract's reserved tracks | closed: open to both routers (`make check-reserved-tracks`, `runs/top_buses.rst`) |
| Top buses over the slices | closed: on the reserved M6 tracks with repeaters in the channels (`doc/bus_plan.rst` sections 4 and 5) |
| One mean clock for the tracker | closed: the top's tree balances the slices' registers against its own (datasheet section 11); the slices' means lie within 16 ps of the top's at SS in flat timing (`doc/integration.rst` section 6) |
| Clock trees at 60 ps | closed: slice 59.9 ps, top 55.4 ps at SS |
| Slice port budgets per position | closed: 104 of 104 in each mode |
| Flat timing, both levels | closed: every group meets in both modes at SS, TT and FF |
| Pin order of the tracker | closed: the floorplan places every pin from `doc/pins.rst`, and the clean run kept it |
| Clean-checkout `make signoff` | closed: all 12 steps pass on ee8adc0 |
| Hand-off views | `make handoff` builds and reads back the views (`doc/integration.rst` section 10) |
| Release 1.1 | the layouts of 3a63863; `signoff run --release` at both levels (`runs/recovery.rst` section 6) |
| Scan shift, unknown outputs after reset | pass at both levels (`runs/own_checks.rst`); the scan shift runs in the simulator named in `tools/README.rst` |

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
- `make stage-checksums` lists the checksum of every stage's DEF at both
  levels in `build/stage_checksums.txt`. `make compare-builds
  OTHER_CHECKSUMS=FILE` writes it again and fails unless each stage matches
  the list of another build of the same commit.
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
