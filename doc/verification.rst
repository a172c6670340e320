=================================================
Genova-CTT command-tag tracker: verification plan
=================================================

1. Testbench
============

The top-level testbench (``tb/ctt_tb.sv``) was written from the datasheet and
the reference model (``model/ctt_model.py``), not from the RTL. The case
generator (``model/gen_cases.py``) builds each run's stimulus and expected
results into ``tests/cases/``, and the bench checks every output in every
cycle against them. Where the datasheet leaves an order or a race free, the
model lists every allowed outcome and the bench accepts any of them. The
runs are given in the following table, with their time in the Verilator
build of the bench.

=============  =========  ===================================================
Run            Time (ms)  Content
=============  =========  ===================================================
workload       1,977      uniform queues over all 512, both streams every
                          cycle, 12,184 cycles; 2,000 events per 1,000 cycles
latency        194        one completion at a time to every slice; 11 cycles
resets         7,499      each reset alone in traffic, both together, at
                          17 ns, in every cycle of a ring transfer, exact
                          register values and an access right after each
tags           998        equal hash rows at distance one and two, forwarding
                          rounds on every slice, full buckets, 256 commands
segments       709        merge cases, retry with offset, both directions
completions    776        duplicates, unknown, order per queue after data,
                          no free reorder slot, long lines per queue
timeouts       2,483      every order against a completion, arms in the last
                          cycles of a tick, timeout change, abort backlog
ring           4,549      every register of every node, other and unknown
                          nodes
contention     4,063      four slices on one port, one slice fed by both
                          streams, response queues filled
random 1, 2    907, 911   random mix of every event kind
duplicates     31,353     the DUPLICATES register of releases 1.2 and 1.3,
                          249,899 cycles (section 2)
saturation 1   34,342     both counts of slices 0 and 1 to 0xFFFF, 267,252
                          cycles (section 2)
saturation 2   34,228     the same for slices 2 and 3
stale latency  2,058      lone completions while the rows of 200 finished
                          commands come round, every slice (section 6)
stale rate     11,263     both streams full over the slices at two timer
                          settings, 40,000 cycles each (section 6)
abort bound    6,689      commands armed at both edges of a tick, at four
                          timer settings, against the latest abort time
                          (section 7)
stale abort    5,956      finished commands ahead of a lone abort in its
                          row, at two timer settings (section 7)
stale burst    2,114      200 completions in 200 cycles, their contexts
                          armed again before their rows come round, every
                          slice, and commands that finish within the tick
                          of their arm at TIMEOUT 63 (section 6.4)
stale edges    1,414      releases in the tick before their row and in the
                          tick of their row, every slice (section 6.4)
=============  =========  ===================================================

The stale latency and rate runs fail on the RTL of release 1.3, and the
stale burst run on that of release 1.4, as section 6 describes.

The checker was seen to fail on a changed expectation (``make bench-corrupt``)
and on a changed case file (``make cases-bad``).

The bench, model and generator stand in ``tb/`` and ``model/``, and every
target works on ``rtl/``, ``tb/`` and ``model/`` directly. ``make bench`` runs all twenty runs in both
simulators. ``make cases-check`` writes every case folder again, one process
per folder, and compares it with ``tests/cases``. ``make cases-bad`` changes
one expected response of ``duplicates`` in a copy of the committed cases
and must see the comparison fail on that file alone. Both run in CI, where ``cases-check`` took 50 s.

The ``ring`` run reads every register of every node and writes each one
once, so it reads and clears DUPLICATES where it read an unlisted register
of 1.1. Its case files are unchanged, because no duplicate is sent in that
run and the count it reads is 0.

2. The DUPLICATES register
==========================

2.1 Bench additions
-------------------

Five additions to the bench and the generator carry the checks of the
register. They are given in the following table.

==================  ==========================================================
Addition            Use
==================  ==========================================================
repeated groups     a network list item repeats the events after it N times,
                    and one expected response list stands for all rounds, so
                    131,068 duplicates need a few lines of case
bounded read        each 16-bit half of the read data lies between the count
                    before and after the traffic, and with a pattern (a, b)
                    the pair is a prefix of the slice's repeated sequence of a
                    capsule and b completion duplicates
aligned frame       the ring list goes on at a falling ring edge 500 to 540 ps
                    after a rising core edge, so frames sent at this
                    alignment reach the core register in one fixed cycle
                    after the barrier
sweep check         pairs of recorded reads are judged together after the
                    sweep, for the halves that its clear hits and for those
                    it leaves (section 2.2)
