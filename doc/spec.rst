==========================================
Genova-CTT command-tag tracker: datasheet
==========================================

1. Design
=========

Genova-CTT tracks the NVMe-over-fabrics commands in flight on one storage
SmartNIC. It takes two 96-bit event streams on its west edge (network events
from the RDMA transport engine, host events from the PCIe DMA engine), follows
every command from its capsule to its completion, and gives the host queue
manager on its east edge one 128-bit completion entry per finished command, in
per-queue order and only after its data has been moved. Commands whose data or
completion does not arrive in time are aborted and reported on a separate
abort port.

The design is built in ASAP7 at 830 MHz (1.205 ns) as two levels. The hardened
partition ``ctt_slice`` is placed four times (``u_slice0`` to ``u_slice3``,
west to east) inside ``ctt_top``. The slice of an event is ``queue[1:0]``, so
consecutive queues spread over the slices, and ``queue[8:2]`` is the local
queue of that slice. Each slice tracks 128 local queues and 256 commands. The
top holds the ingress and steering, the completion reorder buffer, the timer
wheel, the egress registers and the first node of the control ring.

The main figures are given in the following table.

=================================  ===========================================
Item                               Value
=================================  ===========================================
Core clock ``clk_core``            1.205 ns (830 MHz)
Ring clock ``clk_ring``            4.0 ns, asynchronous to ``clk_core``
Scan shift (mode ``shift``)        10 ns on both clocks
Queues                             512 (128 per slice)
Commands in flight                 1,024 (256 per slice)
Held segments per command          ``SEGMENTS`` = 4 (section 9)
Reorder entries                    128
Timer wheel                        64 slots
Event rate                         one network and one host event per cycle
Ingress to egress latency          11 cycles for every slice (section 7)
SRAM macros                        54 (12 per slice, 6 at the top)
=================================  ===========================================

2. Ports
========

2.1 Top-level ports
-------------------

The ports of ``ctt_top`` are listed by edge in the following table. Budgets
count from the mean clock arrival at the port registers.

=====  =====================  ====  =====  ==================================
Edge   Port                   Dir   Width  Budget (``func``)
=====  =====================  ====  =====  ==================================
West   ``net_valid``          in    1      input 540 ps
West   ``net_data``           in    96     input 540 ps
West   ``net_ready``          out   1      output 600 ps
West   ``host_valid``         in    1      input 540 ps
West   ``host_data``          in    96     input 540 ps
West   ``host_ready``         out   1      output 600 ps
West   ``net_rsp_valid``      out   1      output 600 ps
West   ``net_rsp_data``       out   44     output 600 ps
West   ``host_rsp_valid``     out   1      output 600 ps
West   ``host_rsp_data``      out   44     output 600 ps
East   ``cpl_valid``          out   1      output 600 ps
East   ``cpl_data``           out   128    output 600 ps
East   ``cpl_ready``          in    1      input 540 ps
East   ``abort_valid``        out   1      output 600 ps
East   ``abort_data``         out   32     output 600 ps
East   ``abort_ready``        in    1      input 540 ps
North  ``ring_in_data``       in    8      input 1.6 ns of 4 ns
North  ``ring_in_frame``      in    1      input 1.6 ns of 4 ns
North  ``ring_out_data``      out   8      output 1.6 ns of 4 ns
North  ``ring_out_frame``     out   1      output 1.6 ns of 4 ns
South  ``clk_core``           in    1      clock
South  ``clk_ring``           in    1      clock
South  ``rst_core_n``         in    1      asynchronous, active low
South  ``rst_ring_n``         in    1      asynchronous, active low
South  ``scan_en``            in    1      shift enable
South  ``scan_mode``          in    1      test mode
South  ``scan_in``            in    20     scan chain inputs
South  ``scan_out``           out   20     scan chain outputs
=====  =====================  ====  =====  ==================================

``net_*``, ``host_*``, ``cpl_*`` and ``abort_*`` are valid/ready streams: a
word moves in a cycle in which both valid and ready are high, and a valid word
is held unchanged until it moves. ``net_ready`` and ``host_ready`` come
straight from registers and may fall while valid is low. ``net_rsp_*`` and
``host_rsp_*`` have no ready: the engines take one word in every cycle in
which valid is high. Every data output (``net_rsp_data``, ``host_rsp_data``,
``cpl_data``, ``abort_data`` and ``ring_out_data``) is zero in every cycle in
which its valid or frame output is low.

2.2 Slice ports
---------------

The ports of ``ctt_slice`` are given in the following table. Every bus is one
registered hop: the top launches it from a register and the slice captures it
in a register next to its pin, and the same holds in the other direction.

=====  ========================  ====  =====  ===============================
Edge   Port                      Dir   Width  Function
=====  ========================  ====  =====  ===============================
West   ``net_in_valid``          in    1      network broadcast bus valid
West   ``net_in_data``           in    96     network event
West   ``net_in_slot``           in    7      reorder slot of a completion
West   ``host_in_valid``         in    1      host broadcast bus valid
West   ``host_in_data``          in    96     host event
West   ``net_credit``            out   1      one network FIFO entry freed
West   ``host_credit``           out   1      one host FIFO entry freed
West   ``rsp_valid``             out   1      response word valid
West   ``rsp_host``              out   1      response belongs to the host stream
West   ``rsp_data``              out   44     response word (section 3.5)
West   ``net_rsp_credit``        in    1      one network response drained
West   ``host_rsp_credit``       in    1      one host response drained
West   ``ring_in_data``          in    8      ring from the west neighbour
West   ``ring_in_frame``         in    1
East   ``ring_out_data``         out   8      ring to the east neighbour
East   ``ring_out_frame``        out   1
East   ``res_slot_valid``        out   1      reorder entry state update
East   ``res_slot``              out   7      reorder slot
East   ``res_slot_state``        out   2      1 ready, 2 aborted, 3 dropped
East   ``res_abort_valid``       out   1      abort word valid
East   ``res_abort_data``        out   30     abort word without the slice bits
East   ``res_arm_valid``         out   1      timer arm or release of an arm
East   ``res_arm_release``       out   1      the command finished or was aborted
East   ``res_arm_context``       out   8      context of the arm
East   ``res_arm_slot``          out   6      wheel slot of the arm
East   ``res_timeout_done``      out   1      a timeout was dropped as stale
East   ``timeout_valid``         in    1      timeout from the wheel
East   ``timeout_context``       in    8
East   ``timeout_slot``          in    6
East   ``arm_slot``              in    6      slot given to new arms
South  ``clk_core``              in    1
South  ``clk_ring``              in    1
South  ``rst_core_n``            in    1      core reset, synchronous to ``clk_core``
South  ``rst_ring_n``            in    1      ring reset, synchronous to ``clk_ring``
South  ``rst_core_ring_n``       in    1      core reset, synchronous to ``clk_ring``
South  ``rst_ring_core_n``       in    1      ring reset, synchronous to ``clk_core``
South  ``slice_id``              in    2      position, tied at the top
South  ``scan_en``               in    1
South  ``scan_mode``             in    1
South  ``scan_in``               in    4
South  ``scan_out``              out   4
=====  ========================  ====  =====  ===============================

