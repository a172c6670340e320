..
   --------------------------------------------------------------------------
   clock_slew.rst
   Run record of the clock trees at the slow corner
   --------------------------------------------------------------------------

====================================
Genova-CTT: clock trees at 60 ps
====================================

1. Limit
========

The constraints held clock paths to 85 ps at the slow corner and 60 ps at
the others, and both trees were built to 85 ps. They now hold 60 ps, the
kit's clock-pin figure, on every clock path at every corner and mode
(``constraints/ctt_margins.sdc``). ``make clock-slew`` on the layouts of
f3037a1 with the new limit fails, as the following lines of its summaries
show.

::

   func   SS      5140     60    66.9    89  u_free_list.g_entry[104].u_clock_gate.u_icg/CLK (tree, ICGx1_ASAP7_75t_L)
   FAIL clock-slew ctt_slice: 178 clock pins over the limit
   func   SS     17927     60    73.8    26  u_timer_wheel.g_slice[2].u_abort_queue.clockgate$_11/CLK (tree, ICGx1_ASAP7_75t_L)
   FAIL clock-slew ctt_top: 52 clock pins over the limit

2. Slice
========

The slice's tree builder takes its slew aim from the constraints, so with
the new limit it builds to 60 ps with no other change. The slice was
rebuilt twice: on the netlist of the morning's build and on that of a
fresh clone of the current commit (11,295 cells, where the earlier netlist
had 11,263). Both signed off (SIGNOFF PASS, 29 and 28 checks; the second
with ``--record``). The worst clock-path slews on sign-off's parasitics
are given in the following table.

==============================  ==============  ==============  ==============
Slice                           f3037a1         morning build   fresh clone
==============================  ==============  ==============  ==============
Worst clock-path slew, SS       66.9 ps         56.5 ps         65.0 ps
Worst clock-path slew, TT       53.4 ps         45.8 ps         52.0 ps
Worst clock-path slew, FF       49.8 ps         41.8 ps         47.2 ps
Pins over 60 ps at SS           89              0               4
Sign-off setup WNS, SS          152.5 ps        (flow 130.0)    107.4 ps
Sign-off hold WNS, FF           8.0 ps          (flow 8.3)      8.6 ps
==============================  ==============  ==============  ==============

On the fresh clone's layout the four pins over the limit are the inputs of
the memories' clock buffers (``macro_clock_20_buffer`` to
``macro_clock_23_buffer``, 64.9 to 65.0 ps), which hang on the net above a
leaf of the register tree. ``make clock-slew-slice`` fails there.

All four hang on one feed net, whose BUFx12f driver stands 38 um north of
them among 16 clock gates and two leaf buffers: the wire of that branch
slows the edge at its far end. Two changes followed, each tried on a copy
of the fresh clone's slice (same netlist, 8 threads):

* the buffer halfway from the memory's pin to the feed's driver, beside
  the pin no more (``attach_macro_clocks`` with a share of 0.5): the
  buffers' inputs met the limit, but their outputs then drove the memory
  pins through the other half of the wire, and the pins reached 77.7 ps
  (12 pins over at SS on the flow's extraction). Not kept.
* a repeater for each feed whose memory buffers lie over 20 um from its
  driver, halfway between the driver and the buffers
  (``repeat_far_macro_clocks``, a BUFx12f, 5 feeds), the buffers staying
  beside the pins: the memory pins met the limit, and the worst pin was a
  leaf buffer's input of the register tree, 60.5 ps. With the tree aimed
  at 50 ps (``SLICE_CTS_ARGS``) the worst pin came to 54.4 ps on the
  flow's extraction.

The slice of the second change, with the 50 ps aim, signs off (``signoff
run``, 29 checks, setup +118.0 ps at SS, hold +6.1 ps at FF), and ``make
clock-slew-slice`` on sign-off's parasitics passes:

==============================  ==============  ==============
Slice                           fresh clone     repeaters, 50 ps aim
==============================  ==============  ==============
Worst clock-path slew, SS       65.0 ps         54.1 ps
Worst clock-path slew, TT       52.0 ps         40.1 ps
Worst clock-path slew, FF       47.2 ps         36.0 ps
Pins over 60 ps at SS           4               0
Insertion delay, mean, SS       207.6 ps        204.0 ps
==============================  ==============  ==============

The clean-checkout run of ``make signoff`` gives the figures of record
(``runs/signoff.csv``).

The slice placed for the 850 ps bus-input budget (commit 5282b2d) got a
tree at 50 ps whose long upper nets reached 66.3 ps at SS on sign-off's
parasitics. The tree now aims at 35 ps (``runs/slice_budgets.rst``,
section 4.3). On the clean run of 9b8830f, ``make clock-slew-slice`` on
sign-off's parasitics gives 57.5 ps at SS, 48.0 ps at TT and 45.8 ps at
FF, no pin over 60 ps.

3. Top
======

The top's worst pins were clock-gate inputs and register clock pins in the
reorder field east of the wheel banks, where the leaf nets, which route on
the signal layers, detour round the crowded field. The tree now keeps a
sink cluster within 30 um (a gated branch of five registers over 56 um had
come 164 ps late at the fast corner) and aims at 40 ps instead of 50 ps.
The ECO buffers a register clock pin over 55 ps at the slow corner, where
it buffered them over 70 ps.

=================================  ==========  ============  ============
Top, flow figures                  f3037a1     aim 50 ps     aim 40 ps
=================================  ==========  ============  ============
Worst register clock pin, routed   (sign-off)  68.8 ps       not reached
Register clock pins over 55 ps     (sign-off)  33            0 (global
                                                             route)
Worst tree pin, global route       (sign-off)  (not read)    75.4 ps at a
                                                             clock gate
=================================  ==========  ============  ============

On the fresh clone's route the flow's extraction gave 6 tree pins over
60 ps at the slow corner, 65.9 to 67.5 ps: the inputs of four memory clock
buffers and of one tree buffer, and the output of a BUFx4f tree buffer.
The ECO now makes a tree buffer BUFx12f where a pin of its net is over
60 ps on the flow's extraction (``upsize_slow_clock_drivers``, one buffer
on that layout), besides buffering register clock pins over 55 ps (none
there). ``make clock-slew-top`` on sign-off's parasitics of the final
layout passes:

==============================  ==============  ==============
Top                             f3037a1         fresh clone
==============================  ==============  ==============
Worst clock-path slew, SS       73.8 ps         54.8 ps
Worst clock-path slew, TT       56.2 ps         42.2 ps
Worst clock-path slew, FF       (not read)      37.1 ps
Pins over 60 ps at SS           26              0
Port-register skew, SS          19.7 ps         9.9 ps
Sign-off hold WNS, FF           7.2 ps          1.6 ps
==============================  ==============  ==============

The worst pin is the clock input of a clock gate of the ingress host
queues in the west strip. Both trees meet 60 ps at every corner on
sign-off's parasitics (``runs/own_checks.rst``, the clean-checkout run of
``make own-checks``).