outcome check       the frames of a reset sweep are judged together after it:
                    each is 0 or 1 (a read that differs from the value
                    without the write, or a write answered done), and along
                    the sweep the outcome must change once, from 0 to 1
==================  ==========================================================

2.2 Checks
----------

The ``duplicates`` run holds the checks in the following table, those of
release 1.2 first. Slice *s* is node *s* + 1 of the ring. Each slice keeps
one live command with its completion in and its data missing, whose repeated
capsule is answered DUP_CAPSULE, and one finished command, whose repeated
completion is answered DUP_COMPLETION.

=======================  =====================================================
Check                    Content
=======================  =====================================================
reset value              each slice reads 0 after the power-up reset
reads in traffic         capsule and completion duplicates in turn on all four
                         slices, with UNKNOWN and INVALID responses mixed in,
                         then on one slice in every cycle, with 26 bounded
                         reads of pattern (1, 1) during the traffic and
                         exact reads after it
other registers          every register 0 to 15 of nodes 0 to 4 other than
                         DUPLICATES written while all counts differ, then all
                         counts read exactly, and random writes to slices 2
                         and 0 that leave the other slices alone
saturation               65,534 rounds of capsule and completion duplicates on
                         slice 3 with 8 bounded reads, then single and triple
                         capsules and completions past the limit, 20 rounds
                         with both counts at 0xFFFF, a clear of the saturated
                         counts and counting again from 0
clear against count      ten offsets of a duplicate capsule, with a duplicate
                         completion one cycle later, across the cycle of an
                         aligned access to slice 0, each offset once with a
                         read and once with a clear of both halves followed
                         by a read
ring reset               a ring reset of 60 ns in the middle of duplicate
                         traffic on all slices, after which the counts read
                         exactly as the model counts every response
core reset               a core reset with every count non-zero, after which
                         every count reads 0 and counts again
write forms (1.3)        four rounds in which every slice, with both counts
                         non-zero, takes one of the four forms of bits 0 and
                         16 (random other bits), so that each slice takes
                         each form once, with every count read after every
                         write
clear of one half (1.3)  the clear sweep again with a clear of the capsule
                         count alone, and again with a clear of the
                         completion count alone
ring reset across a      40 ring resets, 12.0 to 39.3 ns in steps of 0.7 ns
clear (1.3)              after the start of a frame that clears the capsule
                         count of slice 0, with both counts non-zero and a
                         read of every slice after each reset
ring reset after a       each node's handshake holds one write of a form, then
clear (1.3)              duplicates on every slice and a ring reset, after
                         which every count reads exactly, twice
core reset across a      30 core resets, 16.0 to 39.2 ns in steps of 0.8 ns
clear (1.3)              after the start of the same clear, each frame
                         answered done or not ready, every count read 0
                         after the reset
=======================  =====================================================

The clear-against-count check needs no knowledge of the synchronizer's
latency. At one alignment a read and a clear act in the same core cycle *a*.
The read counts a lone response if it came before *a*, and the read after
the clear counts it if it came after *a*. Over the sweep, for each half that
the clear hits, exactly one offset must be counted by neither, and that
offset must not be the first or the last, so that the cycles on either side
are exercised. A response counted by both fails at once. A clear that loses
against a count in its own cycle leaves no offset lost, and a clear or a
read a cycle late loses two. For a half that the clear leaves, the read
after the clear must count the response at every offset, and the first
offset that the read before misses, where the response falls in cycle *a*,
must lie inside the sweep.

The reset sweeps judge each frame against the datasheet (section 6.5). A
ring reset asserted before the write's last byte is sent, 20 ns after its
first, must leave the counts exactly as they were. A later one may or may
not let the clear land, so the read must show either the old counts or the
capsule count cleared. The outcome check then asks that the clear lands at
every offset from some point on and at none before it, and that both
outcomes are seen. In the core reset sweep every count must read 0 after
the reset, and the frame's status must go once from not ready to done along
the sweep. The ring reset after a clear shows that a reset does not repeat
the last access of a handshake.

The two saturation runs take both counts of two slices each (slices 0 and 1,
then 2 and 3) to 0xFFFF as the saturation check above does, and then clear
one half at a time from the limit, each followed by one duplicate of each
kind and a read of every slice. The repeated groups of the bench hold the
events of one slice, so the slices are taken to the limit one after the
other, at 131,068 cycles each. Four slices in one run would take about
37 s in Verilator, so they are split over two runs.

2.3 Changed expectations
------------------------