A slice takes an event from ``net_in_*`` or ``host_in_*`` when valid is high
and ``queue[1:0]`` of the event equals ``slice_id``. The east strip also reads
``net_in_*`` past slice 3 to write the completion fields into the reorder
buffer.

2.3 Slice port budgets
----------------------

The slice is signed off alone, so its ports carry budgets that hold at each
of its four places. They count from the mean clock arrival at the slice's
registers and are given in the following table.

=======================================  ========  ========  ========
Ports                                    Clock     Max (ps)  Min (ps)
=======================================  ========  ========  ========
Bus inputs                               clk_core  850       0
``slice_id``                             clk_core  500       0
Bus outputs                              clk_core  600       -40
Scan in 0-2                              clk_core  800       0
Scan out 0-2                             clk_core  860       -40
Resets, ``scan_en``, ``scan_mode``       either    300       0
Ring inputs                              clk_ring  1600      0
Ring outputs                             clk_ring  1600      -40
Scan in 3, scan out 3                    clk_ring  1860      0, -40
Scan ports in ``shift``                  either    4260      as above
Every other port in ``shift``            either    4000      as above
=======================================  ========  ========  ========

Each bus is one registered hop between a register of the west strip (about
37 um wide) or the east strip (about 148 um) and a register at the slice
pin. The farthest pin lies about 370 um from its strip, and the nearest one
channel (12 um at most) away. At the slow corner with 5% derates a launch
register takes 61 ps to its output, and three BUFx6f repeaters on M6 take
169 ps over 370 um. The port registers of each level stand within 30 ps of
its mean clock arrival.

For setup at the farthest slice the plan gave an input 260 ps outside and an
output 210 ps. On the routed top of commit b1daa76, flat timing found the
bus inputs taking up to 759.0 ps (the network bus at slice 3). The top's
launch register of the latest bit is clocked 63 ps after the slice's mean.
Each bit reaches the four slices through a tree of slew buffers, about 270
ps on the latest network bit. The repeaters, with a small buffer in each
channel, take about 280 ps. Bus inputs therefore get 850 ps. The slice's
paths from them need at most 202 ps of the 1169 ps left after uncertainty,
so about 117 ps remain inside. ``slice_id`` is tied at the top and keeps 500
ps, so that the accept decision that writes the event FIFOs keeps 669 ps.
Outputs leave a register and get 600 ps.

For hold at the nearest slice and the fast corner, the top's launch register
takes at least 31 ps, which leaves 1 ps after 30 ps of skew, so inputs have
a minimum of 0. The top's capture register holds 9 ps and may be clocked
30 ps late, so outputs have a minimum of -40 ps.

The top keeps one register of each reset for every slice, beside its pins.
Resets and scan controls reach every register of the slice and get 300 ps,
which leaves the rest of the period for their trees. Ring hops go to the
neighbouring node and get 1600 ps of the 4000 ps ring period, as the top's
ring ports do. In shift mode every port gets 4000 ps of the 10 ns period.

``make slice-budgets`` compares these budgets with flat timing of both
levels at each of the four slice positions and fails where a position
breaks one. Its table for the layouts of release 1.5 (``runs/release_1_5.rst``,
mode ``func``) follows: the latest
arrival at SS and the earliest at FF, counted outside the slice from the
mean clock arrival at its registers, and the slack that the slice keeps
inside at the budget. Every position holds every budget; ``position`` is
``slice_id``, tied at the top.

.. Generated by scripts/slice_budgets.py from flat timing in mode func

