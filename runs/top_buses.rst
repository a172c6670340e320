..
   --------------------------------------------------------------------------
   top_buses.rst
   Run record of the top buses over the slices
   --------------------------------------------------------------------------

=======================================
Genova-CTT: top buses over the slices
=======================================

1. Starting point
=================

The top that signed off on f3037a1 put no wire on the reserved M6 tracks
over the slices. Every bus ran in the margins and channels, with 817
buffers on the network bus and 655 on the host bus (``doc/bus_plan.rst``
as it stood then). The runs below went from the top's floorplan through
global routing, and the chosen ones through detailed routing, on 8
threads; the trials of this record that stopped at global routing used
copies of the stage databases in build folders of their own.

2. Cause
========

The slice abstract leaves every third M6 track open: between two open
tracks a strip of 0.096 um covers the slice's own two tracks, and leaves
0.032 um of space either side of a wire on the open track, which is the
layer's minimum spacing. The kit's spacing table for M6 asks 0.072 um next
to metal wider than 0.033 um, so a 0.096 um strip reads as wide metal and
the open track between two strips is closed. Both routers read it so. In a
test die with one slice between two M6 pins (``flow/ctt_slice/track_check.tcl``):

=========================================  ==============  ==================
Abstract                                   Global route    Wire of the net
=========================================  ==============  ==================
as written on f3037a1                      798 um, round   round the slice
                                           the slice       on M2 to M5
M6 strips taken out                        573 um          straight on M6
the strips moved to block obstructions     573 um          straight on M6
the strips 0.016 um narrower each side     798 um          round the slice
the strips 0.032 um narrower each side     573 um          straight on M6
the strips with DESIGNRULEWIDTH 0.032      573 um          straight on M6
=========================================  ==============  ==================

The strips stand for the slice's own M6 wires, all of minimum width, so the
abstract now gives them that width for spacing (``flow/ctt_slice/views.tcl``).
The check ``make check-reserved-tracks`` routes 30 nets across the slice on
reserved tracks: all 30 cross on one M6 track each with the new abstract,
and 3 with the old one, which is its bad case.

3. Buses onto the tracks
========================

With the tracks open, the global router still put most bus wire in the
margins. The figures of each attempt are given in the following table, as
M6 wire of the first global route over each slice (slices 0 to 3, within
2 um of their edges) and the repair buffers of the placed network bus.

===  ==============================================  =========================  =====================
Run  Change                                          M6 over slices 0-3 (um)    Result
===  ==============================================  =========================  =====================
A1   abstract with the strips' spacing width         3,225 2,044 3,631 1,738    detailed route at 61
                                                                                markers after 32 min,
                                                                                stopped
A2   A1, repair cells over a slice moved sideways    3,105 1,454 2,851 1,567    83 cells moved, no
     to a channel before legal placement                                        change
A3   A2, a repeater in each channel at the pins'     3,369 3,318 4,087 2,476    repair buffered the
     height, nets free                                                          nets again in the
                                                                                margins (network bus:
                                                                                472 south, 224 north)
A4   A3, repeaters at both strip edges too, the      13,975 14,279 13,979       hold -114.5 ps after
     repeaters and their nets kept from repair       13,782                     repair, stopped
A5   A4, tree clusters of 30 um at most              8 threads: not run         gate passed on 4
                                                                                threads (setup 61.6,
                                                                                hold 4.2 ps)
A6   A5, nets at heights spread evenly over the      13,927 15,151 14,767       routed, 66 markers
     slices, M6 uncut over the slices                14,328                     beside the wheel
                                                                                banks; the ECO then
                                                                                failed (section 4)
A7   A6, one reserved track for each net             global route failed:       stopped
                                                     145% at slice 0's west
                                                     edge
A8   A6, halfway between the pins' height and the    13,990 13,992 14,020       routed, 856 markers,
     even spread                                     13,641                     most in the east field
A9   A6 without repeaters at the east strip's edge   10,214 13,511 12,991       routed, 46 markers
     (nets from the last channel routed freely),     3,793 (routed, slice       beside the wheel
     tree aim 40 ps                                  views of the morning)      banks; ECO failed
                                                                                (section 4); on the
                                                                                fresh clone: 2
                                                                                markers (section 5)