Of the eleven runs of 1.1 no case changed. In ``duplicates`` the checks of
1.2 keep their stimulus, and the expectations in the following table changed
because a write now clears the halves named by its data. The write to slice
2 in the other-registers check carries 0xC8D57898 (bit 0 clear, bit 16
set), so it clears the completion count alone, and the capsule count of 353
stays through the reads after it.

=====  ===================================  ==========  ==========
Frame  Read                                 1.2         1.3
=====  ===================================  ==========  ==========
162    slice 2 after its own write          0x00000000  0x00000161
167    slice 2 after the write to slice 0   0x00000000  0x00000161
174    slice 2, counting after a clear      0x00010001  0x00010162
212    slice 2 after the saturation of 3    0x00010001  0x00010162
422    slice 2 after the ring reset         0x004C004C  0x004C01AD
=====  ===================================  ==========  ==========

The clear sweep of 1.2 wrote random data, which in 1.3 clears one half
when bits 0 and 16 differ. The generator now copies bit 0 into bit 16, so
every clear of that sweep still hits both halves. This changed the data of
five of its ten clears, given in the following table, and no expected read.

=====  ==========  ==========
Frame  1.2 data    1.3 data
=====  ==========  ==========
235    0xF5F65E5D  0xF5F75E5D
311    0xA4D910E8  0xA4D810E8
330    0xEE0F71EA  0xEE0E71EA
368    0x2D4C534F  0x2D4D534F
406    0xFB93632E  0xFB92632E
=====  ==========  ==========

The checks of 1.3 follow these in the run, so every line before them is
unchanged apart from the control list's watchdog.

2.4 Results
-----------

All fourteen runs pass in Verilator (67.3 s in all) and in the event
simulator (17.2 s in all). The runs of the register are given in the
following table.

=============  ==============  =================  ============
Run            Cycles          Verilator (s)      Event (s)
=============  ==============  =================  ============
duplicates     249,899         18.1               3.4
saturation 1   267,252         17.4               2.9
saturation 2   267,252         18.8               2.7
=============  ==============  =================  ============

Both simulators gave the same outcomes. In every clear sweep the capsule
meets the access in its own cycle at the sixth offset and the completion at
the fifth. The outcome traces of the reset sweeps were the following:

- ring reset: ``0000000000000000000000000111111111111111``, the clear
  landing from 29.5 ns after the start of its frame;
- core reset: ``000000000000000000000001111111``, done from 34.4 ns.

A probe of the handshake in a copy of the bench, not committed, showed what
the ring sweep covers. Up to 21.8 ns the ring reset reached the node before
the frame's end, and no request left the ring side. From 22.5 ns the
request toggled, 30.0 ns after the frame's start. At eight offsets it
toggled after the core side of the handshake had entered reset, and at two
between the reset's assertion and that moment. None of these ten was taken.
At two more (toggles 0.5 ns after and 0.2 ns before the assertion) the core
took the request in the cycle in which its side of the handshake entered
reset, so the clear landed although its frame was lost. Every clear was
taken at most once. In the core sweep, two offsets put the core reset of
the counters in the very cycle of the clear.

2.5 Mutants
-----------

``make mutants`` builds each mutant once from its own copy of ``rtl/``, 8
at a time, and runs the ``duplicates`` run on it (and a saturation run
where named). It fails unless every run fails with the message given in the
makefile, so a surviving mutant fails CI. The 13 mutants of 1.2 now act on
the signals of 1.3, and 10 new ones are given in the second table. All 23
were caught in each of three runs, which took 188, 191 and 215 s on 8
jobs. An edit that changes nothing of the behaviour (an unused signal) was
seen to survive, and the target then failed.

=========================  ===========================================  =========================
Mutant (release 1.2)       Change                                       Caught by
=========================  ===========================================  =========================
saturate_capsules          no limit on the capsule count                saturation, and in
                                                                        ``saturation_1``
saturate_completions       no limit on the completion count             saturation, and in
                                                                        ``saturation_2``
clear_capsules             a clear loses against a capsule counted in   clear sweep, half 0: no
                           its cycle                                    offset lost
clear_completions          the same for a completion                    clear sweep, half 1: no
                                                                        offset lost
clear_late                 the clear acts one cycle late                clear sweep: two offsets
                                                                        lost
read_late                  the completion half is read one cycle late   clear sweep, half 1: two
                                                                        offsets lost
core_reset                 a core reset leaves the counts               core reset, and the core
                                                                        reset sweep
ring_reset                 the ring reset in the core domain clears     ring reset, and the ring
                           the slice registers                          reset sweep (exact read
                                                                        and outcomes)