============  =================  ========  ========  ===========  =======================  ========  =============  ======================
Slice         Ports              Clock     Max (ps)  Latest (ps)  Setup slack inside (ps)  Min (ps)  Earliest (ps)  Hold slack inside (ps)
============  =================  ========  ========  ===========  =======================  ========  =============  ======================
``u_slice0``  ``west_in``        clk_core  850       526.4        146.5                    0         34.1           26.9
``u_slice0``  ``west_out``       clk_core  600       83.3         340.3                    -40       -8.8           2.4
``u_slice0``  ``east_in``        clk_core  850       654.9        147.3                    0         162.3          14.8
``u_slice0``  ``east_out``       clk_core  600       552.7        326.3                    -40       76.1           -1.6
``u_slice0``  ``position``       clk_core  500       constant     constant                 0         constant       constant
``u_slice0``  ``core_controls``  clk_core  300       152.7        392.4                    0         34.1           29.3
``u_slice0``  ``core_scan_in``   clk_core  800       733.2        199.3                    0         41.6           18.5
``u_slice0``  ``core_scan_out``  clk_core  860       791.9        89.5                     -40       57.1           -1.0
``u_slice0``  ``ring_in``        clk_ring  1600      140.7        1876.3                   0         28.5           22.7
``u_slice0``  ``ring_out``       clk_ring  1600      501.0        2192.7                   -40       27.0           -5.9
``u_slice0``  ``ring_controls``  clk_ring  300       134.6        3350.0                   0         27.9           17.9
``u_slice0``  ``scan_in[3]``     clk_ring  1860      1739.0       1996.6                   0         42.2           4.4
``u_slice0``  ``scan_out[3]``    clk_ring  1860      1740.2       1945.9                   -40       76.4           0.1
``u_slice1``  ``west_in``        clk_core  850       505.0        152.2                    0         66.6           15.8
``u_slice1``  ``west_out``       clk_core  600       261.0        331.5                    -40       8.8            8.5
``u_slice1``  ``east_in``        clk_core  850       576.8        147.0                    0         127.8          14.2
``u_slice1``  ``east_out``       clk_core  600       517.3        324.2                    -40       49.3           -3.7
``u_slice1``  ``position``       clk_core  500       constant     constant                 0         constant       constant
``u_slice1``  ``core_controls``  clk_core  300       149.7        391.1                    0         34.5           28.2
``u_slice1``  ``core_scan_in``   clk_core  800       691.4        210.6                    0         28.9           14.1
``u_slice1``  ``core_scan_out``  clk_core  860       686.5        103.5                    -40       16.8           -4.7
``u_slice1``  ``ring_in``        clk_ring  1600      174.2        1866.0                   0         41.7           19.4
``u_slice1``  ``ring_out``       clk_ring  1600      499.6        2190.2                   -40       24.1           -6.8
``u_slice1``  ``ring_controls``  clk_ring  300       136.8        3353.9                   0         38.7           20.5
``u_slice1``  ``scan_in[3]``     clk_ring  1860      1723.2       2000.2                   0         34.0           3.5
``u_slice1``  ``scan_out[3]``    clk_ring  1860      1657.4       1931.6                   -40       21.4           6.4
``u_slice2``  ``west_in``        clk_core  850       672.8        156.3                    0         88.8           16.6
``u_slice2``  ``west_out``       clk_core  600       396.1        334.9                    -40       35.6           6.5
``u_slice2``  ``east_in``        clk_core  850       369.5        147.9                    0         74.1           14.0
``u_slice2``  ``east_out``       clk_core  600       411.9        314.3                    -40       -3.9           -2.6
``u_slice2``  ``position``       clk_core  500       constant     constant                 0         constant       constant
``u_slice2``  ``core_controls``  clk_core  300       170.8        384.8                    0         31.2           24.9
``u_slice2``  ``core_scan_in``   clk_core  800       676.4        210.7                    0         28.3           14.3
``u_slice2``  ``core_scan_out``  clk_core  860       669.7        110.0                    -40       9.2            -7.6
``u_slice2``  ``ring_in``        clk_ring  1600      172.3        1862.9                   0         41.0           16.3
``u_slice2``  ``ring_out``       clk_ring  1600      489.7        2191.1                   -40       31.3           -5.3
``u_slice2``  ``ring_controls``  clk_ring  300       151.9        3350.9                   0         34.7           17.9
``u_slice2``  ``scan_in[3]``     clk_ring  1860      1734.4       1999.9                   0         39.2           3.7
``u_slice2``  ``scan_out[3]``    clk_ring  1860      1649.2       1940.4                   -40       11.7           2.8
``u_slice3``  ``west_in``        clk_core  850       743.9        159.7                    0         123.3          16.4
``u_slice3``  ``west_out``       clk_core  600       532.7        336.1                    -40       67.2           6.8
``u_slice3``  ``east_in``        clk_core  850       294.1        145.1                    0         29.8           17.5
``u_slice3``  ``east_out``       clk_core  600       177.1        327.4                    -40       -34.1          -3.4
``u_slice3``  ``position``       clk_core  500       constant     constant                 0         constant       constant
``u_slice3``  ``core_controls``  clk_core  300       197.9        368.3                    0         37.7           15.3
``u_slice3``  ``core_scan_in``   clk_core  800       700.2        209.3                    0         32.5           14.3
``u_slice3``  ``core_scan_out``  clk_core  860       672.5        126.4                    -40       34.6           -9.1
``u_slice3``  ``ring_in``        clk_ring  1600      172.4        1873.8                   0         42.4           23.5
``u_slice3``  ``ring_out``       clk_ring  1600      462.6        2189.8                   -40       169.3          -10.2
``u_slice3``  ``ring_controls``  clk_ring  300       128.2        3350.2                   0         37.6           17.8
``u_slice3``  ``scan_in[3]``     clk_ring  1860      1723.1       1998.3                   0         33.6           4.1
``u_slice3``  ``scan_out[3]``    clk_ring  1860      1663.8       1952.9                   -40       22.7           -3.2
============  =================  ========  ========  ===========  =======================  ========  =============  ======================


The scan ports are wired to the top's own scan ports, whose budgets (540 ps
in, 600 ps out, 1600 ps on the ring and 4000 ps in shift) lie outside the
top, with up to 200 um of the top's wire and repeaters between. A budget
below the top's own could not be met in any position, so the scan ports get
the top's budget plus 260 ps. The first and last registers of each chain
stand beside its pins.

3. Event and result formats
===========================

3.1 Common event fields
-----------------------

Every event on ``net_data`` and ``host_data`` starts with the fields in the
following table.

========  ========  ===============================================
Bits      Field     Meaning
========  ========  ===============================================
[95:94]   kind      0 capsule, 1 segment, 2 completion, 3 reserved
[93:85]   queue     submission queue; ``queue[1:0]`` selects the slice
[84:69]   cid       NVMe command identifier
[68:0]    body      by kind, below
========  ========  ===============================================

The network stream carries capsules, segments and completions. The host stream
carries segments only. A reserved kind on either stream, and a capsule or a
completion on the host stream, are answered with status INVALID by the slice
of ``queue[1:0]``, in that slice's response order, and change nothing.

3.2 Capsule
-----------

The body of a capsule is given in the following table. Lengths and offsets
count 4-byte words.

========  ========  ===============================================
Bits      Field     Meaning
========  ========  ===============================================
[68]      read      1 for a read (data moves to the host), 0 for a write
[67:52]   length    transfer length, 0 to 65,535 words
[51:0]    unused    ignored
========  ========  ===============================================

A capsule of length 0 has its data complete from the start.

3.3 Segment
-----------

A segment reports that the words from ``offset`` up to, but not including,
``end`` of one command have been moved by the engine that sends it.

========  ========  ===============================================
Bits      Field     Meaning
========  ========  ===============================================
[68:53]   offset    first word
[52:37]   end       one past the last word
[36:0]    unused    ignored
========  ========  ===============================================

Only the engine that moves the data last counts towards data complete: host
segments for a read and network segments for a write. Segments of the other
engine are checked against the length and otherwise ignored.

3.4 Completion
--------------

The body of a completion holds the fields of the NVMe completion queue entry.

========  ========  ===============================================
Bits      Field     Meaning
========  ========  ===============================================
[68:37]   dw0       command specific result
[36:21]   sqhd      submission queue head pointer
[20:6]    status    NVMe status field (without the phase bit)
[5:0]     unused    ignored
========  ========  ===============================================

3.5 Response word
-----------------

Events that fail, and segments that must be sent again, are answered on
``net_rsp_data`` or ``host_rsp_data`` of the stream that carried them. Events
that succeed are not answered. The response word is given in the following
table.

========  ========  ===============================================
Bits      Field     Meaning
========  ========  ===============================================
[43:41]   status    code, table below
[40:32]   queue     queue of the event
[31:16]   cid       command identifier of the event
[15:0]    offset    offset of a segment, 0 for other kinds
========  ========  ===============================================

The status codes are listed in the following table.