A10  A9, placement density of the reorder field      global route: overflow     route stopped at its
     capped at 62%                                   halved (3,946 tracks over  gate on the clean
                                                     115% against 7,782)        checkout: setup
                                                                                -98.8 ps; taken out
===  ==============================================  =========================  =====================

Repair placed its repeaters where its estimate of the wire ran: round the
slices, since no cell can stand over them. Legal placement then moved
cells over a slice to the nearest margin. A bus net is now cut by a
repeater in each channel (and at the west strip's edge) at one height, so
that between two repeaters it runs straight over one slice, and repair
leaves these repeaters and nets alone until global routing gives their real
wires. Its estimate uses the average layer's resistance, nearly three times
that of M6, and would otherwise buffer them again in the margins.

The pins of each slice edge stand in a band of about 35 um. The nets that
cross slice 0 there need about 180 of its 177 reserved tracks in that band,
and in A4 the global route sent 233 of the 1,516 repeater nets round a
margin (over 180 ps of slew in its estimate). Spread over the slice's
height in the order of their pins, 41 did so. A cut of 15% on M6 over the
slices left 2 of the 3 reserved tracks of a gcell, so M6 is now cut over
the strips only.

4. Gated clock leaf and ECO hold
================================

In A4 one gated branch of the reorder buffer had five registers over
56 um. Leaf clock nets route on the signal layers, and this one ran on M3
round the east field and came 164 ps late at the fast corner (hold
-114.5 ps). The top's tree now keeps a sink cluster within 30 um.

In A6 the ECO buffered 33 register clock pins over 55 ps at the slow
corner. The buffers made those registers' clocks later, 16 scan paths of
the east field then missed hold by up to 16.7 ps, and hold repair put in
1,220 buffers that legal placement moved up to 31 um. The ECO's route
began with 35,828 markers. The tree now aims at 40 ps (it was 50 ps), so
that no register clock pin passes 55 ps after routing.

In A9 no register clock pin passed 55 ps, and the ECO's hold repair,
which also pads every endpoint that meets hold narrowly, put 827 buffers
into the east field with no endpoint short of its margin. It now runs only
where an endpoint is short. With that, the ECO still changed 370 cells
(slew repair and port buffers), its incremental global route took the wires
of about 1,450 nets in the crowded east field, and its route ended after
its 600 s limit with 3,224 markers, most of them end-of-line keep-outs on
M2 to M5 between x = 520 and 560 um. The final stage then stopped on the
extraction of the shorts. The east field held the route's markers in every
run of this record, and in A1 with none of the bus changes; it is where
the top has no room, and it stays open.

5. Result
=========

On a fresh clone of commit 35d7693 (A9's flow, slice views of the fresh
clone) the route stage left 2 router markers, the M4 spacing markers
between the abutting wheel banks that sign-off's routing check does not
count, as on f3037a1; setup WNS in ``func`` +103.2 ps and hold +4.4 ps on
the flow's extraction. The figures of the following table are from ``make
buses-top`` on that route stage (``PNR_BUSES_FROM=route``). The wire over
each slice is the top's routed wire inside the slice's outline.

========  ==========  ==========  ==========
Slice     M5 (um)     M6 (um)     M7 (um)
========  ==========  ==========  ==========
0         25.8        12,042.2    3,930.9
1         25.0        13,691.0    3,357.9
2         28.4        12,774.8    2,980.8
3         13.6        3,332.8     1,165.9
========  ==========  ==========  ==========

On f3037a1 the same sum gave no M6 over any slice. Slice 3 carries less
because the nets that leave the last channel for the east strip are routed
freely. The buses' buffers (repeaters, repair and hold cells on the way)
against f3037a1 are given in the following table.

==============  ========  ===========  ===============
Bus             f3037a1   fresh clone  M6 of the clone
==============  ========  ===========  ===============
network         817       670          22,273 um
host            655       731          9,127 um
response        518       517          22,994 um
result          773       668          22,758 um
timeout         265       188          3,995 um
==============  ========  ===========  ===============

The ECO of that run found one endpoint 0.6 ps short of its 5 ps hold
margin, and hold repair, which pads every narrowly met endpoint, put in
826 buffers; the ECO's route began with 9,513 markers and was stopped.
A few short endpoints now get a delay cell each at the pin, and the run
goes on from there (section 6).

6. ECO on the fresh clone
=========================

With the delay cell for its one short endpoint, the ECO of the fresh
clone changed 375 cells: 215 input port buffers, 18 drivers made
BUFx12f, 42 slew buffers and the delay cell. Its route began with 6,775
markers and ended its first call with 1,944, most of them shorts and
spacing markers on M3, M5 and M7 in the west strip (x = 0 to 60 um,
y = 20 to 60 um), where global routing already reached 138% beside the
west repeaters of the buses. Its slew rounds went on (16, then 6 pins
over 180 ps) with about 2,000 markers left when this record was written,
so the top of the current flow has no layout that passes sign-off. The
west strip's input port buffers and the ECO's incremental route there are
the next cause to take up.

7. Port buffers before the route
================================

Counted on the fresh clone's routed top, 215 inputs reached logic straight
from the pin, as the ECO saw them; 160 of them reached a delay cell that
hold repair had put on the pin's net, which the ECO counted as logic. With
delay cells counted as buffers, 55 inputs are left. Two places for the
port buffers were tried on copies of the fresh clone's build, 8 threads
each:

======================  ============  =============  ============  ==================
Trial                   Global route  Route          ECO           Where the markers
                        setup, SS     markers        markers       stand
======================  ============  =============  ============  ==================
at placement, slice     +26.4 ps      50             55            M6 over wheel
with the halfway                                                   banks 1 and 3 and
memory buffers                                                     the reorder field
at placement, slice     +100.3 ps     1,838          (not run)     west strip, x 0 to
with the memory                                                    60 um, y 20 to
clock repeaters                                                    60 um, M2 to M5
======================  ============  =============  ============  ==================

Placed ahead of repair, the 229 port buffers and the delay cells that
hold repair then put behind them filled the west strip: its cells stood
at 75 to 80% of each 10 um square after placement and at 90 to 100% after
the clock stage, in a band y = 10 to 80 um, while the strip's north part
stayed nearly empty. The router's own diagnosis of the 1,838 markers was
that their count fell too slowly, for want of room. In the first trial
the ECO no longer touched the west strip (1,372 markers at its first
pass, against 6,775), but the route had already left markers in the east
field. Neither trial is kept. The flow now buffers the remaining inputs
at the end of the clock stage, after hold repair, so that the route lays
their wires with the rest and the ECO only catches a port that repair
left bare since; the clean-checkout run of that flow is recorded in
``runs/signoff_top.rst``.

8. The layout that signs off
============================

A fresh clone of commit 80c1902, with an empty ``build/`` under
``/var/cache`` and 8 threads, buffered 97 inputs and 4 slice outputs at
the end of the clock stage. Its route left the 2 markers between the
abutting wheel banks, with setup +147.4 ps in ``func`` on the route's
extraction and hold +6.0 ps. Its ECO changed 120 cells (34 drivers made
BUFx12f, one tree buffer made BUFx12f, one delay cell, repair buffers; no
port buffer) and laid 157 nets again, but its detailed route stopped at
1,149 markers where more nets met than tracks, in the west strip and the
reorder field. The ECO ran its incremental global route without the route
stage's layers and adjustments, which are settings of a session, not of
the database. With them (commit 2830ef4) the same ECO routed to 3 markers
at once, and its three slew rounds (22, 10 and 1 buffers) ended at the 2
markers between the wheel banks, with setup +142.2 ps in ``func`` and hold
+2.7 ps on the flow's extraction.

Sign-off of that layout failed only on ``drc``, with two markers of M5's
end-to-end spacing at slice 0's south edge: a top M5 via ended inside the
band that the abstract leaves open along the slice's edges, 17 nm from
the pad of a slice via on the same track. The final stage (commit cbb083a)
now turns the slice's M5 and M6 shapes near its south and north edges,
less the places where the top meets its pins, into obstructions of the
top (104 over the four slices) and routes the 17 top nets near them again,
in 14 s. That layout passes sign-off (``runs/signoff_top.rst``). Its
figures, from ``make buses-top`` and flat timing, are in the bus plan's
sections 4 and 5: M6 over slices 0 to 3 of 12,852, 13,508, 13,390 and
3,619 um, and 607 buffers on the network bus, 639 on the result bus, 522
on the response bus and 172 on the timeout bus.
