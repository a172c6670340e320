..
   --------------------------------------------------------------------------
   recovery.rst
   Hold cells, scan order, a converging route and release 1.1
   --------------------------------------------------------------------------

=====================================================================
Genova-CTT: hold repair, scan order and a route that repeats
=====================================================================

Release 1.0 is the layouts of afa4db7. A clean checkout of 554d9ed built on
a second machine gave a different top: its detailed route was cut by the
router's time limit after 19 iterations with 258 markers, where this
machine's had gone on to a clean end, so every later stage and the bus
table differed. The same layouts carried 17,515 hold-repair cells for
27,313 registers and 6,223 slew-repair buffers at the top. This record
traces both to their causes in the reports, gives the fixes and the runs
that decided them, and ends with the clean runs of the release commit.

Every run used 8 layout threads. The scratch runs below were built from a
copy of the release build, so that each stage ran again only where its
inputs had changed. Cell counts are by ``make cell-mix``, which now counts
each cell by the stage that inserted it.

1. Causes
=========

1.1 Hold cells on scan shifts
-----------------------------

Of the top's 6,707 hold-repair cells, 5,660 stood on scan inputs, in 4,665
chains of one or more cells; 910 more stood on data inputs. In the slice,
1,263 of 2,702 stood on scan inputs and most of the rest on the memories'
write pins and the slice's inputs. The slice's clock stage was run again
with the hold slack of every end under 10 ps listed at the fast corner
ahead of hold repair:

==================  =====  ======  ======  =======
End (slack, ps)     < 0    0 - 3   3 - 6   6 - 10
==================  =====  ======  ======  =======
scan inputs          30     63     180     403
data inputs         137      9       5       6
memory pins          64     27      34      55
ports                74     14      10       9
==================  =====  ======  ======  =======

A typical scan shift, from ``u_free_list.g_entry[248].entry_value[6]`` to
``g_entry[27].entry_value[2]``, ran from the launch register's clock at
101.0 ps through its own QN (29.1 ps) straight into the next scan input,
which was clocked at 119.4 ps. The two registers sit behind different clock
gates, so their clock paths part after the third tree level. The derates
take the launch path early and the capture path late over some 80 ps of
branch each, and the common part gave back only 5.1 ps. With the 8 ps
uncertainty and 4.9 ps of hold time the shift kept 3.0 ps, under the
repair's margin of 6 ps.

The chains were ordered by place alone, and their columns were meant to
be 6 um wide but were 6 nm, since the places are in database units: the
order was nearly by x, every gated group was crossed many times, and the
top's chains ran 253 mm in all (4,207 shifts over 20 um).

The gating itself was kept. The free list's gate for each 8-bit entry,
and the root buffer that the tree builder gives each gated net (256 per
slice), make the gated groups' branches part early, but a shift within a
group shares its branch, so the chain order alone takes the cost away;
the RTL and its gating granularity are unchanged.

1.2 Padding of hold repair
--------------------------

