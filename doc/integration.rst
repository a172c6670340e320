..
   --------------------------------------------------------------------------
   integration.rst
   Placing, feeding and timing the tracker in the chip
   --------------------------------------------------------------------------

=================================================
Genova-CTT command-tag tracker: integration notes
=================================================

1. Design
=========

Genova-CTT tracks the NVMe-over-fabrics commands in flight on a storage
SmartNIC. Network events from the RDMA transport engine and host events from
the PCIe DMA engine enter on its west edge, and completion entries and
timeout aborts leave for the host queue manager on its east edge. The
control ring enters and leaves on the north edge, and the clocks, resets
and scan ports are on the south edge. The tracker is built in ASAP7 at
830 MHz and is delivered as one hard block, ``ctt_top``, which holds four
placements of the hardened slice ``ctt_slice`` and 54 SRAM macros in all.

2. Outline and origin
=====================

The die of ``ctt_top`` is a rectangle with its origin at its lower left
corner. Every position of the tracker in these notes and in the pin order
document counts from that origin. The outline is given in the following table.

============================  ==========================================
Item                          Value
============================  ==========================================
Die                           570.240 x 113.940 um, (0, 0) to
                              (570.240, 113.940)
Die area                      64,973 um2
Core                          569.160 x 112.860 um, 0.54 um inside the
                              die edge on every side
Slices                        four in one row, unrotated (pin order,
                              section 3)
============================  ==========================================

3. Pins
=======

Every signal pin is one rectangle at the die edge, on M4 along the west and
east edges and on M5 along the north and south edges. The pin order
document gives the position, layer, size and direction of every pin, by edge
and in order along it (sections 1 and 2), and the supply pins (section 4).
The tracker's floorplan places every signal pin from that document, so a
new layout keeps each pin where it is. The pins of each edge lie within
the span given in the following table, and no pin lies within 2 um of a
corner.

=====  ====================================  =====  ======================
Edge   Ports (datasheet, section 2.1)        Layer  Span (um)
=====  ====================================  =====  ======================
West   ``net_*``, ``host_*``                 M4     y = 2.000 to 111.940
East   ``cpl_*``, ``abort_*``                M4     y = 35.140 to 78.800
North  ``ring_in_*``, ``ring_out_*``         M5     x = 2.000 to 48.384
South  clocks, resets, ``scan_*``            M5     x = 245.120 to 325.120
=====  ====================================  =====  ======================

The east span keeps the pins clear of the two reorder memories, which stand
against the east edge in its north and south corners. ``clk_core`` is placed
at the middle of the south edge and ``clk_ring`` 1 um east of it.

4. Routing layers and keep-outs
===============================

The tracker owns every metal layer from M1 to M9 over its whole die. Its
use of them is given in the following table, and the power grid in the
datasheet (section 10.3).

=========  ==========================================================
Layers     Use
=========  ==========================================================
M1         cell rails only
M2 to M7   signal routing, with the rails on M2 and the clock trees on
           M5 to M7
M8         power straps only, horizontal
M9         power straps only, vertical, which are the supply pins
=========  ==========================================================

The chip must therefore route no signal or power wire across the die on
M1 to M9, and the only shapes above the tracker are the chip's supply pads
of section 5. Each pin is reached from outside the die on its own layer
(M4 at the west and east edges, M5 at the north and south edges), so the
chip's wires on those layers must be able to come up to the spans of
section 3.

Apart from its pins, the tracker keeps its shapes inside the die. Its cell
rows start 0.54 um inside the die edge, and the M8 and M9 straps keep at
least 0.531 um from it. The tracker's floorplan sets no halo outside the
die, so the chip's own spacing rules decide how close its cells and macros
may stand. The placement and routing keep-outs that the floorplan and the
router set inside the die (around the memories and slices, and over the
slices) are the tracker's own and need nothing from the chip.

5. Power
========

5.1 Supply pads
---------------

