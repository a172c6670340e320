..
   --------------------------------------------------------------------------
   top_place.rst
   Run record of the top floorplan and placement
   --------------------------------------------------------------------------

==============================================
Genova-CTT: top floorplan and placement record
==============================================

1. Runs
=======

The top was synthesized, floorplanned and placed at the slow corner with
``make synth-top place-top check-floorplan-top picture-top``, against the
placed views of the slice. Placement runs a first global placement with
each unit held in its strip, stitches the scan chains, buffers the design
and then repairs setup. The first run stands for the top as it was: a
6:1 die and the netlist without clock gates. The second holds the RTL
changes below, the gated netlist of ``synthesis.rst`` and the 5:1
floorplan. Both placements are timed with ideal clocks. Their reports lie
in ``build/ctt_top/place`` (``before_repair_*`` ahead of setup repair).

2. Outline
==========

The die must be five times as wide as it is high, with the four slices
(88.128 x 89.640 um, R0) in one row. The floorplan script adds rows until
the strips at that width hold their cells at 50% and the east strip also
holds its memories, then shares the rest of the width between the strips by
their need. The inputs and the result are given in the following table.

==================================  ============================
Item                                Value
==================================  ============================
Cells of the west strip, with scan  2,547.6 um2
Cells of the east strip, with scan  4,297.4 um2
Memories of the east strip          6,786.2 um2 (4 wheel, 2 reorder banks)
Least east strip (memory columns)   116.872 um
Row of slices and channels          4 x 88.128 + 3 x 10.368 = 383.616 um
Core rows                           418 (112.860 um)
Die                                 570.240 x 113.940 um (5.005 to 1)
Die area                            64,973.1 um2
West strip                          47.844 um, 46.4% of its cells
East strip                          137.700 um, 49.1% of its room
South and north margins             11.748 and 11.472 um
==================================  ============================

With 417 rows the die would be 568.512 um wide and its strips 1.5 um short.
The margins are higher than the 5 um of the 6:1 die, so the ring return
(north) and the reset, scan and clock wiring (south) find room there.

3. Causes and fixes
===================

The top's reset came from one register, ``u_reset_dist.top_rst_core_n``,
beside the ingress, and drove every top register across about 560 um. The
large units (ingress, reorder buffer, timer wheel and egress) now take the
first distribution stage and keep the second stage themselves, so each
reset fans out inside its own strip. Every reset still leaves two
registers after its synchronizer, in the same cycle as the slices' resets.
The slices' reset registers join no strip and are placed beside the slice
pins.

The egress kept three places that shifted on each pop, so the pop
(``abort_ready``, ``cpl_ready``) and the count chose the data of every
place. The egress now keeps the output register and two spare places in
a ring. A pushed word is written into the free spare place whether or not
the head pops, so only the head select and two pointers wait for the pop.
The timer wheel makes its round-robin choice and the abort word from its
queues alone, and the egress room only gates the grant.

The reorder release compared the pointer with all 128 entries, searched
128 bits twice with carry chains, and then applied the egress room to every
candidate. The mask above the last grant is now kept in flops and follows
the grant one cycle late, which the free order between queues allows. The
choice among every resolved head and the one among the heads without output
are made side by side, and the room picks between them at the end. The
banks read at the first of these, so their address waits neither for the
room nor for the grant. The latency stays 11 cycles for every slice.

4. Results
==========

The placed results before and after are given in the following table.
Setup and hold are at the slow corner with scan left free, as the flow
times it. The row "Setup WNS in func" holds scan off, as sign-off does.

===============================  =================  =================
Figure                           6:1, first top     5:1, gated top
===============================  =================  =================
Die um                           604.800 x 100.980  570.240 x 113.940
Cells after placement            51,391             41,721
Cell area um2                    9,009.6            7,924.5
Setup WNS before repair ps       -188.7             -166.3
Setup TNS before repair ps       -12,996.9          -372.6
Endpoints failing before repair  191                8
Cells resized by setup repair    22,117             11,743
Buffers added by setup repair    1,619              0
Setup WNS after repair ps        +107.7             +36.1
Setup TNS after repair ps        0.0                0.0
Setup WNS in func ps             +107.7             +185.6
Hold WNS ps                      +0.5               -7.1
Hold TNS ps                      0.0                -223.4
===============================  =================  =================

The worst paths of the first top ahead of repair were these:

.. code-block:: text

   u_slice0/scan_en              from scan_en                      -188.7 ps
   u_egress.cpl_head[56]         from u_reset_dist.top_rst_core_n  -150.3 ps  559 um
   u_egress.abort_head[12]       from u_egress.abort_count[0]      -148.3 ps  14 gates
   u_reorder.state[106]          from u_reset_dist.top_rst_core_n   -74.9 ps
   u_reorder_bank0 raddr_in[3]   from u_reorder.pointer[2]          -25.0 ps  24 gates

Ahead of repair the gated top fails at these endpoints alone:

.. code-block:: text

   u_slice2/scan_en              from scan_en                      -166.3 ps
   abort_data[2]                 from u_egress.abort_head[2]        -57.7 ps  135 um
   u_slice0/scan_en              from scan_en                        -8.2 ps
   u_slice1/scan_en              from scan_en                        -6.0 ps
   u_slice3/scan_en              from scan_en                        -3.8 ps

No path from the reset, the egress counts, the reorder pointer or
``abort_ready`` is left among them. Setup repair adds no buffer, and its
resizing is the flow's sizing of all cells before routing.

5. Open points
==============

The paths from ``scan_en`` to the slices are timed only because the flow
leaves scan free at the ``func`` clock; sign-off holds scan_en at 0 in
``func`` and gives it 4 ns in ``shift``. A branch of its own for the slice
pins was tried and was worse (-214 ps), since the tool placed its buffer
away from the pins.

Hold fails by up to 7.1 ps at the input ports of the ingress, which now
reach their skid registers without the enable multiplexer, with ideal
clocks. Placement repairs no hold. The clock tree stage, which repairs hold
with the real tree, was not run here.

The abort outputs leave the east strip 135 um from their pins. Repair
meets them. A field of its own for the egress at the east edge was tried
and moved the length onto the abort choice (-478 ps), so it was left out.
