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

The routed top level of release 1.0 (the clean run of commit afa4db7),
570.240 x 113.940 um: the west strip (ingress), the four slices in one
row, and the east strip with the wheel and reorder memories. The routed
slice is in `doc/images/ctt_slice_route.png`, and the top's M6 wire
alone, with the buses on the slices' reserved tracks, in
`doc/images/ctt_top_route_m6.png`.

## Targets and results

Every figure comes from one run: `make signoff SIGNOFF_ARGS=--record` on
a fresh clone of commit afa4db7, with an empty `build/` under
`/var/cache` and 8 layout threads, in 39 minutes
(`runs/top_balance.rst`, section 5). Its sign-off figures are recorded in
`runs/signoff.csv`; the other columns name the step of the same run.

| Target | Bound | Slice | Top | Step of the run |
|---|---|---|---|---|
| Setup at SS, 5% OCV, 36 ps uncertainty | >= 0 at 1,205 ps | +109.7 ps | +157.1 ps | sign-off slack |
| Hold at FF, 8 ps uncertainty | >= 0 | +7.5 ps | +5.5 ps | sign-off slack |
| Flat timing across both levels | closes in every mode and corner | | setup +103.7 ps (SS), hold +5.6 ps (FF) on `clk_core`; every group meets | `make flat-timing` |
| Slice port budgets in all four positions | datasheet 2.3 | | 104 of 104 hold in each mode; closest: `east_out` of slice 3 at -34.1 ps against -40 (FF) | `make slice-budgets` |
| Slew and capacitance limits | Liberty and constraints | pass | pass | sign-off electrical |
| Sustained event rate | >= 1,980 per 1,000 cycles | | 2,000 | bench `test=workload` |
| Ingress-to-egress latency | <= 12, equal for all slices | | 11 on every slice | bench `test=latency`, `make own-checks` |
| Same-tag context update | one cycle | one cycle | | bench `test=tags` |
| Slice starting utilization | 53% | 53.0% | | slice floorplan |
| Channels between slices | <= 12 um | | 10.368 um | floorplan check |
| Outline | 5:1, die <= 64,975 um2 (slice <= 7,900) | 7,899.8 um2 | 5.005:1, 64,973 um2 | floorplan check, sign-off goals |
| Cells, planned against synthesized and placed | 22,000 / 15,000 / 103,000 | 11,283 synthesized, 19,554 placed | 34,830 synthesized, 58,126 placed; tracker 79,962 and 136,342 | sign-off, `make cell-mix` (datasheet section 9) |
| SLVT share of cells | <= 28% | 1.7% | 5.5% | `make vt-mix` |
| Port-register skew | <= 30 ps (datasheet 2.3) | 13.2 ps | 7.8 ps | sign-off clocks |
| Slew at every clock-tree pin | 60 ps at every corner | 57.5 / 48.0 / 45.8 ps | 53.6 / 36.8 / 32.9 ps | `make clock-slew` (SS / TT / FF) |
| Static IR drop | 1% slice, 2% top | 0.66% | 1.41% | sign-off ir |
| Router and DRC markers | 0 | 0, 0 | 0, 0 | sign-off routing, drc |
| Power, workload at TT | | 72.7 mW | 339.9 mW | sign-off power |
| Top M6 wire over slices 0 to 3 | buses on the reserved tracks | | 11,839, 13,133, 13,025, 4,070 um | `make buses-top` |

## State

**Signed off.** Both levels give `SIGNOFF PASS` in that run (slice
28 checks, top 29), and every project step of `make signoff`
passes: the reserved-track and feed-point checks, flat timing, the slice
budgets, the bus figures and table, the pin order, the cell count, the
own checks (scan shift through every chain, no unknown control output
after reset, Vt mix, latency, clock-tree slew) and the hand-off views
with their read-back. `signoff run --release` then passed at both levels
on the same layouts (slice 29 checks, top 30, each record check within
2% of the recorded figures; `runs/top_balance.rst`, section 6).

**Estimates.** The register files and the wheel memories have typical
timing and power views only, so every slack, power and IR figure above
rests on them and is an estimate.

**Open.** Nothing in `signoff/pending`. The register files and wheel
memories still lack slow and fast views (above).

**Release 1.0.** The layouts of commit afa4db7; the commits after it
change no input of the layouts, so a checkout of this commit builds the
same ones. The hand-off views are not committed: `make handoff` builds
them from the layouts (it runs the whole flow first on an empty build),
writes `build/handoff/manifest.toml` with sizes and checksums, and reads
them back. The integration notes are `doc/integration.rst`, the pin order
`doc/pins.rst`, the bus plan `doc/bus_plan.rst`, and the slice budgets
datasheet section 2.3 with the per-position figures of `make
slice-budgets`.

## Closed and open

| Item | State |
|---|---|
| Datasheet, port behaviour, design review, bus plan, integration notes, pin order | written (`doc/`); pin order and routed bus table generated from the layouts, with checks |
| Protocol and pipeline models | pass (`make model`, `model/murphi/README.rst`) |
| RTL of both levels | frozen at commit f765e96, the last RTL change; coverage runs in CI from commit eb0331c on |
| Testbench and reference model | 11 runs pass; mutants pass at both levels, survivors listed in `doc/verification.rst` |
| Slice layout and sign-off | closed: SIGNOFF PASS on the fresh clone of afa4db7 |
| Slice abstract's reserved tracks | closed: open to both routers (`make check-reserved-tracks`, `runs/top_buses.rst`) |
| Top buses over the slices | closed: on the reserved M6 tracks with repeaters in the channels (`doc/bus_plan.rst` sections 4 and 5) |
| Top layout and sign-off | closed: SIGNOFF PASS on the fresh clone of afa4db7 (`runs/top_balance.rst`) |
| One mean clock for the tracker | closed: the top's tree balances the slices' registers against its own (datasheet section 11); the slices' means lie within 26 ps of the top's at SS in flat timing (`doc/integration.rst` section 6) |
| Clock trees at 60 ps | closed: slice 57.5 ps, top 53.6 ps at SS |
| Slice port budgets per position | closed: 104 of 104 in each mode |
| Flat timing, both levels | closed: every group meets in both modes at SS, TT and FF |
| Pin order of the tracker | closed: the floorplan places every pin from `doc/pins.rst`, and the clean run kept it |
| Clean-checkout `make signoff` | closed: all 12 steps pass on afa4db7 |
| Hand-off views | `make handoff` builds and reads back the views (`doc/integration.rst` section 10); alone on a fresh clone of 6ce1687 with an empty build it built and read back every view in 19.5 minutes (`runs/top_balance.rst` section 7) |
| Release 1.0 | the layouts of afa4db7; `signoff run --release` passed at both levels (`runs/top_balance.rst` section 6); replaces the declaration at b1daa76, whose figures no single clean-checkout run reproduced |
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
