# Genova-CTT command-tag tracker

Genova-CTT tracks the NVMe-over-fabrics commands in flight on a storage
SmartNIC. Network events (capsules, data-transfer segments, completions) and
host DMA segments enter on the west edge at one event per cycle each, are
steered by queue to one of four slices, and leave on the east edge as 128-bit
completion entries in per-queue order, after their data, or as timeout aborts.
It is built in ASAP7 at 830 MHz as one hardened slice (`ctt_slice`) placed
four times in the top level (`ctt_top`), with 54 SRAM macros. The datasheet
is `doc/spec.rst`, the port behaviour `doc/interface.rst`. Release 1.5 keeps
the timer bit of every finished command from taking an issue cycle of its
slice, at any rate of completions, by a table of each context's armed slot
in the timer wheel (datasheet section 6.3). Its sources are laid out at
commit b41fa3c, which mends rule faults at the slice edges and on M3 that
sign-off's sampled windows did not show, and checks the whole die
(`runs/layout_drc.rst`).

![Routed top level](doc/images/ctt_top_route.png)

The routed top level (the layouts of commit b41fa3c), 570.240 x 113.940
um: the west strip (ingress), the four slices in one row, and the east
strip with the wheel and reorder memories and, west of the wheel memories,
the slot tables. The routed slice is in `doc/images/ctt_slice_route.png`,
and the top's M6 wire alone, with the buses on the slices' reserved
tracks, in `doc/images/ctt_top_route_m6.png`.

## Targets and results

Every layout figure comes from one run: `make signoff SIGNOFF_ARGS=--record`
on a fresh clone of commit b41fa3c, with an empty `build/` under
`/var/cache`, the lock beside the clone and 8 layout threads
(`runs/layout_drc.rst`, section 4). Its sign-off figures are recorded in
`runs/signoff.csv`; the other columns name the step of the same run. The
sources are those of release 1.5, and the bench figures come from their
runs in both simulators (verification plan, sections 1, 6.4 and 7.4). The
0ce402d column repeats the clean run of the first layouts of 1.5. Slack,
power and drop figures rest on typical-only memory views and are
estimates.

