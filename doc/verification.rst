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
=============  =========  ===================================================

The checker was seen to fail on a changed expectation (``make bench-corrupt``)
and on a changed case file (``make cases-check``).

2. Models
=========

The protocol of a command's life and the slice pipeline are model-checked in
Murphi (``make model``, outside CI). ``model/murphi/README.rst`` gives their
sizes, results and what they leave out. Each counterexample of a copy with
one forwarding path removed is a directed case of the ``tags`` or
``completions`` run.

3. Mutants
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

4. Not verified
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