read_halves                halves swapped in the read data              reads in traffic, pattern
count_capsule_status       any odd status counted as DUP_CAPSULE        reads in traffic, pattern
count_completion_status    any status with bit 1 set counted as         reads in traffic, pattern
                           DUP_COMPLETION
clear_on_read              a read of DUPLICATES clears it               exact read after traffic
clear_other_writes         a write to any slice register clears         other registers
=========================  ===========================================  =========================

=================================  ===================================  =========================
Mutant (release 1.3)               Change                               Caught by
=================================  ===================================  =========================
swap_write_bits                    bits 0 and 16 swapped                write forms
capsules_on_bit_1                  capsule clear on bit 1 for bit 0     write forms
completions_on_bit_17              completion clear on bit 17 for 16    write forms
no_clear_on_zero                   a write with both bits 0 clears      write forms, and clear
                                   nothing                              sweep of one half
clear_on_any_write                 every write clears both (1.2)        write forms, and clear
                                                                        sweep of one half
capsule_clear_stops_completions    a capsule clear also stops the       clear sweep of the
                                   completion count in its cycle        capsule count
completion_clear_stops_capsules    the same the other way               clear sweep of the
                                                                        completion count
ring_reset_keeps_core_side         a ring reset leaves the core side    ring reset after a clear
                                   of the handshake
ring_reset_keeps_ring_side         a ring reset leaves the ring side    ring reset sweep,
                                   of the handshake                     outcomes ``...0101...``
never_not_ready                    a cut access is answered done        core reset sweep,
                                                                        outcomes all 1
=================================  ===================================  =========================

Each check of 1.3 was seen to fail on at least one of these. The check that
the first offset missed by the read lies inside a sweep failed on
``no_clear_on_zero``, whose sweeps start from counts that the write of 0
left.

2.6 Sign-off function checks
----------------------------

Sign-off's function checks (lock, design, bench, coverage and mutants) of
the sign-off configurations of both levels ran on the sources of release
1.5 within each level's full sign-off, in the clean runs of commit 0ce402d
(``runs/release_1_5.rst`` section 5) and of commit b41fa3c
(``runs/layout_drc.rst`` section 4), with the same results. They are given
in the following table.

===========  ========  ======================  =====================
Level        Bench     Coverage (lines,        Mutants (all,
                       branches)               control)
===========  ========  ======================  =====================
slice        12 pass   483 of 483, 238 of 238  29 of 30, 19 of 20
top          12 pass   935 of 935, 415 of 415  28 of 30, 20 of 20
===========  ========  ======================  =====================

The design files list the twelve runs of release 1.3, so sign-off runs
``duplicates`` but not the saturation, stale and abort-bound runs, which CI
runs in its long-run step. The survivors are those of section 4.

3. Models
=========

The protocol of a command's life and the slice pipeline are model-checked in
Murphi (``make model``, outside CI). ``model/murphi/README.rst`` gives their
sizes, results and what they leave out. Each counterexample of a copy with
one forwarding path removed is a directed case of the ``tags`` or
``completions`` run.

4. Mutants
==========

The sign-off command draws mutants over the RTL. In the last analysis, on
the sources of release 1.5 in the clean runs of 0ce402d and of b41fa3c,
which drew the same mutants, the bench caught 28
of 30 mutants over all modules and 20 of 20 in control logic at the top
level, and 29 of 30 (the thirtieth proved equivalent) and 19 of 20 at the
slice. The survivors are listed in the following table, with the reason why
no port-level test shows them. They stay listed as weaknesses of the bench.

===========================================  ================================
Mutant                                       Why it survives
===========================================  ================================
wheel: top bit of the count of timeouts in   the slice answers each timeout
flight ignored in the room check             within a few cycles, so fewer
                                             than 8 are ever in flight and
                                             the bit is never set
reorder: a constant bit of the grant skip    no trace difference in any run,
mask inverted                                completion timing included
slice: a pipeline bubble after a timeout     any new event clears the
taken as a timeout again                     leftover timeout state, so no
                                             context meets a stale timeout
slice: the reset value of the arbiter's      the reset value is 0 already, so
stream turn stuck at 0                       the mutant changes nothing
===========================================  ================================

5. Not verified
===============