| Target | Bound | 0ce402d, slice / top | b41fa3c slice | b41fa3c top | Step of the run |
|---|---|---|---|---|---|
| Stale timer bits | no issue cycle, no scanner cycle, no hold of the tick count, at any rate of completions (datasheet 6.3) | same sources | | lone completions 11 cycles on every slice in `stale_latency`, `stale_burst` and `stale_edges`; 1,000 words per 1,000 cycles in `stale_rate` at `TIMEOUT` 2 / 4,000 and 8 / 2,000 | bench `stale_latency`, `stale_rate`, `stale_burst`, `stale_edges` |
| Latest abort | datasheet 6.3: `TIMEOUT` x `TICK_PERIOD` + A + 32 | same sources | | + A + 31 at worst, in `abort_bound` and `stale_abort` | bench `abort_bound`, `stale_abort` |
| Setup at SS, 5% OCV, 36 ps uncertainty | >= +50 ps at each level and flat | +133.1 / +133.7 ps; flat +122.4 ps | +132.7 ps | +104.0 ps; flat +97.1 ps | sign-off slack, `make flat-timing` |
| Hold at FF, 8 ps uncertainty, both modes | >= 0 | +7.0 / +3.3 ps; flat +4.1 ps, `clk_ring` +3.3 ps | +6.8 ps | +3.8 ps; flat +3.8 ps, `clk_ring` +9.8 ps | sign-off slack, `make flat-timing` |
| Slew at every clock-tree pin | 60 ps at every corner; slice <= 58 ps at SS | 49.2 / 52.6 ps at SS | 49.2 / 33.7 / 29.1 ps | 50.5 / 40.5 / 36.2 ps | `make clock-slew` (SS / TT / FF) |
| Port-register skew | <= 30 ps | 12.6 / 8.7 ps | 12.7 ps | 13.0 ps | sign-off clocks |
| Slice port budgets in all four positions | datasheet 2.3 | 104 of 104 | | 104 of 104 in each mode; closest: `east_out` of slice 0 at 552.7 ps against 600 (SS), and `east_out` of slice 3 at -34.1 ps against -40 (FF) | `make slice-budgets`, `make budget-table-check` |
| Sustained event rate | >= 1,980 per 1,000 cycles | same sources | | 2,000 | bench `workload` |
| Ingress-to-egress latency | <= 12, equal for all slices | 11 on every slice | | 11 on every slice | bench `latency`, `make own-checks` |
| Hold-repair cells of the tracker | <= 5,000 | 609 / 1,382; tracker 3,818 | 602 | 1,387; tracker 3,795 | `make cell-mix` |
| Die areas | limits 7,900 and 64,975 um2 | 7,899.8 / 64,973.1 um2 | 7,899.8 um2 | 64,973.1 um2 | sign-off goals |
| Synthesized cells | <= 1.5 x planned (66,000 / 45,000) | 11,454 / 44,141 | 11,454 | 44,141 | sign-off size |
| Spare cells for metal-only changes | datasheet 9 | 156 / 585 | 156 with ties, scan flop as register | 585 | `make cell-mix`, `make spare-reach` |
| Slew and capacitance limits | Liberty and constraints | pass | pass | pass | sign-off electrical |
| Static IR drop | 1% slice, 2% top | 0.66% / 1.40% | 0.66% | 1.40% | sign-off ir |
| Router and DRC markers, sign-off's windows | 0 | 0, 0 | 0, 0 | 0, 0 | sign-off routing, drc |
| DRC over the whole die: the flow's deck from M2 up, M1 to M3 spacing by edge length | no marker in a judged rule | on a build of 39f4588: M5.S.2, V4.S.1-2-3 and V5.S.1-2-3 at the slice edges; 555 / 2,637 gaps of 23 nm at the M3 supply landings (M3.S.2) | pass; 32,897 markers in 8 rules not judged | pass; 1,014,754 markers in 12 rules not judged, 766,639 of them V7.M8.AUX.2 | `make drc-whole` |
| Power, workload at TT | no target | 72.6 / 339.4 mW | 72.6 mW | 339.2 mW | sign-off power |
| Top's global route before detailed routing | no overflow | 15 gcell edges over by 20 tracks after repair | | 12 gcell edges over their adjusted capacity by 19 tracks after repair (open, `signoff/pending`) | route stage log |

## State

**Both levels signed off.** The slice gives `SIGNOFF PASS` on
`signoff/ctt_slice.toml` and the top `SIGNOFF PASS` on
`signoff/ctt_top.toml` in that run, the top with its levels check on the
slice's passing run. Flat timing of both levels meets in both modes at SS,
TT and FF, all 104 slice budgets hold, and the whole-die DRC of both
layouts judges no marker. All 14 steps of `make signoff` ran, in 4,307 s
(`build/signoff_steps.txt`, `runs/layout_drc.rst` section 4): twelve
passed, and the two table checks failed on the datasheet's and bus plan's
tables of the 0ce402d layouts. Written again from that run (`make
budget-table`, `make bus-table`) and committed with these figures, both
tables pass their checks on the same build. The one item in `signoff/pending` is
the top's global route, which still ends with gcell edges over their
adjusted capacity before detailed routing leaves no marker.

**Rule faults of the first 1.5 layouts.** On a clean build of 39f4588
the top's GDS broke M5.S.2 and V5.S.1-2-3 at (380.700, 12.34) um and
V4.S.1-2-3 at (79.596, 12.324), (178.092, 12.324) and (276.588, 12.324)
um, where top wires and vias met slice shapes that the slice's abstract
did not hold. Sign-off's deck runs on 140 of the top's 696 windows; the
draw of the 0ce402d run passed, and the draw of `--seed 3` reaches the
first place. Measured over the whole die, 2,637 gaps of 23 nm also lay
between the supply's M3 landings and signal wires on the next track
(M3.S.2, 25 nm), which the flow's deck does not report. At b41fa3c:
- the slice's abstract holds every shape of its GDS near the pinned edges
  and on the cut layers V1 to V5 that no other obstruction covers, and
  guards the vias on pin metal from their other layer
  (`flow/ctt_slice/abstract_exact.py`, `make abstract-check`);
- both levels route with a 7 nm keep-out round each supply landing on M3,
  and the slice keeps its own V5 off the top's lowest reserved track;
