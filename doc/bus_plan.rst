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
widths. Layer, length, repeaters and worst slack of each bus come from the
routed top and flat extracted timing, and are not measured yet.
