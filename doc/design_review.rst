=============================================
Genova-CTT command-tag tracker: design review
=============================================

1. Method
=========

The plan was reviewed against the requirements alone, by working concrete
cases through it: area and pin counts against the floorplan, timing budgets
across the boundaries and corners, the clock and power plans, and the hazards
of the design itself. Only faults that could be shown with a failing case were
kept. Each is listed below with its severity, the fix now in the datasheet, and
the test or run that covers it. Bench runs are named by their ``+test=``
plusarg.

2. First review of the plan
===========================

The findings of the first review are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two capsules with different keys and the same hash row, one cycle
       apart: the second reads the row before the first has written it, takes
       the same entry and overwrites it.
     - serious
     - S1 forwards the tag writes of the events one and two cycles ahead by
       bank, row and half (datasheet 5.2).
     - run ``tags`` (equal hashes at distance one and two), slice pipeline
       model
   * - R2
     - One entry per 64-bit bucket gives four candidates for 256 commands in
       512 entries, and random fills are refused long before 256.
     - serious
     - Two 32-bit entries per bucket through the write mask, eight candidates
       in 1,024 entries.
     - run ``tags`` (every slice filled to 256 with random identifiers, a
       ninth capsule on eight equal candidates refused)
   * - R3
     - A completion that arrives before its last segment, which is lost: the
       timeout was answered as late and the reorder slot was never released,
       so the queue stopped.
     - serious
     - The timer stays armed until both completion and data are in, and a
       timeout before that aborts the command and releases its slot as
       aborted.
     - run ``timeouts`` (lost segment after the completion, every order of
       timeout and completion), command life model
   * - R4
     - Four slices answer one response port, or send results to the reorder
       buffer's single write port, in one cycle with no back-pressure.
     - serious
     - Completion fields are written from the network bus in acceptance
       order, slices only set entry state, per-slice response queues hold
       credits that the slice arbiter checks, and the scanner sends a timeout
       only while its slice's abort queue has room.
     - run ``contention`` (four slices on one port in one cycle, mass timeout
       with ``abort_ready`` low)
   * - R5
     - A ring reset alone clears the request toggle of a pending write, and
       the core side sees a toggle and writes register 0 with data 0. A core
       reset alone clears the acknowledge and the next access is replayed or
       lost.
     - serious
     - Either reset clears both sides of every handshake, and core registers
       answer not ready during a core reset (datasheet 6.5).
     - run ``resets`` (each reset alone in mid-access, both together, an
       access in the first cycle after each), run ``ring``, the crossing
       check
   * - R6
     - A capsule armed in the last cycle of a tick stores one slot, but its arm
       reaches the wheel in the next tick and is filed under another, so the
       command never times out.
     - serious
     - The wheel broadcasts the arm slot, the arm carries the slot that the
       slice stored, and a row buffer is merged only after the last arm of its
       slot can have arrived.
     - run ``timeouts`` (arms in each of the last three cycles of a tick,
       the abort's slot and time checked)
   * - R7
     - A timeout changed in mid-traffic makes a later tick overwrite a whole
       wheel row that earlier arms had written, and those commands never time
       out.
     - minor
     - The row buffer is merged into its row by a read and a write.
     - run ``timeouts`` (timeout changed in mid-traffic)
   * - R8
     - The reserved M6 tracks over a slice were miscounted (570 instead of
       547), and the first bus table needed 87% of them over slice 2.
     - minor
     - The wheel moved to the east strip, completion fields ride the network
       bus, and the result bus carries only slot state, abort and arm fields.
     - bus plan (tracks per span against 437), global route overflow of the
       top
   * - R9
     - Setting ``SEGMENTS`` by cell count alone gives 62 or 70 macros and
       breaks the slice's macro rows.
     - serious
     - Partly accepted: ``SEGMENTS`` stays the sizing parameter, but the choice
       counts the 54 macros as well as the cells, which fixes it at 4.
     - synthesis record of the counts at each value tried
   * - R10
     - The top's named contents come to about 12,000 cells before scanners,
       release logic, ring node and hold buffers, and a per-queue tail table
       would add 4,096 flip-flops.
     - minor
     - The youngest entry of a queue is found by comparing queue and tail flag
       over the live entries, with no per-queue table.
     - synthesis cell count per unit

3. Second review of the plan
============================

A second reading of the plan found the cases in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - All 128 reorder slots are held behind a command whose refused segment
       must be resent. The next network event is a completion, so
       ``net_ready`` stays low and the resent segment behind it can never
       enter. The stream stops until the command times out.
     - serious
     - A completion that finds no free slot is accepted and answered
       RETRY_COMPLETION, so the events behind it keep flowing (datasheet 4.4).
     - run ``completions`` (no free reorder slot, the oldest command
       completes), command life model
   * - R12
     - A command holds several refused segments, but the 32-bit response has no
       room to say which one must be resent, and accepted segments get no
       response.
     - serious
     - The response word is 44 bits wide and carries the segment's offset
       (datasheet 3.5). The response ports, queues and slice bus are widened.
     - run ``segments`` (refusal while other segments are outstanding)
   * - R13
     - A backlog of aborts stops the scanner. Replacing the unsent bits would
       lose timeouts, and letting the tick count run on would arm new
       commands in rows that the scanner reaches at once.
     - serious
     - The tick count stops until every bit of the current rows has been
       sent (datasheet 6.3).
     - run ``timeouts`` (backlog with ``abort_ready`` low)
   * - R14
     - Both engines report the same bytes of a read, so the network segments
       alone complete the data and the completion leaves while the host
       write is still in progress.
     - serious
     - Only the engine that moves the data last counts: host segments for a
       read, network segments for a write (datasheet 3.3).
     - run ``segments`` (both directions, segments of the other engine
       ignored)
   * - R15
     - The plan did not say when a finished command frees its tag entry and
       context. Freeing both loses the duplicate-completion check, and keeping
       them until the timeout exhausts the contexts in a few microseconds.
     - serious
     - A finished command frees its context at once and keeps its tag entry
       with valid clear and finished set, so a repeated completion is answered
       DUP_COMPLETION until a capsule takes the entry (datasheet 4.3).
     - run ``completions`` (duplicate completion before and after close and
       after reuse)

4. Review of the release 1.1 floorplan
======================================

Release 1.1 changes one item of the floorplan (datasheet 10.2). A reading
of the top's floorplan script and of every route's marker report found the
case in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16
     - The north and south wheel memories of each column were placed edge
       to edge. The placer snaps each memory to its own grid, which laid
       the south memory's top edge 24 nm over the north memory's foot, so
       their M4 obstructions broke the spacing rule. Every route of the top
       ended with these two markers, and only the ECO's reroute hid them.
     - serious
     - The memories of a column stand 0.7 um apart on the row grid
       (datasheet 10.2). The top's route now ends with no marker.
     - floorplan check (blocks less than 0.1 um apart fail), with a bad
       floorplan that moves a wheel memory onto its neighbour


5. Review of the release 1.2 change
===================================

Release 1.2 adds the DUPLICATES register to each slice (datasheet 6.4) as a
patch of the slice and its register block. The patched RTL was read against
the register's text case by case, as given in the following table. No case
was found to fail, so no fix was needed, and the last column names the
check of the ``duplicates`` run that covers each case (verification plan
2.2).

.. list-table::
   :header-rows: 1
   :widths: 5 45 30 20

   * - No.
     - Case
     - What the RTL does
     - Covered by
   * - R17
     - A response is counted in the cycle in which the slice's own
       ``rsp_valid`` is high, by its status alone, on either stream.
     - The counters take ``rsp_valid`` and ``rsp_data[43:41]`` from the
       slice's output register, after the result stage. The word is zero
       while ``rsp_valid`` is low.
     - reads in traffic, with UNKNOWN and INVALID mixed in
   * - R18
     - Each count stops at 0xFFFF, and one count at its limit leaves the
       other counting.
     - Each counter compares with 0xFFFF on its own before it adds one.
     - saturation
   * - R19
     - A write of any value clears both counts and wins over a response
       counted in the same cycle.
     - The clear is decoded from the ring node's access in the core domain,
       without the write data, and stands ahead of the count in the
       counters' register process.
     - clear against count, other registers
   * - R20
     - A read returns both counts of one cycle.
     - The read data is a mux of the two counter registers, captured by the
       node's read register in the access cycle.
     - clear against count (a late half loses two offsets)
   * - R21
     - A core reset clears the counts, and a ring reset does not.
     - The counters reset on the slice's core reset alone. Either reset
       clears both sides of the handshake (R5), so a ring reset cannot
       raise a false access that clears them.
     - ring reset, core reset
   * - R22
     - A write to another register, and a read of DUPLICATES, leave the
       counts alone.
     - The clear needs the write bit and register 2. Register 2 of node 0
       is TICK_PERIOD, in the top's own register block.
     - other registers, reads after traffic

The counters are new destinations of the ring's command and data registers,
and the release 1.2 crossing list of the slice names them. Ports, formats,
latency and the other registers are unchanged, and the eleven runs of 1.1
pass on the patched sources with unchanged cases.

6. Review of the release 1.3 change
===================================

Release 1.3 lets a write to DUPLICATES clear one half of the register
(datasheet 6.4). The RTL of the register block and the ring node's
handshake were read against the new text case by case, as given in the
following table. One case was not covered by the datasheet, and its fix is
a sentence of the datasheet, not a change of the RTL. The last column names
the check of the ``duplicates`` or saturation runs that covers each case
(verification plan 2.2).

.. list-table::
   :header-rows: 1
   :widths: 5 30 30 15 20

   * - No.
     - Case
     - What the RTL does
     - Fix
     - Covered by
   * - R23
     - Write-data bit 0 clears bits [15:0] and bit 16 clears bits [31:16],
       and no other bit matters.
     - Each half has its own clear, decoded from the access and from bits
       0 and 16 of the node's write data alone.
     - none needed
     - write forms, each form on each slice with random other bits
   * - R24
     - A write with both bits 0 clears both counts, as in release 1.2.
     - Each clear also takes the inverse of the other half's bit, so a
       write with neither bit clears both.
     - none needed
     - write forms, and every write of 0 in the checks of 1.2
   * - R25
     - Every write is answered done.
     - The node answers on the core's acknowledge, which does not depend on
       the write data.
     - none needed
     - every write frame, whose allowed status is done
   * - R26
     - The clear of a half wins over a response counted in that half in the
       same cycle, and the other half counts on.
     - Each counter has its own register process, with its own clear ahead
       of its count. Neither process reads the other half's clear.
     - none needed
     - clear sweeps of each half alone and of both
   * - R27
     - A ring reset cuts a clear whose request has left the ring side but
       has not yet been taken by the core. The datasheet said only that the
       frame is lost, and the interface notes that nothing is written.
     - The core side of the handshake enters reset a few core cycles after
       the assertion, before a request that the node sends later can pass
       the synchronizer. A request that passed it just before is still
       taken, also in the cycle in which the core side enters reset, since
       the access strobe does not wait on that reset. The write then lands
       once, and its frame is lost.
     - Datasheet 6.5 states that such a write has no effect when the reset
       comes before the frame's last byte, and may land once otherwise.
       The interface notes now say the same.
     - ring reset across a clear (exact read before the last byte, either
       read after it, outcomes that change once)
   * - R28
     - A ring reset never repeats the last write of a handshake.
     - Either reset clears both sides of the handshake (R5), so the toggles
       meet again at 0 and raise no access.
     - none needed
     - ring reset after a clear
   * - R29
     - A core reset in the cycle of a clear leaves both counts at 0.
     - The core reset stands first in both counter processes.
     - none needed
     - core reset across a clear
   * - R30
     - Each count still stops at 0xFFFF, and a clear of one half at the
       limit leaves the other half at 0xFFFF.
     - The limit compares are unchanged, one per counter.
     - none needed
     - saturation, and the runs ``saturation_1`` and ``saturation_2``

Ports, formats, latency, the other registers and SEGMENTS are unchanged,
and the eleven runs of 1.1 pass on the 1.3 sources with unchanged cases.

7. Review of the timer wheel's releases
=======================================

Since release 1.4 the bit of a finished or aborted command takes no issue
cycle of its slice and no cycle of the wheel's scanner (datasheet 6.3), and
since release 1.5 this holds at any rate of releases, by a table of each
context's armed slot. The RTL of the slice's update stage, its result
register and the timer wheel was read against the datasheet case by case,
as given in the following table. The last column names the check that
covers each case (verification plan, sections 6 and 7).

.. list-table::
   :header-rows: 1
   :widths: 5 30 30 15 20

   * - No.
     - Case
     - What the RTL does
     - Fix
     - Covered by
   * - R31
     - An arm arrives at the wheel in the tick that its slot belongs to,
       also when the tick moves while the arm is on its way.
     - Every arm reaches the wheel three cycles after its slot was
       broadcast, since the slice's pipeline never stalls after issue. The
       wheel compares each arm with the slot that it sent three cycles
       earlier and merges the buffer in cycles 2 and 3 of the next tick,
       after the last arm of the old slot.
     - none needed
     - an instrumented run of four tests saw no other arm; every timeout
       run
   * - R32
     - A release never hides a live arm.
     - A release follows the arm of its own command on one bus, so a new
       arm of the same context always comes after it and writes its own
       slot over the release's. The buffer drop acts only in the cycle of
       the release.
     - none needed
     - timeouts, random runs, ``stale_burst``; mutant
       ``arm_slot_not_written``
   * - R33
     - The row that a release writes into the table never holds a bit of
       that context before the context is armed again.
     - A release in tick r writes row r - 1, which the scanner cleared
       before tick r began. An older bit of the context in row r - 1 would
       need an arm of more than 63 ticks. The released arm reaches row
       r - 1 only when it was made in tick r at ``TIMEOUT`` 63, and then it
       is still in the row buffer, which drops it.
     - none needed
     - ``stale_burst`` (second part), ``stale_edges``; mutants
       ``buffer_keeps_released``, ``release_writes_tick`` and
       ``release_writes_next``
   * - R34
     - A timeout meets the finish of its command.
     - A release that reaches the wheel before the scanner reaches its bit
       changes the table, so the bit is passed over. A timeout that left
       the wheel before the release reaches the slice, whose check of the
       context answers it as stale. Exactly one outcome follows.
     - none needed
     - random runs, completions, ``stale_edges``
   * - R35
     - Releases arrive faster than any memory write could clear them, and
       their contexts are armed again before the rows come round.
     - No release writes the memory. The bits stay in their rows, masked by
       the table, until the scan clears the row.
     - none needed
     - ``stale_burst``, ``stale_rate``; mutants ``scan_unmasked`` and
       ``release_keeps_slot``
   * - R36
     - A core reset while the table holds slots.
     - The table is not reset. The clearing of the rows empties every row
       and the buffer, and every bit set afterwards comes from an arm that
       first writes its context's slot, so an entry that no arm has written
       since the reset never meets a set bit.
     - none needed
     - resets, four-state check

The slice's ports gain ``res_arm_release`` in release 1.4 and are otherwise
unchanged. Release 1.5 changes only the timer wheel. The latency of section
7 holds while no timeout of the slice is due, and the wheel sends a timeout
only for a command that is live when it is sent.
