..
   --------------------------------------------------------------------------
   top_balance.rst
   The slices' registers balanced against the top's, the ECO's clock-tree
   inputs, and the clean run and release of 77efaae
   --------------------------------------------------------------------------

==================================================================
Genova-CTT: one mean clock for the whole tracker, and the release
==================================================================

The layout tools ran at 8 threads in every run below.

1. The cause of the flat hold miss
==================================

On the clean run of a1ae625 (``runs/top_closure.rst`` section 3.2) flat
timing missed hold of ``clk_core`` by 5.4 ps at FF, from ``scan_in[1]``
through two buffers to the scan input of ``u_ingress.rsp_data_q[102]``,
while the top's own sign-off met hold by +5.5 ps. The input's budget
counts from the mean clock arrival at the registers. In flat timing that
mean takes in the 4 x 3,807 registers of the slices, and they were clocked
well ahead of the top's:

==============================  ==========  ==========
Mean clock arrival (ps)         SS          FF
==============================  ==========  ==========
top's registers (11,693)        410.5       242.9
slice clock pins (middle)       177 to 183  103 to 108
slice's own tree (3,819 regs)   190.4       112.6
slice registers, so             367 to 374  216 to 221
flat reference pins             361 to 368  213 to 220
==============================  ==========  ==========

The first two rows are from the top's ECO stage (``slice_clocks.txt``),
the third from the slice's final stage (``clock_figures.txt``) and the
last from flat timing (``budgets.txt``). The capture register of the
failing path was clocked at 262.1 ps at FF against a reference of
213.2 ps, 49 ps apart. The same gap made ``east_out`` of slice 3 break its
minimum of -40 ps (-41.7 ps): its capture registers at the top stood late
against the slice's mean.

The tree builder counts a block's clock pin early by the block's
``max_clock_tree_path`` at its pin (the latest register inside). The
slice's SS view gives 219.5 ps (rise) and 224.6 ps (fall) at the
smallest slew for that table, against 158.1 and 160.6 ps for
``min_clock_tree_path``; the slice's registers average 190.4 ps. So the
slices were clocked about 31 ps too early at SS (222.0 ps against 190.4
on average of rise and fall); the rest of the 40 ps is the tree's own
balance.

2. The fix, judged on the a1ae625 layout's placement
====================================================

Commit 8884a3a gives the top's clock stage copies of the slice's views
whose ``max_clock_tree_path`` tables are the middle of the two tables
(190.7 ps at SS on average of rise and fall). Only the tree builder reads
those tables; every later stage reads the views as written. The build
restarted from the placement of a1ae625 (its clock stage, 27 s, then
route, ECO and final stage).

2.1 Clock stage and route
-------------------------

The slice clock pins now arrive 205 to 245 ps at SS (middle of early and
late), against the top's registers at 417.5 ps, so the slices' registers
lie within 8 ps of the top's mean at SS and within 12 ps at FF. The
``clk_ring`` tree came out about 55 ps later as a whole (top registers at
398.7 ps at SS against 340.8 ps), with its slice pins balanced likewise.
The route
took 1,200 s and left the two markers between the wheel banks that every
route has.

2.2 The ECO: a clock-tree input over 60 ps
------------------------------------------

The ECO of 6428570 found one clock pin over 60 ps on the route's
extraction, the input of the leaf buffer ``clkbuf_leaf_0_u_reorder__03152_``
behind a reorder clock gate, at 61.8 ps at SS; its driver was already the
strong buffer, and the ECO buffered register clock pins only, so the pin
stayed at 60.9 ps.

A first change buffered tree-cell inputs too, and checked clock pins in
every slew round. It put five buffers in a chain on that branch, one a
round, each found over 60 ps again (70.4, 73.4, 77.8, 78.8 ps), and the
late spread of the top's registers rose from 42.7 to 98.4 ps at SS. The
driver's net, under the tree's non-default rule of double spacing, ran
123.5 um (M5 north, M6 west to x = 508 um, M7 south, M6 east) for 52 um
between its pins, round the crowded field beside wheel bank 3; each new
buffer found the same detour. That change was not committed.

