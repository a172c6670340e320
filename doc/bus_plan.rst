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
(pitch 64 nm), which is 547 of the 1,640 tracks over a 105 um slice. The buses
may use 80% of them, 437 tracks, so that the top router keeps room for its
own detours. M7 (vertical) carries the drops to the pins and the crossings of
the channels. The ring return runs in the north margin, and the clock trunk,
resets and scan in the south margin, so none of them crosses a slice.

2. Buses
========

The widths come from the slice ports of the datasheet (section 2.2). The
buses are given in the following table.

==========================  =====  =====  =========================================
Bus                         Dir    Width  Spans crossed
==========================  =====  =====  =========================================
Network event bus and slot  east   104    slices 0 to 3, to the east strip
Host event bus              east   97     slices 0 to 2
FIFO credits                west   2      the slices west of the source slice
Slice response              west   46     the slices west of the source slice
Response-queue credits      east   2      the slices west of the target slice
Slice result                east   57     the slices east of the source slice
Timeout port                west   15     the slices east of the target slice
Arm slot                    west   6      slices 1 to 3
Freed reorder slots         west   8      slices 0 to 3
Wheel cleared               west   1      slices 0 to 3
==========================  =====  =====  =========================================

3. Tracks per span
==================

The tracks that the buses need over each slice are given in the following
table, from the widths above. The response word grew from 32 to 44 bits to
carry the segment offset (design review R12), which adds 12 tracks per
response bus crossing.

=======  ======  ====  =========  =======  ======  =======  ===  =====  ======  =====
Span     Net     Host  Responses  Credits  Result  Timeout  Arm  Freed  Total   Share
=======  ======  ====  =========  =======  ======  =======  ===  =====  ======  =====
slice 0  104     97    138        12       0       0        0    9      360     66%
slice 1  104     97    92         8        57      15       6    9      388     71%
slice 2  104     97    46         4        114     30       6    9      410     75%
slice 3  104     0     0          0        171     45       6    9      335     61%
=======  ======  ====  =========  =======  ======  =======  ===  =====  ======  =====

The busiest span is over slice 2, with 410 tracks against the budget of 437
(94% of the budget, 75% of the reserved tracks). These figures are estimates
from the port widths. Layer, length, repeaters and worst slack of each bus
come from the routed top and flat extracted timing, and are not measured yet.
