..
   --------------------------------------------------------------------------
   release_1_4.rst
   Stale timer bits and the new layout of release 1.4
   --------------------------------------------------------------------------

=====================================================================
Genova-CTT: timer bits of finished commands, and a new layout
=====================================================================

A command that finished left its bit in its row of the timer wheel, since
the wheel had no path that cleared it. When the row came round, the scanner
sent every such bit to its slice's timeout port, one per cycle, and the
slice's arbiter gave each timeout the issue cycle ahead of both event
streams. The slice learns that the timeout is stale only in S2, so each
stale bit cost one issue cycle, and a row holds up to 256 of them per
slice. A lone completion then waited behind them, and at long tick periods,
where contexts are reused many times before their rows come round, the
sustained rate fell below 990 words per 1,000 cycles. The same bits held
the tick count, since it moves on only when every bit of the current rows
has been sent.

Release 1.4 mends this in the RTL and lays out both levels again from
``rtl/``. Every figure below comes from the clean run of section 5 (commit 657e601)
unless a section names another run.

1. Two runs that show the fault
===============================

Two bench runs were written from the datasheet and the port behaviour, and
both failed on the RTL of commit 2e2ea0a (the sources of release 1.3):

- ``stale_latency``: on each slice in turn, 200 write capsules of length 0,
  each followed by its completion, then a lone command every 46 to 54
  cycles for about 3,200 cycles. Every lone completion must appear 11
  cycles after its acceptance (datasheet section 7).
- ``stale_rate``: both streams offer a word in every cycle, word p of each
  stream goes to slice p mod 4, and every command succeeds, once at
  ``TIMEOUT`` 2 and ``TICK_PERIOD`` 4,000 and once at 8 and 2,000. Each
  stream must take at least 990 words per 1,000 cycles over 40,000 cycles
  (port behaviour section 2.1).

The figures before and after the change are given in the following table,
from the compiled simulator; the event simulator gave the same lines.

==========================================  ==========================  ==========
Figure                                      RTL of 1.3                  1.4
==========================================  ==========================  ==========
lone completions off 11 cycles (of 256)     16                          0
latest lone completion, slices 0 to 3       98, 70, 100, 83 cycles      11 each
net and host words at TIMEOUT 2 / 4,000     948, 948                    1,000, 1,000
net and host words at TIMEOUT 8 / 2,000     963, 963                    1,000, 1,000
==========================================  ==========================  ==========

Rerun with ``TIMEOUT`` 63 and ``TICK_PERIOD`` 65,535, so that no row came
round within the run, both scenarios passed on the RTL of 1.3, which ties
the failures to the rows.

2. Designs that did not fit
===========================

The exact mend is a table of the armed slot of every context, 6 bits for
each of 1,024 contexts, read 16 at a time by the scanner. Two placements of
it were built and dropped, because the die-area limits of both levels
(7,900 and 64,975 um2, the sizes of the 1.1 layouts) and the top's cell
count (at most 1.5 times its planned 30,000) leave no room for it:

- In the slice, with a filter in front of the arbiter, the slice
  synthesized to 15,919 cells (from 11,454) and its outline, derived from
  the cell area, grew to 98.496 x 99.900 um, 9,840 um2 against the limit
  of 7,900.
- In the wheel, the top synthesized to 46,534 cells (over the bound of
  45,000); with one row buffer instead of two it came to 43,107, but the
  east strip then held 6,784 um2 of cells in its 137.7 um, and global
  routing ended with "54% of the die asks for more than detailed routing
  can fill" and 10,379 nets across the wheel's west edge.

3. The change
=============

The slice sends the release of an arm on its result bus when a command
finishes or is aborted (``res_arm_valid`` with the new ``res_arm_release``,
the context and the slot of the arm). The wheel acts on it in three ways,
each cheap enough for the east strip:

- A release whose arm is still in the row buffer removes it there, so a
  command that finishes within the tick of its arm leaves no bit.
- A release whose arm is already in its row joins a queue of eight per
  slice. While the scanner is idle, the wheel reads the row and writes it
  back without the bit, unless the context has been armed again. A full
  queue drops the release.
- One armed flag per context, set by an arm and cleared by a release,
  masks the scanner, so the bit of a finished command is passed over
  without a cycle while its context is not armed again.

An arm reaches the wheel exactly three cycles after the slot that it
carries was broadcast, since the slice never stalls after issue. The wheel
therefore compares arms with the slot sent three cycles earlier and needs
one row buffer per slice instead of two, merged in cycles 2 and 3 of the
next tick. The freed buffer pays for most of the flags. An instrumented run
of the timeouts, random, resets and workload tests saw 7,210 arms, none
with another slot.