The tracker runs from one VDD and one VSS at 0.7 V, and its supply pins are
its M9 straps (pin order, section 4). The chip's grid feeds them through
pads of 16 um in four rows. Each pad lies over three M9 straps of its own
net. Along a row the pads of one net repeat every 44.8 um (eight strap
pitches) with those of the other net between them, and each row is shifted
against the next by four strap pitches. The pads are given in the following
table by the x position of the middle one of their three straps.

==========  ===  ====  ===========  ==========  ==========
Row y (um)  Net  Pads  First x      Last x      Pitch (um)
==========  ===  ====  ===========  ==========  ==========
14.25       VDD  12    47.34        540.14      44.8
14.25       VSS  12    27.74        520.54      44.8
42.75       VDD  13    24.94        562.54      44.8
42.75       VSS  12    50.14        542.94      44.8
71.25       VDD  12    47.34        540.14      44.8
71.25       VSS  12    27.74        520.54      44.8
99.75       VDD  13    24.94        562.54      44.8
99.75       VSS  12    50.14        542.94      44.8
==========  ===  ====  ===========  ==========  ==========

The rows hold 50 VDD and 48 VSS pads. A pad centred on its middle strap at
x = 562.54 um reaches 0.30 um past the east edge of the die. The drop
analysis of sign-off feeds each rail at points every 1.6 um along the three
straps under each pad, 1,350 points for VDD and 1,296 for VSS, as the
supply section of the top's sign-off configuration lists them. A change of
pads is made in the top's floorplan settings and copied into that
configuration with ``make supply-points``.

5.2 Static drop and power
-------------------------

The static drop allowed per rail is 3%, of which the slice takes 1% and the
top 2%. The figures in the following table are from the sign-off runs of
the layouts of commit b41fa3c (its clean run, ``runs/layout_drc.rst``
section 4), with ideal supplies at the feed points, and are replaced by
those of each new sign-off.

=========  =====  ==========  ==========  =====================
Level      Share  VDD drop    VSS drop    Power, workload at TT
=========  =====  ==========  ==========  =====================
ctt_slice  1%     0.66%       0.61%       72.6 mW
ctt_top    2%     1.23%       1.40%       339.2 mW
=========  =====  ==========  ==========  =====================

The power of ``ctt_top`` includes its four slices, each counted with the
72.6 mW of its own run. The memories' figures rest on their typical-only
views, so both powers are estimates.

6. Clocks
=========

``clk_core`` (1.205 ns) and ``clk_ring`` (4.0 ns) are asynchronous to each
other and enter at the middle of the south edge (pin order, section 2.4).
In shift mode both run at 10 ns. Each clock has one tree inside the
tracker, from its pin to the top's registers and the slices' clock pins,
and the tree clocks each slice's pin so that the slice's registers share
the mean arrival of the top's (datasheet, section 11). The chip balances
its tree against that mean, which is given with the spread around it in
the following table, from the final stage of the layouts of release 1.5 on the
flow's extraction.

========  ======  =========  =========  ===========  ===========
Clock     Corner  Sinks      Mean (ps)  Early (ps)   Late (ps)
========  ======  =========  =========  ===========  ===========
clk_core  SS      16,834     409.0      105.5        19.3
clk_core  FF      16,834     245.4      60.4         10.4
clk_ring  SS      114        344.1      3.4          3.6
clk_ring  FF      114        206.3      6.5          4.1
========  ======  =========  =========  ===========  ===========

"Sinks" counts the top's own registers on the tree, and "Early" and "Late"
are the distances of the earliest and the latest of them from the mean.
On sign-off's extraction the top's registers average 412.0 ps (SS) and
248.2 ps (FF) on ``clk_core``, and 350.9 and 211.1 ps on ``clk_ring``.
Flat timing of both levels gives the mean arrival at each slice's 3,840
registers on ``clk_core`` (71 on ``clk_ring``) in the following table
(``make flat-timing``, ``budgets.txt``), so that the tracker's 27,566
registers on ``clk_core`` average 406.8 ps at SS and 242.2 ps at FF.

