..
   --------------------------------------------------------------------------
   eco_1_2.rst
   Functional ECO of release 1.2 and spare cells
   --------------------------------------------------------------------------

=====================================================================
Genova-CTT: the DUPLICATES register as an ECO of the routed slice
=====================================================================

Release 1.2 adds ``DUPLICATES`` (datasheet section 6.4) to every slice after
sign-off. The RTL of ``rtl/`` stays as release 1.1 froze it, and the change
is ``eco/duplicates_rtl.patch``, which ``make eco-sources`` applies to a copy.
The 1.1 layouts build from the checkout as before (``make layouts-1.1``),
and the patch stages of both levels start from their final databases.
The figures below come from the build of commit 54899b2 on this machine,
8 layout threads, with the sign-off runs of the ECO configurations
(``ctt_slice_eco``, ``ctt_top_eco``) on it, and were read again in the clean
run of the release commit (section 6), which laid out the same DEFs.

1. The patch
============

``scripts/eco_patch.py`` reads the synthesized netlist of the patched RTL
and the netlist of the final 1.1 slice, and matches registers by name. The
new netlist adds 32 registers (``u_regs.dup_capsules[15:0]`` and
``u_regs.dup_completions[15:0]``), drops none, and changes the next state
of the 32 registers that read an added one, the read data
``u_ring_node.read_hold[31:0]``. No output port reads an added register.
The patch copies the cones of those 64 registers from the new netlist, up
to registers, ports and ties, and maps their inputs onto the layout's nets
(a port's net past its port buffer). The copied cells are given by class
in the following table.

==========================  =====
Cells of the copied cones   Count
==========================  =====
Inverters                   92
OR2 to OR5                  48
AO21 to AO332               48
OA21 to OA332               53
NAND2, NOR2, OAI22          13
XOR2                        2
All                         256
==========================  =====

The read-data registers leave their old cones, and the 52 cells of those
cones that nothing else reads are swept: 47 gates of ``u_ring_node``, 24
of them the AO32x1 of the read multiplexer, one inverter of synthesis
beside it, and four cells that setup repair had put on those cones
(``rebuffer*``: two buffers, an inverter and an HB1xp67). They are listed in
``build/ctt_slice/patch/removed.txt`` and in the frozen table's except list
of ``signoff/ctt_slice_eco.toml`` (``make frozen-except``), which
``make frozen-except-check`` holds to each other. No 1.1 cell is resized or
moved.

The new registers are SDFHx1 scan flops, as the flow's scan swap makes
every flop. Each takes the clock net of the nearest scan flop on ``clk_core``
behind no clock gate, at most eight on one leaf, and that flop's scan
enable: they sit on ten leaves of the core tree (``clknet_leaf_37`` to
``clknet_leaf_70``), one to five on each. They join chain 0 of the slice in
a snake of their own, ahead of ``u_ring_node.read_hold[21]``, which takes
the chain from 1,268 to 1,300 flops (even, so it still returns what was
shifted in). ``make scan-shift`` passes on the new lengths.

The bench of the patched sources (``eco/duplicates_tb.patch``) adds the
``duplicates`` run, and the eleven runs of 1.1 stay. One of them changes
with the register map: ``ring``, which read register 2 of each slice as an
unlisted register that reads 0, now reads and clears ``DUPLICATES``. Its
case files are unchanged, since it sends no duplicates (verification
plan, section 2).

2. The slice's patch stage
==========================

The stage (``flow/ctt_slice/patch.tcl``) extracts the final 1.1 slice with
the cut resistances that sign-off's extraction sets (17.2 ohm on V1 to V3,
11.8 on V4 and V5, 8.2 on V6 and V7), which the flow's earlier stages leave
at zero, and works in three rounds. Each round places only what it added,
with every other cell locked, routes only the nets that changed, and reads
the extraction back:

=======  =========================================  ========  =====  =====
Round    Change                                     Rerouted  Setup  Hold
                                                    nets      (ps)   (ps)
=======  =========================================  ========  =====  =====
before   final 1.1 slice, extracted                           93.3   8.1
clock    a second driver for clkbuf_3_4__f's far    2         93.3   3.3
         loads
patch    256 cells, 32 registers, 144 spares and    174       93.3   7.3
         their 12 ties, 2 slew and 47 hold cells
hold     5 hold cells on the extracted layout,      0         93.3   8.1
         then fill
=======  =========================================  ========  =====  =====

