..
   --------------------------------------------------------------------------
   synthesis.rst
   Run record of the synthesis of both levels
   --------------------------------------------------------------------------

================================
Genova-CTT: synthesis run record
================================

1. Runs
=======

Both levels were synthesized at the slow corner against the ``func``
constraints with ``make synth-slice synth-top``, and the slice again at
five values of ``SEGMENTS`` with ``make synth-sizes``. The slice is built
alone, and the top keeps the four slices as black boxes. Every run appends
its counts to ``synthesis_levels.csv`` and ``synthesis_units.csv`` in this
folder, keyed by the hash of its inputs, so the tables below are rows of
these files.

The top was synthesized twice. The first run mapped every register enable
to a multiplexer ahead of a plain flop. The second turns the enables of
whole words into ICGx1 clock gates, and holds the RTL changes of the top
placement record (``top_place.rst``): own reset stages, the egress
places, the abort choice and the reorder release. The slice is built as
before and keeps only the gates that its RTL places.

The results by level are given in the following table. The estimate is the
slack that synthesis expects after layout, with wires, clock tree and port
buffers. WNS and TNS are timed with ideal clocks and wires by fan-out alone,
before any buffering, so high-fanout nets that are left to layout count
there at full load.

=============  ======  =========  ======  ========  ========  =======  ===========
Level          Cells   Registers  Macros  Area um2  Estimate  WNS ps   TNS ps
=============  ======  =========  ======  ========  ========  =======  ===========
ctt_slice      11,263  3,878      12      5,317.9   +11 ps    -12.3    -12.3
ctt_top first  42,754  11,672     6       13,174.5  +14 ps    -40.6    -542.7
ctt_top gated  34,840  11,801     6       12,605.4  +10 ps    -171.3   -136,920.7
=============  ======  =========  ======  ========  ========  =======  ===========

The gated top holds 1,361 clock gates and 7,914 cells fewer than the first
run (19%), and stands at 77% of the 45,000 cells that the netlist may hold.
It is still more than twice the planned 15,000, because its flops alone
number 11,801. Its 129 more registers are the round-robin mask of the
reorder buffer (128 flops in place of a 7-bit pointer), the four own
reset stages and the pointers of the egress places. The ideal WNS and TNS
grew because the 1,361 gate enables and the 24 nets that drive 128
register pins each are left unbuffered to layout, as synthesis notes. The
estimate, which buffers them, still meets the clock.

2. Cells by unit
================

Logic that synthesis moves across a module border lands in either module, so
the units are counted in a second run that keeps every border. That run
needs more cells than the netlist (12,810 for the slice, 46,798 for the
top). The slice's units are given in the following table.

====================  =========  ======  =========  ======
Unit                  Instances  Cells   Registers  Macros
====================  =========  ======  =========  ======
ctt_slice_free_list   1          4,533   2,112      0
ctt_slice_capture     1          3,640   1,059      0
ctt_slice_update      1          2,172   215        0
ctt_slice_tag         1          1,132   134        0
ctt_ring_node         1          437     107        0
ctt_slice_arbiter     1          362     102        0
ctt_slice_result      1          316     105        0
ctt_slice_regs        1          138     32         0
ctt_slice_init        1          49      12         0
ctt_sram_2p           12         12      0          12
glue in ctt_slice     1          19      0          0
====================  =========  ======  =========  ======

The top's units in both runs are given in the following table. The counts
come from the run that keeps every border, which needs 46,798 cells for
the first top and 35,316 for the gated one.

====================  =========  ============  ============  =========  =========  ======
Unit                  Instances  Cells first   Cells gated   Reg first  Reg gated  Macros
====================  =========  ============  ============  =========  =========  ======
ctt_ingress           1          17,606        10,057        4,945      4,946      0
ctt_reorder           1          13,759        12,006        2,712      2,834      2
ctt_timer_wheel       1          13,270        11,513        3,408      3,409      4
ctt_egress            1          1,329         979           387        392        0
ctt_ring_node         1          426           360           107        107        0
ctt_top_regs          1          222           217           54         54         0
ctt_reset_dist        1          68            68            32         32         0
glue in ctt_top       1          118           116           27         27         0
====================  =========  ============  ============  =========  =========  ======