========  ======  =======  =======  =======  =======
Clock     Corner  Slice 0  Slice 1  Slice 2  Slice 3
========  ======  =======  =======  =======  =======
clk_core  SS      401.1    400.7    400.5    399.5
clk_core  FF      239.1    238.8    238.4    238.7
clk_ring  SS      333.1    332.6    333.2    335.6
clk_ring  FF      202.7    200.3    203.0    205.0
========  ======  =======  =======  =======  =======

The port registers, from which the budgets of section 8 count, stand
within 9.2 ps of the mean on ``clk_core`` and within 4.5 ps on
``clk_ring`` at SS in sign-off's clock check (5.6 and 4.5 ps at FF). The
layout's skew reports end at the slice clock pins, before the slices' own
trees, so their skew is not the skew between registers. Each input, the
clocks included, was timed as driven by a BUFx2_ASAP7_75t_L.

7. Resets
=========

``rst_core_n`` and ``rst_ring_n`` are asynchronous and active low. Each is
synchronized once into each clock domain inside the tracker, so the chip
may drive them without regard to either clock. Their requirements are
given in the following table (datasheet, section 6.5, and port behaviour,
section 4).

============  ========  ===============================  ==================================
Reset         Low for   After assertion                  After release
============  ========  ===============================  ==================================
rst_core_n    17 ns     outputs of the core domain low   ``net_ready`` and ``host_ready``
                        within 4 ``clk_core`` cycles     rise at most 160 ``clk_core``
                                                         cycles later, no valid output
                                                         before
rst_ring_n    17 ns     outputs of the ring domain low   a frame that starts 4 or more
                        within 4 ``clk_ring`` cycles     ``clk_ring`` cycles later is
                                                         handled
============  ========  ===============================  ==================================

The two resets may be asserted in either order and may overlap, so the chip
needs no sequence between them. During a ring reset alone the core ports
keep working. The constraints bound the wire from each reset pin to its
synchronizers to one core period, so that every synchronizer sees an
assertion within a cycle. Release is not timed, because each domain
synchronizes it again. In shift mode ``scan_mode`` holds the synchronizers
released, and the resets then come from the scan chains.

8. Port budgets and latency
===========================

The input budget is the part of the period that the sending neighbour may
take up to the tracker's pin, and the output budget the part that the
receiving neighbour may take from the pin to its register. Both count from
the mean clock arrival at the tracker's port registers (section 6), not
from the clock pins. The budgets of mode ``func`` are given in the following
table, and every minimum is 0 ps. Each output was timed with a load of
4 fF.

===================================  ========  ==========  ===========
Ports                                Clock     Input (ps)  Output (ps)
===================================  ========  ==========  ===========
``net_*``, ``host_*`` (west)         clk_core  540         600
``cpl_*``, ``abort_*`` (east)        clk_core  540         600
``ring_in_*``, ``ring_out_*``        clk_ring  1,600       1,600
``scan_en``, ``scan_mode``           clk_core  400
Scan chains on clk_core (section 9)  clk_core  540         600
Scan chains on clk_ring (section 9)  clk_ring  1,600       1,600
===================================  ========  ==========  ===========

The ring budgets are 1.6 ns of the 4 ns ring period. In shift mode every
port has 4,000 ps of the 10 ns period.

A completion accepted on ``net_*`` in cycle n, with its data complete, no
older entry on its queue and no other traffic, is presented on ``cpl_*`` in
cycle n + 11, whichever slice holds its command (datasheet, section 7). The
transport engine's completion credit window is sized on these 11 cycles.
An entry that waits for older entries of its queue leaves later (datasheet,
section 6.2).

9. Scan
=======

