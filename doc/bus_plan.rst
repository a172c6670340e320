=========================================
Genova-CTT command-tag tracker: bus plan
=========================================

1. Rules
========

Every top-level bus between the strips and the slices is one registered hop:
it is launched by a register next to the pins of its source and captured by a
register next to the pins of its sink, with repeaters only in the channels
and margins. The slices carry no feedthrough. East-west wires over a slice use
the M6 tracks that the slice leaves free: every third horizontal M6 track
(pitch 64 nm). The slice is 89.640 um high (datasheet section 10.1), so 467
of its 1,400 M6 tracks are reserved, and the buses may use 80% of them, 373
tracks, so that the top router keeps room for its own detours. M7 (vertical)
carries the drops to the pins and the crossings of the channels. A bus that
does not fit over the slices runs in a margin, where every track belongs to
the top: the north margin (11.472 um, 179 M6 tracks) and the south margin
(11.748 um, 183 M6 tracks).

2. Buses
========

The widths come from the slice ports of the datasheet (section 2.2). The
buses are given in the following table.

==========================  =====  =====  ========================================
Bus                         Dir    Width  Route
==========================  =====  =====  ========================================
Network event bus and slot  east   104    over slices 0 to 3, to the east strip
Host event bus              east   97     north margin, drops in the channels
FIFO credits                west   2      over the slices west of the source
Slice response              west   46     over the slices west of the source
Response-queue credits      east   2      over the slices west of the target
Slice result                east   57     over the slices east of the source
Timeout port                west   15     over the slices east of the target
Arm slot                    west   6      south margin, drops in the channels
Freed reorder slots         west   8      south margin
Wheel cleared               west   1      south margin
Ring return                 west   9      north margin
==========================  =====  =====  ========================================

3. Tracks per span
==================

The tracks that the buses need over each slice are given in the following
table, from the widths above. The response word grew from 32 to 44 bits to
carry the segment offset (design review R12), which adds 12 tracks per
response bus crossing. With all buses over the slices, the span over slice 2
would need 410 tracks, more than the 373 that the budget allows, because the
slice came out smaller than the planned 105 um. The host bus and the
westward tick, arm and freed-slot wires therefore run in the margins.

=======  ===  =========  =======  ======  =======  =====  =====
Span     Net  Responses  Credits  Result  Timeout  Total  Share
=======  ===  =========  =======  ======  =======  =====  =====
slice 0  104  138        12       0       0        254    68%
slice 1  104  92         8        57      15       276    74%
slice 2  104  46         4        114     30       298    80%
slice 3  104  0          0        171     45       320    86%
=======  ===  =========  =======  ======  =======  =====  =====

The share is that of the 373-track budget. The busiest span is now over
slice 3, with 320 tracks (69% of the reserved tracks). The margins carry 106
wires in the north (host bus and ring return) and 15 in the south beside the
clock trunk, resets and scan. These figures are estimates from the port
widths. The routed figures are in section 4.

4. Routed buses
===============

The routed top (commit f3037a1, the layout that signed off) was measured
by ``make buses-top`` (``flow/ctt_top/buses.tcl``), which traces each bus
from its slice pins, or from its launching registers for the buses between
the strips, through buffers and delay cells to the register or logic at
the far end. The slacks come from flat timing of both levels with
extracted parasitics (``make flat-timing``), as the worst path through the
bus pins. Setup is given at the slow corner and hold at the fast one, in
``func``. The figures are given in the following table.

==============  =====  =========  ==========  =========  =========  ========  =======
Bus             Pins   Wire (um)  Layers      Buffers    Stations   Setup ps  Hold ps
==============  =====  =========  ==========  =========  =========  ========  =======
network         416    54,642     M6, M4      817        0          284.6     96.7
host            388    44,104     M4, M6      655        0          295.2     94.5
fifo_credits    8      1,633      M2, M4      24         0          499.4     36.7
response        184    37,391     M4, M2      518        0          513.8     25.3
rsp_credits     8      1,786      M4, M2      30         0          393.8     100.5
result          228    50,623     M4, M2      773        0          313.5     24.8
timeout         60     15,491     M4, M2      265        0          422.4     93.2
arm_slot        24     3,201      M4, M5      60         0          269.1     126.9
freed_slots     8      11,448     M6, M4      206        0          207.1     18.1
wheel_cleared   1      459        M4, M2      7          0          549.4     18.6
ring            72     3,569      M4, M2      57         0          3,281.3   45.0
==============  =====  =========  ==========  =========  =========  ========  =======

"Pins" counts the bus pins on all four slices, "Layers" the two layers that
carry most of the wire, and "Buffers" the buffers and hold delay cells on
the way. No bus has a pipeline station between its two registers and none
runs through a slice, as section 1 requires. In ``shift`` every bus keeps
over 9 ns of setup and the hold given above (``arm_slot`` has no path in
``shift``). The router left the reserved M6 tracks over the slices
unused: a sum of the routed wire whose middle lies over a slice gives no
M6 at all, 2,483 um of M4 and 1,703 um of M2 (in the 0.5 um bands along
the slices' edges that the top's keep-outs leave open, where the pins
are) and 94 um of M7. Every bus therefore runs in the north and
south margins and the channels, against the plan of sections 1 and 3, and
the margins and channels carried them without router markers. Why the router
does not take the reserved tracks is not known.
