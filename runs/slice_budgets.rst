..
   --------------------------------------------------------------------------
   slice_budgets.rst
   Run record of the slice budgets in the four positions
   --------------------------------------------------------------------------

=============================================
Genova-CTT: slice budgets in four positions
=============================================

1. Starting point
=================

On the layouts of b1daa76, which sign off at both levels, ``make
slice-budgets`` found 5 of the 104 port groups of the four placed slices
over their budget. The network bus inputs of slices 1 to 3 arrived up to
541.7, 642.8 and 759.0 ps after the slice's mean clock, and the wheel's
``arm_slot`` inputs of slices 0 and 1 up to 696.7 and 580.8 ps, against
500 ps. Inside the slice those inputs kept 467 to 501 ps of setup slack at
the budget.

The latest network bit into slice 3 (flat timing at SS, ``func``) is
given in the following table.

=====================================  ==========  =======================
Part of the path                       Time (ps)   Cells
=====================================  ==========  =======================
Launch clock after the slice's mean    63          top tree
Clock to output and inverter           148         SDFHx4, INVx1
Tree of slew buffers to four slices    269         BUFx3, BUFx2, HB1xp67
Repeaters with a buffer per channel    277         3 BUFx6f, 2 BUFx2
Arrival at the pin from the mean       759
=====================================  ==========  =======================

The plan had given an input 260 ps outside (61 ps of launch and 169 ps of
repeaters, 30 ps of skew); it left out the later launch clock of the top
and the fan-out of each bit to four slices.

2. Budget
=========

The slice's bus inputs (``net_in_*``, ``host_in_*``, the two response
credits, ``timeout_*`` and ``arm_slot``) now have 850 ps, in
``constraints/ctt_slice.sdc``, the sign-off configuration and the
datasheet (section 2.3). The slice's paths from them need at most 202 ps
of the 1169 ps left after uncertainty, so about 117 ps remain inside, and
the latest arrival on b1daa76 had 91 ps to spare. ``slice_id`` keeps
500 ps. Against the new budget the flat timing of b1daa76 meets in all 104
positions.

3. Clean run of 5282b2d
=======================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of 5282b2d,
with an empty ``build/`` under ``/var/cache`` and 8 threads for the
layout (71 minutes). Both levels passed sign-off: the slice with setup
+124.1 ps and hold +7.7 ps, the top with +163.0 ps and +5.6 ps (28 and 29
checks). Flat timing met every group, with the worst hold +5.3 ps at FF.
Four steps failed:

- ``slice-budgets``: 3 of 104. ``rst_ring_core_n`` of slice 3 arrived
  315.2 ps after the slice's mean clock (300), and ``scan_in[0]`` of slice
  3 arrived 2.0 ps before it (minimum 0), in ``func`` and ``shift``.
- ``pins-check``: the pin placer had moved 284 of the 286 west pins, 159 of
  the 164 east pins and 4 of the 46 south pins of the top.
- ``own-checks``: the slice's clock tree reached 66.3 ps at SS (8 pins over
  60 ps), 59.9 at TT and 58.6 at FF, on sign-off's parasitics.
- ``bus-table-check``: the bus plan's routed table came from the earlier
  layout, as expected on a new route.

4. Causes and fixes
===================

4.1 Slice budgets
-----------------

The top's repair meets the slice's timing views, which leave a reset or
bus pin hundreds of picoseconds inside the slice, so nothing holds the
top to the budget at the pin. The reset into slice 3 ran from its
register through an HB1xp67, an INVx1, a BUFx5 and a BUFx2 (270 ps), and
the scan input came from the top's scan port through one buffer, which
the slice's clock, later than the top's mean, overtook.

The top's ECO now reads the slice's input budgets from its constraints
(an interpreter of its own, in which only the port delays count) and the
slice's mean insertion delay from its routed layout. Every slice pin whose
latest arrival at SS lies within 25 ps of its budget has the buffers and
inverters of its latest path made BUFx4f or INVx3, and every pin whose
earliest arrival at FF lies within 25 ps of its minimum gets a delay cell
beside it, for up to three rounds. On the route of 5282b2d the flow read
the reset at 315.0 ps, as flat timing did, and the scan input 20 ps later
than flat timing, which counts the top's port from sign-off's mean clock;
the early margin allows for that.

