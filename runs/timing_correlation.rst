..
   --------------------------------------------------------------------------
   timing_correlation.rst
   The slice's setup in the flow and at sign-off
   --------------------------------------------------------------------------

==============================================================
Genova-CTT: setup of the slice in the flow and at sign-off
==============================================================

The patched slice of release 1.2 meets setup at the slow corner by 93.3 ps
in the flow's own report of its patch stage and by 122.9 ps at sign-off, on
the same layout. Release 1.1 gave 93.3 ps against 122.2 ps. Both timers
find their worst setup path between the same two points, from the free-list
register ``u_free_list.g_entry[162].entry_value[7]`` through two hold
buffers to the scan output ``scan_out[2]``. Its budget of 860 ps outside
the slice counts from a reference register (``at_mean_arrival clk_core``),
and nearly the whole gap lies in how the two timers take that register's
clock arrival.

1. Path
=======

The path is compared stage by stage in the following table, from the flow's
``setup.rpt`` of the patch stage and sign-off's ``timing/func/SS/setup.rpt``.
Each delay holds the wire into the stage, and every figure is in ps. The
reference register is ``u_update.forward_held[102]`` in the flow and
``u_free_list.g_entry[37].entry_value[2]`` at sign-off.

=========================================  ==========  ==========
Stage                                      Flow        Sign-off
=========================================  ==========  ==========
``clk_core`` (in)                             7.2         7.4
``clkbuf_0_clk_core``                        21.4        20.9
``clkbuf_1_0_0_clk_core``                    31.9        31.3
``clkbuf_2_2__f_clk_core``                   37.4        36.6
``clkbuf_leaf_15_clk_core``                  44.6        44.1
``g_entry[162].u_clock_gate.u_icg``          32.2        32.2
``clkbuf_0_u_free_list__2257_``              24.0        23.9
Launch register, clock pin                  199.1       196.8
Launch register, CLK to QN                   59.4        59.3
``_7296_`` (HB1xp67)                         59.0        57.1
``hold2699`` (HB1xp67)                       66.0        65.3
``scan_out[2]``                               0.4         0.4
Data arrival                                383.8       378.8
Reference clock arrival, less the period    158.4       192.7
Clock uncertainty                           -36.0       -36.0
Reconvergence credit                          9.7         0.0
Output delay                               -860.0      -860.0
Required time                               477.1       501.7
Slack                                        93.3       122.9
=========================================  ==========  ==========

The launch clock and the data path differ by 5.0 ps, the required time by
24.6 ps. In sign-off's report the capture side repeats the late delays of
the launch side on the shared stages (launch, capture, credit, in ns):

.. code-block:: text

     5   23.6648    0.0330    0.0313    0.0596 ^ clkbuf_1_0_0_clk_core/Y (BUFx12f_ASAP7_75t_L)
     5   23.6648    0.0330    0.0313    1.2646 ^ clkbuf_1_0_0_clk_core/Y (BUFx12f_ASAP7_75t_L)
                              0.0000    1.3617   clock reconvergence pessimism

The flow's capture side has the early delays and gives the shared part back
as credit (in ps):

.. code-block:: text

     5   24.765   34.150   27.940   60.491 ^ clkbuf_1_0_0_clk_core/Y (BUFx12f_ASAP7_75t_L)
     5   22.104   31.614   24.169 1255.837 ^ clkbuf_1_0_0_clk_core/Y (BUFx12f_ASAP7_75t_L)
                            9.655 1337.094   clock reconvergence pessimism

2. Cause
========

The gap is a difference of the two timers, and neither setup nor layout is
at fault. For an output delay with ``-reference_pin``, the flow takes the
reference register's early clock arrival for setup and its late one for
hold, and credits the reconvergence of the two clock paths. Sign-off's timer
takes the late arrival for setup and the early one for hold, so the capture
clock carries none of the 5% derate spread and no credit is due. On the 1.2
layout the late arrival at sign-off's reference register is 192.7 ps and the
early one 157.3 ps. The flow gets 9.6 ps of the spread back as credit, so it
reads the same path 25.9 ps worse.

Two smaller parts make up the rest. The flow's extraction gives the slice
19.46 pF of wire capacitance (14.24 pF grounded, 5.23 pF coupling) where
sign-off's gives 17.72 pF (8.58 pF and 9.14 pF), from the same rules file
and the same cut resistances (17.2 ohm on V1 to V3, 11.8 ohm on V4 and V5,
8.2 ohm on V6 and V7, 6.3 ohm on V8 and V9). Read back in the flow,
sign-off's SPEF gives this path 2.2 ps more. The flow's extraction loads the
path's nets a little more (4.75 fF against 4.51 fF at ``_7296_``, 24.77 fF
against 23.66 fF at ``clkbuf_1_0_0_clk_core``), and with sign-off's SPEF the
flow's data arrival is 378.84 ps against sign-off's 378.82 ps. The flow also
reads the constraints before the SPEF and with both corners loaded, so
``at_mean_arrival`` ranks the registers before any SPEF is read, over the
slow and fast scenes, and picks ``u_update.forward_held[102]``. With the
SPEF first and one scene it picks ``forward_held[98]``, and sign-off picks
``g_entry[37].entry_value[2]``. These choices move the slack by 1 to 2.5 ps.

A third difference does not reach this path, whose gates have one input
each. Where several inputs of one gate carry the same signal, the flow's
timer times them as switching together and adds a delay to the table's,
and sign-off's timer takes them one at a time. On ``_5239_`` (OA332x1),
whose A1, B1 and C1 all hang on ``_2618_``, the flow adds 8.9 ps before
derates to the arc from A1 falling to Y, so the path from
``g_segment_bank[1]`` to ``u_context_bank2`` reads 123.5 ps in the flow and
133.0 ps at sign-off.