- `make drc-whole` runs the flow's deck from M2 up and the M1 to M3
  spacing by edge length (`scripts/short_edges.drc`) on every part of
  both dies, each with a bad case that must fail.

**Estimates.** The register files and the wheel memories have typical
timing and power views only, so every slack, power and IR figure above
rests on them and is an estimate.

**Open.** The top's global route (`signoff/pending`). The register files
and wheel memories still lack slow and fast views.

**Release 1.5.** First laid out at commit 0ce402d. Changes from 1.4:
- The timer wheel holds the slot of each context's last arm, 6 bits for
  each of the 1,024 contexts. An arm writes its slot, a release writes the
  row scanned in the tick before, and the scanner masks each group of its
  row with the contexts whose slot is that row. So the bit of a finished
  or aborted command never reaches a slice, takes no scanner cycle and
  never holds the tick count, at every timer setting and rate of
  completions. The release queue of eight per slice, its read and write of
  the row and the armed flags are gone (datasheet section 6.3). The slice
  is unchanged.
- Datasheet 7 and port behaviour 2.1 and 2.3 say that the wheel sends a
  timeout only for a command that is live when it is sent. The latest
  abort keeps its constant of 32 and no longer counts stale timeouts.
- The slice's sources and flow are those of 1.4, and the clean run's
  slice DEF equals the one laid out for 1.4.
  The top is laid out again at the same outline, with the slices 10.368 um
  further west: the west strip is 37.476 um and the east strip 148.068 um,
  with the slot tables in a 29.376 um field west of the wheel memories.
  The top's 514 pins keep their order; the slices' origins move
  (`doc/pins.rst`). The top's ECO now gives the inputs, as it gave the
  outputs, a delay cell where they have less than 16 ps of hold.
- New bench runs `stale_burst` (200 completions in 200 cycles whose
  contexts are armed again before their rows come round, which fails on
  the RTL of 1.4) and `stale_edges` (releases at the edges of a tick), and
  six new mutants of the wheel, all caught.

**Earlier releases.** The layouts of release 1.4 (the clean run of
657e601) build with `make signoff` at commit f16e755. The layouts of
releases 1.1 to 1.3 (the base layouts of 3a63863, the patch stages of
aaf9394 and the metal stages of 296ec72) and their ECO scripts build at
commit 2e2ea0a, where `make compare-1.1`, `compare-1.2` and `compare-1.3`
hold them to their checksums (`releases/README.rst`). Those scripts stay
in the tree, outside the build and CI; release 1.5 needs no ECO or
metal-only script of its own.

The hand-off views are not committed: `make handoff` builds them from the
layouts (it runs the whole flow first on an empty build), writes
`build/handoff/manifest.toml` with sizes and checksums, and reads them
back. The integration notes are `doc/integration.rst`, the pin order
`doc/pins.rst`, the bus plan `doc/bus_plan.rst`, and the slice budgets
datasheet section 2.3.

**Weaknesses.**
- That no bit of a finished command ever matches the slot table rests on
  the argument of the design review (R33) and on the bench runs that
  build its edge cases (`stale_burst` at `TIMEOUT` 63 and `stale_edges` at
  `TIMEOUT` 2); no formal proof covers it.
- The top's global route leaves 12 gcell edges over their adjusted
  capacity after repair, before detailed routing clears them; its repair
  report lists ten places at the west strip's edge beside slice 0 and one
  beside the wheel memories.
- The top's inputs and outputs take hold delay cells against a 16 ps
  margin in the flow's own timing; in the run of 0ce402d it read one host
  input 6.5 ps more hold slack than sign-off did. The top's sign-off hold
  slack is +3.8 ps.
- The whole-die DRC leaves the deck's sections from the wells to M1, and
  V1's enclosure by M1, to sign-off's windows, and counts without judging
  three rule classes, each with its reason in
  `scripts/drc_whole_waived.txt` (via arrays under wide straps, the tip
  and run-length rules of M4 to M7 that the technology LEF does not give
  the router, and V1.S.4): 32,897 markers on the slice and 1,014,754 on
  the top in the clean run.
- The abstract leaves a pin's own metal open near the edge, and a via on
  pin metal is guarded from its other metal layer, not as a cut: a top via
  that met such a via exactly would pass unseen by the top's router.