The following are not checked by the bench: the scan chains (held off in
every run, flushed by the project's own scan shift check on the netlists),
the one-cycle forwarding delay of each ring node, the absolute slot value in
an abort word (only its consistency between aborts), and response latency,
which the datasheet does not bound. Races between different keys over
shared resources are sampled, not swept. Several directed cases rely on the
current abort latency of about 10 cycles and on the scan order within a row,
and would lose their one- and two-cycle spacing if that timing moved, since
both orders are accepted.

For the DUPLICATES register, the clear sweeps are run at one alignment of
the two clocks in each simulator, and the run depends on the access falling
within their ten offsets. A read returns its two halves from one cycle, but
with at most one response per cycle a skew of one cycle between the halves
leaves the pair on the sequence, so only the clear sweeps show it. The reset
sweeps depend in the same way on the frame's timing at node 1. The bench
sees the ports alone, so it cannot tell a pending clear that a ring reset
cut from a frame that the reset stopped earlier, and a clear that lands
twice with no count between looks like one. The probe of section 2.4 shows
that the sweep covers the pending cases at the nominal clocks, but it is no
check and does not run in CI. The core reset sweep holds the counts to 0,
which the reset gives whatever the clear does, so it shows the frame's
answer and the counting afterwards more than the clear itself. The reset
sweeps act on slice 0 alone, and the saturation runs do not run in
sign-off, whose design files list the twelve runs of release 1.2.

In Verilator the bench's core clock came out at 1.206 ns (964.8 ns over 800
cycles) where 1.205 ns was asked. No check depends on the exact period, and
the aligned frames of the clear sweep were made independent of it.


6. Finished commands in the timer wheel
=======================================

6.1 Fault
---------

A command that finishes keeps its bit in the row of the timer wheel in
which it was armed. When the wheel reads that row again, each such bit is
sent to the slice's timeout port and takes one issue cycle, although the
slice then drops it as stale (datasheet section 4.3). A burst of finished
commands therefore holds its slice for as many cycles as it had commands.
A lone completion that meets the burst leaves late, and full streams are
refused while the burst lasts. This breaks the latency of port behaviour
section 2.3 and the rate of port behaviour section 2.1. The two runs of the
following table show it with the bounds of the specification. Both pass
since release 1.4.

==============  ============  ===============================================
Run             Timer         Scenario and bound
==============  ============  ===============================================
stale_latency   8 ticks of    for each slice, after a core reset: 200 write
                256 cycles    capsules of length 0 as soon as
                              ``net_ready`` is high, each followed in the next
                              cycle by its completion, then 64 lone commands
                              of length 0 on queues of their own, one every
                              46 to 54 cycles, each completion 1 to 31
                              cycles after its capsule. Every lone
                              completion must reach ``cpl_valid`` exactly 11
                              cycles after its acceptance.
stale_rate      2 ticks of    both streams offer a word in every cycle, and
                4,000 cycles  word p of each stream goes to slice p mod 4.
                and 8 ticks   A write sends its capsule, two segments and
                of 2,000      its completion on ``net_*``, a read its capsule
                cycles        and completion there and eight segments on
                              ``host_*``, three writes to two reads. After a
                              warm-up of 1,000 cycles each stream must take
                              at least 990 words per 1,000 cycles over
                              40,000 cycles, at each setting.
==============  ============  ===============================================

The lone commands of ``stale_latency`` run on for about 3,200 cycles after
the burst, past the eighth tick at which its rows come round. The timer
settings of ``stale_rate`` are written through node 0 of the ring, as the
other runs write registers.

6.2 Bench additions
-------------------

The bench additions for these runs are given in the following table.

==================  ==========================================================
Addition            Use
==================  ==========================================================
latency check       every marked completion is timed from its acceptance to
                    the first cycle of ``cpl_valid``. Each slice fails on its
                    own when a sample is off the bound, and the samples off
                    the bound are listed with their cycle in the phase.
rate window         words accepted on each stream are counted over the
                    window. A stream below the bound fails, and so does a
                    window in which the bench left a stream without a word,
                    since its figure would then not measure full streams.
longer lists        ``stale_rate`` holds about 83,400 items on each stream, so
                    the stream lists take 131,072 items and the completion
                    list 32,768. The dependency of a stream item and the
                    source of a completion take four more bits, stored above
                    the old word, so the case files of the other runs are
                    unchanged.
drift orders        the generator checks a phase of ``stale_rate`` against
                    orders in which either stream runs up to 512 cycles ahead
                    of the other, not against every order that the
                    dependencies allow. In those extremes every read would
                    open before any host segment and its completion would
                    find no reorder slot.
==================  ==========================================================

A host segment of ``stale_rate`` waits for its capsule in the bench, and
stands at least 512 positions behind it in its list, so it never waits
while both streams are taken at a similar rate. The completion of a read
follows its last segment by two positions of its slice. The drifted orders
put it before its data too, so the check of every order of one key is left
out for this run.