Hold repair also padded the ends that met its margin narrowly. In the
release layouts the top's route stage found 86 ends under 0 ps and
inserted 2,719 hold cells, and the slice's ECO found 5 ends under its
margin and inserted 306. The margins (6 ps at placement and global route,
8 ps at the slice's ECO) stacked on the constraints' 8 ps of hold
uncertainty. The slice had only plain buffers for hold: the memories ask
50 ps of hold at their write pins, which took about five BUFx2 each.

1.3 Congestion of the top's route
---------------------------------

The 3,983 hold cells of the west strip filled its ingress field. Global
routing of the release top reported::

    [INFO GRT-9010] 11270 gcell edges exceed the adjusted capacity by 13719 tracks; all have free tracks.
    [WARNING GRT-9012] 10% of the die asks for more than detailed routing can fill, up to 134% near (51.3, 41.0) um.

and detailed routing started from 40,639 markers, stood between 117 and
160 from the 8th iteration on, and came down to the two markers of the
next paragraph only after 13.6 minutes. Its time limit of 1,800 s cut it
on a slower machine.

Every top route also ended with two M4 spacing markers between the wheel
memories (``u_wheel_bank0`` against ``u_wheel_bank2``, and bank 1 against
bank 3), which the ECO's reroute hid. The floorplan placed the north and
south memories of a column edge to edge, and the placer's snap laid one
24 nm over the other (design review R16).

1.4 Slew-repair buffers at the top
----------------------------------

The 6,223 slew-repair cells of the top held 6,198 ``load_slew`` buffers in
3,533 trees. By the pin that most of each tree's loads are, they were:

=================================  =======  =====
Loads                              Buffers  Trees
=================================  =======  =====
scan inputs (a long shift)          1,541   1,286
data inputs of wide registers       1,004     524
memory pins                           842     280
scan enables                          446      69
buffers, inverters and hold cells     933     707
logic gates                         1,432     667
=================================  =======  =====

The scan inputs' buffers split a long shift off a register whose output
also feeds logic: 1,110 of them drove one scan input from a register with
one other load. They followed from the chain order of section 1.1.
The data-input trees include those of the 24 nets with 128 register
loads that synthesis leaves to layout. Copies of their registers were not
tried: the count fell under its target without them.

2. Fixes
========

=====================================  ============================================
Change                                 Commit
=====================================  ============================================
Chains visit the flops behind one      0a67eb7 (``flow/common/scan.tcl``)
clock gate together, in the group's
own snake; columns in um
Hold repair pads only the ends that    0a67eb7, dd39a54 (make rules)
miss its margin; margins 3 ps at
placement and global route, 5 ps at
the top's ECO
Slice's hold repair may use the        0a67eb7
delay cells
Setup repair with ``scan_en`` and      0a67eb7
``scan_mode`` held at 0
Wheel memories 0.7 um apart; the       0a67eb7, dd39a54
floorplan check fails blocks under
0.1 um apart
Route stage fails on markers left;     0a67eb7, dd39a54
the router's limit is only a guard
Top's M2 and M3 global-route           0a67eb7
adjustments 0.3 and 0.15
Slice's ECO hold margin kept at 8 ps   8afbca5
Top's M6 cut stops 1 um short of the   de60786
slices
=====================================  ============================================

Setup repair with the scan controls held follows from the new chain
order. With the chains in um columns, repair built a lighter tree for
``scan_en``, which the flow times as data at the core's period (the
constraints leave it free in the layout so that hold repair sees the
shift paths). Placement's setup repair then put 3,694 buffers on it. Sign-off
holds ``scan_en`` at 0 in func mode and times it at 10 ns in shift mode,
so setup repair now runs with both controls held at 0 and hold repair
with them free.

3. Runs
=======

3.1 Hold repair in the slice
----------------------------

Each row is a whole run of the slice from its clock stage, with the chains
ordered by clock gate and the delay cells open to hold repair. The last
column is the flow's hold at the fast corner after the ECO.

============================  =========  =====  =====  ===  ======  =========
Margins (clock and route /    Padding    Clock  Route  ECO  Hold    Setup
ECO, ps)                                                    cells   (ps)
============================  =========  =====  =====  ===  ======  =========
6 / 8                         default    718    579    306  1,601   86.9
2 / 4                         default    725    436    62   1,223   89.9
2 / 4                         missed     414    19     15   445     95.0
0 / 3                         missed     377    20     22   416     103.8
3 / 5                         missed     426    15     28   469     116.9
============================  =========  =====  =====  ===  ======  =========

The hold left at the fast corner was 12.1, 8.6, 4.1, 3.1 and 5.1 ps in the
same order. Before the delay cells were opened, the chain order alone took
the clock stage from 1,455 to 1,192 hold buffers, and the delay cells to
684. Sign-off's partial run (slack, electrical, clocks) on the 3 / 5
slice read +140.6 ps of setup and +2.7 ps of hold, 2.4 ps under the
flow's figure, so the ECO's margin went back to 8 ps (588 hold cells,
8.1 ps in the flow).

