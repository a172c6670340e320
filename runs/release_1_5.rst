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

4. Layout of the top
====================

The slice keeps the layout of release 1.4: its sources and flow are
unchanged, so the flow builds it again exactly. The top was laid out again
from ``rtl/`` at the outline that its die limit fixes, 570.240 x 113.940 um.

The slot tables add 1,712 um2 of cells with scan to the east strip. In
release 1.4 the same tables at the old strip widths had left global
routing with over half the die short of tracks (``runs/release_1_4.rst``
section 2). The west strip held its 2,550.7 um2 of cells at 47%, so it
gives up width: two floorplans were laid out to the final stage, each on a
worktree of its own beside the other, and the second was kept. The
figures are given in the following table.

====================================  =================  =================
Figure                                West 38.016 um,    West 36.288 um,
                                      field 26.784 um    field 29.376 um
                                      at 60%             at 70% (kept)
====================================  =================  =================
west strip, east strip                39.204, 146.340    37.476, 148.068
                                      um                 um
gcell edges over adjusted capacity    19 by 24 tracks    15 by 20 tracks
after global-route repair
func setup at SS, final stage         +94.1 ps           +115.7 ps
hold at FF, final stage               +4.7 ps            +5.1 ps
====================================  =================  =================

"Field" is the space between slice 3 and the west column of wheel banks,
which holds the slot tables and scanners of banks 0 and 2, with its
placement density limit. In both runs 12 of the edges lay at the west
strip's north end beside slice 0, and the others in the field or beside
the wheel banks. The layouts of 1.4 had 44 edges over by 71 tracks.
The kept floorplan was laid out with 6 layout threads; every run after it
used 8.

The first sign-off of the kept floorplan, on the working build, failed
hold at FF on one path::

   fail hold/func/FF: -0.001311 ns (at least 0), host_data[75] to
     u_ingress.hold_data[171]$_DFFE_PP_/D; 1 of 38013 endpoints miss

Flat timing read -2.4 ps on the same path, and the flow's own timing +5.2
ps. The inputs' reference register is the register nearest the mean clock
arrival of the top. The 6,144 slot-table registers, behind clock gates of
their own, pulled that mean to 229.7 ps at FF, ahead of the west strip's
input registers (260.5 ps at this one). The top's ECO already gave outputs
short of 16 ps of hold a delay cell at their pin, and now does the same for
inputs: 16 inputs on this layout. A sign-off run of the slack, electrical
and parasitics checks then passed (setup +133.7 ps, hold +3.3 ps), and flat
timing met in both modes (``clk_core`` hold +4.1 ps at FF).

5. Clean run
============

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit
0ce402d, with an empty ``build/`` under ``/var/cache``, the lock beside the
clone and 8 layout threads, while the bench ran in the event simulator and
the protocol models ran on another clone. All 14 steps passed in 2,355 s,
and the sign-off verdicts were::

   SIGNOFF PASS ctt_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ctt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``--record`` left the slice's figures in ``runs/signoff.csv`` as they were
and wrote the top's new ones. The final DEF of the slice equals that of the
working build, which the flow built for release 1.4 and did not build again,
and the final DEF of the top equals that of the working build laid out
from the same sources with the same threads. The main figures are given in
the following table, with those of the clean run of 657e601 (release 1.4).

==========================================  ======================  ======================
Figure                                      1.4 (657e601)           1.5 (0ce402d)
==========================================  ======================  ======================
setup at SS, slice / top / flat             +133.1 / +186.9 /       +133.1 / +133.7 /
                                            +139.1 ps               +122.4 ps
hold at FF, slice / top / flat              +7.0 / +4.4 / +4.4 ps   +7.0 / +3.3 / +4.1 ps
flat hold at FF, ``clk_ring``               +10.6 ps                +3.3 ps
worst tree pin at SS, slice / top           49.2 / 51.3 ps          49.2 / 52.6 ps
port-register skew, slice / top             12.6 / 9.2 ps           12.6 / 8.7 ps
hold-repair cells of the tracker            3,546                   3,818
synthesized cells, slice / top              11,454 / 42,350         11,454 / 44,141
power, slice / top                          72.6 / 338.8 mW         72.6 / 339.4 mW
IR drop, slice / top                        0.66 / 1.42%            0.66 / 1.40%
slice budgets held                          104 of 104              104 of 104
gcell edges over after global-route repair  44 by 71 tracks         15 by 20 tracks
==========================================  ======================  ======================

The top's setup fell by 53 ps. Its worst path runs in the reorder buffer
(``u_reorder.state`` to ``read_pending``, +133.7 ps), and the scanner's
paths from ``scan_group`` through the slot tables follow from +146.9 ps.
Both lie in the east strip, which now holds its cells at 70% of the room
that its memories leave. The closest slice budget
is ``east_out`` of slice 0, 564.6 ps against 600 at SS, with the slices
10.368 um further from the east strip than before.

The bench ran in both simulators on the same sources: all twenty runs pass
in each, with the same figures. ``make model`` passed on the same machine
after the fix of commit 40f8d51 (both models with the state counts of their
first runs, six fault copies caught).
