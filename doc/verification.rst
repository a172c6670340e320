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
workload       935        uniform queues over all 512, both streams every
                          cycle, 12,184 cycles; 2,000 events per 1,000 cycles
latency        164        one completion at a time to every slice; 11 cycles
resets         4,667      each reset alone in traffic, both together, at
                          17 ns, in every cycle of a ring transfer, exact
                          register values and an access right after each
tags           534        equal hash rows at distance one and two, forwarding
                          rounds on every slice, full buckets, 256 commands
segments       393        merge cases, retry with offset, both directions
completions    385        duplicates, unknown, order per queue after data,
                          no free reorder slot, long lines per queue
timeouts       1,401      every order against a completion, arms in the last
                          cycles of a tick, timeout change, abort backlog
ring           2,394      every register of every node, other and unknown
                          nodes
contention     2,596      four slices on one port, one slice fed by both
                          streams, response queues filled
random 1, 2    565, 537   random mix of every event kind
duplicates     11,397     the DUPLICATES register of release 1.2, 156,134
                          cycles (section 2)
=============  =========  ===================================================

The checker was seen to fail on a changed expectation (``make bench-corrupt``)
and on a changed case file (``make cases-check``).

Release 1.2 keeps ``rtl/``, ``tb/`` and ``model/`` as frozen for 1.1. The
bench, model and generator of 1.2 are the patch ``eco/duplicates_tb.patch``,
which ``make eco-sources`` applies after the RTL patch to the copy under
``build/eco/src``. The patched generator writes the first eleven runs
unchanged (``make eco-cases-check`` compares every folder with
``tests/cases``) and adds the ``duplicates`` run. ``make eco-bench`` runs all
twelve runs on the patched sources in both simulators, and sign-off runs them
through its release 1.2 configurations.

The ``ring`` run reads every register of every node and writes each one
once, so it now reads and clears DUPLICATES where it read an unlisted
register of 1.1. Its case files are unchanged, because no duplicate is sent
in that run and the count it reads is 0.

2. The DUPLICATES register
==========================

2.1 Bench additions
-------------------

Four additions to the bench and the generator carry the new checks. They
are given in the following table.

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
                    sweep (section 2.2)
==================  ==========================================================

2.2 Checks
----------

The ``duplicates`` run holds the checks in the following table. Slice *s*
is node *s* + 1 of the ring. Each slice keeps one live command with its
completion in and its data missing, whose repeated capsule is answered
DUP_CAPSULE, and one finished command, whose repeated completion is answered
DUP_COMPLETION.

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
                         counts read exactly, and a clear of slices 2 and 0
                         that leaves the other slices alone
saturation               65,534 rounds of capsule and completion duplicates on
                         slice 3 with 8 bounded reads, then single and triple
                         capsules and completions past the limit, 20 rounds
                         with both counts at 0xFFFF, a clear of the saturated
                         counts and counting again from 0
clear against count      ten offsets of a duplicate capsule, with a duplicate
                         completion one cycle later, across the cycle of an
                         aligned access to slice 0, each offset once with a
                         read and once with a clear followed by a read
ring reset               a ring reset of 60 ns in the middle of duplicate
                         traffic on all slices, after which the counts read
                         exactly as the model counts every response
core reset               a core reset with every count non-zero, after which
                         every count reads 0 and counts again
=======================  =====================================================

The clear-against-count check needs no knowledge of the synchronizer's
latency. At one alignment a read and a clear act in the same core cycle *a*.
The read counts a lone response if it came before *a*, and the read after
the clear counts it if it came after *a*. Over the sweep, for each half,
exactly one offset must be counted by neither, and that offset must not be
the first or the last, so that the cycles on either side are exercised. A
response counted by both fails at once. A clear that loses against a count
in its own cycle leaves no offset lost, and a clear or a read a cycle late
loses two.

2.3 Results
-----------

All twelve runs pass in Verilator (25.2 s in all, 11.4 s for
``duplicates``) and in the event simulator (12.9 s in all). In both, the
capsule meets the clear in its own cycle at the sixth offset and the
completion at the fifth.

Each new check was seen to fail on a mutant of the new logic. ``make
eco-mutants`` builds every mutant from its own copy of the patched RTL and
fails unless the ``duplicates`` run fails with the message given in the
following table.

=========================  ===========================================  =========================
Mutant                     Change                                       Caught by
=========================  ===========================================  =========================
saturate_capsules          no limit on the capsule count                saturation, exact read
saturate_completions       no limit on the completion count             saturation, exact read
clear_capsules             a clear loses against a capsule counted in   clear sweep, half 0: no
                           its cycle                                    offset lost
clear_completions          the same for a completion                    clear sweep, half 1: no
                                                                        offset lost
clear_late                 the clear acts one cycle late                clear sweep: two offsets
                                                                        lost