6.3 Results on release 1.3
--------------------------

Both runs fail on the RTL of release 1.3, with the same lines and figures in
Verilator and the event simulator. The figures are given in the following
table.

==================================================  =====  ================
Figure                                              Bound  Release 1.3
==================================================  =====  ================
``stale_latency`` lone completions off 11 cycles    0      16 of 256
``stale_latency`` least and most latency (cycles)   11     11, 100
``stale_latency`` most by slice 0 to 3 (cycles)     11     98, 70, 100, 83
``stale_rate`` network, host at ``TIMEOUT`` 2 and   990    948, 948
``TICK_PERIOD`` 4,000 (words per 1,000 cycles)
``stale_rate`` network, host at ``TIMEOUT`` 8 and   990    963, 963
``TICK_PERIOD`` 2,000 (words per 1,000 cycles)
==================================================  =====  ================

The late completions were accepted between 1,968 and 2,747 cycles after the
start of the burst, and were presented 14 to 100 cycles after acceptance.
The failure lines of the first slice and of the first setting were these:

.. code-block:: text

   BENCH FAIL stale_latency: cycle 15304: latency_slice0_cycles 98 (least 11):
     5 of 64 lone completions not presented exactly 11 cycles after acceptance,
     the first 2007 cycles into its phase
   BENCH FAIL stale_rate: cycle 41657: net_words_per_kcycle_timeout2_period4000
     948 is below the bound of 990 (37947 words in 40000 cycles)

Both scenarios were also run in Verilator, outside the committed cases,
with ``TIMEOUT`` 63 and ``TICK_PERIOD`` 65,535, so that no row comes round
within the run. Both then passed on the same RTL. Every one of the 256 lone
completions took 11 cycles, and each stream took 1,000 words per 1,000
cycles. The other checks were seen to fail on changed cases: a host word
held back 20 cycles in the rate window, a window of 40,000 cycles judged
against a length of 45,000, a host segment of the second setting made to
wait for a network item 1,000 items later (which also shows the upper
dependency bits at work), and a slice without latency samples.

The run times are given in the following table.

==============  =============  =================
Run             Verilator (s)  Event (s)
==============  =============  =================
stale_latency   1.0            1.1
stale_rate      6.5            1.9
==============  =============  =================

``stale_rate`` checks every output as the other runs do: no response and no
abort, and every command's completion entry exact and in its queue's order.
It does not time completions, and the order between queues is free. The
rate is measured at two timer settings, not at every legal one. The
generator's order check assumes a drift below 512 cycles between the
streams. A much larger drift would show in the bench as an unexpected
RETRY_COMPLETION or TABLE_FULL response. ``stale_latency`` times the lone
completions alone, and checks the 200 of each burst for content and order.


6.4 Releases that the wheel cannot write back
---------------------------------------------

Release 1.4 cleared the bit of a released arm by a read and a write of its
row, from a queue of eight per slice, while the scanner was idle. A release
that found the queue full was dropped, and one still queued when its
context was armed again was not written, so the bit reached the slice once
the context was armed again. Release 1.5 masks such bits with a table of
each context's armed slot (datasheet section 6.3). The two runs of the
following table show the fault and the cases at the edges of a tick that
the table must get right.

==============  ============  ===============================================
Run             Timer         Scenario and bound
==============  ============  ===============================================
stale_burst     8 ticks of    for each slice, after a core reset: 200 write
                256 cycles,   capsules of length 0, one per cycle, which take
                then 63       contexts 0 to 199; from cycle 530, once the
                ticks of 32   next tick has merged their arms, their 200
                cycles        completions, one per cycle; 56 capsules with
                              their completions (contexts 200 to 255); 200
                              capsules without a completion, which take
                              contexts 0 to 199 again; then 48 lone
                              commands on queues of their own, whose
                              completions go 20 cycles apart from about
                              cycle 1,650. Then, on slice 0 at ``TIMEOUT``
                              63 and ``TICK_PERIOD`` 32: 160 commands that
                              finish in the cycle after their capsule,
                              whose contexts stay free, and 24 lone
                              commands over the ticks in which their rows
                              come round. Every lone completion must reach
                              ``cpl_valid`` exactly 11 cycles after its
                              acceptance.
stale_edges     2 ticks of    for each slice, aligned to the tick by a marker
                256 cycles    abort: eight commands armed in tick 1 that
                              finish in tick 2 after the merge, and eight
                              armed in tick 2 that finish in the first
                              cycles of tick 4, before the scanner reaches
                              their group (contexts 240 to 255). A run of 24
                              completions, one per cycle, goes over the scan
                              of tick 3 and another over that of tick 4.
                              Every completion of the runs must take exactly
                              11 cycles.