- The top's final stage still routes again the top nets that come within
  60 nm of the slices' M5 and M6 shapes at their south and north edges
  (13 nets in this run), a pass from before the abstract held those
  shapes.
- The supply landings' keep-outs take the next M3 track beside each
  landing from the router over the landing's height.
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

Figures and verdicts of the layouts come from the clean run of b41fa3c; those of the bench and models from the runs of the release 1.5 sources (verification plan).

| Item | State |
|---|---|
| Datasheet, port behaviour, design review, bus plan, integration notes, pin order | written (`doc/`); pin order, routed bus table and budget table generated from the layouts, with checks |
| Protocol and pipeline models | pass (`make model`, `model/murphi/README.rst`), run again for 1.5 |
| RTL of both levels | release 1.5 in `rtl/`; frozen files of 1.1 and 1.2 in `releases/` |
| Testbench and reference model | 20 runs pass in both simulators, `stale_burst` and `stale_edges` new; `make mutants` catches 29 of 29 mutants, none listed as a miss; sign-off's coverage passes at both levels (`doc/verification.rst`) |
| Stale timer bits | closed: every lone completion of the stale runs takes 11 cycles and full streams keep 1,000 words per 1,000 cycles; that no bit of a finished command reaches a slice rests on reading (design review R33) and on these runs, not on a proof |
| Design review of the change | R31 to R36 by reading (`doc/design_review.rst` section 7) |
| Slice layout and sign-off | closed: SIGNOFF PASS, laid out again at b41fa3c |
| Top layout and sign-off | closed: SIGNOFF PASS, levels on the slice's run |
| Rule faults at the slice edges and the M3 supply landings | closed: the whole-die DRC of both layouts judges no marker, and the abstract check passes; three rule classes counted and not judged (`scripts/drc_whole_waived.txt`) |
| Flat timing, both levels | closed: every group meets in both modes at SS, TT and FF |
| Slice port budgets per position | closed: 104 of 104 in each mode; closest: `east_out` of slice 0 at 552.7 ps against 600 (SS), and `east_out` of slice 3 at -34.1 ps against -40 (FF) |
| Clock trees | closed: slice 49.2 ps, top 50.5 ps at SS |
| Hold-repair cells | closed: 3,795 in the tracker |
| Top's global route without overflow | open: 12 gcell edges over their adjusted capacity after repair (`signoff/pending`) |
| Pin order of the tracker | closed: `make pins-check` passes on the layouts of b41fa3c |
| Clean-checkout `make signoff` | b41fa3c from an empty build: 12 of 14 steps pass; the two table checks failed on the tables of 0ce402d and pass with the tables written again from the same run (4,307 s) |
| Hand-off views | `make handoff` builds and reads back the views of the layouts of b41fa3c (`doc/integration.rst` section 10) |
| Scan shift, unknown outputs after reset | pass at both levels |
| Releases 1.1 to 1.4 | 1.4 buildable at commit f16e755, 1.1 to 1.3 at commit 2e2ea0a (`releases/README.rst`) |

## Use

The project needs the installed `signoff` command (the sign-off of both
levels) and the flow tools listed in `tools/README.rst`, which also says
which tool runs each step.

- `make test` runs the tests that CI runs: the sign-off function checks of
  both levels, the generated cases, the mutants, the long bench runs, the
  abort bound one cycle short, the slice through placement with its checks
  and its equivalence, the slice's layout for the reserved-track check,
  the abstract check and the slice's whole-die DRC, and the early sign-off
  of both levels, each project check also on its bad input.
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
- `make drc-whole` runs the flow's DRC deck from M2 up and the M1 to M3
  spacing by edge length (`scripts/short_edges.drc`) on every strip of
  both layouts, where sign-off samples windows (`runs/layout_drc.rst`);
  `make abstract-check` holds the slice's abstract to its GDS.
- `make spare-reach` measures how far each level's logic lies from its
  spare cells, and `make timing-match-slice` times the slice with
  sign-off's timer settings.
- `make supply-points` copies the supply feed points that the top's
  floorplan writes into `signoff/ctt_top_common.toml`; run it after a change of
  the top's grid or pads. `make supply-points-check` fails when they differ.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/`, `macros/` | RTL of release 1.5 and the behavioural models of the SRAM macros |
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
