# Genova-CTT command-tag tracker

Genova-CTT tracks the NVMe-over-fabrics commands in flight on a storage
SmartNIC. Network events (capsules, data-transfer segments, completions) and
host DMA segments enter on the west edge at one event per cycle each, are
steered by queue to one of four slices, and leave on the east edge as 128-bit
completion entries in per-queue order, after their data, or as timeout aborts.
It is built in ASAP7 at 830 MHz as one hardened slice (`ctt_slice`) placed
four times in the top level (`ctt_top`), with 54 SRAM macros. The datasheet
is `doc/spec.rst`, the port behaviour `doc/interface.rst`. Release 1.4 keeps
the timer bit of a finished command from taking an issue cycle of its slice
(datasheet section 6.3), as a new layout of both levels.

![Routed top level](doc/images/ctt_top_route.png)

The routed top level of release 1.4 (the layouts of commit 657e601),
570.240 x 113.940 um: the west strip (ingress), the four slices in one
row, and the east strip with the wheel and reorder memories. The routed
slice is in `doc/images/ctt_slice_route.png`, and the top's M6 wire
alone, with the buses on the slices' reserved tracks, in
`doc/images/ctt_top_route_m6.png`.

## Targets and results

Every 1.4 figure comes from one run: `make signoff SIGNOFF_ARGS=--record`
on a fresh clone of commit 657e601, with an empty `build/` under
`/var/cache`, the lock beside the clone and 8 layout threads
(`runs/release_1_4.rst`, section 5). Its sign-off figures are recorded in
`runs/signoff.csv`; the other columns name the step of the same run. The
1.3 column repeats the clean run of 296ec72 (the metal stages on the 1.1
layouts). Slack, power and drop figures rest on typical-only memory views
and are estimates.

| Target | Bound | 1.3 | 1.4 slice | 1.4 top | Step of the run |
|---|---|---|---|---|---|
| Stale timer bits | no issue cycle, no hold of the tick count (datasheet 6.3 names the case left) | 16 of 256 lone completions late, up to 100 cycles; 948 and 963 words per 1,000 cycles | | lone completions 11 cycles on every slice; 1,000 words per 1,000 cycles at `TIMEOUT` 2 / 4,000 and 8 / 2,000 | bench `stale_latency`, `stale_rate`, `stale_abort` |
| Latest abort | datasheet 6.3 | not stated | | `TIMEOUT` x `TICK_PERIOD` + A + 32, reached in two runs | bench `abort_bound`, `stale_abort` |
| Setup at SS, 5% OCV, 36 ps uncertainty | >= +50 ps at each level and flat | +122.9 / +214.3 / +123.5 ps | +133.1 ps | +186.9 ps; flat +139.1 ps | sign-off slack, `make flat-timing` |
| Hold at FF, 8 ps uncertainty, both modes | >= 0 | +6.8 / +4.2 / +3.9 ps | +7.0 ps | +4.4 ps; flat +4.4 ps, `clk_ring` +10.6 ps | sign-off slack, `make flat-timing` |
| Slew at every clock-tree pin | 60 ps at every corner; slice <= 58 ps at SS | 57.8 / 55.4 ps at SS | 49.2 / 33.7 / 28.9 ps | 51.3 / 36.5 / 31.0 ps | `make clock-slew` (SS / TT / FF) |
| Port-register skew | <= 30 ps | 12.6 / 7.9 ps | 12.6 ps | 9.2 ps | sign-off clocks |
| Slice port budgets in all four positions | datasheet 2.3 | 104 of 104 | | 104 of 104 in each mode; closest: `east_out` of slice 0 at 556.2 ps against 600 (SS), and of slice 3 at -21.8 ps against -40 (FF) | `make slice-budgets`, `make budget-table-check` |
| Sustained event rate | >= 1,980 per 1,000 cycles | 2,000 | | 2,000 | bench `workload` |
| Ingress-to-egress latency | <= 12, equal for all slices | 11 | | 11 on every slice | bench `latency`, `make own-checks` |
| Hold-repair cells of the tracker | <= 5,000 | 3,826 | 609 | 1,110; tracker 3,546 | `make cell-mix` |
| Die areas | limits 7,900 and 64,975 um2 | 7,899.8 / 64,973.1 um2 | 7,899.8 um2 | 64,973.1 um2 | sign-off goals |
| Synthesized cells | <= 1.5 x planned (66,000 / 45,000) | 11,435 / 34,830 | 11,454 | 42,350 | sign-off size |
| Spare cells for metal-only changes | datasheet 9 | 144 / 540, 8 used | 156 with ties, scan flop as register | 585 | `make cell-mix`, `make spare-reach` |
| Slew and capacitance limits | Liberty and constraints | pass | pass | pass | sign-off electrical |
| Static IR drop | 1% slice, 2% top | 0.66% / 1.38% | 0.66% | 1.42% | sign-off ir |
| Router and DRC markers | 0 | 0 | 0, 0 | 0, 0 | sign-off routing, drc |
| Power, workload at TT | no target | 72.4 / 337.3 mW | 72.6 mW | 338.8 mW | sign-off power |
| Top's global route before detailed routing | no overflow | 4 gcell edges over | | 44 gcell edges over their adjusted capacity after repair (open, `signoff/pending`) | route stage log |