==============  ============  ===============================================

``stale_burst`` fails on the RTL of release 1.4 on every slice and passes on
release 1.5. ``stale_edges`` passes on both, and fails on the mutants that
make a release write the scanned row or the next one into the table
(section 7.5). The figures are given in the following table.

==============================================  =====  ==============  =========
Figure                                          Bound  1.4             1.5
==============================================  =====  ==============  =========
``stale_burst`` lone completions off 11 cycles  0      19 of 216       0 of 216
``stale_burst`` most by slice 0 to 3 (cycles)   11     27, 27, 30, 29  11 each
``stale_edges`` completions off 11 cycles       0      0 of 192        0 of 192
==============================================  =====  ==============  =========

The failure line of the first slice on release 1.4 was this:

.. code-block:: text

   BENCH FAIL stale_burst: cycle 16409: latency_slice0_cycles 27 (least 11):
     5 of 72 lone completions not presented exactly 11 cycles after
     acceptance, the first 1990 cycles into its phase

The late completions were accepted 1,990 to 2,250 cycles after the start
of their slice's burst, as the rows of the burst came round.

7. Abort time
=============

7.1 Bound
---------

An abort is timed from the cycle in which ``net_valid`` and ``net_ready``
accept its capsule (n) to the cycle in which ``abort_valid`` first presents
its word (p). With ``TIMEOUT`` and ``TICK_PERIOD`` at their effective values
and ``abort_ready`` high from n to p, the design meets

   (TIMEOUT - 1) x TICK_PERIOD  <=  p - n  <=  TIMEOUT x TICK_PERIOD + A + 32

where A counts the aborts that moved on ``abort_*`` after cycle n and
before cycle p. The constant 32 holds for a capsule that is issued in the
cycle in which it reaches its slice, with no write to the timer registers
in between.

7.2 Derivation
--------------

Let S be the first cycle in which the wheel's tick count holds a new value.
The capsule reaches stage S2 in cycle n+6, where the slice uses the arm slot
that its capture register took from the wheel in cycle n+5. A capsule
therefore joins the slot of tick t when n >= S(t) - 5, and S(t) - 5 is the
latest cycle relative to that tick. The cycles from the start of the abort
tick, S = S(t + TIMEOUT), are given in the following table for a bit in
group 15 of its row, which the scanner reads last.

=========  ================================================================
Cycle      Step
=========  ================================================================
S          scanner reads row ``tick``
S + 1      group 0
S + 2      group 1, while the merge reads the row of the last slot
S + 3      merge write of the arm buffer, so the row is invalid
S + 4      row read again
S + 3 + g  group g from 2, so group 15 is found in S + 18 (X)
X + 1      timeout port register
X + 2      slice capture and stage S0, where a timeout goes first
X + 4      stage S2 finds the command live and armed in that slot
X + 5      slice result register
X + 6      wheel capture, push into the slice's abort queue
X + 7      queue head, round-robin choice, push into the egress register
X + 8      ``abort_valid`` presents the word
=========  ================================================================

While every row is read within its period, ticks are TICK_PERIOD cycles
apart, and p - n = TIMEOUT x TICK_PERIOD + 5 + 18 + 8 = TIMEOUT x TICK_PERIOD
+ 31, one cycle inside the bound. A bit that a finished command left in the
row is masked in its group and costs no cycle. Every further delay comes
from an abort: a set bit ahead of this one in its row, a scanner that waits
for room in its abort queue, a word of another slice chosen first, or a
tick held past its period by such a scan. The egress register takes one
word per cycle while ``abort_ready`` is high, so each of these costs at most
one cycle per abort that moves before p, and that abort is counted in A.
The earliest abort comes from a capsule accepted in S(t + 1) - 6 with its
bit in group 0, presented (TIMEOUT - 1) x TICK_PERIOD + 15 cycles after its
acceptance.

A capsule that waits in its slice's FIFO behind older events, a timeout or
a host event can move into the next slot, which adds one cycle that A does
not count.

7.3 Bench additions and runs
----------------------------

The bench records the count of moved aborts at every acceptance and the
first cycle of each abort word. Every abort of a known capsule is held to
the earliest time. It is held to the latest time as well when
``abort_ready`` was high from n to p and its case bit 38 does not mark the
timer as unknown, which the ``timeouts`` run sets where its TIMEOUT write
lands among arms. The constant is 32 and ``+abort_late_c`` changes it for one
run. Each run prints the worst margin to each bound and the worst excess
over TIMEOUT x TICK_PERIOD + A as FIGURE lines. A run in which aborts were
seen and none was held to the latest time fails, unless ``abort_ready`` was
low for them.