====  ===================  ====================================================
Code  Name                 Cause
====  ===================  ====================================================
1     DUP_CAPSULE          capsule whose (queue, cid) is already in flight
2     DUP_COMPLETION       second completion of a live command, or completion
                           of a finished command whose tag entry remains
3     UNKNOWN              segment or completion with no live command
4     TABLE_FULL           capsule with no free tag entry among its eight
                           candidates, or no free context
5     RETRY_SEGMENT        counted segment that needs a held slot beyond
                           ``SEGMENTS``; it is not recorded and must be resent
6     RETRY_COMPLETION     completion that found no free reorder slot; it is
                           not recorded and must be resent
7     INVALID              reserved kind, a kind on the wrong stream, or a
                           segment with ``end`` <= ``offset`` or ``end`` >
                           length
====  ===================  ====================================================

The offset field lets the transport find the refused segment when several of
one command are outstanding.

3.6 Completion entry
--------------------

``cpl_data`` is the 16-byte NVMe completion queue entry, built from the
completion event and its queue.

==========  ==================================================
Bits        Content
==========  ==================================================
[31:0]      DW0, ``dw0`` of the completion
[63:32]     DW1, zero
[79:64]     SQ head pointer, ``sqhd``
[95:80]     SQ identifier, ``queue`` zero-extended to 16 bits
[111:96]    command identifier, ``cid``
[112]       phase tag, zero (the host queue manager sets it)
[127:113]   status field, ``status``
==========  ==================================================

3.7 Abort word
--------------

``abort_data`` reports a command that timed out.

========  ========  ===============================================
Bits      Field     Meaning
========  ========  ===============================================
[31:23]   queue     queue of the command
[22:7]    cid       command identifier
[6]       cause     1 if the completion had arrived and data was missing,
                    0 if the completion had not arrived
[5:0]     slot      wheel slot at which the command timed out
========  ========  ===============================================

The slice sends bits [29:0] of this word on ``res_abort_data`` with the local
queue in place of the queue, and the top inserts ``queue[1:0]``. On the slice
bus bits [29:23] are the local queue and bits [22:0] are as above.

4. Command life
===============

4.1 Normal operation
--------------------

A capsule opens a command. The slice looks up (local queue, cid) in its tag
table, takes a free tag entry and a free context, and arms the timer of the
command in the wheel slot that the wheel broadcasts on ``arm_slot``.

Segments then report the data as it moves. The context keeps the contiguous
prefix of counted words, and up to ``SEGMENTS`` held segments beyond it. The
data is complete when the prefix reaches the length.

A network completion takes a reorder slot at acceptance, and the completion
fields are written into the reorder buffer at that slot. The slice records the
slot in the context. When both the completion has arrived and the data is
complete, the command finishes: the slice marks the reorder entry ready, frees
the context, and marks its tag entry finished. The completion entry leaves on
``cpl_*`` once every older entry of its queue has left.

4.2 Merge of segments
---------------------

A counted segment [s, e) is merged into the context with prefix P, length L
and held segments H as follows. Held segments never touch each other or the
prefix, so one pass is enough.

1. If e <= P, the words are already counted, and nothing changes.
2. If s <= P, the prefix becomes the largest of e and the end of every held
   segment whose start is at most e, and those held segments are removed.
3. If s > P, the segment is joined with every held segment that overlaps or
   touches it (start <= e and end >= s). The joined segment is written into the
   lowest-numbered of those slots and the others are cleared. If none touches,
   the segment goes into the lowest-numbered free slot. If there is no free
   slot, the segment is answered RETRY_SEGMENT and not recorded.

A held slot holds a 32-bit descriptor, start in bits [31:16] and end in bits
[15:0]. A slot with end 0 is free, since a held segment always ends above 1.

4.3 Outcome by event
--------------------

The outcome of each event in the slice is given in the following table. A
live entry is a tag entry with valid set, a finished entry one with valid
clear and finished set. The lookup comes first, so a segment with no live
entry is answered UNKNOWN even when its range is invalid.

==============  ===========================  ==================================
Event           Found                        Outcome
==============  ===========================  ==================================
capsule         live entry                   DUP_CAPSULE
capsule         no live entry, no free       TABLE_FULL
                entry or no free context
capsule         otherwise                    command opened and armed
segment         no live entry                UNKNOWN
segment         live, out of range           INVALID
segment         live, not counted engine     no change
segment         live, counted engine         merged (4.2); RETRY_SEGMENT if
                                             no slot; finishes the command if
                                             data completes after the
                                             completion
completion      live, no completion yet      slot recorded; finishes the
                                             command if data is complete
completion      live, completion recorded    DUP_COMPLETION, slot dropped
completion      finished entry only          DUP_COMPLETION, slot dropped
completion      nothing                      UNKNOWN, slot dropped
timeout         context live with the same   command aborted: abort word,
                armed slot                   tag entry and context freed, and
                                             the slot aborted if the
                                             completion had arrived
timeout         otherwise                    dropped as stale
==============  ===========================  ==================================

A finished command has no live entry. Its finished tag entry keeps the
identifier and context and stays until a later capsule takes that entry. An
aborted command's tag entry is cleared, valid and finished both. A repeated completion of a finished command
is therefore answered DUP_COMPLETION while the entry remains, and UNKNOWN once
it has been taken. Segments of a finished or aborted command are answered
UNKNOWN. An NVMe host may reuse a command identifier only after the completion
of its earlier use has left on ``cpl_*``, so a completion repeated after the
identifier is reused cannot be told from the new command's own.

A capsule is answered DUP_CAPSULE only while its command is live. A capsule
that arrives after its command has finished or been aborted opens a new
command. The transport must therefore not repeat a capsule once it has
delivered the command's completion or once the command's timeout can have
elapsed, because the extra command would hold a tag entry and a context until
its timer aborts it.

4.4 Retry of a completion
-------------------------

When a network completion reaches the head of the ingress and no reorder slot
is free, the ingress accepts it, answers it RETRY_COMPLETION and sends it to no
slice. Segments behind it keep flowing, so the command that holds the oldest
slot can still complete its data and free slots. The release order of a queue
is the order in which its completions took a reorder slot. A transport that
must keep its own order holds later completions of that queue until the
resent one has been accepted without a retry response.

5. Slice
========

5.1 Pipeline
------------

A slice accepts one event per cycle and never stalls once an event is issued.
The stages are given in the following table.

=====  ======================================================================
Stage  Work
=====  ======================================================================
S0     arbitration, register the event, compute both hash rows, drive the
       tag read addresses
S1     tag read, forwarding of tag writes not yet visible, compare of eight
       candidates, hit and free-entry select, drive context and segment read
       addresses
