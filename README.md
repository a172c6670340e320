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

**Signed off.** Both levels pass sign-off (`SIGNOFF PASS`: the slice with
28 checks, 27 in its last run, which recorded its figures; the top with
29), and the project's own checks pass. The
drc check of the top ran on 140 of its 696 windows, as the command
samples them. The register files and wheel memories have typical timing
and power views only, so every slack, power and IR figure rests on them
and is an estimate.

## Targets and results

The figures come from the layouts built from commit f3037a1 and judged
there: the slice's sign-off run, the top's (`signoff run --record`, whose
figures are in `runs/signoff.csv`), `make flat-timing`, `make buses-top`
and `make own-checks`. The slice's layout is the one of its earlier passing
runs; only its abstract was written anew.

| Target | Bound | Slice | Top | Run |
|---|---|---|---|---|
| Setup at SS, 5% OCV, 36 ps uncertainty | >= 0 at 1,205 ps | +152.5 ps | +73.4 ps | sign-off slack |
| Hold at FF, 8 ps uncertainty | >= 0 | +8.0 ps | +7.2 ps | sign-off slack |
| Flat timing across both levels | closes in every mode | | setup +94.9 ps, hold +7.2 ps | `make flat-timing` |
| Sustained event rate | >= 1,980 per 1,000 cycles | | 2,000 | bench `test=workload` |
| Ingress-to-egress latency | <= 12, equal for all slices | | 11 on every slice | bench `test=latency` |
| Same-tag context update | one cycle | one cycle | | bench `test=tags` |
| Slice starting utilization | 53% | 53.0% | | slice floorplan |
| Channels between slices | <= 12 um | | 10.368 um | floorplan check |
| Outline | 5:1 | | 5.005:1 | floorplan check |
| SLVT share of cells | <= 28% | 2.8% | 5.1% | `make vt-mix` |
| Port-register skew | <= 30 ps | 11.2 ps | 19.7 ps | sign-off clocks |
| Clock-pin slew at typical | <= 60 ps | 46.8 ps | 38.8 ps | sign-off clocks |
| Slew at every clock-tree pin | SDC limit | 64.8 ps of 85 (SS) | 73.8 ps of 85 (SS), 56.2 of 60 (TT) | `make clock-slew` |
| Static IR drop | 1% slice, 2% top | 0.68% | 1.40% (VSS), 1.17% (VDD) | sign-off ir |
| Router and DRC markers | 0 | 0, 0 | 0, 0 | sign-off routing, drc |
| Power, workload at TT | | 72.6 mW | 339.1 mW | sign-off power |
| Busiest bus span | <= 373 tracks | | 320 (plan); routed: 0 over the slices | `doc/bus_plan.rst` |

## Closed and open

| Item | State |
|---|---|
| Datasheet, port behaviour, design review, bus plan | written (`doc/`), bus plan with routed figures |
| Protocol and pipeline models | pass (`make model`, `model/murphi/README.rst`) |
| RTL of both levels | frozen at commit f765e96, the last RTL change; coverage runs in CI from commit eb0331c on |
| Testbench and reference model | 11 runs pass; mutants pass at both levels, survivors listed in `doc/verification.rst` |
| Slice layout and sign-off | SIGNOFF PASS (`runs/signoff_slice.rst`) |
| Top layout and sign-off | SIGNOFF PASS (`runs/top_layout_2.rst`, `runs/top_grid.rst`) |
| Flat timing, both levels | every group meets in both modes at all three corners |
| Scan shift, unknown outputs after reset | pass at both levels (`runs/own_checks.rst`) |
| Top bus routing over the slices | open: no wire on the reserved M6 tracks over the slices; every bus runs in the margins and channels (`doc/bus_plan.rst`) |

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
  sign-off command, flat timing, the bus figures and the project's own
  layout checks. Its parts are `make final-slice views-slice
  signoff-slice`, `make final-top signoff-top flat-timing buses-top` and
  `make own-checks`. Results go to `build/`, which should be a link to a
  folder outside the checkout.
- `make supply-points` copies the supply feed points that the top's
  floorplan writes into `signoff/ctt_top.toml`; run it after a change of
  the top's grid or pads.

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