3.2 The top
-----------

Each row is a run of the top from its floorplan to the route stage, on the
slice of the same flow. Cells are counted at the route stage, before the
top's ECO, by instance name (hold, ``load_slew`` and ``max_length``, and
``rebuffer``); the rows marked * are by ``make cell-mix``, whose setup
class also holds about 100 rebuilt gates. GR gives the gcell edges over
their adjusted capacity at the first global route and after repair.

=====================================  ======  =====  =====  =====  =====  =========  =======
Top run                                Scan    Hold   Slew   Setup  Route  GR edges   Markers
                                       wire                         (s)               left
                                       (mm)
=====================================  ======  =====  =====  =====  =====  =========  =======
release layouts (afa4db7), *           253     6,707  6,223  548    814    11,270     2
chains by gate, padding off,           148                          28     20 / 20    2
margin 3 ps
wheel memories apart                                                41     109 / 113  0
snake inside each gated group          123     889    4,724  636    26     16 / 48    0
stitched after the last placement      200     640    5,406  1,151  40     116 / 139  0
(not kept)
M2 0.3, M3 0.15                        123     891    4,718  679    27     10 / 8     0
200 rounds of global routing           123                          27     10 / 8     0
(not kept)
``scan_en`` in clusters of 100         123     1,197  4,447  1,247  22     10 / 6     0
(not kept)
columns in um, *                       19.5    799    3,995  3,514  25     10 / 9     0
setup repair with scan held at 0, *    19.4    879    3,978  701    21     11 / 19    0
M6 cut 1 um short of the slices                                     40     2 / 4      0
M6 cut 2 um short (not kept)                                        47     2 / 5      0
=====================================  ======  =====  =====  =====  =====  =========  =======

The release layouts' markers are those of the route stage, which the ECO
mended; the route times of the last two rows are on 3 cores. Separating
the wheel memories changed the placement around them, and the global
route's crowded gcells moved to their pin edges; the snake inside each
group brought them back down. Stitched after the last global placement,
the chains lost the pull that their own wires give the flops of a gated
group, and ran longer. Clusters of 100 scan enables behind a BUFx12f each
cut the slew cells, but made ``scan_en`` faster and cost 306 hold cells at
its scan enables, so they were taken out. Moving the M6 cut 2 um short of
the slices moved the crowded gcells with it.

4. Repeatability
================

Two builds of one commit, from fresh clones with empty build folders and
8 layout threads each, were compared stage by stage with ``make
compare-builds``. Every pair gave the same DEF at all six stages of both
levels:

========================  =============================  ===========================
Commit                    First build                    Second build
========================  =============================  ===========================
8afbca5                   8 cores, beside a sign-off     4 cores
                          run
de60786 and 3a63863       8 cores, beside a sign-off     4 cores (3a63863), whole
                          run (de60786)                  layout in 192 s
ee8adc0 and 3a63863       the clean run of section 5,    the same 4-core build
                          8 cores
========================  =============================  ===========================

The commits from de60786 to ee8adc0 change only the ECO's marker check
and documents, so their layouts are the same by these comparisons. The
4-core build then ran ``make signoff`` at 5058ca5 (the records of section
5 committed, no layout input changed): all 12 steps passed in 31 minutes,
both levels gave ``SIGNOFF PASS`` with their recorded figures matched
(record 31 of 31 and 32 of 32), and its hand-off views had the sizes and
checksums of section 5's but for the two GDS streams, whose checksums
differ with equal sizes. No
route reached its time limit. The comparison's own check
(``make compare-builds-bad``) fails a copy of the slice's placement with
one cell moved, at that stage alone, and runs in the test sequence.

5. Clean run of release 1.1
===========================

``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of ee8adc0, with an
empty build folder under ``/var/cache`` and 8 layout threads, passed all 12
steps in 36 minutes. Both levels gave ``SIGNOFF PASS`` (slice 28 checks,
top 29). Its figures against those of release 1.0 (the clean run of
afa4db7) are given in the following table.

