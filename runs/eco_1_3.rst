..
   --------------------------------------------------------------------------
   eco_1_3.rst
   Metal-only ECO of release 1.3
   --------------------------------------------------------------------------

=====================================================================
Genova-CTT: per-half clear of DUPLICATES as a metal-only ECO
=====================================================================

Release 1.3 lets a ring write to ``DUPLICATES`` clear either count alone
(datasheet section 6.4): bits [15:0] when write-data bit 0 is set, bits
[31:16] when bit 16 is set, and both when neither is. The RTL change is
three lines of ``rtl/ctt_slice_regs.sv``. It needs no new state, because
the ring node holds the write data from its request until the
acknowledge, so the core reads bits 0 and 16 in the same cycle as the
write strobe. The layouts change by wires and vias alone: the new gates
are spare cells of the 1.2 slice, and the top keeps its 1.2 layout and
reads the rewired slice's views.

Every figure below comes from the clean run of commit 296ec72 (section 6),
which laid out the same DEFs as the working builds on which the stage was
developed. A second clean run, of 2193b29 on a replaced machine, gave the
same sign-off figures, and the release runs used its layouts (section 8).

1. The logic
============

The 1.2 patch left one net for the clear of both counts, ``eco_net_50``
(core reset or a write to ``DUPLICATES``, from ``eco_31``), and its
inverse ``eco_net_51``, which the next-state gates of all 32 count
registers read. Each of the 33 pins on these two nets reaches the
registers of one count only, so the change splits both nets by count.

