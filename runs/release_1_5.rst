..
   --------------------------------------------------------------------------
   release_1_5.rst
   Slot table of the timer wheel and the new top layout of release 1.5
   --------------------------------------------------------------------------

=====================================================================
Genova-CTT: a slot table in the timer wheel, and a new top layout
=====================================================================

Release 1.4 kept most bits of finished commands away from the slices, but
not all. A release whose arm was already in its row joined a queue of eight
per slice, which the wheel drained by a read and a write of the row, one
release every two cycles and only while the scanner was idle. A release
that found the queue full was dropped, and a queued release whose context
had been armed again skipped its write. Either way the bit stayed in its
row, and once its context was armed again the armed flag no longer hid it.
The scanner then sent it to the slice's timeout port, where it took an
issue cycle ahead of both event streams, and one cycle of the scanner.
Completions can arrive at one per cycle per slice, so no queue drained at
half that rate covers them.

Release 1.5 mends this in the timer wheel alone and lays out the top
again. The slice's sources, and so its layout, are those of release 1.4.

1. A run that shows the fault
=============================

``stale_burst`` was written from the datasheet and the port behaviour (the
verification plan, section 6.4). On each slice in turn, 200 write capsules
take contexts 0 to 199, their completions follow at one per cycle once the
next tick has merged the arms, 56 short commands bring contexts 0 to 199 to
the head of the free list, 200 capsules without a completion arm them
again, and 48 lone completions follow about 20 cycles apart while the rows
of the burst come round. On the RTL of release 1.4 (commit f16e755) it
failed on every slice::

   BENCH FAIL stale_burst: cycle 16409: latency_slice0_cycles 27 (least 11):
     5 of 72 lone completions not presented exactly 11 cycles after
     acceptance, the first 1990 cycles into its phase

with 19 of 216 lone completions late, at most 27, 27, 30 and 29 cycles on
slices 0 to 3, all accepted 1,990 to 2,250 cycles after their slice's
burst began. On the RTL of this release every lone completion takes 11
cycles.

2. The change
=============

The wheel now holds, per slice and context, the slot of the context's last
arm (6 bits for each of 1,024 contexts). An arm writes its slot. A release
writes the row that the scanner read in the tick before: that row was
cleared before the current tick began, and until it comes round again only
a new arm of the same context, which writes its own slot, can set that
context's bit in it. The scanner masks each group of 16 bits with the
contexts whose slot is the row being read, so a bit that a finished or
aborted command left takes no cycle, whatever the rate of releases. The
release queue, its read and write of the row and the armed flags are gone.
A release whose arm is still in the row buffer still removes it there, and
this is needed: an arm made in tick r at ``TIMEOUT`` 63 has slot r - 1,
the row that its release writes into the table.

The same table was built and dropped in release 1.4 (commit 6fb5360,
``runs/release_1_4.rst`` section 2), when the east strip at its old width
could not route it. The layout below gives the east strip room for it.

Synthesis of the top gave 44,151 cells against 42,350 for release 1.4 and
the bound of 45,000; the slot tables are 6,144 registers with 1,024 clock
gates, and the east strip's cells with scan grew from 5,219.9 to 6,931.9
um2.

3. Tests
========

``stale_burst`` also has a second part, on slice 0 at ``TIMEOUT`` 63 and
``TICK_PERIOD`` 32: 160 commands that finish in the cycle after their
capsule, whose contexts stay free while their rows come round, with 24 lone
completions over those ticks. Its first version let the lone commands run
ahead of the rows, since a wait in the control list does not hold the
network list without a barrier, and the mutant that keeps released arms in
the row buffer survived it. With a barrier around the wait the mutant
fails it.

``stale_edges`` aligns each slice to the tick by a marker abort at
``TIMEOUT`` 2 and ``TICK_PERIOD`` 256, and releases arms in the tick after
their merge and in the first cycles of the tick of their own row, under two
runs of completions at one per cycle. It passes on the RTL of both 1.4 and
1.5, and catches the mutants that write the scanned row or the next one
into the table.

The six mutants of the release queue and the armed flags went with that
logic. The six new ones and the runs that catch them are given in the
following table (all caught in ``make mutants``).

=======================  ========================================  ======================
Mutant                   Edit                                      Failing run, slice 0
=======================  ========================================  ======================
scan_unmasked            the scanner ignores the slot table        stale_burst, 161 cycles
buffer_keeps_released    a released arm stays in the buffer        stale_burst, 25 cycles
release_keeps_slot       a release leaves its slot in the table    stale_edges, 29 cycles
release_writes_tick      a release writes the scanned row          stale_edges, 19 cycles
release_writes_next      a release writes the row after it         stale_edges, 29 cycles
arm_slot_not_written     an arm leaves the table as it was         timeouts, no abort
=======================  ========================================  ======================

``release_keeps_slot`` first survived ``stale_rate``, whose contexts are
armed again long before their rows come round, and is now held to
``stale_edges`` and ``stale_abort``.

With no release written back, the latest abort of ``abort_bound`` and
``stale_abort`` now comes 31 cycles after TIMEOUT x TICK_PERIOD + A, one
inside the datasheet's constant of 32, and ``make bench-abort-tight`` runs
the bound at 30.