The figures are the flow's. On the final 1.1 slice the flow read 93.3 ps
of setup where sign-off read 122.2, and on the patched one 93.3 where
sign-off read 122.9, so the gap is not the patch's. The clock round answers the 1.1 slice's worst tree
pin: ``clkbuf_leaf_91_clk_core/A`` read 59.9 ps at SS in sign-off, and
60.5 ps on the flow's extraction with the cut resistances. Its feed,
``clknet_3_4__f_clk_core``, is driven by a BUFx6f and runs 15 um west to
four leaves and a memory feed, with ten more loads beside the driver. A
second BUFx6f on the same input net, beside the first, now drives the five
western loads. Both halves stay at the tree's level, but the added load on
``clknet_2_1__f_clk_core`` moved a scan shift between two gated groups of
the free list to 3.3 ps of hold, so the clock round comes first, routed and
extracted, and the patch's own hold repair sees the tree as it stands. The
patch round's 47 hold cells pad the new scan path and the new data paths
with that shift; the hold round adds five more on extracted wires. The
stage runs in 8 s, the patched slice's three views in 2 s each.

3. The top's patch stage
========================

The top starts from its final 1.1 DEF with the patched slice's abstract.
The abstract's 367 pins and its M6 strips are those of 1.1; its M2 to M5
obstructions follow the slice's new wires. The stage adds the spare cells,
finds no hold end under its 5 ps margin on the patched slice's views
(``RSZ-0033``), takes the patched slice's M5 and M6 shapes at its south
and north edges as obstructions (120 boxes) and routes again the six top
nets near them. A DEF carries no supply rules, so the first run left the
new fill and spare cells with open supply pins: sign-off's grid check
counted 160,322 such pins and its drop analysis stopped on the spares. The
stage now sets the floorplan's two rules. It runs in 14 s.

4. Spare cells
==============

A late change most often needs inverters and simple or complex gates, and
the patch's own cones are taken as its model: a third inverters, a fifth
NAND, NOR, AND and OR gates, two fifths AND-OR and OR-AND gates, and a few
XOR gates, with one register for every eight gates. A cluster of twelve
spare cells follows that mix, with a buffer and an XOR gate so that each
kind stands in every cluster, and one TIELOx1 that holds every spare input
low. Outputs stay open. The clusters stand on grids over the slice's core
off the register files (6 x 6 points, 12 free) and over the top's two
strips off the memories (a 17 um pitch, 45 points). The cells are
dont_touch, so no repair uses, resizes or buffers them; before that was
set, repair put 264 buffers behind the tie cells. The pool is given in the
following table.

================================  =====  =====
Spare cells                       Slice  Top
================================  =====  =====
INVx2                             36     135
NAND2xp5, NOR2xp33                24     90
AOI22xp5, OAI22xp5                48     180
XOR2xp5                           12     45
BUFx2                             12     45
DFFHQNx1                          12     45
TIELOx1 (one a cluster)           12     45
Spares in all (ties left out)     144    540
Share of the level's synthesized  1.3%   1.6%
cells
================================  =====  =====

``make cell-mix`` counts them as a class of their own, and fails on a spare
that drives a net or holds an input off its cluster's tie net.

5. Sign-off, frozen figures and timing
======================================