A stale bit still reaches a slice when its release was dropped or not yet
written back and its context was armed again before the row came round. It
then takes one issue cycle and one scanner cycle, as before. Datasheet
section 6.3 states this case, and the README lists it.

4. Layout of both levels
========================

The flow that laid out release 1.1 lays out both levels again from
``rtl/``, with four changes:

- The outlines no longer follow the synthesized area. The slice keeps
  88.128 x 89.640 um and the top 570.240 x 113.940 um with its 47.844 um
  west strip, the largest dies that their limits allow. The slice's
  synthesized cell area came to 2,329.8 um2 (53.7% of its core less the
  memories), and the east strip now holds 5,219.9 um2 of cells against
  4,297.4 um2 before.
- The spare clusters go in at placement, before the clock tree and the
  routes, with an SDFHx1 as their register (datasheet section 9): 12
  clusters in the slice and 45 in the top's strips.
- The top's ECO holds the slice outputs to their budgets too. The first
  flat timing of the new layouts found the result bus from slice 0 taking
  601.5 ps after the slice's pin against the 600 ps that the slice's
  constraints leave outside, on ``res_arm_slot[3]``, behind four BUFx2
  that slew repair had put on the 400 um route to the wheel. The budget
  repair read only the slice inputs. It now reads the outputs' late side
  from the required time at each pin and strengthens the buffers after a
  pin within 25 ps of its budget (19 cells).
- The first flat timing also read -4.1 ps of hold at FF on eight egress
  outputs to ``cpl_data``, which the top's own run passed. Flat timing
  takes the core clock's reference register among all the tracker's
  registers, whose clocks arrive later than the top's own at the fast
  corner. Outputs with less than 16 ps of hold in the top's own timing now
  get a delay cell at their pin (40 outputs).

The flat figures of the working build (the layout inputs of commit 5b8d3d2)
before and after the last two changes are given in the following table.
The counts of cells above are of that build; those of the clean run are in
section 5.

=====================================  ===============  ===============
Figure                                 First layout     With the ECO
=====================================  ===============  ===============
flat setup, func SS, ``clk_core``      +139.1 ps        +139.1 ps
flat hold, func FF, ``clk_core``       -4.1 ps          +0.7 ps
``u_slice0`` ``east_out``, latest      601.5 ps         559.6 ps
slice budgets broken                   1 of 104         0 of 104
=====================================  ===============  ===============

The new worst flat hold, +0.7 ps, lies on ``cpl_data[71]``, an output that
had more than 16 ps of hold in the top's own timing and so took no delay
cell.

5. Clean run
============

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit
657e601, with an empty ``build/`` under ``/var/cache``, the lock beside the
clone and 8 layout threads, with CI running beside it on another clone of
the same commit. The first pass of this clone laid out both levels and passed
the slice's sign-off, but the top's sign-off stopped at once::

   SIGNOFF ERROR: .../build-clean/signoff/ctt_top holds files that signoff
   did not write; give another --out

A sign-off process of an earlier clean run, stopped by hand when that run
was dropped for the placement fix of commit 657e601, had gone on writing
into the same folder. After the folder was emptied, a second pass of
``make signoff`` on the same clone, over the layouts of the first, took
1,684 s and passed every step but the two checks of generated tables,
``budget-table-check-bad`` and ``bus-table-check``: the committed budget
and bus tables came from the working build of section 4. The tables
written from this build pass both checks on it, as does ``pins-check`` on
the pin order written from it. The sign-off verdicts were::

   SIGNOFF PASS ctt_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ctt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its main figures are given in the following table, with those of the
clean run of 296ec72 (release 1.3) beside them.

==========================================  ======================  ======================
Figure                                      1.3 (296ec72)           1.4 (657e601)
==========================================  ======================  ======================
setup at SS, slice / top / flat             +122.9 / +214.3 /       +133.1 / +186.9 /
                                            +123.5 ps               +139.1 ps
hold at FF, slice / top / flat              +6.8 / +4.2 / +3.9 ps   +7.0 / +4.4 / +4.4 ps
flat hold at FF, ``clk_ring``               +5.1 ps                 +10.6 ps
worst tree pin at SS, slice / top           57.8 / 55.4 ps          49.2 / 51.3 ps
port-register skew, slice / top             12.6 / 7.9 ps           12.6 / 9.2 ps
hold-repair cells of the tracker            3,826                   3,546
synthesized cells, slice / top              11,435 / 34,830         11,454 / 42,350
power, slice / top                          72.4 / 337.3 mW         72.6 / 338.8 mW
IR drop, slice / top                        0.66 / 1.38%            0.66 / 1.42%
slice budgets held                          104 of 104              104 of 104
==========================================  ======================  ======================