## State

**Both levels signed off.** The slice gives `SIGNOFF PASS` on
`signoff/ctt_slice.toml` and the top `SIGNOFF PASS` on
`signoff/ctt_top.toml` in that run, the top with its levels check on the
slice's passing run. Flat timing of both levels meets in both modes at SS,
TT and FF, all 104 slice budgets hold, and every step of `make signoff`
passes (`build/signoff_steps.txt`, `runs/release_1_4.rst` section 5). A
second clean run, of commit bd77122 (documents only after 657e601),
passed all 14 steps in 1,893 s with the same recorded figures and the
same final DEFs. The
one item in `signoff/pending` is the top's global route, which still ends
with gcell edges over their adjusted capacity before detailed routing
leaves no marker.

**Estimates.** The register files and the wheel memories have typical
timing and power views only, so every slack, power and IR figure above
rests on them and is an estimate.

**Open.** The top's global route (`signoff/pending`). The register files
and wheel memories still lack slow and fast views.

**Release 1.4.** The layouts of commit 657e601, laid out from `rtl/`.
Changes from 1.3:
- When a command finishes or is aborted, its slice sends the release of
  its arm to the timer wheel (new slice output `res_arm_release`). A
  release of an arm still in its row buffer removes it, a release of an
  arm already in its row clears the bit by a read and a write while the
  scanner is idle, and an armed flag per context masks the scanner, so
  the bit of a finished command takes no issue cycle and no scanner
  cycle. The wheel merges one row buffer per slice instead of two
  (datasheet section 6.3).
- The latency of datasheet section 7 and port behaviour 2.3 holds while no
  timeout of the slice is due; datasheet 6.3 gives the latest time of an
  abort; port behaviour 2.1 gives the traffic of the rate figure with its
  due timeouts.
- Both levels are laid out again at the outlines of 1.1, which their die
  limits fix: 88.128 x 89.640 um and 570.240 x 113.940 um. The slice's pin
  order changed (366 signal pins, `doc/pins.rst`); the top's 514 pins keep
  their order. Spare clusters, now with a scan flop, go in at placement.
- The datasheet and port behaviour state twelve behaviours that a reader
  had to guess before: the ring's latency, the slice IDs, the release
  rate of one queue, the rate figure's traffic, register fields, write
  frames, the order of retry responses, who answers INVALID, a stopped
  ring clock, writes to read-only registers, the tick count after a core
  reset, and when a ready entry frees its slot.

**Earlier releases.** The layouts of releases 1.1 to 1.3 (the base
layouts of 3a63863, the patch stages of aaf9394 and the metal stages of
296ec72) and their ECO scripts build at commit 2e2ea0a, where
`make compare-1.1`, `compare-1.2` and `compare-1.3` hold them to their
checksums (`releases/README.rst`). The scripts stay in the tree, outside
the build and CI.

The hand-off views are not committed: `make handoff` builds them from the
layouts (it runs the whole flow first on an empty build), writes
`build/handoff/manifest.toml` with sizes and checksums, and reads them
back. The integration notes are `doc/integration.rst`, the pin order
`doc/pins.rst`, the bus plan `doc/bus_plan.rst`, and the slice budgets
datasheet section 2.3.

**Weaknesses.**
- A stale timer bit still reaches its slice, and takes one issue cycle
  there and one cycle of the scanner, when its release found the slice's
  release queue of eight full, or had not yet been written back, and its
  context was armed again before the row came round (datasheet 6.3).
  `stale_abort` builds the overflow case; a tick held by such bits delays
  aborts by as many cycles.
- Listed miss: the mutant that writes a release's clear also for a context
  armed again in the same row survives every run, because that case needs
  `TIMEOUT` to drop between the two arms while the scanner is busy
  (verification plan, section 7).
- The top's global route leaves 44 gcell edges over their adjusted
  capacity after repair, before detailed routing clears them, most of them
  beside the wheel memories and seven at the west strip's edge.
- The spare flops are scan flops off the chains; a change that uses one
  must wire its scan input and enable into a chain (datasheet section 9).
  The top's spares stand only in its strips, far from the cells in the
  channels between the slices.
- The bench sees only the ports. The reset and clear sweeps run on slice 0
  at one clock alignment, and the saturation, stale and abort-bound runs
  are outside sign-off's bench list, which takes at most 12 runs; CI runs
  them.
