..
   --------------------------------------------------------------------------
   top_closure.rst
   The top ECO's last route, the reset registers once more, and the clean
   run of 5a98504
   --------------------------------------------------------------------------

==================================================
Genova-CTT: the top ECO's last route, clean run
==================================================

The machine was replaced before these runs: every build below started
from an empty ``build/`` under ``/var/cache``. The layout tools ran at 8
threads unless a figure says otherwise.

1. The ECO's last route
=======================

On the clean run of 9b8830f (``runs/slice_budgets.rst`` section 5) the
top failed sign-off on 5 pins of the reorder field at 255.1 ps of slew
against 200 ps. The ECO's slew rounds extracted each route before
repairing it, but not the route of the third and last round, which had
split 2 nets with a strong buffer beside each driver. The top's tree also
reached 61.5 ps at SS on the input of a buffer that the ECO had put beside
a slow clock pin, at the far end of the same long leaf wire.

Commit 6428570 changes three things in the ECO (``flow/ctt_top/eco.tcl``,
``flow/ctt_top/stages.tcl``):

- every round starts from the extraction of the route before it, so that
  the last route is always checked; the rounds end when no pin is over
  180 ps and no net has a router marker, or after 5, and the stage
  reports what is left (``slew_pins_over_bound``,
  ``slew_pins_over_limit``, ``clock_pins_over_limit``, ``slew_rounds``);
- nets with router markers lose their wires and are routed again in the
  next round;
- the buffer for a net's slow loads, and the buffer for a slow clock pin,
  stand half way from the driver to the loads, so that neither side
  drives the whole long branch.

On the route of the same flow (8 threads; 2 router markers, both between
two wheel banks' M4 obstructions at y 57.0 um, which the routes of the
later runs also keep), the ECO ran at 7 threads, beside the runs of
section 2:

=====  ======================  ========================
Round  Pins over 180 ps (SS)   Nets with router markers
=====  ======================  ========================
1      19                      0
2      7                       8
3      8                       4
4      7                       0
5      4                       2
6      0                       0
=====  ======================  ========================

The ECO ended with no pin over the bound, no clock pin over 60 ps on the
flow's extraction and the two wheel-bank markers; the final stage gave
setup +130.0 ps (``func``, SS) and hold +6.8 ps (FF). ``signoff run
--only electrical`` on that layout passed all 13 items. These figures
come from a 7-thread ECO; the clean run of section 3 repeats it at 8.

2. Reset registers moved after the first placement
==================================================

The reset of slice 3 (``rst_ring_core_n``) broke its 300 ps budget on the
last two clean runs, since the placer puts its register between the
reset's source and the slice. The fields of c063233 held the registers
through the whole global placement and changed the placement around them
(``runs/slice_budgets.rst`` section 6). The attempts below move only the
sixteen reset registers, after the first global placement, to two rows
below their slice's reset pins, and hold them there through the second
one. Both builds started from an empty build folder on the flow of
6428570 with the change applied.

2.1 The move alone (8 threads)
------------------------------

At the clock stage (placement parasitics, SS) every slice reset arrived
within 220 ps of the slice's mean clock (219.8 ps worst, on
``rst_core_n`` of slice 2), against 366.9 ps for ``rst_ring_core_n`` of
slice 3 on the unchanged placement. The route, however, ended with 55
markers (36 shorts on M6), against 2 on the unchanged placement, and the
ECO's rounds did not converge: 70, 29, 40, 31, 39 and 30 nets with
markers, 23 markers and one pin at 246.6 ps at the end. The final
stage's extraction stopped on 31 faults. Every marker lay at the east
pin edge of wheel bank 3 (x 519 to 526 um, y 62 to 84 um, mostly on M6),
where the bank's 521 pins stand on nearly every M4 track. Routing the 567 nets
with a pin within 2 um of the markers again gave 65 markers, so the
crowding is at that pin edge, not in a few nets. The unchanged placement's
ECO rounds (section 1) also left their markers there, at x 520.2 um.

2.2 The move with room at the wheel banks' pin edges (6 threads)
-----------------------------------------------------------------

The wheel banks' halo on their pin side went from 1.08 to 3.24 um
(``wheel_pin_halo`` in ``flow/ctt_top/setup.tcl``), so that no standard
cell stands in the first 3.24 um of the pins' escape. The route then left
only the two markers between the wheel banks' M4 obstructions, in 1,036 s
against 1,530 s, and the ECO closed in one round: no pin over 180 ps, no
net with a marker, no clock pin over 60 ps. On the flow's figures the
final stage gave setup +84.0 ps (``func``, SS), hold +6.5 ps (FF) and
51,707 placed cells. The budget step found only early pins within its
margins (12, then 2, then none) and put in 14 delay cells; no reset came
within 25 ps of its 300 ps. Both changes went in as a1ae625.