The free list of the slice holds 256 entries of 8 bits in flops, behind 256
clock gates, and is the largest unit of the slice. The ingress, the reorder
buffer and the timer wheel each hold thousands of flops (response queues,
entry state and row buffers), which gives the top its size. Clock gating
saves most in the ingress, whose response and slot FIFOs are written one
word at a time. The row buffers of the wheel are set and cleared bit by bit
and keep their logic.

3. Held segments
================

The slice at each value of ``SEGMENTS`` is given in the following table. A
held slot is one segment bank in each slice, so the design holds
4 x (8 + ``SEGMENTS``) + 6 macros.

========  ======  =========  ============  =============  ========  ========
SEGMENTS  Cells   Registers  Slice macros  Design macros  Area um2  Estimate
========  ======  =========  ============  =============  ========  ========
2         10,657  3,814      10            46             4,689.4   +23 ps
3         10,974  3,846      11            50             5,005.7   +5 ps
4         11,263  3,878      12            54             5,317.9   +11 ps
6         11,937  3,942      14            62             5,953.0   +1 ps
8         12,495  4,006      16            70             6,582.5   +6 ps
========  ======  =========  ============  =============  ========  ========

Each held slot adds a macro of 275 um2, 32 registers and about 300 cells of
merge logic. The clock is met at every value, since the merge of the held
segments is not the slice's latest path.

4. Latest paths
===============

The slice's latest path by the estimate runs from the read data of a context
bank (``u_context_bank0/u_macro/rdata_out[16]``, the low bit of the length)
through the S2 merge, whose comparison of prefix and length decides that the
command finishes, into the tag write that frees or finishes the entry. That
write is forwarded into the eight S1 candidates, and the free-entry search
ends at ``u_tag/s2_capsule_free``. It takes 28 cells and arrives 11 ps before
it is needed:

.. code-block:: text

   Path from u_context_bank0/u_macro/rdata_out[16] to u_tag/s2_capsule_free$_SDFF_PP0_/D:
   starts at 0.000, arrives at 1139.241, is needed at 1150.217, slack 10.976

With ideal clocks the worst slice path starts at ``slice_id[0]`` and ends at
``u_capture/u_host_fifo/write_pointer[2]``, where the accept decision of the
event FIFO (``queue[1:0]`` against ``slice_id``) drives 50 and 58 loads
before the pointer, 12 ps late against the 500 ps input budget. The
estimate, with sized port buffers, meets it.

In the first top the latest path ran through the release choice of
``ctt_reorder``. The round-robin pointer (``u_reorder/pointer``) was
compared with all 128 entries, two first-one searches over 128 bits picked
the grant, and its encoded slot fed both the pointer and the read address
of both reorder banks. It took 27 cells and arrived 14 ps before it was
needed.

The gated top keeps the mask above the last grant in flops, searches by
groups of eight without carry chains, and encodes the slot by group and
bit side by side. Its latest path now runs from one entry state through the
grant into another entry state, 9 ps inside the clock by the estimate:

.. code-block:: text

   Path from u_reorder/state[21]$_DFFE_PP_/QN to u_reorder/state[108]$_DFFE_PP_/D:
   starts at 0.000, arrives at 1140.520, is needed at 1150.026, slack 9.505

5. Equivalence
==============

The equivalence check of the make fragment in ``tools/`` proves the slice
netlist equal to the RTL, with registers free to move from reset, both
clocks, the synthesis stages as hints and the twelve macros compared at
their pins. Its fault run changes one gate of the netlist (an XOR2 into an
XNOR2), and the check then ends with exit code 1.

The same check proves the gated top netlist equal to its RTL
(``make equiv-top``), with the slices as black boxes on both sides, the
hints that synthesis writes for its clock gates, and each library gate
taken for the enable of its flops. It compares ten boxes at their pins
(four slices and six memories) and ends with exit code 0. Its fault run
(``make equiv-top-fault``) ends with exit code 1.

6. Open points
==============

Timing here rests on the estimate of synthesis alone. The placed slack of
the top is recorded in ``top_place.rst``. The hold of the slice's outputs
against their minimum of -40 ps is left to the layout. The top's check runs
on the synthesized netlist only, before scan and placement.