The top's ECO strengthened 26 buffers after slice outputs within 25 ps of
their budget, put 32 delay cells at slice inputs and 9 at outputs short
of 16 ps of hold. The closest budgets are ``east_out`` of slice 0, whose
latest arrival lies at 556.2 ps against 600 at SS, and of slice 3, whose
earliest lies at -21.8 ps against -40 at FF. Flat hold at FF is now set by
a path inside the wheel (+4.4 ps, ``arm_row`` to ``armed``); the egress
outputs keep more.

The top's global route before detailed routing still ends over its
adjusted capacity (``signoff/pending``)::

   [INFO GRT-9010] 32 gcell edges exceed the adjusted capacity by 59 tracks; all have free tracks.
   [INFO GRT-9010] 44 gcell edges exceed the adjusted capacity by 71 tracks; all have free tracks.

Detailed routing ends with no marker at either level.

The run was repeated on a fresh clone of commit bd77122, which changes
only documents and records after 657e601, with an empty ``build/`` under
``/var/cache``, the lock beside the clone and 8 layout threads, and nothing
else on the machine. ``make signoff SIGNOFF_ARGS=--record`` passed all 14
steps in 1,893 s, the two table checks and ``pins-check`` among them,
with the same verdicts::

   signoff-slice          pass    458 s
   signoff-top            pass   1343 s
   flat-timing            pass     32 s
   slice-budgets          pass      0 s
   budget-table-check-bad pass      0 s
   bus-table-check        pass      0 s
   pins-check             pass      1 s

``--record`` left ``runs/signoff.csv`` unchanged, and the final DEFs of
both levels are byte for byte those of the first clean run. The GDS files
of both levels differ from that run's only in the dates of their library
and structure records: read record by record with those dates masked,
they are equal.

6. Bench and mutants
====================

All 18 bench runs pass in the compiled simulator and in the event
simulator on the RTL of release 1.4. Four are new: ``stale_latency`` and
``stale_rate`` (section 1), ``abort_bound``, which drives the latest abort
of datasheet section 6.3 to its bound in several settings, and
``stale_abort``, which puts a lone command in the row of commands that
finish while buffered, finish through the release queue or overflow it.
The bench now checks every abort against both bounds of datasheet 6.3; in
``abort_bound`` and ``stale_abort`` the latest abort reaches the bound
exactly (margin 0), and ``make bench-abort-tight`` fails ``abort_bound``
with the constant one cycle short. The derivation of the 32 cycles is in
the verification plan, section 7.

``make mutants`` builds 29 mutants. It catches 28, among them five of the
wheel's new logic (the scanner's mask, the buffer's drop, the queue's push
and write, and the flag's clear), each by ``stale_abort``. The mutant that
writes a release's clear also for a context armed again stays a listed
miss: it acts only when the new arm lands in the row of the queued
release, which at a fixed ``TIMEOUT`` cannot happen before the queue
writes, and no run yet lowers ``TIMEOUT`` between the two arms while the
scanner is busy.

7. Failed and unchecked
=======================

- The first sign-off run of the slice failed its design check: the bench
  list held 14 runs, and sign-off takes at most 12. The stale runs moved to
  CI's long-run step.
- The first flat timing of the new layouts failed hold at FF and one slice
  budget (section 4).
- CI on a clean clone of c4b693d failed two steps: the good case of the
  floorplan check lacked the new port, and the placed slice's check found
  the spare cells' supplies unconnected and their flops unclocked. Commits
  cf5545c and 657e601 mend them; the second changed the placement of both
  levels, so the clean run of c4b693d, then at the top's sign-off, was
  stopped and the run of section 5 started on 657e601.
- CI on a clean clone of 2aca802, run with an emptied environment (``env
  -i``) and an empty ``HOME``, failed 13 of 24 steps: ``FLOW_HOME`` was
  unset, and synthesis read the kit's libraries from ``/platforms``. The
  Makefile of d5a6f13 falls back to the machine's install folders, and CI
  on a clean clone of d5a6f13 in the same emptied environment passed 24 of
  24 steps in 1,102 s.
- The protocol and pipeline models were not run again; the change adds no
  state to the command's protocol that the slice sees.
- Two builds of release 1.4 at different thread counts were not compared
  (``make compare-builds``), and no checksum list of its stages is
  committed.
- The abort bound assumes that neither timer register is written and that
  ``abort_ready`` stays high; the bench checks only the earliest bound where
  a run writes ``TIMEOUT`` during arming or holds ``abort_ready`` low.