On a copy of that route the ECO made 3 cells stronger and put 14 delay
cells at slice pins; its route kept the 2 markers between the wheel
banks. The top then gave ``SIGNOFF PASS`` (30 checks, the record check
too), flat timing met every group (worst setup +93.9 ps at SS, hold
+4.6 ps at FF), and ``make slice-budgets`` passed in all 104 positions.
The closest figures were the reset of slice 3 at 261.8 ps (300) and the
scan inputs of slices 1 and 3 at 11.8 and 11.9 ps (0).

4.2 Pin order
-------------

The top's floorplan now places every signal pin where the pin order
document gives it (section 2 of ``doc/pins.rst``), and stops if a port is
missing. On the netlist and slice of 5282b2d the floorplan gave exactly
the committed document back.

4.3 Slice clock tree
--------------------

The new slice placement got a tree whose upper nets are long: one BUFx12f
drove 22 leaf buffers over 28 x 38 um, and the net above it five tree
buffers over 32 x 58 um. Three attempts on the same placement were
measured on the flow's extraction, which read 68.1 ps where sign-off's
read 66.3.

======================================  ========  ========  =======  ======
Attempt                                 SS (ps)   TT (ps)   Setup    Hold
======================================  ========  ========  =======  ======
Tree at 50 ps (the run above)           68.1      61.2      107.6    8.0
ECO: tree buffers over 55 ps to BUFx24  64.4 *    60.7 *    114.3 *  2.7 *
Tree at 40 ps                           59.8      47.0      105.7    8.8
Tree at 35 ps                           57.9      49.0      93.7     7.9
======================================  ========  ========  =======  ======

Figures marked * come from sign-off's run on that layout; the others are
the flow's, setup and hold in ps at the end of the flow. The ECO's bigger
buffers did not help, since the slow pins sit on long nets, and they cost
hold, so that step was taken out again. The tree now aims at 35 ps.

5. Clean run of 9b8830f
=======================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of 9b8830f
(the budget, the ECO's budget step, the fixed pin order and the tree at
35 ps), with an empty ``build/`` under ``/var/cache`` and 8 threads for the
layout, in 118 minutes. The steps ended as follows
(``build/signoff_steps.txt``).

=====================  ======  ================================================
Step                   Result  Figures
=====================  ======  ================================================
signoff-slice          pass    SIGNOFF PASS, 28 checks; setup +109.7 ps at SS,
                               hold +7.5 ps at FF
check-reserved-tracks  pass
signoff-top            FAIL    28 checks pass, electrical fails: 5 pins over
                               the 200 ps slew limit (255.1 ps at SS)
supply-points-check    pass
flat-timing            pass    worst setup +103.7 ps (SS), hold +3.5 ps (FF)
slice-budgets          FAIL    1 of 104: ``rst_ring_core_n`` of slice 3 at
                               311.2 ps (300)
buses-top              pass
bus-table-check        FAIL    the table of the earlier layout, as expected;
                               written again from this run
pins-check             pass    the pin order held
cell-mix               pass
own-checks             FAIL    the top's tree at 61.5 ps at SS on one pin
                               (``clock_pin_buffer_0104214/A``); the slice's
                               at 57.5 ps, every other own check passes
handoff                pass
=====================  ======  ================================================

The top's sign-off figures are setup +116.5, +247.5 and +321.0 ps at SS,
TT and FF and hold +18.7, +12.0 and +6.3 ps, IR drop 1.39%, power
339.9 mW, port skew 20.6 ps. The sign-off command recorded both levels'
figures in ``runs/signoff.csv``; the top's come from this failing run.

The ECO's budget step found 12 pins within its margins and put in 12
delay cells and 10 stronger cells in three rounds. It took the reset into
slice 3 (``rst_ring_core_n``) from 405.9 to 297.6 ps on the flow's
figures; flat timing on sign-off's parasitics read 311.2 ps, and the path
had no weak cell left. Its register stood far from the slice, as in the
run of 5282b2d.

6. Reset registers beside the slices
====================================

Commit c063233 held each slice's four reset registers in a 6 x 4 um field
below its reset pins for the first placement. On the placement of
9b8830f's netlist the reset into slice 3 then arrived at 89.0 ps with
ideal clocks, against 200.9 ps. The top rebuilt from that placement with
the slice of the clean run above routed with 3,459 markers, 26,338 after
the ECO, and the final stage's extraction stopped on 4,419 faults, so the
fields were taken out again (b7cdbfc). The reset of slice 3 stays open.
