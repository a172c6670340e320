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

**Not signed off.** The slice passes sign-off. The top fails its
electrical, routing and IR-drop checks (see `signoff/pending`).

## Targets and results

The figures come from the layouts built from commit 4906328. The slice's
sign-off run was made on commit ddecd3b, and its sources have changed
since only in comment wording. The register files and wheel memories have
typical timing views only, so every slack figure rests on them and is an
estimate.

| Target | Bound | Slice | Top | Run |
|---|---|---|---|---|
| Setup at SS, 5% OCV, 36 ps uncertainty | >= 0 at 1,205 ps | +152.5 ps | +91.1 ps | sign-off slack |
| Hold at FF, 8 ps uncertainty | >= 0 | +8.0 ps | +11.4 ps | sign-off slack |
| Flat timing across both levels | closes in every mode | | setup +113.6 ps, hold +8.0 ps | `make flat-timing` |
| Sustained event rate | >= 1,980 per 1,000 cycles | | 2,000 | bench `test=workload` |
| Ingress-to-egress latency | <= 12, equal for all slices | | 11 on every slice | bench `test=latency` |
| Same-tag context update | one cycle | one cycle | | bench `test=tags` |
| Slice starting utilization | 53% | 53.0% | | slice floorplan |
| Channels between slices | <= 12 um | | 10.368 um | floorplan check |
| Outline | 5:1 | | 5.005:1 | floorplan check |
| SLVT share of cells | <= 28% | 2.8% | 3.3% | `make vt-mix` |
| Port-register skew | <= 30 ps | 11.2 ps | 20.8 ps | sign-off clocks |
| Clock-pin slew at typical | <= 60 ps | 46.8 ps | 37.6 ps | sign-off clocks |
| Slew at every clock-tree pin | SDC limit | 64.8 ps of 85 (SS) | 100.5 ps of 85 (SS), **over** | `make clock-slew` |
| Static IR drop | 1% slice, 2% top | 0.68% | 11.6%, **over** | sign-off ir |
| Busiest bus span | <= 373 tracks | | 320 (plan, not routed so) | `doc/bus_plan.rst` |

## Closed and open

| Item | State |
|---|---|
| Datasheet, port behaviour, design review, bus plan | written (`doc/`) |
| Protocol and pipeline models | pass (`make model`, `model/murphi/README.rst`) |
| RTL of both levels | written, lint clean |
| Testbench and reference model | 11 runs pass; mutants 27/30 and 20/20 (top), 30/30 and 19/20 (slice) |
| Slice layout and sign-off | SIGNOFF PASS (`runs/signoff_slice.rst`) |
| Top layout | routed, merged GDS; sign-off fails electrical, routing, ir; drc not run to its end |
| Scan shift, unknown outputs after reset | pass at both levels (`runs/own_checks.rst`) |
| Top bus routing over the slices | open: the router keeps the buses in the margins and channels |
| RTL freeze | not declared |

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
- `make final-slice views-slice signoff-slice` and `make final-top
  signoff-top flat-timing` build and judge the levels; `make own-checks`
  runs the project's own layout checks. Results go to `build/`, which should
  be a link to a folder outside the checkout.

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
