..
   --------------------------------------------------------------------------
   top_layout_2.rst
   Run record of the second top layout
   --------------------------------------------------------------------------

=================================
Genova-CTT: second top layout
=================================

1. Starting point
=================

The first routed top (``top_layout.rst``) failed sign-off on IR drop
(11.6%), on 26 slow scan inputs and four unbuffered outputs, and on 20
router markers, 16 of them at the slices' west-edge pins. Its tree pins
reached 100.5 ps of slew at the slow corner against the constraints' 85 ps.
The grid was rebuilt first (``top_grid.rst``). Each run below went from
the floorplan or the named stage through ``make route-top``, ``eco-top``
and ``final-top`` on 8 threads, with the slice's views named by ``-o``.

2. Routing at the slice edges
=============================

The slice's abstract covered 308 of its 365 pin shapes with merged
obstructions. The runs that mended it are given in the following table.

===  ==========================================  ========  =============================
Run  Change                                      Markers   Where
===  ==========================================  ========  =============================
A    windows round each pin in the abstract;     1,602     1,300 at the slices' west
     memory halo 2.16 um, channel capped at 50%            edges (M4, M5, M6, V5),
                                                           300 in the east field
B    M5 keep-out to the slices' west and east    1,659     M4 spacing and M3 shorts at
     edges; halo 1.08 um, channel at 60%                   the west edges
C    M1 to M3 and M5 keep-outs to those edges    1,944     M4: wires entering between
                                                           the windows
D    obstructions stop in a band 0.124 um from   2         between the abutting wheel
     each pin edge, in place of the windows                banks, not counted by
                                                           sign-off
===  ==========================================  ========  =============================

The windows let the router reach the pins from the layers above and
below and between the windows. Inside the slice's core margin only the
pins and their own nets' wires lie, so a band along each pin edge, on the
pin layer alone, is safe, and the top's keep-outs on the other layers now
run to the west and east edges. The slice signs off again on the new
abstract (SIGNOFF PASS, 28 checks).

The larger halo and the 50% cap of run A moved logic into the east field,
where global routing then reached 139% (up to 9,310 gcell edges over the
adjusted capacity); both went back to 1.08 um and 60%.

3. Clock tree and ECO
=====================

The tree's long trunk and raised memory clocks were the slow pins of the
first layout (175 to 235 um of wire behind one BUFx12f). The tree builder
now keeps cells within 60 um of each other and repairs long clock nets
after the memory clocks are raised. The top's registers then sit at a
mean of 416 ps (slow corner), within 5 ps of the slices' own registers.

The ECO runs are given in the following table (fast-corner hold and
slow-corner setup on extracted wires, after the ECO's route).

=====  ===============================================  =======  ========  =======
Run    Change                                           Setup    Hold      Markers
=====  ===============================================  =======  ========  =======
E1     tree drivers of 53 slow clock nets made          -        -         8,600
       BUFx16f; 8 ps hold margin (3,800 hold buffers)                      (stopped)
E2     the same with a 5 ps hold margin (2,132)         15.4     -17.8     2
E3     no tree changes in the ECO                       22.3     7.6       2
E4     a second round on the ECO's own route            22.3     7.6       2
=====  ===============================================  =======  ========  =======

Stronger tree drivers loaded the nets above them, so that gated branches
of the west strip moved by up to 65 ps, and the scan paths between their
registers missed hold by 17.8 ps. The tree's own pins are therefore left
to the clock stage. On extracted wires of E3 the worst clock-path slew is
76.8 ps at the slow corner, at the reorder buffer's clock gates, and no
pin passes 50 ps at the typical corner.

Sign-off of E3 read two slow pins (222 ps) on a 27-load net of the wheel
field that the ECO's own route had detoured. E4 repairs the pins over
180 ps on the extracted wires of that route: 12 pins on 9 nets, each set
split off by a BUFx12f beside its driver, and routed once more.

4. Sign-off
===========

The layout of E4 with the loop of three rounds (commit f3037a1: 12, then
5, then no pins over 180 ps) went through the whole sign-off run
(``signoff_top.rst``), which ended ``SIGNOFF PASS ctt_top: 29 passed``.
The figures of the three sign-off runs of this record are given in the
following table.

=====================  ==============  ===============  ================
Figure                 First layout    E3               E4, 3 rounds
=====================  ==============  ===============  ================
Setup, func SS         91.1 ps         2.8 ps           73.4 ps
Hold, func FF          11.4 ps         7.2 ps           7.2 ps
Router markers         20              48               0
DRC (judged classes)   not run         2 (M6.S.2)       0
Slow pins (SS)         26, 431 ps      2, 222 ps        0, 168 ps worst
IR drop VDD, VSS       11.6, 11.7 %    1.17, 1.39 %     1.17, 1.40 %
Power                  338.9 mW        338.7 mW         339.1 mW
Port skew              20.8 ps         -                19.7 ps
Clock-pin slew (TT)    37.6 ps         -                38.8 ps
=====================  ==============  ===============  ================

The setup miss of E3 was the input ``cpl_ready`` into the egress, whose
registers sat early on the new tree; E4's ECO repaired it to 73.4 ps.
The drc check ran on 140 of the die's 696 windows each time.

Flat timing of both levels (``make flat-timing``) on the sign-off
netlists and parasitics gave the worst slack of each group in the
following table (ps).

=====  ======  ==========  ==========  ==========  =========  =========
Mode   Corner  Setup core  Setup ring  Path delay  Hold core  Hold ring
=====  ======  ==========  ==========  ==========  =========  =========
func   SS      94.9        2,019.0     496.1       24.2       24.5
func   TT      243.0       2,124.0     687.9       13.2       15.4
func   FF      323.2       2,182.8     795.6       7.2        9.5
shift  SS      5,529.6     5,619.3     9,295.7     27.2       34.8
shift  TT      5,660.9     5,723.2     9,484.2     17.5       19.9
shift  FF      5,730.0     5,783.2     9,591.1     10.3       11.6
=====  ======  ==========  ==========  ==========  =========  =========

The slack through each top-level bus is in ``doc/bus_plan.rst``.

5. Open points
==============

- The two wheel banks of each column abut, and the router reports two
  spacing markers between their M4 pins across the join. Sign-off's
  routing check does not count them, and the memories have no layout in
  the GDS.
- Setup at the slow corner rests on the input budget of ``cpl_ready``
  (73.4 ps), and hold at the fast corner on scan paths of the ingress
  FIFOs (7.2 ps).
- The register files and wheel memories have typical-only timing and
  power views, so every slack, power and IR figure is an estimate.