S2     context and segment read, same-context forwarding, merge, state
       update, free-list pop and push, write back of tag, context and segment
       memories
S3     result and response registers drive the result and response buses
=====  ======================================================================

The arbiter gives a timeout the first place, since the wheel does not wait.
Between the network and host FIFOs it alternates when both have an event,
and a timeout leaves the turn unchanged. A
network event is issued only while the slice holds a network response credit,
and a host event only with a host response credit. A credit is taken at issue
and given back in S3 when the event needs no response, or by
``net_rsp_credit`` or ``host_rsp_credit`` when the ingress drains the
response. Each FIFO holds 8 events and each response queue 8 words. The
slice's response credits start at 8. The ingress holds the FIFO credits, which
start at 0 after a core reset: each slice returns its 8 credits of each stream,
one per cycle, once its memories are cleared.

Every event sees the effect of every event issued before it in its slice, so
the outcome of a slice's events is that of processing them one at a time in
issue order. Events of one stream are issued in the order of their
acceptance. The order in which a network event, a host event and a timeout
that reach one slice within a few cycles of each other are issued is decided
by the arbiter, and the specification leaves it free.

5.2 Tag table
-------------

The tag table has 4 banks of 128 rows. Each 64-bit row is a bucket of two
32-bit entries (half 0 in bits [31:0], half 1 in bits [63:32]), written one
half at a time through the write mask. The two hash rows of the key
(local queue q, identifier c) are as follows, with ``^`` for XOR and ``{}``
for concatenation.