With ``r`` the core reset inverted (``eco_net_4``), ``c`` the old clear
and ``k`` its inverse, the clear of bits [15:0] must be
``r | (write & (bit0 | !bit16))``, which equals
``!(k | (!r & (bit0 ^ bit16) & bit16))``. The term
``!r & (bit0 ^ bit16)`` is common to both halves, so the two clears take
one XOR2, one NOR2 and two AOI22 gates. The XOR2 reads the inverted bit 0
(the register's QN) and bit 16, which gives the XNOR that the NOR2 needs.
Each half's AOI22 then drives a pair of cells in the cluster only: a buffer
and an inverter for bits [15:0], and two inverters in a row for bits
[31:16], since a first layout with the AOI22 driving the seven clear pins
read 280 ps of slew at them against the 200 ps limit. All 16 states of
reset, write and the two bits were enumerated against the RTL's equations
before the list was written.

2. The change list
==================

``scripts/metal_change.py write`` reads the 1.2 patched slice's netlist
and DEF, starts from the old clear, its inverse and the inverted reset
(named in ``mk/eco.mk`` with their reason), finds the data bits by the
registers ``u_ring_node.data[0]`` and ``data[16]``, sorts the loads by the
count they reach, and takes the cluster nearest to the logic with enough
free spares. It wrote ``eco/duplicates_halves.txt``, with 24 ``connect``
lines (a spare's pin off its tie net, or its output onto a new net) and 33
``move`` lines (a load pin from the old net to its half's). Its check mode
refuses a spare that is not free, a pin not on the net the list names, a
used spare with an input left on its tie net, and a new net with two
drivers; a list with one pin on the wrong net must fail it
(``make metal-change-bad``). ``make metal-change-check`` writes the list
again and fails where it differs from the committed one.

The spares used are eight of cluster 1, whose centre lies 16 um from the
centre of the logic they join. The following table gives each with its
place and the farthest cell on the nets it connects.

==============  ==========  ================  =========================  =======
Spare           Kind        Place (um)        Farthest cell joined       um
==============  ==========  ================  =========================  =======
``spare_1_9``   XOR2xp5     (22.356, 36.990)  ``_7217_`` (bit 16)          36.5
``spare_1_4``   NOR2xp33    (22.302, 37.530)  ``eco_31`` (old clear)       22.4
``spare_1_5``   AOI22xp5    (22.032, 36.990)  ``_7217_``                   36.1
``spare_1_6``   AOI22xp5    (23.004, 37.530)  ``u_ring_node._390_``        31.2
``spare_1_10``  BUFx2       (22.734, 37.530)  ``eco_49`` (a clear load)    30.0
``spare_1_0``   INVx2       (22.086, 37.800)  ``eco_65``                   21.1
``spare_1_1``   INVx2       (22.302, 35.640)  ``eco_147``                  21.9
``spare_1_2``   INVx2       (22.518, 37.530)  ``eco_136``                  33.9
==============  ==========  ================  =========================  =======

136 spare cells of the slice stay free, among them cluster 1's NAND2xp5,
its two OAI22xp5 and its DFFHQNx1, and all 540 of the top. The tie cells
stay, and cluster 1's tie net keeps the free spares' inputs.

3. The slice's metal-only stage
===============================

``flow/ctt_slice/metal.tcl`` starts from the 1.2 patch database, which
``make compare-1.2`` holds to the checksums of the 1.2 clean run. It sets
the cut resistances of sign-off's extraction, applies the list, takes the
wires off the seven nets whose pins changed (the old clear and its
inverse, the inverted reset, the two data bits and bit 0's QN, and cluster
1's tie net), and routes them with the eight new nets. No cell is placed,
so the fill stays. The stage fails if any cell changes master, place or
orientation, and reads the router's markers from its report, which must
exist. It ran in 2 to 4 s.

The router ended with no markers. Sign-off counts 18 rerouted nets: the
15 above and three neighbours that the router moved (``_0095_``,
``eco_net_122``, ``net236``). The new wires use M1 to M6; the slice's
wire grew by 223 um, to 110,138 um. M7 to M9, which carry only the supply
grid, are unchanged, and ``make check-reserved-tracks`` passes on the
rewired abstract.

The flow's figures before and after the stage are given in the following
table, on extracted wires with the cut resistances.

=====================================  ==========  ==========
Figure                                 1.2 patch   1.3 metal
=====================================  ==========  ==========
Setup WNS at SS                         93.3 ps     93.3 ps
Hold WNS at FF                           8.1 ps      8.1 ps
Worst setup through the clears         510.0 ps    497.4 ps
Worst hold through the clears           41.4 ps     44.6 ps
Worst clock-tree pin slew at SS         40.9 ps     41.0 ps
Clock-tree cells and sinks             unchanged
Slew or capacitance violations         0           0
=====================================  ==========  ==========

The worst setup path through the change starts at the ring node's command
register and crosses into the core under the crossing bound of 1,205 ps.
The worst hold path starts at ``rst_core_n``, whose path now runs through
the cluster. No hold or slew repair was needed, so no spare buffer went to
repair. The flow's worst setup (93.3 ps) stays 29.6 ps under sign-off's on
the same layout; ``runs/timing_correlation.rst`` traces that gap, and
``make timing-match-slice`` reads 120.2 ps on the rewired slice with
sign-off's timer settings (section 5).

4. The top
==========

``flow/ctt_top/metal.tcl`` reads the 1.2 top's DEF with the rewired
slice's abstract and refuses a change of the slice's M5 or M6 shapes at
its edges, which the top's wires were routed against (66 shapes, as in
1.2). No top wire lies on M1 to M5 inside a slice. The stage writes the
DEF again, and it equals the 1.2 top's byte for byte (sha256 049b446b).
The top's merged GDS takes the rewired slice.

Sign-off's frozen check refuses that start: "frozen.start is the final
layout itself". It stands in ``signoff/pending`` as a 'tool:' row, and
``make compare-1.3-top`` holds the 1.3 top's DEF to the 1.2 top's
checksum in ``runs/stage_checksums_1_2.txt``, which keeps its cells,
places, wires, pins, pin order and outline. Its bad case is the same
comparison on the slice, which fails as it must. Because the row is open,
the top's sign-off ends OPEN, not PASS, and its release run cannot pass.

5. Findings of the review of 1.2
================================

Each finding is answered as the following table gives.

======  ===============================================================  ======================================
Item    Answer                                                           Where
======  ===============================================================  ======================================
F1      ``rtl/``, ``tb/``, ``model/`` and the generator hold 1.3; the    ``releases/README.rst``,
        1.1 and 1.2 versions of the slice files that later releases      ``make compare-1.1``,
        changed are frozen under ``releases/``, and the eco patches are  ``make compare-1.2``
        gone. The rebuilt 1.1 stages and 1.2 patch stages equal their
        releases' checksums.
F2      Datasheet section 9 says what the spare DFFHQNx1 costs a late    datasheet section 9, README
        change (no scan input) and how a spare AOI22 and inverter put
        it on a chain; the README lists it as a weakness for the next
        release that changes base layers.
F3      The 29.6 ps lie in how the flow's timer takes an output          ``runs/timing_correlation.rst``,
        budget's reference register (early for setup, with               ``make timing-match-slice``
        reconvergence credit) against sign-off's (late), 25.9 ps, and
        in extraction, 2.2 ps. With sign-off's settings the flow reads
        120.2 ps on the rewired slice against sign-off's 122.9 ps.
F4      ``make spare-reach`` measures both levels: the slice's farthest  ``runs/spare_reach.rst``
        logic cell lies 43.8 um from a cluster, the top's 208.8 um,
        in the channels between the slices, where no cluster stands.
F5      The patch stage reads its router markers from the reports of     ``flow/ctt_slice/patch.tcl``
        its three rounds and fails if one is missing; the rebuilt
        stage's DEF equals 1.2's.
======  ===============================================================  ======================================

6. Sign-off, the clean run and repeatability
============================================

The clean run is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of
296ec72, with an empty build folder under ``/var/cache``, a copy of the
lock beside the clone (so the lock check applies) and 8 layout threads. All
19 steps passed in 28 minutes, as given in the following table from
``build/signoff_steps.txt``. A first clean run of 7491413 stopped at its
first step because the slice's sign-off did not wait for the synthesis of
the 1.3 RTL that its equivalence reads; 296ec72 adds that dependence and
changes nothing else.

======================  ======  ========
Step                    Result  Time (s)
======================  ======  ========
signoff-slice           pass       457
check-reserved-tracks   pass         1
signoff-top             pass      1131
compare-1.1             pass         1
compare-1.2             pass         1
compare-1.3-top-bad     pass         0
supply-points-check     pass         0
frozen-except-bad       pass         1
metal-change-bad        pass         1
flat-timing             pass        25
slice-budgets           pass         0
budget-table-check-bad  pass         1
buses-top               pass         2
bus-table-check         pass         0
pins-check              pass         1
cell-mix-bad            pass         8
spare-reach-bad         pass         2
own-checks              pass        24
handoff                 pass        25
======================  ======  ========

Sign-off's verdicts were:

.. code-block:: text

   SIGNOFF PASS ctt_slice_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN ctt_top_metal (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record

The slice's frozen check read 0 cells added, removed, resized or moved and
18 nets rerouted, and its equivalence check proved the rewired layout equal
to the netlist of the 1.3 RTL (``files.synth``); ``make equiv-slice-metal``
proves the same in CI. The figures of the two releases are compared in the
following table.

=====================================  ========================  ========================
Figure                                 1.2 (aaf9394)             1.3 (296ec72)
=====================================  ========================  ========================
Setup at SS, slice / top / flat        +122.9 / +214.3 / +123.5  +122.9 / +214.3 / +123.5
Hold at FF, slice / top / flat         +6.8 / +4.2 / +4.2 ps     +6.8 / +4.2 / +3.9 ps
Hold at FF, ``clk_ring`` flat          +5.1 ps                   +5.1 ps
Clock-tree pin, slice, SS / TT / FF    57.7 / 43.1 / 41.9 ps     57.8 / 43.1 / 41.9 ps
Clock-tree pin, top, SS / TT / FF      55.4 / 39.6 / 35.5 ps     55.4 / 39.6 / 35.5 ps
Port-register skew, slice / top        12.6 / 7.9 ps             12.6 / 7.9 ps
Slice budgets                          104 of 104                104 of 104
Closest budget                         ``east_out`` of slice 3,  the same
                                       -19.8 ps against -40
Latency, event rate                    11, 2,000 per 1,000       11 on every slice, 2,000
Hold-repair cells of the tracker       3,826                     3,826
Power at TT, slice / top               72.4 / 337.2 mW           72.4 / 337.3 mW
IR drop, slice / top                   0.66% / 1.38%             0.66% / 1.38%
Hand-off read-back, worst setup        28.7 ps                   28.7 ps
=====================================  ========================  ========================

The flat hold of ``clk_core`` at FF fell by 0.3 ps and the slice's worst
tree pin rose by 0.1 ps; the rewired nets pass beside both. The budget
table's ``core_scan_out`` figures moved by up to 45 ps, with the slices'
own arrivals unchanged. The cause was traced on the clean run of 2193b29
(section 8), with ``make flat-reference`` (``scripts/flat_reference.tcl``)
and the scan-out paths of flat timing at SS on the parasitics of sign-off's
parasitics step for both releases:

- The slices' ``scan_out[2:0]`` end on the top's own ``scan_out`` ports,
  whose output delays count from a reference register: the register whose
  clock arrival lies nearest the mean arrival of all 27,097 registers
  (sign-off's ``at_mean_arrival``). The five nearest lie within 0.004 ps
  of the mean.
- The rewired wires change the extracted capacitance of 781 nets of the
  slice, their neighbours included, and 13 of them are clock nets (by up to
  0.07 fF). The mean arrival moves by 0.0012 ps, from 382.648396 to
  382.649631 ps, and the nearest register moves from
  ``u_slice3/u_free_list.g_entry[118].entry_value[7]`` to
  ``u_slice0/u_free_list.head[5]``.
- The common-path credit of a path from slice 0's last chain register to
  the top's ``scan_out[4]`` then grows from 5.9 ps (only the top's tree is
  shared) to 48.1 ps (slice 0's tree too), and its slack from 243.7 to
  288.9 ps; from slice 3 it falls from 349.6 to 322.4 ps. The budget
  table's figures follow.

The budget figures of slice ports that end on top ports thus carry the
credit of whichever register the constraints pick, which a change of
femtoseconds anywhere in the tree can move to another slice. The figures
of ports that end on registers do not move. Sign-off's own slack of the top
is not on these paths (+214.3 ps, against at least +243.7 ps on them in
either release).

A second clone, of 7491413, whose layout inputs equal 296ec72's, was built
on 4 layout threads from an empty folder in 12 minutes, beside the clean
run. Its DEFs equal the clean run's at all 16 stages, the two metal stages
among them (``scripts/stage_checksums.py compare``). The clean run's 1.1
stages equal release 1.1's and its 1.2 patch stages equal 1.2's
(``make compare-1.1``, ``make compare-1.2``), and its 1.3 top equals the
1.2 top (``make compare-1.3-top``).

7. Not done and weaknesses
==========================

- The top's frozen check cannot run on an unchanged DEF; it stands open as
  a 'tool:' row, so the top is not signed off with ``SIGNOFF PASS`` and its
  release run fails on that check alone (sections 4 and 8).
- Miss: the equivalence check's own bad case on the rewired netlist (one
  clear load moved to the other count, ``make equiv-slice-metal-fault``)
  ends with no answer after about six minutes rather than with a
  counterexample, so the target fails and runs outside CI. The metal
  stage's equivalence is thus not seen to fail on a bad netlist of this
  change. The same equivalence script is seen to fail in CI only on the
  synthesized netlist with one gate changed (``make equiv-slice-fault``).
- Only cluster 1 was considered for the change beyond the nearest-cluster
  rule, and the change was closed without repair, so no spare buffer was
  tried for hold or slew.
- The flow's extraction still reads 1.7 pF more wire capacitance on the
  slice than sign-off's (``runs/timing_correlation.rst``).

8. Rebuild on a replaced machine and the release runs
=====================================================

The machine that made the clean run of 296ec72 was replaced before the
release runs had ended, and its build folders went with it. The whole
release was then rebuilt once more, from committed files alone: ``make
signoff SIGNOFF_ARGS=--record`` on a fresh clone of 2193b29 (whose layout
inputs are 296ec72's; the commits between change records, documents and
the README), with an empty build folder under ``/var/cache``, the lock
beside the clone and 8 layout threads. CI ran beside it on another clone,
so its 1,945 s are longer than the 1,681 s of section 6.

- All 19 steps passed, and sign-off's verdicts were those of section 6:
  ``SIGNOFF PASS ctt_slice_metal: 29 passed`` and ``SIGNOFF OPEN
  ctt_top_metal (not signed off): 29 passed; open: frozen``.
- ``--record`` left ``runs/signoff.csv`` unchanged: every recorded figure
  equals the first clean run's, to the digit. The figures of sections 3
  to 6 and of the README stand for both runs.
- ``make compare-1.1`` and ``make compare-1.2`` passed, so the 1.1 and
  1.2 stages built on this machine equal the releases' checksums. The
  metal stages' checksums of this run are now committed in
  ``runs/stage_checksums_1_3.txt``; ``make compare-1.3`` holds a later
  build to them (``scripts/stage_checksums.py compare`` failed on a copy
  of the list with one digit of the slice's checksum changed).
- The top's frozen check was tried again with sign-off 1.6d and stopped
  as before with "frozen.start is the final layout itself". The row stays
  in ``signoff/pending``.

``signoff run --release`` then ran on the same layouts, one level after the
other, each with its own ``--out`` and with the records of the release:

.. code-block:: text

   slice:  PASS lock 1 of 1; PASS record 31 of 31
           SIGNOFF PASS ctt_slice_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   top:    ERROR frozen 0 of 1 items passed
             error run: frozen.start is the final layout itself [open: tool: ...]
           PASS lock 1 of 1; PASS levels 1 of 1; PASS record 32 of 32
           SIGNOFF FAIL ctt_top_metal (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults

The slice's release run passed in 456 s. The top's took 1,722 s and fails
on the frozen check alone: a release run takes no pending row, and that
check cannot run on a DEF equal to its start. Every other check of the top
passed, the record check among them.

The equivalence check's bad case of the metal stage (``make
equiv-slice-metal-fault``) was run again on this build: it ended in 354 s
with no answer (exit 2, "no relation between the registers was found"),
not with a counterexample. The target used to accept that end as the
faulty netlist's failure; it now fails on it, as a check that can't decide
must, and stands as a listed miss (section 7). Two further tries by hand,
on the same build and job with the two resets named (``rst_core_n`` and
``rst_ring_n`` at 0 for two cycles), as the check's message proposes: the
rewired netlist was proved equal in 6 s, but a second fault, the spare
XOR2 of the change swapped for an XNOR2, again ended with no answer, after
2,226 s, when the search for a relation between the registers had used up
its share of the budget. The moved pin under the same job was stopped
after 15 minutes without an answer. Neither try changed the targets.
