..
   --------------------------------------------------------------------------
   layout_drc.rst
   Rule faults at the slice edges and on M3, the whole-die checks, and the
   clean run of the layouts laid out again
   --------------------------------------------------------------------------

=====================================================================
Genova-CTT: rule faults at the slice edges, and whole-die DRC
=====================================================================

Sign-off runs the flow's KLayout deck on a sample of a large die's 10 um
windows: 140 of the top's 696 in a run. The layouts of release 1.5 broke
rules in places that the sample of a normal run did not cover, and the
deck reports no M1 to M3 spacing marker that touches an edge of another
length class. This record gives the runs that found the faults, the
checks that now cover the whole die, and the clean run of the layouts
laid out again at commit b41fa3c.

1. Runs that show the faults
============================

The layouts of commit 39f4588 were built from a clean checkout on an
empty ``build/`` (``make final-top``, 8 layout threads).

``signoff run signoff/ctt_top.toml --only drc --seed 3`` (its own
``--out``) ran the deck on another draw of 140 windows and failed::

   FAIL  drc          3 of 5 items passed, 914 s
     fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (380.70, 12.33) in ctt_top, (380.70, 12.34) in ctt_top; stock blocks have none
     fail rule/V5.S.1-2-3: 1 of 'Min. spacing between V5 : 33nm' at (380.70, 12.34) in ctt_top; stock blocks have none

The shapes near that place, and near three V4 places in slices 0 to 2,
were read from the top's GDS. At (380.700, 12.34) um, 52 nm inside slice 3's south edge, a top M5
wire ended 9 nm below a slice M5 wire of another net, and the top's V5 at
the slice's edge stood 32 nm from the slice's V5 above it. At (79.596,
12.324), (178.092, 12.324) and (276.588, 12.324) um, in slices 0 to 2, the
top reached pin ``rst_ring_core_n`` by a V4 at the slice's edge, 24 nm from
the slice's own V4 on the same pin. None of the slice's shapes there stood
in its abstract: the abstract had no cut layers, and its M5 obstructions
stopped 0.144 um short of the south edge.

``scripts/short_edges.drc`` (section 3), run on the whole of each GDS in
the cells' hierarchy, found 555 markers of M3.S.2 in the slice and 2,637
in the top's GDS, the slice's counted once in its own cell, and none of
the other 17 rules. Every one was a gap of 23 nm between a 34 nm side of a
supply landing on M3 (90 by 34 nm, in the via stacks from the M2 rails to
the M5 straps) and a signal wire on the next M3 track. The flow's deck
reports no such gap: on the test layout of section 3 it reports none of 18
gaps that break these rules.

``scripts/drc_whole.py`` ran on two pieces of the same top GDS (22 by 15 and
20 by 15 um)
around those places, each as one strip. It reported
M5.S.2 at (380.700, 12.332) and (380.700, 12.340), V5.S.1-2-3 at (380.700,
12.336), V4.S.1-2-3 at (79.596, 12.324), and M3.S.2 at the landings, beside
markers of width and enclosure along the cut edges of the pieces, which
only a whole layout avoids.

2. The changes
==============

- The slice's abstract (``flow/ctt_slice/abstract_exact.py``) holds every
  shape of the slice's GDS on M1 to M6 that no other obstruction or pin
  covers, and every via that no metal obstruction shields by the cut
  spacing (34 nm), as obstructions of their own. Metal that touches a pin
  of its layer stays open. A via on pin metal is guarded by an obstruction
  on its other metal layer instead, since the router reads a cut
  obstruction on a pin as a short (16 such markers in a first route of
  the top). On the rebuilt slice it adds 5,657 rectangles and guards 606
  vias.
- During routing, both levels keep an obstruction 7 nm wider than each
  supply landing on M3, so that the router's 18 nm is 25 nm from the
  landing; the final stage takes them out. The slice keeps its own V5
  0.064 um clear of its south edge, where the top's lowest reserved M6
  track runs over the south pins.

3. Checks over the whole die
============================

``scripts/short_edges.drc`` measures M1 to M3 spacing by the lengths of
the facing edges, after table 3.12.1 of the kit's design rule manual: 18 nm
between edges over 36 nm, 25 nm from an edge of 36 nm or less to a longer
one, 27 nm between edges of 24 to 36 nm, 31 nm where one edge is under
24 nm and the other 36 nm or less, and 20 nm corner to corner. On the test
layout of ``tests/cases/short_edges/make_cases.py`` it reports each gap a
nanometre short of its rule on M1, M2 and M3 and none of the gaps at their
rule; the flow's deck reports none of the 18.