The tracker has 20 scan chains. ``scan_in[3:0]`` and ``scan_out[3:0]`` are
the top's own chains, and bits [4k+7:4k+4] those of slice k. Bit 3 of each
group of four is the chain on ``clk_ring``, and the other three are on
``clk_core``. The chain lengths are given in the following table (record of
the project's checks, section 2).

=============  ========  ======  =============
Chain (bit)    Clock     Length  Returned
=============  ========  ======  =============
0              clk_core  3,894   pattern
1, 2           clk_core  3,895   complement
3              clk_ring  111     complement
4k+4           clk_core  1,300   pattern
4k+5, 4k+6     clk_core  1,269   complement
4k+7           clk_ring  70      pattern
=============  ========  ======  =============

The scan flops have an inverted output only, so a chain of odd length
returns the complement of what was shifted in. In shift mode both clocks
run at 10 ns, ``scan_en`` high shifts every chain and opens every clock
gate, and ``scan_mode`` high holds the reset synchronizers released. In
mode ``func`` both are held low.

10. Views
=========

``make handoff`` builds the views of the following table for ``ctt_top``
and for ``ctt_slice``, with a manifest that lists them.

=======  ==============================================
View     Content
=======  ==============================================
GDS      layout
LEF      abstract
Liberty  timing model at SS, TT and FF
Verilog  netlist, and a second one with the power pins
SPEF     parasitics at SS, TT and FF
SDC      constraints of mode ``func`` and mode ``shift``
=======  ==============================================

The slice's LEF abstract holds its pins, obstructions on M1 to M5 and the
strips on M6 between the reserved tracks. Near the edges that carry pins,
and on the cut layers V1 to V5, it holds every shape of the slice's layout
that no other obstruction covers as an obstruction of its own, so that a
router of the top sees the slice's wires and vias there. Only a pin's own
metal stays open. A via on a pin's metal cannot be an obstruction, which a
router would read as a short to the pin; the metal layer on its other side
is obstructed instead, out to the cut spacing. ``make abstract-check``
holds the abstract to the slice's GDS.

11. Estimates
=============

The register files (``fakeregfile_128x64``) and the wheel memories
(``fakeram7_64x256``) have typical timing and power views only. The
constraints derate their arcs by 10% either way at every corner. Every
slack through them, the Liberty views at SS and FF, the power and the
static drop of section 5 are therefore estimates. The clock figures of
section 6 also take the memories' clock pin loads from these views. The
outline, the pins and the pads are read from the layout and its floorplan,
and are exact.

12. Duplicate counters
======================

From release 1.2 each slice counts the duplicate responses that it sends,
in ``DUPLICATES`` (register 2 of nodes 1 to 4, datasheet section 6.4).
The count of ``DUP_CAPSULE`` responses stands in bits [15:0] and that of
``DUP_COMPLETION`` responses in bits [31:16]. A response is counted when
it leaves its slice, so a count can lead the responses seen at
``net_rsp_*`` and ``host_rsp_*`` by the few that wait in the top's
response queues. The register's fields are given in the following table.

=======  ==============  =========================================
Bits     Field           Meaning
=======  ==============  =========================================
[15:0]   capsules        duplicate capsules answered, up to 0xFFFF
[31:16]  completions     duplicate completions answered, up to
                         0xFFFF
=======  ==============  =========================================

A read returns both counts from one core cycle. A slice sends at most one
response a core cycle, so a count can reach 0xFFFF within 79 us of
duplicates alone, after which it stays there. A core reset clears the
counts, and a ring reset leaves them.

From release 1.3 the capsule monitor and the completion monitor of the
host's firmware can each clear their own count without losing the other's.
Write-data bits 0 and 16 name the counts that a write clears, and the other
bits are ignored. The writes are given in the following table.

============  ==============================  ==========================
Write value   Clears                          Used by
============  ==============================  ==========================
0x00000001    capsules, bits [15:0]           capsule monitor
0x00010000    completions, bits [31:16]       completion monitor
0x00000000    both                            firmware of release 1.2
0x00010001    both                            a monitor of both counts
============  ==============================  ==========================

Each monitor reads the register, takes its own half, and clears only that
half when it must. The read and the clear are two ring frames, and a
duplicate of the cleared kind that is sent between them counts in neither,
so a monitor that must lose none takes the differences of successive reads
and clears its count only as it nears 0xFFFF. A duplicate of the other kind
is never lost to the clear, even in the clear's own cycle. Firmware of
release 1.2 writes 0 and keeps clearing both counts, so it runs unchanged.