The new runs are given in the following table.

===========  ===============================================================
Run          Content
===========  ===============================================================
abort_bound  TIMEOUT 2 and 63 with TICK_PERIOD 32 and 256. Every command
             takes a context of 240 or more. A marker abort gives the tick.
             One lone command is armed in S - 5, eight commands of each
             slice from S - 8 to S - 1 of four further ticks, and eight over
             all four slices across another tick start. A companion command of
             the same slice finishes ten cycles before each abort tick, so
             that its release reaches the wheel as the row is read.
stale_abort  TIMEOUT 63 with TICK_PERIOD 32 and 256. A lone command takes
             context 255 in S - 5 of its tick. In its row and slice, other
             commands finish while their arm is buffered (2, then 4), after
             the merge (4, then 8), and, at 256 only, in a further burst of
             24, one per cycle. The contexts of the first two groups are
             armed again before the row comes round.
===========  ===============================================================

The companion of a lone command is left out where its completion would fall
beyond the 2,047 cycles that an item's time can reach after a barrier,
which is the case at TIMEOUT 63 and TICK_PERIOD 256.

7.4 Results
-----------

The bench was run on the current RTL in Verilator (all twenty runs pass)
and in the event simulator (all twenty runs pass, with the same figures). The figures of the runs with aborts
are given in the following table, in cycles. Ready low counts the aborts
left out because ``abort_ready`` was low between acceptance and abort.

===========  =======  =============  =======  ========  ========  ======
Run          Latest   Ready low      Timer    Earliest  Latest    Worst
             checked                 unknown  margin    margin    excess
===========  =======  =============  =======  ========  ========  ======
timeouts     1,290    296            40       26        14        18
contention   2        32             0        202       210       -178
random 1     0        87             0        --        --        --
random 2     0        93             0        --        --        --
abort_bound  168      0              0        34        1         31
stale_abort  22       0              0        35        1         31
stale_burst  800      0              0        111       107       -75
stale_edges  4        0              0        55        178       -146
===========  =======  =============  =======  ========  ========  ======

The run times are given in the following table.

===========  =============  =========
Run          Verilator (s)  Event (s)
===========  =============  =========
abort_bound  6.7            3.7
stale_abort  6.0            1.7
timeouts     2.5            1.4
stale_burst  2.1            1.2
stale_edges  1.4            1.1
===========  =============  =========

The worst case, 31 cycles, was reached by the lone commands of
``abort_bound`` and by that of ``stale_abort``. ``make bench-abort-tight``
runs ``abort_bound`` with the constant at 30 and must see it fail, which it
did:

.. code-block:: text

   BENCH FAIL abort_bound: cycle 2783: abort queue 80 cid 0x320b cause 0
     slot 12 presented 95 cycles after its capsule, later than 2 x 32 +
     0 aborts + 30

7.5 Mutants of the wheel
------------------------

The row buffer's drop and the slot table of the timer wheel have their own
mutants in ``make mutants``. Each mutant and the run that catches it are
given in the following table.

=======================  ========================================  ===========
Mutant                   Edit                                      Caught by
=======================  ========================================  ===========
scan_unmasked            the scanner ignores the slot table        stale_burst
buffer_keeps_released    a released arm stays in the buffer        stale_burst
release_keeps_slot       a release leaves its slot in the table    stale_edges,
                                                                   stale_abort
release_writes_tick      a release writes the scanned row          stale_edges
release_writes_next      a release writes the row after it         stale_edges
arm_slot_not_written     an arm leaves the table as it was         timeouts
=======================  ========================================  ===========

The first five put a finished command's bit into the slice's issue cycle,
which delays lone completions or slows full streams. A released arm that
stays in the buffer reaches the row that its release wrote into the table
only at ``TIMEOUT`` 63, when the arm and its release fall in one tick, which
the second part of ``stale_burst`` builds. A release that writes the scanned
row or the next one shows only at the edges of a tick, which ``stale_edges``
builds. ``stale_latency`` catches none of them, since its commands finish
while their arm is still buffered, and neither does ``stale_rate``, whose
contexts are armed again long before their rows come round.

7.6 Not checked
---------------

The latest time is not checked while ``abort_ready`` is low, for aborts
whose timer is not known, or in the ``random`` runs, whose aborts all come
while ``abort_ready`` is random. The waits of a capsule in its slice are not
counted by the bound, and no run measures how much they add.