read_late                  the completion half is read one cycle late   clear sweep, half 1: two
                                                                        offsets lost
core_reset                 a core reset leaves the counts               core reset, exact read
ring_reset                 the ring reset in the core domain clears     ring reset, exact read
                           the slice registers
read_halves                halves swapped in the read data              reads in traffic, pattern
count_capsule_status       any odd status counted as DUP_CAPSULE        reads in traffic, pattern
count_completion_status    any status with bit 1 set counted as         reads in traffic, pattern
                           DUP_COMPLETION
clear_on_read              a read of DUPLICATES clears it               exact read after traffic
clear_other_writes         a write to any slice register clears         other registers
=========================  ===========================================  =========================

All 13 were caught, in 5.5 minutes. A count that ignores ``rsp_valid`` is no
mutant: the slice's response word is zero whenever ``rsp_valid`` is low, so
no port shows the change.

Sign-off's function checks of release 1.2 (design, bench, coverage and
mutants of both eco configurations) were run on these sources on 4 jobs,
each with its own output folder. CI runs the same checks, after ``make
eco-sources``, in place of those of 1.1. The results are given in the
following table, with the wall time of each run and of the 1.1 run it
replaces.

===========  ========  ======================  =====================  ============  ============
Level        Bench     Coverage (lines,        Mutants (all,          Time (s)      1.1 time (s)
                       branches)               control)
===========  ========  ======================  =====================  ============  ============
slice        12 pass   478 of 478, 234 of 234  30 of 30, 19 of 20     156           164
top          12 pass   919 of 919, 409 of 409  27 of 30, 20 of 20     467           354
===========  ========  ======================  =====================  ============  ============

CI also compares the patched generator's cases with ``tests/cases`` (49 s on
four processes) and checks that a changed case is found. In all, release 1.2
adds about 2.5 minutes to CI at 4 jobs. The slice's 1.1 time was taken with
the eleven runs of 1.1 on the patched RTL.

At the slice, the draw put two mutants on the new logic: bit 15 of the
incremented capsule count (caught by ``ring``) and the capsule limit stuck at
1, which survived the 1.1 bench and is now caught by ``duplicates``. The one
survivor is the pipeline bubble after a timeout of section 4. At the top,
the draw put two mutants on the capsule status compare of slices 0 and 3,
and ``duplicates`` caught both. The three survivors at the top are those of
section 4. With the eleven runs of 1.1 alone, the slice's draw left the
limit mutant as the one survivor of the new logic. No survivor of the new
logic remains at either level.

A second draw at the slice (``--seed 2``) put no mutant on the new logic.
It met the bars with 27 of 30 and 19 of 20, and its four survivors lie in
logic of 1.1: two on the end-of-frame compare of the ring node's byte
count, one on the write mask of a segment memory, and one on the tag
forwarding's context match. They are left for a later review of the bench.

3. Models
=========

The protocol of a command's life and the slice pipeline are model-checked in
Murphi (``make model``, outside CI). ``model/murphi/README.rst`` gives their
sizes, results and what they leave out. Each counterexample of a copy with
one forwarding path removed is a directed case of the ``tags`` or
``completions`` run.

4. Mutants
==========

The sign-off command draws mutants over the RTL. In the last analysis the
bench caught 27 of 30 mutants over all modules and 20 of 20 in control logic
at the top level, and 30 of 30 and 19 of 20 at the slice. The survivors are
listed in the following table, with the reason why no port-level test shows
them. They stay listed as weaknesses of the bench.

===========================================  ================================
Mutant                                       Why it survives
===========================================  ================================
wheel: top bit of the count of timeouts in   the slice answers each timeout
flight ignored in the room check             within a few cycles, so fewer
                                             than 8 are ever in flight and
                                             the bit is never set
slice: a pipeline bubble after a timeout     any new event clears the
taken as a timeout again                     leftover timeout state, so no
                                             context meets a stale timeout
free list: pop stuck at 1 in the reset       shows only while the wheel is
branch of the arm output                     in reset too
reorder: a constant bit of the grant skip    no trace difference in any run,
mask inverted                                completion timing included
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

For the DUPLICATES register, the clear sweep is run at one alignment of the
two clocks in each simulator, and the run depends on the access falling
within its ten offsets. A ring reset that cuts a pending clear, and a core
reset that falls in the same cycle as a clear, are not directed. A read
returns its two halves from one cycle, but with at most one response per
cycle a skew of one cycle between the halves leaves the pair on the
sequence, so only the clear sweep shows it. The counts of slices 0 to 2 are
not taken to their limit. Sign-off's draw put only two mutants on the new
logic, so the mutants of section 2.3 are the main evidence.

In Verilator the bench's core clock came out at 1.206 ns (964.8 ns over 800
cycles) where 1.205 ns was asked. No check depends on the exact period, and
the aligned frames of the clear sweep were made independent of it.