=========================================  =====================  =====================
Figure                                     1.0 (afa4db7)          1.1 (ee8adc0)
=========================================  =====================  =====================
Hold-repair cells, tracker                 17,515                 3,618
Slew-repair cells, top                     6,223                  4,115
Setup-repair cells, tracker                7,836                  6,102
Clock-tree cells, tracker                  3,827                  3,225
Placed cells, tracker (taps included)      136,342                117,812
Top's scan wire                            253 mm                 19 mm
Top's global route, edges over capacity    11,270; 10% of the     2, and 4 after repair;
                                           die over 100%          none over 100%
Top's detailed route                       to iteration 27 from   9 iterations from
                                           40,639 markers in      7,908 markers, 0 left
                                           13.6 min, 2 left to    (7.0 s)
                                           the ECO
Slice's global route, edges over capacity  50, and 80 after       0
                                           repair
Slice's detailed route                     7 iterations from      5 iterations from
                                           3,202 markers, 0 left  1,318 markers, 0 left
Setup at SS, slice / top / flat            +109.7 / +157.1 /      +122.2 / +214.3 /
                                           +103.7 ps              +131.1 ps
Hold at FF, slice / top / flat             +7.5 / +5.5 /          +5.8 / +4.2 /
                                           +5.6 ps                +4.2 ps
Worst clock-tree pin at SS, slice / top    57.5 / 53.6 ps         59.9 / 55.4 ps
Port-register skew, slice / top            13.2 / 7.8 ps          9.1 / 7.9 ps
Slice budgets                              104 of 104             104 of 104
Power at TT, top                           339.9 mW               337.0 mW
of which memories / logic / clock          323.3 / 16.7 / 6.4     322.0 / 15.0 / 5.7
IR drop, slice / top                       0.66% / 1.41%          0.66% / 1.38%
Stages of the top: place, clock, route,    39, 16, 814, 39, 16    30, 15, 21, 11, 10
ECO, final (s)
Whole ``make signoff``                     39 min                 36 min
=========================================  =====================  =====================

Flat timing met every group in both modes at every corner: ``clk_ring``
setup over 2 ns and hold +5.1 ps at FF. The slice budgets' closest
position is ``east_out`` of slice 3, at -20.6 ps against -40 at FF. The
latency is 11 cycles on every slice, the workload runs 2,000 events per
1,000 cycles, and SLVT is 2.1% of the slice's cells and 0.8% of the
top's. The slice's worst clock-tree pin is 59.9 ps at SS against the
limit of 60 ps, the leaf buffer ``clkbuf_leaf_91_clk_core``; it was
57.5 ps in release 1.0.

The hand-off views were built and read back in the same run: the
tracker's LEF and SS Liberty in a one-instance wrapper timed 228 setup
and 226 hold paths in and 250 out, worst setup +28.6 ps, and each level's
GDS held its pins and the slice's abstract. The slice abstract's 367 pins
have the names and shapes of release 1.0.

6. Release runs
===============

Both release runs read the layouts of the clean run of section 5, each
into a folder of its own, one after the other, with ``signoff/pending``
holding the open row of the top's global route:

- ``signoff run signoff/ctt_slice.toml --release``: ``SIGNOFF PASS``, 29
  checks, record 31 of 31;
- ``signoff run signoff/ctt_top.toml --release``: ``SIGNOFF PASS``, 30
  checks, levels 1 of 1, record 32 of 32.

7. Open
=======

The top's global route leaves 4 gcell edges over their adjusted capacity
after repair, by 6 tracks in all, each with free tracks: two just west of
slice 0's south-west and north-west corners, one just inside its
south-west corner, and one in the south margin below slice 3. Three attempts brought the count from 11,270 to 4
(section 3.2), and a fourth moved the crowded gcells without clearing
them. Detailed routing ends clean in 9 iterations from them. The row
stays in ``signoff/pending``.