``scripts/drc_whole.py`` cuts a die into vertical strips that overlap by
2 um, runs the flow's deck from its M2 section up and the project's deck
on every strip, and counts a marker only in the strip whose core holds its
centre. The deck's sections from the wells to M1, and its rules of V1's
enclosure by M1, are not run here: sign-off's windows are all that check
them. The rules in ``scripts/drc_whole_waived.txt`` are counted and not
judged, each for the reason given there. The flow's own example block
(gcd, built by the stock flow on this machine) breaks V1.S.4, V2.M3.AUX.2,
V4.M5.AUX.2 and V5.M6.AUX.2 of the deck from M2 up, and M1.S.2, M1.S.4,
M1.S.5, M1.S.6 and M3.S.2 of the project's deck.

``make drc-whole-bad`` runs the check on the test layout with an M5 end gap
of 30 nm and two V4 cuts 24 nm apart added: it fails with every expected
marker. ``make abstract-check-bad`` runs the abstract check on the banded
abstract, the kind the top read up to release 1.5, which leaves out
5,657 shapes and fails.

4. Clean run
============

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit
b41fa3c, with an empty ``build/`` under ``/var/cache``, the lock beside the
clone and 8 layout threads, in 4,307 s. The sign-off verdicts were::

   SIGNOFF PASS ctt_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ctt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Twelve of the 14 steps passed. ``budget-table-check-bad`` and
``bus-table-check`` failed: the datasheet's budget table (48 rows) and the
bus plan's routed table were those of the 0ce402d layouts. ``make
budget-table`` and ``make bus-table`` wrote them again from the same
build, and both checks then passed on it; those tables are committed with
this record. The final DEF of each level equals that of the working build
laid out from the same sources with the same threads.

``make drc-whole`` (step ``own-checks``) judged no marker on either
layout: the slice in 93 s and the top in 862 s, on 12 cores. The markers
of the rules that it counts and does not judge are given in the following
table.

=====================  ==========  ==========
Rule                   Slice       Top
=====================  ==========  ==========
M4.S.3                 14          113
M4.S.4                 4           47
M4.S.5                 1,110       8,528
M5.S.5                 234         1,906
M6.S.3                             10
M6.S.4                             6
V1.S.4                 2           26
V2.M3.AUX.2            2,728       27,929
V4.M5.AUX.2            14,344      98,202
V5.M6.AUX.2            14,461      79,484
V6.M7.AUX.2                        31,864
V7.M8.AUX.2                        766,639
=====================  ==========  ==========

The project's deck found no gap at a short edge on either layout, where
the layouts of 39f4588 had 555 and 2,637. ``make abstract-check`` passed:
the abstract leaves out no shape of the slice's GDS, and 119 pieces of pin
metal stay open. Sign-off's own drc ran on 36 of the slice's 81 windows
and 140 of the top's 696, and passed.

The main figures are given in the following table, with those of the
clean run of 0ce402d (``runs/release_1_5.rst`` section 5).

==========================================  ======================  ======================
Figure                                      0ce402d                 b41fa3c
==========================================  ======================  ======================
setup at SS, slice / top / flat             +133.1 / +133.7 /       +132.7 / +104.0 /
                                            +122.4 ps               +97.1 ps
hold at FF, slice / top / flat              +7.0 / +3.3 / +4.1 ps   +6.8 / +3.8 / +3.8 ps
flat hold at FF, ``clk_ring``               +3.3 ps                 +9.8 ps
worst tree pin at SS, slice / top           49.2 / 52.6 ps          49.2 / 50.5 ps
port-register skew, slice / top             12.6 / 8.7 ps           12.7 / 13.0 ps
hold-repair cells of the tracker            3,818                   3,795
power, slice / top                          72.6 / 339.4 mW         72.6 / 339.2 mW
IR drop, slice / top                        0.66 / 1.40%            0.66 / 1.40%
slice budgets held                          104 of 104              104 of 104
gcell edges over after global-route repair  15 by 20 tracks         12 by 19 tracks
==========================================  ======================  ======================

The top's setup fell by 30 ps: its worst path now runs in the timer wheel,
from ``scan_group[11]`` to ``in_flight[11]`` (+104.0 ps at SS), and flat
timing's worst ``clk_core`` path at SS has +97.1 ps. The wheel's paths
were not compared with those of 0ce402d one by one, so what moved them is
not known. The closest slice budgets are ``east_out`` of slice 0, 552.7 ps against 600 at
SS, and ``east_out`` of slice 3, -34.1 ps against -40 at FF. The top's
final stage routed 13 nets again near the slice edges (``final:`` lines of
its log), with no router marker after.