The committed ECO (8884a3a) routes such a net again without its
non-default rule, and buffers only a net that has no rule. The net then
took 61.1 um, and the ECO closed in two rounds: 4 data pins over 180 ps
in the first (split by buffers), none in the second, no clock pin over
60 ps, no net with a marker.

2.3 Sign-off's timing, flat timing and the budgets
--------------------------------------------------

``signoff run signoff/ctt_top.toml --only slack,electrical,clocks`` with
its own ``--out`` passed all three groups (42, 13 and 16 items). Flat
timing on that extraction (``make flat-timing`` into a folder of its own)
met every group in both modes:

==========  ======  ======  ======
clk_core    SS      TT      FF
==========  ======  ======  ======
setup (ps)  +103.7  +285.5  +348.1
hold (ps)   +15.0   +11.3   +6.2
==========  ======  ======  ======

The worst hold path at FF is now one inside the top
(``u_ingress.net_rsp_data[21]`` to the retry queue), as in the top's own
figures, and the scan inputs keep 20 ps more. The flat reference pins of
the slices lie at 394 to 407 ps at SS and 228 to 240 ps at FF. ``make
slice-budgets`` passed all 104 positions in each mode; ``east_out`` of
slice 3 is at -33.4 ps against -40. The bus table was written from this
build (77efaae).

3. Clean run of 77efaae
=======================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of 77efaae
(8884a3a with the bus table written from section 2), with an empty
``build/`` under ``/var/cache``, in 50 minutes. Its clock stage, ECO and
final figures equal those of section 2, and every one of the 12 steps
passed (``build/signoff_steps.txt``): both levels ``SIGNOFF PASS`` (slice
28 checks, top 29), flat timing as in section 2.3, all 104 slice budgets,
the bus table, the pin order and every own check (top clock-tree slew
52.7 ps at SS, SLVT 5.5%, latency 11 cycles on every slice).

Sign-off's clock check, however, put ``u_egress.cpl_head[55]`` 34.6 ps
after the top's mean at SS (455.6 against 421.0 ps); sign-off allows
60.25 ps there (5% of the period), but the datasheet (section 2.3) counts
the port budgets on port registers within 30 ps of the mean, and the
README holds that bound. The register hangs on the branch of
``clkbuf_9_15__f_clk_core``, which the clock stage's long-wire repair had
put behind a
BUFx3 repeater (``wire96767``, 42.3 ps at SS): the net of
``clkbuf_8_7_0_clk_core`` fed three tree buffers and four raised memory
clocks, two of them 46 um away at the north edge, and the repeater took
the far memory clocks and the tree buffer 38 um away together. The latest
of the top's registers stood 42.4 ps after their mean at SS on the ECO
stage's figures, against 12.2 ps on a1ae625. This run is
not the release; its records were not committed.

4. Tree loads ahead of the clock-net repeaters
==============================================

The clock stage now notes the cells that stand before
the long-wire repair and, for each repeater that it adds, puts every load
other than a memory clock buffer back on the repeater's input net where it
lies within the repeater reach (60 um, Manhattan) of that net's driver
(``restore_tree_loads`` in ``flow/ctt_top/clock.tcl``). On the placement
of 77efaae it moved one load, ``clkbuf_9_15__f_clk_core`` (37.7 um from
its driver), and the clock stage gave:

=====================  =============  =============
Top's registers (SS)   77efaae        this change
=====================  =============  =============
mean                   417.5 ps       414.0 ps
earliest from mean     87.1 ps        80.2 ps
latest from mean       40.5 ps        9.3 ps
=====================  =============  =============

The route (922 s) left the two markers between the wheel banks, and the
ECO closed in two rounds (2 data pins over 180 ps in the first, none
after; no clock pin over 60 ps; 32 delay cells at slice pins for the
budgets). On the final stage the latest of the top's registers stands
16.9 ps after their mean at SS and 10.0 ps at FF. Partial sign-off runs
with their own ``--out`` (``parasitics``; ``clocks,slack,electrical``)
passed, with port-register skew on ``clk_core`` of 7.8 ps (SS) and 7.5 ps
(FF), and flat timing on that extraction met every group (``clk_core``
hold +20.2, +10.9 and +5.6 ps at SS, TT and FF; setup +103.7 ps at SS);
all 104 slice budgets held. The bus table was written from this build,
and the change went in as afa4db7.

