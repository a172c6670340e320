..
   --------------------------------------------------------------------------
   synthesis.rst
   Run record of the first synthesis of both levels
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
folder, keyed by the hash of its inputs, so the tables below are the rows of
these first runs.

The results by level are given in the following table. The estimate is the
slack that synthesis expects after layout, with wires, clock tree and port
buffers. WNS and TNS are timed with ideal clocks and wires by fan-out alone,
before any buffering, so high-fanout nets that are left to layout count
there at full load.

=========  ======  =========  ======  ========  ========  =======  =======
Level      Cells   Registers  Macros  Area um2  Estimate  WNS ps   TNS ps
=========  ======  =========  ======  ========  ========  =======  =======
ctt_slice  11,263  3,878      12      5,317.9   +11 ps    -12.3    -12.3
ctt_top    42,754  11,672     6       13,174.5  +14 ps    -40.6    -542.7
=========  ======  =========  ======  ========  ========  =======  =======

The slice holds 26% of the 44,000 cells of its limits. The top's logic is
nearly three times its planned 15,000 cells and stands at 95% of the 45,000
that the netlist may hold.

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

The top's units are given in the following table.

====================  =========  ======  =========  ======
Unit                  Instances  Cells   Registers  Macros
====================  =========  ======  =========  ======
ctt_ingress           1          17,606  4,945      0
ctt_reorder           1          13,759  2,712      2
ctt_timer_wheel       1          13,270  3,408      4
ctt_egress            1          1,329   387        0
ctt_ring_node         1          426     107        0
ctt_top_regs          1          222     54         0
ctt_reset_dist        1          68      32         0
glue in ctt_top       1          118     27         0
====================  =========  ======  =========  ======

The free list of the slice holds 256 entries of 8 bits in flops, behind 256
clock gates, and is the largest unit of the slice. The ingress, the reorder
buffer and the timer wheel each hold thousands of flops (response queues,
entry state and row buffers), which gives the top its size.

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

The top's latest path runs through the release choice of ``ctt_reorder``.
The round-robin pointer (``u_reorder/pointer``) is compared with all 128
entries, two first-one searches over 128 bits pick the grant, and its
encoded slot feeds both the pointer and the read address of both reorder
banks. It takes 27 cells and arrives 14 ps before it is needed; with ideal
clocks it is 41 ps late at the pointer. A mask above the pointer that is
kept in flops, or a search in two levels of 16 groups, would shorten it.

5. Equivalence
==============

The equivalence check of the make fragment in ``tools/`` proves the slice
netlist equal to the RTL, with registers free to move from reset, both
clocks, the synthesis stages as hints and the twelve macros compared at
their pins. Its fault run changes one gate of the netlist (an XOR2 into an
XNOR2), and the check then ends with exit code 1.

6. Open points
==============

The top has no equivalence target yet. Timing here rests on the estimate of
synthesis alone. The slack of both levels after layout, and the hold of the
slice's outputs against their minimum of -40 ps, are left to the layout.