.. code-block:: text

   g0(c) = c[6:0] ^ c[13:7] ^ {5'b0, c[15:14]}
   g1(c) = {c[3:0], c[6:4]} ^ c[15:9] ^ {c[8:7], 5'b0}
   h0 = q ^ g0(c)      rows of banks 0 and 1
   h1 = q ^ g1(c)      rows of banks 2 and 3

An entry holds valid in bit 31, finished in bit 30, the identifier in bits
[23:8] and the context in bits [7:0]. Bits [29:24] are written zero. The local
queue is not stored, because the row and the identifier give it back
(q = h XOR g(c)), so an entry hits when it is valid and its identifier matches.

The eight candidates are taken in this order: bank 0 half 0, bank 0 half 1,
bank 1 half 0, bank 1 half 1, and so on to bank 3 half 1. A capsule takes the
first candidate whose valid bit is clear. Tag writes that the memory has not
yet made visible to the S1 read (those of the events one and two cycles ahead)
are forwarded into the candidates by (bank, row, half) before the compare, so
two capsules in consecutive cycles never take the same entry. When both
events wrote the same half, the write of the event one cycle ahead is taken.

5.3 Context and segment memories
--------------------------------

Context c lives in bank pair ``c[0]`` at row ``c[7:1]``, 128 bits wide over two
banks. Its fields are given in the following table.

=========  ==============  ===================================================
Bits       Field           Meaning
=========  ==============  ===================================================
[0]        live            context in use
[1]        read            direction of the command
[2]        completed       completion has arrived
[9:3]      slot            reorder slot of the completion
[15:10]    armed           wheel slot of the timer
[31:16]    length          transfer length
[47:32]    prefix          contiguous counted words
[54:48]    queue           local queue
[70:55]    cid             command identifier
[72:71]    tag bank        position of the tag entry
[79:73]    tag row
[80]       tag half
[127:81]   zero
=========  ==============  ===================================================

Segment bank k holds held slot k of every context, context c at row ``c[7:1]``
and half ``c[0]``. The context written in S2 is forwarded to the next event in
S2 when their contexts match, and so are the held segments, so back-to-back
events of one command take one cycle each. Free contexts are kept in a
256-entry free list that holds 0 to 255 in order after reset. A capsule pops
its context in S2, and a context freed in S2 is pushed at the end of that
cycle, so it is available to the next capsule.

After a core reset the slice clears all twelve memories, one row of every
bank per cycle for 128 cycles, before it returns its FIFO credits.

5.4 Memory timing
-----------------

Every memory read and write is registered on the rising clock edge. A read
in the same cycle as a write to the same row returns the old contents.

6. Top
======

6.1 Ingress
-----------

``ctt_ingress`` registers each input stream with a skid register, so that the
ready outputs come from registers. It decodes the slice from ``queue[1:0]`` and
launches the event on the stream's broadcast bus when the slice holds a FIFO
credit for that stream. A network completion also takes a reorder slot from
the free-slot FIFO at launch, or is answered RETRY_COMPLETION (section 4.4).
The ingress holds one response queue per slice and stream and drains them
round-robin onto ``net_rsp_*`` and ``host_rsp_*``, together with its own retry
responses, which leave on ``net_rsp_*`` in acceptance order. The order of the
retry responses against the slices' responses is free.

6.2 Reorder buffer
------------------

``ctt_reorder`` holds 128 entries. The network bus continues past slice 3 to
the east strip, where each accepted completion's fields are written at its
slot in acceptance order. At that write the entry is linked behind the
youngest live entry of its queue, found by comparing its queue with the queue
and tail flag of every live entry. The slices' results only set an entry's
state (ready, aborted, dropped). An entry leaves when it is resolved and every
older entry of its queue has left: a ready entry into the egress registers,
an aborted or dropped one without an output. A ready entry frees its slot
when it moves into the egress registers, which hold up to three entries until
``cpl_ready`` takes them on ``cpl_*``. The freed slot goes back to the
ingress. At most one entry leaves per cycle, and entries of one queue at most
one every two cycles. The order between queues is free.

6.3 Timer wheel
---------------

``ctt_timer_wheel`` holds 64 rows of 256 bits per slice, one bit per context.
It counts ticks of ``TICK_PERIOD`` cycles and broadcasts ``arm_slot`` =
(tick + ``TIMEOUT``) mod 64, sampling ``TIMEOUT`` at each tick. A new value of
either register takes effect from the next tick. After a core reset the tick
count starts at 0 once the wheel is cleared, before ``net_ready`` rises. The
slice stores that slot in the context and sends it with the arm, so all arms
made in one tick carry one slot. An arm reaches the wheel three cycles after
its slot was broadcast, so the wheel collects the arms of a slot in one
256-bit row buffer per slice and merges the buffer into its row by a read and
a write in cycles 2 and 3 of the next tick.

When a command finishes or is aborted, its slice sends the release of its arm
on the same bus, with the context and the slot of the arm. A release whose
arm is still in the row buffer removes it there. The wheel also holds the
slot of each context's last arm, 6 bits for each of the 256 contexts of a
slice, written by every arm. A release writes in its place the row that the
scanner read in the tick before. That row was cleared before the current
tick began, and until it comes round again only a new arm of the same
context, which writes its own slot, can set the context's bit in it. The bit
of a released arm that was already merged stays in its row until the row is
read.

At each tick the scanner reads and clears row ``tick`` of each slice and
sends each set bit whose context holds that slot to that slice's timeout
port as (context, slot), one per cycle in ascending context order, while the
slice's abort queue has room for the abort that may follow. It passes over
the other bits without a cycle, so the bit of a finished or aborted command
never reaches the slice, takes no cycle of the scanner and never holds the
tick count. This holds at every ``TIMEOUT`` and ``TICK_PERIOD`` and at any
rate of releases. The tick count moves on only when the period has elapsed
and every bit of the current rows has been sent, so a backlog of aborts
delays timeouts and never brings one forward. The slice checks each timeout
against the context and the slot that it stores, and answers one that meets
its command's finish as stale. Such a timeout was sent while the command was
still live, before its release reached the wheel.

A command armed in tick t is aborted when the tick count reaches t +
``TIMEOUT``, no earlier than (``TIMEOUT`` - 1) x ``TICK_PERIOD`` cycles after
its arm. While ``abort_ready`` stays high and neither register is written,
it is aborted no later than ``TIMEOUT`` x ``TICK_PERIOD`` + A + 32 cycles
after its arm, where A counts the aborts that leave the wheel in that time
and the events that the capsule's slice issues ahead of it. Both bounds count from the cycle in which the capsule is accepted on
``net_*`` to the first cycle in which ``abort_valid`` presents its word, with
``TIMEOUT`` and ``TICK_PERIOD`` as the wheel uses them (section 6.4). The 32
cycles hold the capsule's five cycles to its slice's arm, the scanner's walk
to the last group of a row, 18 cycles with the merge in its way, eight cycles
from the timeout port to ``abort_valid`` and one spare cycle.

Aborts leave round-robin from the four per-slice abort queues (8 words each)
on ``abort_*``.

6.4 Control ring
----------------

``ctt_ring_node`` is one ring stop. The ring runs on ``clk_ring`` from
``ring_in_*`` through the top node (node 0) and slices 0 to 3 (nodes 1 to 4),
and back out on ``ring_out_*``. A frame is six bytes on consecutive cycles
with ``ring_in_frame`` high, given in the following table.

=====  =============================================================
Byte   Content
=====  =============================================================
0      command: node in bits [7:5], write in bit 4, register in [3:0]
1-4    data, least significant byte first
5      status: 0 sent by the controller, 1 done, 2 not ready
=====  =============================================================

A node forwards a frame for another node with one cycle of delay, so a frame
that no node takes leaves ``ring_out_*`` 8 ring cycles after it entered on
``ring_in_*`` (five nodes and the top's input, return and output registers).
A node takes a frame addressed to itself off the ring, performs the access,
and sends the frame on with the read data (for a read) and its status. A
write frame keeps its data. Every register except ID lives in the core
domain, is cleared by a core reset alone, and is reached by a toggle
handshake through two-flop synchronizers. A ring reset leaves these
registers unchanged. The controller sends a frame only after the previous
one has come back. A frame that no node takes comes back with status 0.
``clk_ring`` may stop while no frame is on the ring and neither reset is
asserted. Core traffic goes on, and the ring works again when the clock
returns.

The registers are given in the following table. Unlisted registers read 0,
and a write to a read-only or unlisted register is answered done and changes
nothing.

=====  ====  ===========  ====  ============  ==================================
Node   Reg   Name         Acc   Reset         Meaning
=====  ====  ===========  ====  ============  ==================================
0      0     ID           RO    0x43540000    identity (ring domain)
0      1     TIMEOUT      RW    8             ticks, bits [5:0], other bits
                                              ignored and read 0; 0 and 1 act
                                              as 2
0      2     TICK_PERIOD  RW    256           cycles, bits [15:0], other bits
                                              ignored and read 0; below 32
                                              acts as 32
0      3     SCRATCH      RW    0             32 bits, no function
0      4     FREE_SLOTS   RO    128           free reorder slots
1-4    0     ID           RO    0x43540001 +  identity, 0x43540001 to
                                ``slice_id``  0x43540004 (ring domain)
1-4    1     CONTEXTS     RO    0             contexts in use
1-4    2     DUPLICATES   RW    0             duplicate responses sent, see
                                              below
1-4    3     SCRATCH      RW    0             32 bits, no function
=====  ====  ===========  ====  ============  ==================================

``DUPLICATES`` (release 1.2) counts the responses that the slice has sent
since the last clear with status ``DUP_CAPSULE`` in bits [15:0] and with
status ``DUP_COMPLETION`` in bits [31:16]. Each count stops at 0xFFFF. A
response counts in the core cycle in which it leaves the slice's response
register, before the top queues it for its response port. A read returns
both counts as they stood in one core cycle. The transport retransmits on
loss, so a rising count is the firmware's first sign of a failing link.

From release 1.3, bits 0 and 16 of the write data select the counts that a
ring write clears, as given in the following table. The other bits are
ignored, and every form is answered done. A write of 0 clears both counts,
as every write did in release 1.2.

======  =======  ====================================
Bit 0   Bit 16   Counts cleared
======  =======  ====================================
0       0        both
1       0        capsules, bits [15:0]
0       1        completions, bits [31:16]
1       1        both
======  =======  ====================================

When a clear and a response counted in the cleared count fall in the same
core cycle, the clear wins, and that count reads 0 after it. A count that
the write does not clear counts its response of that cycle as usual. A core
reset clears both counts, also when it falls in the core cycle of a clear,
and a ring reset leaves them as they are.

6.5 Resets
----------

``rst_core_n`` and ``rst_ring_n`` are asserted asynchronously at the top
ports. Each is synchronized once into each clock domain at the top and
distributed as a synchronous reset through two register stages to every
slice, so all slices leave reset in the same cycle. Each reset must be held
low for at least 17 ns (more than 4 ring cycles and 14 core cycles). The two
resets may be asserted in any order and overlap. Once a reset is asserted,
the outputs of its domain are low within 4 cycles of that domain's clock.

A core reset alone clears every command, the tag tables, free lists, wheel
and reorder state, the core registers and the core side of every ring
handshake. ``net_ready`` and ``host_ready`` are low during the reset and
rise at most 160 core cycles after ``rst_core_n`` rises, once the ingress
holds every FIFO credit of every slice and the wheel is cleared. No output is valid during that time. A ring access to a core register
while the core is in reset, or pending when it enters reset, is answered not
ready at the latest when the reset ends, and has no effect. An access during
the clearing time after the reset is answered done. The ring keeps running.

A ring reset alone clears every ring node and the ring side of every
handshake. Frames on the ring are lost, ``ring_out_frame`` is low, and a
frame that is in progress when the reset ends is discarded whole. A frame that
starts 4 or more ring cycles after ``rst_ring_n`` rises is handled. Core
traffic and the core registers are not affected, and no earlier access is
repeated. A write to a core register whose frame is lost in a ring reset
has no effect if the reset is asserted before the frame's last byte is
sent. Otherwise the node may already have passed the write to the core
domain, where it takes effect once, so firmware must read the register
after the reset to learn whether the write landed.

7. Latency
==========

The ingress-to-egress latency counts from the cycle in which ``net_valid``
and ``net_ready`` accept a completion whose data is already complete, with no
older entry on its queue and no other traffic, to the cycle in which
``cpl_valid`` presents its entry. Each bus is one cycle whatever its length,
so the count is the same for every slice. The cycles are given in the
following table.

=====  =====================================================
Cycle  Where the completion is
=====  =====================================================
n      accepted at the west ports
n+1    ingress input register, steering and slot
n+2    network broadcast bus register
n+3    slice capture register (and reorder fields written)
n+4    S0
n+5    S1
n+6    S2
n+7    S3, result bus register
n+8    east strip capture register
n+9    entry state updated, release selected
n+10   reorder memory read
n+11   ``cpl_valid`` high
=====  =====================================================

The latency is therefore 11 cycles, within the bound of 12. A timeout takes
the slice's issue cycle ahead of both event streams, so the count holds while
no timeout of that slice is due. The wheel sends a timeout only for a command
that is live when it is sent (section 6.3), never for one that has finished
or been aborted.

8. Scan and test
================

Every register except the first stages of the synchronizers is on a scan
chain. Each slice has four chains (three on ``clk_core``, one on
``clk_ring``), and the top four of its own. Top ports ``scan_in[3:0]`` and
``scan_out[3:0]`` are the top's chains, and bits [4k+7:4k+4] those of slice k.
``scan_en`` shifts every chain and opens every clock gate. ``scan_mode`` holds
the reset synchronizers' outputs released, so that resets come from the scan
chains in test. The 32 registers of ``DUPLICATES`` (release 1.2) join
chain 0 of each slice, which holds 1,300 flops.

9. Sizing
=========

Each held slot is one segment bank in every slice, so the macro count is
4 x (8 + ``SEGMENTS``) + 6. The required 54 macros fix ``SEGMENTS`` at 4. The
cell counts at each value tried are recorded in the run records.

The plan estimated 22,000 cells for each slice, 15,000 for the top and about
103,000 placed in all. At ``SEGMENTS`` = 4 the slice synthesizes to far
fewer cells and the top to more, since the top holds the ingress FIFOs, the
reorder buffer and the timer wheel's flags and queues in registers. The
synthesized and placed cells of each level are given in the following
table: synthesized cells as sign-off counts them, placed cells by ``make
cell-mix`` on the layouts, each by the stage of the flow that inserted it.
Placed cells leave out filler and decoupling cells and include the well
taps. The tracker counts four slices and the top.

============================  ========  ========  =========
Cells                         Slice     Top       Tracker
============================  ========  ========  =========
Planned                       22,000    15,000    103,000
Synthesized                   11,454    42,350    88,166
Placed                        17,501    58,446    128,450
of which registers            3,911     12,314    27,958
of which clock gates          256       1,432     2,456
of which logic gates          7,661     28,635    59,279
of which spare and tie cells  156       585       1,209
of which clock tree           473       1,700     3,592
of which hold repair          609       1,110     3,546
of which slew repair          2         4,431     4,439
of which setup repair         1,426     911       6,615
of which port buffers         167       127       795
of which bus repeaters        0         1,202     1,202
of which well taps            2,840     5,999     17,359
============================  ========  ========  =========

The difference from the synthesized count lies in the cells that layout
adds: repair and port buffers, bus repeaters, the clock trees, hold cells,
spare cells and the well taps of every row. Most of the slew repair builds
the trees of wide registers' data and enables, of ``scan_en`` and of the
memories' inputs. No function was added or left out to reach a count.

For later metal-only changes each level carries spare cells in clusters of
twelve: three INVx2, one NAND2xp5, one NOR2xp33, two AOI22xp5, two
OAI22xp5, one XOR2xp5, one BUFx2 and one SDFHx1, with a TIELOx1 that holds
every input low. The mix follows the cells of an earlier functional patch
of the slice, in which inverters made a third, AND-OR and OR-AND gates two
fifths and simple gates a fifth, with one register for every eight gates.
The slice has 12 clusters on a grid over its core off the register files
(156 cells with their ties, 1.4% of its synthesized cells), and the top 45
on a 17 um grid over its two strips off the memories (585). They are
placed with the other cells, before the clock tree and the routes, their
outputs are open, and they are kept from every repair. The spare register
is a scan flop, so a change that uses it can put it on a chain by rewiring
its scan input and enable.

10. Floorplan
=============

10.1 Slice
----------

The slice is 88.128 x 89.640 um, with a core margin of 0.54 um. Its twelve
banks of ``fakeregfile_128x64`` (8.36 x 33.6 um, pins on one long edge on M4)
stand upright in two rows of six along the south and north edges, in three
mirrored pairs per row. From west to east the pairs hold the tag, context and
segment banks, which follows the flow from S1 to S2. Each pair turns its pins
into an 8.64 um channel between its two banks, and the backs of neighbouring
pairs abut. Banks 0 and 1 of each group are in the south row, banks 2 and 3 in
the north row, and the read-data ends of the pins face the centre band of
about 21 um, which holds most of the logic.

The outline is the largest that the slice's die-area limit of 7,900 um2
allows on the placement grid (51 steps of 1.728 um by 328 rows). The
standard-cell area of the synthesized netlist with scan is 2,329.8 um2, and
the core less the macros gives the starting utilization of 53.7%. Event, response and credit pins are on the west edge, result, timeout
and arm-slot pins on the east edge, the ring input on the west and the ring
output on the east edge. ``clk_core`` is at the middle of the south edge, at
the mouth of the context channel, with ``clk_ring``, the resets,
``slice_id`` and the scan ports beside it.

The slice routes M1 to M6. Every third M6 track over the slice (0.192 um
pitch, 467 tracks over its height) is closed to the slice's own router and
left open in its abstract for the top's buses. The power grid has M1 and M2
rails, M5 straps and M6 straps on single tracks beside the reserved ones,
and the supply pins are those M6 straps.

10.2 Top
--------

The die of ``ctt_top`` is five times as wide as it is high. The four slices
(R0) stand in one row with channels of 10.368 um, so the row takes
4 x 88.128 + 3 x 10.368 = 383.616 um. The west strip holds the ingress, the
top ring node, the core registers and the reset distribution, the east strip
the reorder buffer, the timer wheel, the egress and the six memories. The
die is the largest that the top's die-area limit of 64,975 um2 allows at
five times as wide as it is high (418 rows). The west strip is 37.476 um
wide and holds its cells with scan at 60%. The east strip takes the rest of
the width and holds its cells at 70% of the area that its memories leave,
with the wheel's slot tables (section 6.3) in the 29.376 um field between
slice 3 and the wheel memories. The sizes are given in the following
table.

==============================  ==============================================
Item                            Value
==============================  ==============================================
West strip cells, with scan     2,550.7 um2
East strip cells, with scan     6,931.9 um2
East strip memories             6,786.2 um2 (4 x 33.25 x 46.8, 2 x 8.36 x 33.6)
Core height                     418 rows of 0.27 um, 112.860 um
Die                             570.240 x 113.940 um (5.005 to 1)
Die area                        64,973 um2
West strip                      37.476 um
East strip                      148.068 um
South margin                    11.748 um (clock trunk, resets, scan, tick)
North margin                    11.472 um (ring return, host bus)
==============================  ==============================================

The wheel memories stand in two columns back to back with their pins facing
outwards, the north and south memories of a column 0.7 um apart, and the
reorder memories against the east edge with their pins to the west. Each wheel memory has 521 pins on one edge, on nearly every M4
track, and keeps a 3.24 um halo free of cells on that edge for their
escape (1.08 um on its other sides). The slices' reset registers stand two
rows below their slice's reset pins. The top routes to M7. M8 and M9 carry
only the power straps.

10.3 Power grid
---------------

Both levels run from one VDD and VSS at 0.7 V. The static drop allowed per
rail is 3%, of which the slice takes 1% and the top 2%. The slice's grid
ends on M6, and its supply pins are single-track M6 lines (0.032 um at
2.88 um) across its full width. Such a line has about 12 ohm/um, so the top
feeds it from close M7 straps. The top's grid is given in the following
table.

==========  ==============================  ===============================
Layer       Strap width and pitch (um)      Where
==========  ==============================  ===============================
M1, M2      0.018 rails                     rows
M5          0.12 at 5.4                     strips, channels, margins
M6          0.288 at 5.4                    strips, channels, margins
M7          0.544 at 10.8                   strips, channels, margins
M7          0.288 at 0.9                    over each slice and its halo
M8          1.8 at 5.6                      die (horizontal)
M9          1.8 at 5.6                      die (vertical)
==========  ==============================  ===============================

A pitch holds one VDD and one VSS strap. M8 and M9 are at the widest strap
that the technology allows (2 um) less a margin. The chip's grid feeds M9
through pads of 16 um in four rows (y = 14.25, 42.75, 71.25 and 99.75 um).
Along a row the pads alternate between the nets every 22.4 um (four strap
pitches), and each row is shifted by 22.4 um against the next, so that a
pad of each net stands every 28.5 um in y. Each pad lies over three M9
straps of its own net. The floorplan writes the feed points under the pads
(``build/ctt_top/floorplan/supply_points.toml``), and ``make supply-points``
copies them into the top's sign-off configuration.

The slices draw 290 mW of the top's 340 mW on 15% of its area. With the
straps of the first floorplan (M7 at 10.8 um over the slices, M8 and M9 of
1.6 um at 21.6 um) and two rows of pads the drop was 11.6%. Most of it lay
in the slices' M6 lines between M7 feeds and in the narrow M8 and M9
straps.

11. Clocking
============

``clk_core`` and ``clk_ring`` enter at the south edge of the top and of each
slice. Each slice builds its own tree from its pin at the middle of its
south edge. The top builds a trunk from the south margin that serves its
strips and the slices' clock pins, and balances the slices' registers
against its own. The tree builder clocks a block's pin early by the latest
register of the block's timing view (its ``max_clock_tree_path`` table),
which left the slices' registers 40 ps (SS) and 22 ps (FF) ahead of the
top's on the layout of a1ae625. The top's clock stage therefore reads
copies of the slice's views in which that table is the middle of the
earliest and the latest register, 190.7 ps at SS against a register mean
of 190.4 ps, so that the whole tracker shares one mean arrival, from which
the port budgets count. The memories' clock buffers are fed from a few
levels higher on the tree than the registers beside them, and where that
leaves a trunk net long, its repeater drives only the far memory clocks:
the tree's own buffers within 60 um of the net's driver stay ahead of it,
so that no branch of registers comes late behind a repeater. The two
clocks are asynchronous, and every
path between them goes through a two-flop synchronizer or a handshake
register that a synchronized toggle qualifies. Each such path is bounded by
one core period in the constraints. In ``shift`` both clocks run at 10 ns,
``scan_en`` opens every clock gate and ``scan_mode`` holds the reset
synchronizers released.

The scan chains visit the registers behind one clock gate together, so
that a shift shares the whole clock path up to the gate's branch. A shift
from one gated group to another takes two branches apart, and the early
and late derates on over 100 ps of tree cost it up to 10 ps of hold. With
the chains ordered by place alone, 85% of the top's hold cells stood on
scan inputs. Hold repair pads only the ends that miss its margin, which
is 3 ps at placement and global route and 5 ps (top) or 8 ps (slice) on
extracted wires, on top of the constraints' 8 ps of hold uncertainty.

The clock figures of the layouts of commit b41fa3c (sign-off, ``make
clock-slew`` and ``make cell-mix`` in its clean run, ``runs/layout_drc.rst``
section 4) are given in the following table, for ``clk_core`` at SS unless
a corner is named.

==================================  ===========  ===========
Figure                              Slice        Top
==================================  ===========  ===========
Mean insertion delay                180.3 ps     420.6 ps
Skew between registers              18.0 ps      46.2 ps
Port-register skew                  12.7 ps      13.0 ps
Worst tree pin slew, SS / TT / FF   49.2 / 33.7  50.5 / 40.5
                                    / 29.1 ps    / 36.2 ps
Clock gates                         256          2,385
Tree cells                          473          2,710
Hold-repair cells                   602          1,387
==================================  ===========  ===========
