..
   --------------------------------------------------------------------------
   slice_layout.rst
   Run record of the slice from placement to sign-off
   --------------------------------------------------------------------------

====================================
Genova-CTT: slice layout run record
====================================

1. Flow
=======

The placed slice (``make place-slice``) is taken through the clock trees,
routing, an ECO round, the hand-off files and the timing views with
``make final-slice views-slice``, and judged with ``make signoff-slice``.
Each stage saves its database and DEF under ``build/ctt_slice/STAGE`` and
runs again only when the hash of its inputs changes. Repair works on the
slow corner for setup and the fast corner for hold, in one session. The
stage times on 8 threads are given in the following table.

=========  ==========  =====================================================
Stage      Time (s)    Work
=========  ==========  =====================================================
clock      10          port buffers, trees, memory clocks, repair, legalizing
route      25          supply straps, global route, repair, fill, detailed route
eco        9           extraction, hold repair, incremental route, fill
final      2           database, DEF, netlist, parasitics
GDS        5           stream of the final DEF with the cells' layouts
views      3 x 4       Liberty at slow, typical and fast, abstract at slow
=========  ==========  =====================================================

2. Clock trees
==============

Both trees start at the clock pins in the middle of the south edge. The
register files' clock pins are taken off the nets before the tree is built
and hung on it afterwards, each through a BUFx8 fed from the net above the
nearest register leaf. Hung on the leaves themselves, their 25 fF pins
slowed those leaves to a clock-pin slew of 337 ps and spread the arrivals
to 150 ps after the mean. The 256 clock gates of the free list each drive
eight flops from their own output and need no buffer.

The trees are given in the following table, for the final layout on
extracted wires. The spread counts the register clock pins around their
mean arrival, as the port budgets do.

=========  ======  =====  ==========  ===========  ==========  ==========
Clock      Corner  Sinks  Mean (ps)   Early (ps)   Late (ps)   Skew (ps)
=========  ======  =====  ==========  ===========  ==========  ==========
clk_core   slow    3819   192.4       11.3         17.4        28.7
clk_core   fast    3819   114.9       9.8          13.7        23.5
clk_ring   slow    71     54.2        0.5          0.4         0.9
clk_ring   fast    71     31.2        0.3          0.3         0.6
=========  ======  =====  ==========  ===========  ==========  ==========

The worst clock-pin slew is 69 ps at the slow corner and 46.6 ps at the
typical one, where the limit is 60 ps. The register files are clocked
about 36 ps after the registers (228 ps at the slow corner).

3. Routing
==========

The first detailed route stopped after four rounds with 1,183 markers, all
on M4 at the pin edges of the two bank columns whose pins fall on M5
tracks. Vias dropped from M5 onto the 24 nm pins broke spacing to the
macros' M4 supply rails, which end 24 nm from the edge. An M5 keep-out
over each pin column leaves only M4 wires into the pins, and the route
then closed in eight rounds:

    [INFO DRT-0199]   Number of violations = 0.

Global routing runs at a 0.15 adjustment on M2 to M6 and ends with no
overflow against the real capacity. With the supply straps of section 4,
33 gcell edges exceed the adjusted capacity by one track each
(GRT-9010, all with free tracks).

4. Supply
=========

The register files draw 67 of the slice's 73 mW. With the floorplan's
grid the first sign-off read 1.54 % of static drop at a register file,
against the limit of 1 %, with the supply taken as ideal along the M6 pins:

    fail drop/VDD: 1.5387 % (at most 1), 10.8 mV at u_tag_bank3.u_macro

Strap pairs on M5 over each register file, tied to its M4 rails and with
two cuts to each M6 strap, brought that to 0.64 %. Fed only where the top's
M7 straps (10.8 um pitch) cross the pins, as ``[power]`` now states for the
place of ``u_slice0``, the drop was 1.61 %, since the thin M6 pins carry
the current between the feed points. The route stage therefore adds M6
strap pairs on every fifth group of tracks, three times the floorplan's,
all of them supply pins of the abstract. The drop is then 0.68 %. With
the feed points of the other three places it read 0.67 % (``u_slice1``),
0.66 % (``u_slice2``) and 0.69 % (``u_slice3``).

5. Results
==========

Timing through the stages is given in the following table, in ps, with
the constraints as the layout reads them (scan controls free). Clock and
route are timed on estimated and global-route wires, eco and final on
extracted ones.

=========  ===========  ===========  ==========  ==========  ==========
Stage      Setup slow   Setup fast   Hold slow   Hold fast   Area um2
=========  ===========  ===========  ==========  ==========  ==========
place      128.9        n/a          n/a         -8.2        2,515.1
clock      124.9        392.8        18.0        6.0         2,712.1
route      141.4        398.7        20.3        5.9         2,760.5
eco        141.1        397.9        24.4        8.4         2,798.2
final      141.1        397.9        24.4        8.4         2,798.2
=========  ===========  ===========  ==========  ==========  ==========

The sign-off runs are compared in the following table.

========================  ===========  ===========  ===========
Figure                    First run    Second run   Final run
========================  ===========  ===========  ===========
setup slack (ns)          0.137        0.142        0.153
hold slack (ns)           0.0079       0.0084       0.0080
clock slew, typical (ps)  n/a          46.6         46.8
port skew (ns)            n/a          0.0087       0.0112
IR drop (%)               1.54         0.64         0.68
failed checks             5            1            0
========================  ===========  ===========  ===========

The clock slew and port skew of the first run were met but not kept. The
first run also failed unread inputs (bits 36 to 0 of both event buses
and ``scan_mode``, now listed with their reasons), 18 inputs that met
logic with no buffer (every input now gets one beside its pin before the
tree) and the crossings of the ring node (now listed). The second run
failed only the record of figures, which needs a run with ``--record``.

6. Final run
============

The final run, ``signoff run signoff/ctt_slice.toml -j 8 --record``, passed
every check that applies, in about eight minutes:

    SIGNOFF PASS ctt_slice: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

Its main figures are given in the following table. Its figures are in
``runs/signoff.csv``, and no row stands in ``signoff/pending``.

==============================  ==============================
Figure                          Value
==============================  ==============================
setup slack, slow / typ / fast  152.5 / 327.0 / 395.3 ps
hold slack, slow / typ / fast   24.2 / 13.2 / 8.0 ps
clock skew, latency             27.1 ps, 191.8 ps
clock-pin slew at typical       46.8 ps
port skew                       11.2 ps
router and deck markers         0 and 0 (27,145 stock markers)
IR drop                         0.68 % (4.7 mV)
power                           72.6 mW, 67.2 mW of it in macros
cell area, placed cells         2,798.2 um2, 16,369
utilization                     81.1 %
wire length, vias               185,288 um, 216,177
==============================  ==============================

The antenna check has nothing to judge, since the kit has no antenna
rules. The layout's own check_antennas found no violation on global or
detailed routes.

7. Open points
==============

Hold repair adds about 2,200 buffers over the stages (1,170 behind the
tree, 540 on global routes, 500 in the ECO), mostly on the scan paths
between neighbouring flops. Setup has 140 ps to spare, so lower hold
margins or useful skew on the chains would save area.

The feed points of ``[power]`` are those of ``u_slice0``; the other places
were checked once by hand and are not part of the configuration. The
register files have no layout, so drc and lvs take them as black
boxes by their LEF.