5. Clean run of afa4db7
=======================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of afa4db7,
with an empty ``build/`` under ``/var/cache`` and 8 threads for the
layout, in 39 minutes. Its clock stage, ECO and final figures equal those
of section 4, and every one of the 12 steps passed:

=====================  ======  ================================================
Step                   Result  Figures
=====================  ======  ================================================
signoff-slice          pass    SIGNOFF PASS, 28 passed, 6 not applicable
check-reserved-tracks  pass
signoff-top            pass    SIGNOFF PASS, 29 passed, 5 not applicable
supply-points-check    pass
flat-timing            pass    every group in both modes at SS, TT and FF
slice-budgets          pass    104 of 104 in each mode
buses-top              pass
bus-table-check        pass    the table written in section 4
pins-check             pass
cell-mix               pass
own-checks             pass    scan shift, unknown outputs, Vt mix, latency,
                               clock slew
handoff                pass
=====================  ======  ================================================

Worst slack per level, mode and corner (ps, SS / TT / FF):

=====  =====  ==============================  =======================
Level  Mode   Setup                           Hold
=====  =====  ==============================  =======================
slice  func   +109.7 / +179.7 / +213.4        +24.3 / +12.8 / +7.5
slice  shift  +5,479.1 / +5,570.1 / +5,602.7  +24.3 / +12.8 / +7.5
top    func   +157.1 / +284.7 / +350.8        +20.3 / +10.9 / +5.5
top    shift  +5,492.1 / +5,619.7 / +5,685.8  +20.3 / +10.9 / +5.5
flat   func   +103.7 / +256.2 / +316.1        +20.2 / +10.9 / +5.6
=====  =====  ==============================  =======================

The flat row is ``clk_core``; ``clk_ring`` keeps over 2 ns of setup and
+24.4 / +15.8 / +8.8 ps of hold, and ``shift`` repeats the hold figures.
Port-register skew is 13.2 ps (slice) and 7.8 ps (top) at SS; the worst
clock-tree pin is 57.5 / 48.0 / 45.8 ps (slice) and 53.6 / 36.8 / 32.9 ps
(top) at SS / TT / FF. Static drop is 0.66% and 1.41%, power at TT 72.7
and 339.9 mW. The top's M6 over slices 0 to 3 is 11,839, 13,133, 13,025
and 4,070 um. Placed cells (sign-off's figure, taps left out) are 16,714
and 52,126, 118,982 for the tracker. The figures went into
``runs/signoff.csv`` by ``--record``.

6. Release runs
===============

On the same clone, updated to 02ace3a (the records of section 5; no
layout input changed), ``signoff run --release`` ran at each level with
its own ``--out`` (``build/signoff_release``), one run at a time, with the
pending list empty:

.. code-block:: text

   SIGNOFF PASS ctt_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       31 of 31 items passed
   SIGNOFF PASS ctt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  levels       1 of 1 items passed
   PASS  record       32 of 32 items passed

Each record check compared the run's figures with ``runs/signoff.csv`` as
recorded in section 5. Release 1.0 is the layouts of afa4db7, which a
checkout of any later commit of these records builds again.

7. The hand-off as a new user
=============================

On a fresh clone of 6ce1687 with an empty ``build/`` under ``/var/cache``,
``make handoff`` alone, as the README gives it, built both levels and the
views in 19.5 minutes, and every read-back passed. Every view had the size
of the clean run's, and every checksum matched but those of the two GDS
streams.

The read-back's wrapper had given every ``clk_core`` input 540 ps, the
scan controls too, whose budget is 400 ps, and the resets as well; it
reported a worst setup slack of -22.8 ps, on ``scan_en``. The read-back
counts paths across the instance and does not judge slack, so it passed.
The wrapper (``tests/cases/handoff/wrapper.sdc``) now gives the scan
controls 400 ps and the resets 0 against their clocks, as the tracker's
constraints do, and the same read-back reports +117.2 ps. The bad inputs
of ``make handoff-bad`` still fail as they must.