3. Clean runs
=============

3.1 Run of 5a98504, stopped
---------------------------

``make signoff SIGNOFF_ARGS=--record`` started on a fresh clone of
5a98504 (section 1 without section 2). The slice signed off and the
reserved-track check passed; the top's ECO at 8 threads found 17 pins
over 180 ps and 6 nets with markers in its first round. The run was
stopped there, 67 minutes in, to start the run of a1ae625.

3.2 Run of a1ae625
------------------

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of a1ae625,
with an empty ``build/`` under ``/var/cache`` and 8 threads for the
layout, in 47 minutes (``build/signoff_steps.txt``). The route left the two
wheel-bank markers, and the ECO closed in one round, as in section 2.2,
with the same figures (51,707 placed cells, setup +84.0 ps and hold
+6.5 ps on the flow's figures).

=====================  ======  ================================================
Step                   Result  Figures
=====================  ======  ================================================
signoff-slice          pass    SIGNOFF PASS, 28 passed, 6 not applicable
check-reserved-tracks  pass
signoff-top            pass    SIGNOFF PASS, 29 passed, 5 not applicable
supply-points-check    pass
flat-timing            FAIL    hold of ``clk_core`` -4.0 ps at TT and -5.4 ps
                               at FF, in both modes; every setup group and
                               ``clk_ring`` meet
slice-budgets          FAIL    1 of 104 per mode: ``east_out`` of slice 3
                               reaches the top's registers 41.7 ps before the
                               mean clock at FF, against -40; every reset meets
buses-top              pass
bus-table-check        FAIL    the table of the 9b8830f layout, as expected;
                               written again from this run, after which the
                               check passes on the same build
pins-check             pass    the pin order held
cell-mix               pass
own-checks             pass    scan shift, unknown outputs, Vt mix, latency
                               (11 cycles on every slice) and clock slew
handoff                pass
=====================  ======  ================================================

Excerpt of the top's report (the ``not applicable`` reasons are the
report's own)::

  PASS  electrical   13 of 13 items passed
  PASS  slack        42 of 42 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
  N/A   record       30 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ctt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and of the slice's::

  SIGNOFF PASS ctt_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off figures (setup in ``func``; shift setup at SS):

=====  ==========================  ========================  ===========
Level  Setup SS / TT / FF (ps)     Hold SS / TT / FF (ps)    Shift setup
=====  ==========================  ========================  ===========
Slice  +109.7 / +179.7 / +213.4    +24.3 / +12.8 / +7.5      +5,479.1
Top    +91.2 / +249.8 / +330.6     +18.6 / +10.9 / +5.5      +5,426.2
=====  ==========================  ========================  ===========

Hold in ``shift`` equals hold in ``func`` at every corner at both levels.
IR drop 0.66% (slice) and 1.41% (top); power 72.7 and 339.7 mW at TT;
port skew 13.2 and 8.9 ps. The worst clock-tree pin (``make clock-slew``
on sign-off's parasitics) is at 57.5, 48.0 and 45.8 ps at SS, TT and FF in
the slice and 52.2, 39.5 and 35.8 ps in the top, against 60.

Flat timing (``make flat-timing``): worst setup +103.7 ps on ``clk_core``
at SS; hold of ``clk_core`` +0.6 ps at SS, -4.0 ps at TT and -5.4 ps at
FF. The worst hold path at FF runs from the top's port ``scan_in[1]``
through two buffers to the scan input of ``u_ingress.rsp_data_q[102]``:
the input's budget counts from the mean clock arrival at the tracker's
registers, which in flat timing includes the slices' own registers and
reads earlier than the top's sign-off, which meets it by +5.5 ps. The
ECO repairs hold against the top's own reference, so it does not see the
miss. The slice-3 ``east_out`` miss of 1.7 ps is of the same kind.

Over slices 0 to 3 the top has 11,763.7, 13,922.7, 13,359.0 and
3,021.9 um of M6 wire (``make buses-top``); buffers per bus: network 623,
host 708, response 520, result 766, timeout 212. ``make cell-mix``
counts 19,554 placed cells in the slice, 57,707 in the top and 135,923 in
the tracker, well taps included; less the taps these are sign-off's
placed-cell figures, 16,714 and 51,707, and 118,563 in the tracker.
