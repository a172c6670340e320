==============================================
Genova-CTT command-tag tracker: port behaviour
==============================================

1. Scope
========

This document states what is seen at the ports and ring registers of
``ctt_top``, fully enough to verify the tracker from its ports alone. Formats,
codes and the register map are those of the datasheet (sections 2, 3 and 6.4).
Where two requests meet on one command, slot, queue or port, the outcome is
given, or the order is stated to be free. A check must accept every outcome
that is stated as free, and no other.

2. Normal operation
===================

2.1 Streams
-----------

A word moves on ``net_*``, ``host_*``, ``cpl_*`` and ``abort_*`` in each
cycle in which valid and ready are both high. The tracker never drops a word
that it has accepted. ``net_ready`` and ``host_ready`` may fall at any time,
also while valid is low, and the engines must hold a word until it moves.

The rates are given in the following table.

==============================  =============================================
Port                            Rate
==============================  =============================================
``net_*``, ``host_*``           one word per cycle each while no slice is
                                offered more than one event per cycle from
                                both streams and its due timeouts together
                                (section 2.3; at least 990 per 1,000 cycles
                                each)
``net_rsp_*``, ``host_rsp_*``   at most one word per cycle each
``cpl_*``, ``abort_*``          at most one word per cycle each
==============================  =============================================

2.2 Command
-----------

A command is opened by its capsule, and reaches ``cpl_*`` when its completion
has been accepted with a reorder slot and its counted segments cover words 0
to length - 1. Its completion entry leaves after every completion of its queue
that took a slot before it has left or been dropped. Successful events are
not answered. The command's identifier and queue may be used again by a new
capsule once its completion entry has left.

2.3 Latency
-----------

A completion accepted in cycle n, whose data is complete, with no older entry
on its queue, no other traffic and no timeout of its slice due, is presented
on ``cpl_*`` in cycle n + 11, for every slice. A due timeout is one that the
timer wheel sends to the slice, and the wheel sends one only for a command
that is live when it is sent, never for a finished or aborted command
(datasheet section 6.3).

3. Requests that meet
=====================

3.1 Events of one command
-------------------------

The cases in the following table concern events of one command. "Issue order"
is the order in which the command's slice processes events (datasheet section
5.1). Events of one stream keep their acceptance order.

=======================================  =====================================
Case                                     Outcome
=======================================  =====================================
two events of one command in             each takes effect in issue order, with
consecutive cycles on one stream         no stall, as if the first had finished
                                         before the second
a network and a host event of one        order free: each outcome is that of
command reaching the slice within a      one of the two issue orders
few cycles
a segment before its capsule             UNKNOWN
a duplicate capsule                      DUP_CAPSULE, the open command is
                                         unchanged
a completion before the data is          accepted silently, the entry leaves
complete                                 when the data completes
a duplicate completion while the         DUP_COMPLETION, the entry of the first
command is open                          completion is kept, the second slot is
                                         dropped silently
a duplicate completion after the         DUP_COMPLETION while its finished tag
command finished                         entry remains, UNKNOWN once a later
                                         capsule took that entry
a duplicate completion after the         as above: the context index plays no
command's context was given to another   part in the answer
command
a segment of a finished or aborted       UNKNOWN
command
a segment already covered                accepted silently
=======================================  =====================================

3.2 Hash collisions and a full table
------------------------------------

Capsules whose (local queue, cid) keys share both hash rows compete for the
same eight tag entries. The cases are given in the following table.

=======================================  =====================================
Case                                     Outcome
=======================================  =====================================
capsules with equal hash rows at         each takes its own entry, in the
distance one and two cycles              candidate order of datasheet 5.2
a ninth capsule on eight entries that    TABLE_FULL, nothing changes
are taken
a capsule when 256 commands of its       TABLE_FULL
slice are open
a capsule in the cycle after a command   the freed context and tag entry are
of its slice finished or aborted         available to it
=======================================  =====================================

3.3 Segments beyond the held slots
----------------------------------

A counted segment that neither extends the prefix nor touches a held
segment, while all ``SEGMENTS`` slots are taken, is answered RETRY_SEGMENT
with its own offset in the response word, and is not recorded. Segments
before and after it are processed as usual, so the transport must resend
exactly the segments named by their offsets. A resent segment is merged as if
it arrived for the first time.

3.4 Reorder slots
-----------------

A completion that reaches the head of the ingress while no reorder slot is
free is accepted, answered RETRY_COMPLETION, and sent to no slice. Events
behind it keep flowing. A completion answered UNKNOWN or DUP_COMPLETION still
took a slot, which is freed without an output in its queue's order.

3.5 Timeout against a completion
--------------------------------

A timeout reaches the slice as an event of its own. The cases are given in
the following table.

=======================================  =====================================
Case                                     Outcome
=======================================  =====================================
timeout issued before the completion,    abort with cause 0; the completion is
completion missing                       then answered UNKNOWN and its slot
                                         dropped
timeout issued after the completion,     abort with cause 1; the entry is
data missing                             freed without an output in its queue's
                                         order
timeout issued after the command         dropped, no output
finished
timeout and the finishing event within   order free: either the abort or the
a few cycles of each other               completion entry, never both, and
                                         every later event sees that outcome
=======================================  =====================================

A command armed in tick t is aborted when the wheel reaches tick
t + ``TIMEOUT``. When ``abort_ready`` stays low, the abort queues fill, the
wheel stops sending timeouts and the tick count stops, so aborts are delayed
but never lost and never earlier than their time.

3.6 Four slices on one port
---------------------------

Each slice may answer one event per cycle. Responses of different slices to
one response port in the same cycle are queued per slice and leave one per
cycle. The order between slices is free, the order within a slice and stream
is kept, and no response is lost. The same holds for aborts on ``abort_*`` and
for results that four slices send to the reorder buffer in one cycle. The
ingress's own RETRY_COMPLETION responses (section 3.4) share ``net_rsp_*``
with the slices' responses: they leave in acceptance order and none is lost,
and their order against the slices' responses is free.

3.7 Ring accesses and resets
----------------------------

The cases are given in the following table.

=======================================  =====================================
Case                                     Outcome
=======================================  =====================================
access to a core register while the      status 2 (not ready), no effect
core is in reset
access pending when a core reset starts  status 2, no effect
register 0 (ID) during a core reset      status 1 with the ID
frame on the ring when a ring reset      lost, and a write has no effect if
starts                                   its last byte was not yet sent
                                         (otherwise it may have landed)
frame in progress when a ring reset      discarded whole
ends
frame starting 4 or more ring cycles     handled
after a ring reset ends
access in the first core cycle after a   status 1, the register holds its reset
core reset ends                          value
write to ``DUPLICATES`` of a slice       status 1, clears [15:0] if data bit
                                         0 is 1 and [31:16] if bit 16 is 1,
                                         and both if both bits are 0
write to ``DUPLICATES`` in the core      a cleared count reads 0 after it and
cycle in which the slice sends a         misses that response, and a count
duplicate response                       that is not cleared counts it
core reset in the core cycle of a        status 1 or 2, both counts read 0
write to ``DUPLICATES``
ring reset while ``DUPLICATES`` counts   the counts are kept and go on
=======================================  =====================================

4. Resets seen at the ports
===========================

During a core reset, and until ``net_ready`` and ``host_ready`` rise (at most
160 core cycles after ``rst_core_n`` rises), no valid output is high and no
word is accepted. Commands, completions and aborts in flight are lost. A word
offered in the first cycle after the reset ends waits until ready rises.
During a ring reset alone the core ports keep working.