The set-up of the two timers is compared in the following table.

==========================  =============================  =============================
Item                        Flow                           Sign-off
==========================  =============================  =============================
Cell libraries              ASAP7 SS NLDM, LVT and SLVT    ASAP7 SS NLDM, RVT, LVT and
                                                           SLVT, SEQ without the clock
                                                           gates' ``when`` lines
Memories                    typical Liberty of             the same
                            ``fakeregfile_128x64``
Derates                     5% early and late, 10% on      the same
                            the memories
Uncertainty                 36 ps setup, 8 ps hold         the same
Clocks                      propagated                     propagated
Analysis                    on-chip variation, with        on-chip variation, with
                            reconvergence credit           reconvergence credit
Port budgets                ``ctt_slice_func.sdc``         the same file
Extraction                  the flow's extractor           sign-off's extractor
Reference register          ``forward_held[102]``          ``g_entry[37].entry_value[2]``
Inputs of one signal        switching together             one at a time
==========================  =============================  =============================

3. Runs
=======

Timing was run again in the flow's timer and in sign-off's timer on the
patched layout, each time at the slow corner in the func mode, with scripts
of this build folder that read the stage's database and one SPEF. Each row
of the following table changes one thing from the row above it, and the
figure is the slack of the ``scan_out[2]`` path in ps.

==  ==================================================  ========  ==========
#   Timing                                              Flow      Sign-off
==  ==================================================  ========  ==========
1   the patch stage as run, the flow's SPEF read after    93.3     120.5
    the constraints, slow and fast scenes
2   sign-off's SPEF instead                               95.5     122.9
3   SPEF read before the constraints, one scene           98.0
4   sign-off's reference register forced                  97.0     122.9
5   ``flow/common/signoff_match.tcl`` sourced            122.9
6   inputs of one signal timed one at a time             122.9
==  ==================================================  ========  ==========

Row 1 of the sign-off column uses the flow's SPEF in sign-off's timer.
Sign-off's timer with the flow's reference register read 120.9 ps. Row 5
reads 122.85 ps against sign-off's 122.89 ps.

Every end of sign-off's ``sta.tsv`` was looked up in the flow's timer after
row 3, with the register that the flow picks there, and compared with
sign-off's worst slack at that end. The match file moved the output ends
onto sign-off's figures, and the timing of inputs one at a time moved the
other ends, as the following table gives.

==========================  =====  ================  ================  ================
Ends within 1 ps            Count  Row 3             Match file        And inputs one
                                                                       at a time
==========================  =====  ================  ================  ================
Output setup                118      6 (-24.9 ps)    118 (-0.8 ps)     118 (-0.8 ps)
Output hold                 118      6 (-25.1 ps)    116 (-1.0 ps)     116 (-1.0 ps)
Register and memory setup   9,404  8,586             8,586             9,402
Register and memory hold    9,404  8,525             8,525             9,317
==========================  =====  ================  ================  ================

The figures in parentheses are the median of the flow's slack less
sign-off's. With both settings no end differs by more than 1.1 ps, and the
output ends keep the 0.8 ps of the other reference register. Sign-off's
worst hold (22.5 ps at ``u_ring_node.ring_out_data[0]``) read 22.2 ps in the
flow before and 22.5 ps after.

``make timing-match-slice`` runs the same timing from the flow's own
scripts, with both settings (Genova-CTT: flow tools, section 6). On the
clean run's patch stage it gave the following figures.

=====================  ==========  ==========  ==========  ==========
SPEF                   Setup (ps)  Hold (ps)   Sign-off    Sign-off
                                               setup (ps)  hold (ps)
=====================  ==========  ==========  ==========  ==========
sign-off's (SS)        122.1       22.5        122.9       22.5
the flow's (patch)     120.2       23.3
=====================  ==========  ==========  ==========  ==========

4. Proposal
===========

A later timing report of the flow can match sign-off in three settings, in
a session of one corner as sign-off's own sessions are:

- ``flow/common/signoff_match.tcl``, sourced after ``read_spef``, replaces
  every output delay that has a reference pin by a delay against the clock
  alone, less the reference pin's late arrival for ``-max`` and its early
  arrival for ``-min``.
- The timer's inputs of one signal are timed one at a time. This is a
  setting of the router's own timer, and stands in the tool hooks.
- The SPEF is read before the constraints, so that ``at_mean_arrival``
  ranks the registers on extracted wires at one corner. For exactly
  sign-off's figures it is sign-off's SPEF of that corner.

``flow/ctt_slice/signoff_timing.tcl`` holds these steps for a saved slice
stage. The patch and final stages were left as they are, since they made
the committed 1.1 and 1.2 layouts.

The flow's timer documents no setting, in its help on ``set_output_delay``
or its guide, that takes the other side of the reference register's
arrival, and the difference is a fair one. The flow's reading is the
pessimistic one for a register at the top that is clocked near the slice's
mean, and the repair of the patch stage kept 93.3 ps on it, so the layouts
keep about 25 ps more on their outputs than sign-off asks for. The flow's
extraction was not brought to sign-off's. Its neighbour reach and context
depth set as sign-off's (``-cc_model 10 -context_depth 5``) left the slice's
19.47 pF as it was.

5. Not checked
==============

The fast and typical corners and the shift mode were not compared. Release
1.1 was checked in the flow only. ``make timing-match-slice`` on its final
stage and that stage's SPEF reads the same path at 119.0 ps, against
sign-off's 122.2 ps, with 23.7 ps of hold, and the 1.1 sign-off SPEF was not
at hand to read back. The top's outputs use the same kind of budget and were
not rerun. The 0.8 ps left between the reference registers that the two
timers pick was not traced, nor the grounded share of the flow's extraction.