- Setup repair leaves 1,426 cells in each slice.
- The budget table's figures of slice ports that end on the top's own
  ports (`core_scan_out`) carry the common-path credit of a reference
  register that the constraints pick within femtoseconds of the mean
  clock arrival, so a small change of the layout can move them by tens
  of ps (`make flat-reference`).
- The patch and metal-only scripts of releases 1.2 and 1.3 stay in the
  tree but run only at commit 2e2ea0a.

## Closed and open

Figures and verdicts here come from the clean run of 657e601.

| Item | State |
|---|---|
| Datasheet, port behaviour, design review, bus plan, integration notes, pin order | written (`doc/`); pin order, routed bus table and budget table generated from the layouts, with checks |
| Protocol and pipeline models | pass (`make model`, `model/murphi/README.rst`), not run again for 1.4 |
| RTL of both levels | release 1.4 in `rtl/`; frozen files of 1.1 and 1.2 in `releases/` |
| Testbench and reference model | 18 runs pass in both simulators, `stale_latency`, `stale_rate`, `abort_bound` and `stale_abort` new; `make mutants` catches 28 of 29 mutants, one listed miss; sign-off's coverage passes at both levels (`doc/verification.rst`) |
| Stale timer bits | closed for the cases of the datasheet; the overflow case and the listed miss stand as weaknesses |
| Design review of the change | R31 to R36 by reading (`doc/design_review.rst` section 7) |
| Slice layout and sign-off | closed: SIGNOFF PASS |
| Top layout and sign-off | closed: SIGNOFF PASS, levels on the slice's run |
| Flat timing, both levels | closed: every group meets in both modes at SS, TT and FF |
| Slice port budgets per position | closed: 104 of 104 in each mode; closest: `east_out` of slice 0 at 556.2 ps against 600 (SS), and of slice 3 at -21.8 ps against -40 (FF) |
| Clock trees | closed: slice 49.2 ps, top 51.3 ps at SS |
| Hold-repair cells | closed: 3,546 in the tracker |
| Top's global route without overflow | open: 44 gcell edges over their adjusted capacity after repair (`signoff/pending`) |
| Pin order of the tracker | closed: `make pins-check` passes on the 1.4 layouts |
| Clean-checkout `make signoff` | closed: all 14 steps pass on bd77122 from an empty build (1,893 s), with the figures and final DEFs of the run of 657e601 |
| Hand-off views | `make handoff` builds and reads back the views of the 1.4 layouts (`doc/integration.rst` section 10) |
| Scan shift, unknown outputs after reset | pass at both levels |
| Releases 1.1 to 1.3 | buildable at commit 2e2ea0a (`releases/README.rst`) |

## Use

The project needs the installed `signoff` command (the sign-off of both
levels) and the flow tools listed in `tools/README.rst`, which also says
which tool runs each step.

- `make test` runs the tests that CI runs: the sign-off function checks of
  both levels, the generated cases, the mutants, the long bench runs, the
  abort bound one cycle short, the slice through placement with its checks
  and its equivalence, the slice's layout for the reserved-track check, and
  the early sign-off of both levels, each project check also on its bad
  input.
- `make bench` runs every bench run in both simulators, `make cases-check`
  compares the generator's cases with `tests/cases`, and `make mutants`
  fails unless each mutant is caught with its named message or stands in
  the list of misses (verification plan, sections 2 and 7).
- `make model` runs the protocol and pipeline models (outside CI).
- `make signoff` builds both levels from the checkout to GDS and runs the
  sign-off command on both levels, the reserved-track check, the
  feed-point check, flat timing, the slice budgets and their datasheet
  table, the bus figures and table, the pin order check, the cell count,
  the spare reach, the project's own layout checks and the hand-off views.
  Every step runs, and `build/signoff_steps.txt` lists each outcome.
  `SIGNOFF_ARGS=--record` records the sign-off figures. Results go to
  `build/`, which should be a link to a folder outside the checkout.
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
  spare cells, and `make timing-match-slice` times the slice with
  sign-off's timer settings.
- `make supply-points` copies the supply feed points that the top's
  floorplan writes into `signoff/ctt_top_common.toml`; run it after a change of
  the top's grid or pads. `make supply-points-check` fails when they differ.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/`, `macros/` | RTL of release 1.4 and the behavioural models of the SRAM macros |
| `releases/` | frozen RTL files of releases 1.1 and 1.2 that later releases changed |
| `eco/` | change list of the 1.3 metal-only ECO, used at commit 2e2ea0a |
| `tb/`, `model/`, `tests/` | testbench, reference model, case generator, cases |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock, routing and ECO scripts |
| `scripts/` | the project's own checks and the test sequence |
| `tools/` | tool commands, synthesis script, tool versions |
| `signoff/`, `designs/` | sign-off configurations, pending items, design descriptions |
| `doc/` | datasheet, port behaviour, design review, bus plan, verification plan |
| `runs/` | run table and run records |