Both ECO configurations include the same limits as 1.1. The slice's run
passed every check but record, which wants a ``--record`` run; its
``frozen`` check started from the final 1.1 DEF (its database is of a
newer schema than sign-off's reader takes). The top's first run failed
grid and drop on the open supply pins of section 3, and levels on the
slice's unrecorded run; grid and frozen passed once the stage was fixed.
The frozen figures are given in the following table.

=================  =====  ===
Figure             Slice  Top
=================  =====  ===
cells_added        499    585
cells_removed      52     0
cells_resized      0      0
cells_moved        0      0
nets_rerouted      699    84
=================  =====  ===

Sign-off counts as rerouted every net whose wires differ, so its figure is
larger than the flow's count of nets that the stage took apart: the router
also moves neighbours. The timing before and after is given in the
following table, in ps: sign-off's slack at SS (setup) and FF (hold), and
flat timing on ``clk_core`` (``make flat-timing``).

=============================  ======  ======  ======  ======
Figure                         1.1             1.2
-----------------------------  --------------  --------------
                               Setup   Hold    Setup   Hold
=============================  ======  ======  ======  ======
Slice                          +122.2  +5.8    +122.9  +6.8
Top                            +214.3  +4.2    +214.3  +4.2
Flat, clk_core                 +131.1  +4.2    +123.5  +4.2
Flat, clk_ring                         +5.1            +5.1
=============================  ======  ======  ======  ======

The clock figures are given in the following table (sign-off's clocks
check and ``make clock-slew`` on sign-off's parasitics).

==================================  =============  =============
Figure                              1.1            1.2
==================================  =============  =============
Slice: worst tree pin, SS/TT/FF     59.9/43.1/     57.7/43.1/
                                    35.2 ps        41.9 ps
Slice: register skew                17.5 ps        22.2 ps
Slice: port-register skew           9.1 ps         12.6 ps
Top: worst tree pin, SS/TT/FF       55.4/39.6/     55.4/39.6/
                                    35.5 ps        35.5 ps
Top: port-register skew             7.9 ps         7.9 ps
==================================  =============  =============

The slice's worst pin at SS is now the input of ``macro_feed_0_buffer``
(57.7 ps), under the 58 ps that the release asks. At TT and FF the worst
pins moved to the inputs of leaf buffers of the free list's branch, whose
feed took the clone's load. The top's tree pins read as in 1.1 in the
clean run of section 6. A scratch run of the top's clock check had read
53.1, 42.9 and 40.0 ps, on the parasitics of the top's first patch run,
whose fill cells had no supply, against the DEF of the fixed one; that
pair of files did not belong together, and the figures were dropped.
Every pin stays under 60 ps.

Slice budgets hold in 104 of 104 positions (``make slice-budgets``), and
the routed bus table changed by a few um of wire and up to 32 ps of setup
on the response bus (``doc/bus_plan.rst``). Latency is 11 cycles on every
slice and the workload sustains 2,000 events per 1,000 cycles. The
tracker's hold-repair cells are 3,826 (1.1: 3,618); the slice's 640
include the patch's 52. Setup repair still leaves 1,457 cells in each
slice (1.1: 1,461, four of them swept by the patch) at +122.9 ps of
sign-off slack. This release sets no area target, so they stay, for a
later recovery.

6. Repeatability and the clean run
==================================

A fresh clone of 54899b2 built on 4 layout threads (3.7 minutes from an
empty folder) gave the same DEF as the 8-thread build at all 14 stages,
the two patch stages among them, and its 1.1 stages equal the checksums of
release 1.1 in ``stage_checksums_1_1.txt`` (``make compare-1.1``). The
commits after it change no layout input.

The clean run is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of
aaf9394, with an empty build folder under ``/var/cache`` and 8 layout
threads. Its layouts equal those of the 4-thread build at all 14 stages,
compared with ``scripts/stage_checksums.py``, the script of
``make compare-builds``. All 15 steps passed in 28 minutes, as given in
the following table from ``build/signoff_steps.txt``.

======================  ======  ========
Step                    Result  Time (s)
======================  ======  ========
signoff-slice           pass    418
check-reserved-tracks   pass    7
signoff-top             pass    1,147
compare-1.1             pass    1
supply-points-check     pass    0
frozen-except-bad       pass    0
flat-timing             pass    27
slice-budgets           pass    0
budget-table-check-bad  pass    0
buses-top               pass    2
bus-table-check         pass    1
pins-check              pass    0
cell-mix-bad            pass    8
own-checks              pass    23
handoff                 pass    22
======================  ======  ========

The verdicts were::

   SIGNOFF PASS ctt_slice_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ctt_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Its figures are those of sections 1 to 5, every one read again from this
run: setup +122.9 and +214.3 ps at SS, hold +6.8 and +4.2 ps at FF, flat
+123.5 and +4.2 ps, clock-tree pins 57.7 and 55.4 ps at SS, port skew 12.6
and 7.9 ps, 104 of 104 budgets with ``east_out`` of slice 3 closest at
-19.8 ps against -40, and the frozen figures of section 5. The figures
went to ``runs/signoff.csv`` with ``--record``.

``signoff run --release`` then ran on the same layouts, each level with
its own ``--out``, one after the other, on a clone updated to the records
commit 956804b, whose runs/signoff.csv holds the clean run's figures::

   SIGNOFF PASS ctt_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS ctt_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

The slice's record matched 31 of 31 figures, and the top's 32 of 32 with
its levels check passed and the pending row of the top's global route in
place.

Not checked: antenna rules, for which the kit has none; the new register's
function at gate level beyond sign-off's gate simulation of the bench.
