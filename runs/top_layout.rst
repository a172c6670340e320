..
   --------------------------------------------------------------------------
   top_layout.rst
   Run record of the top clock tree, routing, ECO and sign-off
   --------------------------------------------------------------------------

=============================================
Genova-CTT: top clock tree and routing record
=============================================

1. Runs
=======

The top was taken from its placed database through ``make cts-top
route-top eco-top final-top picture-top-route`` (``tools/pnr_top_back.mk``)
and then signed off with ``signoff run signoff/ctt_top.toml -j 4``. Each
make call named the slice's abstract and the earlier stages with ``-o``, so
that the slice was never rebuilt. The slice's views changed while the first
trees were built, and the top was placed again from its floorplan on the
new abstract before the runs below. Stage figures are in
``build/ctt_top/STAGE/summary.txt``, ``clock_figures.txt`` and
``slice_clocks.txt``.

The stage times on 8 threads are given in the following table.

==========  ========  ===================================================
Stage       Time      Work
==========  ========  ===================================================
place       41 s      floorplan and placement on the final slice views
clock       51 s      trees, memory clocks, repair at both corners
route       455 s     global route, repair, fill, three detailed routes
eco         409 s     extraction, repair, incremental route
final       11 s      database, DEF, netlist, parasitics
GDS         8 s       stream with the slice's layout
==========  ========  ===================================================

2. Clock tree
=============

Both trees are built from the pins at the middle of the south edge. The
slices' clock pins stay on the nets as sinks, with the insertion delay of
their timing views. The six memories come off the nets before the tree is
built and are hung on the register tree after it. The tree is bounded to
25 ps of skew and 50 ps of slew, and the clock nets keep to M5 to M7,
because the trunk runs 285 um each way and M4 is far slower than the M5
that the estimate assumes.

The memories ask 50 ps of hold at each of their 1,500 inputs. Clocked
with their registers, they cost 7,359 hold buffers in the 20.7 um channel
west of the wheel banks, and global routing failed there (GRT-0232, up to
136% demand). Their clock is now taken four tree levels above the nearest
leaf, 90 ps ahead of the registers at the slow corner, and the delay cells
are free for hold repair. On extracted wires the wheel banks' inputs keep
262 ps of setup and 56 ps of hold, and the reorder banks' 148 and 36 ps.
The hold buffers of the clock stage fell to 4,350, most of them on scan
chains and FIFO registers in the west strip, whose gated branches land up
to 30 ps apart at the fast corner.

The clock figures of the final layout (extracted) are given in the
following table. The mean is that of the top's registers. The early
spread of ``clk_core`` is the memories alone, and the late one the pin
that the ECO buffered.

==========  ======  =======  ========  ========  ===========================
Clock       Corner  Mean ps  Early ps  Late ps   Slice pins ps (early:late)
==========  ======  =======  ========  ========  ===========================
clk_core    slow    369.5    92.9      71.7      126.8:145.7 to 137.1:157.8
clk_core    fast    221.9    59.7      44.4      79.3:90.7 to 86.3:98.7
clk_ring    slow    247.1    6.1       4.8       173.8:198.7 to 178.7:204.9
clk_ring    fast    153.6    5.9       3.5       110.1:125.5 to 111.7:127.0
==========  ======  =======  ========  ========  ===========================

The slice adds 193.9 ps (slow) and 115.8 ps (fast) of its own to
``clk_core`` and 54.0 and 31.1 ps to ``clk_ring``. Its core registers
therefore sit 24 to 39 ps ahead of the top's at the slow corner and 13 to
20 ps ahead at the fast one, and its ring registers within 6 ps. The worst
clock-pin slew is 59.7 ps at the slow corner and under 40 ps at the
typical one, once the ECO buffered the one pin that routing had left at 89.7 ps
(``u_timer_wheel.late_slot[0]``, at the end of a 173 um leaf wire round the
channel).

3. Routing
==========

The top routes M2 to M7, the clock M5 to M7. Over each slice, keep-outs on
M1 to M5 stop 0.5 um inside its edge, since the abstract covers only the
slice's wires there. Strips on M5 over each memory's pin column keep vias
off its M4 pins. The router's crosstalk buffering over the blocks is turned off
(``tools/pnr_top_hooks.tcl``).

The first detailed routes did not converge and were stopped. They held
near 150 markers for six iterations: about a hundred M2 spacing markers in
the west strip, shorts at the pins of the wheel banks and twelve markers at
slice pins. Global-route adjustments of 0.5 on M2 and 0.3 on M3 (0.15
above) cleared the west strip, the pin-column strips and the earlier
memory clock cleared the wheel banks, and a second and third call of the
router each went on from the wires of the last (71, then 23, then 14
markers). The ECO's route ended with 17.

Global routing ended without overflow beyond the adjusted capacity, with
48 gcell edges over by 60 tracks before repair and 523 over by 649 after
it, all with free tracks. Detailed routing starts only when the func setup
slack (scan off) and the hold slack are above -15 ps. It started at +71.3
and +6.3 ps.

The fourteen markers left are at the slices' pins. The abstract's
obstructions cover the pin shapes of ``rst_core_n``, ``slice_id``,
``scan_in[2:0]`` (M5, south edge, ``OBS M5 RECT 29.088 0 29.688 0.6``),
``net_rsp_credit``, ``net_in_data[45]`` (M4, ``OBS M4 RECT 0 22.56 0.421
23.928``) and ``host_in_data[74]``, ``host_in_data[42]`` (M4, ``OBS M4 RECT
0 65.184 0.421 65.496``), so every slice shows the same three markers.
They can only be mended in the slice's abstract. Two more, between the M4
pins of two wheel banks that abut in a column, lie between fixed cells and
are not counted by the router.

The router used 4,082 um of M7 over the slices but only 37 um of the
reserved M6 tracks, so the east-west buses run in the north and south
margins rather than over the slices as the bus plan foresees.

4. Results
==========

The figures of each stage are given in the following table. Setup is at the
slow corner and hold at the fast one, with scan free as the flow times it;
"func" holds scan off, as sign-off does. The clock and route stages are
timed on estimated and global-route wires, the ECO and final on extracted
ones.

=====================  ========  ========  ========  ========  ========
Figure                 place     clock     route     eco       final
=====================  ========  ========  ========  ========  ========
Setup WNS ps           11.6      20.9      -4.2      -1.7      -1.7
Setup TNS ps           0.0       0.0       -4.2      -1.7      -1.7
Setup WNS func ps      197.2     70.9      78.5      70.9      70.9
Hold WNS ps (fast)     -6.8      6.0       6.0       12.1      12.1
Hold WNS ps (slow)     -         16.1      14.3      26.6      26.6
Cells (no fill)        41,684    48,159    52,406    55,807    55,807
Cell area um2          7,912.3   8,342.1   8,622.8   8,837.9   8,837.9
Router markers         -         -         14        17        17
=====================  ========  ========  ========  ========  ========

The setup miss with scan free is on ``scan_en`` into the ring node's
registers, which the func mode holds at 0 and the shift mode gives 4 ns.
The ECO buffers the 216 inputs that met logic straight from their pins
and one clock pin, and makes the 81 buffers that drove a pin over 180 ps
on extracted wires BUFx12f. It then repairs limits, setup and hold (3,137
hold buffers for the 8 ps margin on extracted wires) and routes the
changed nets. The slow pins are scan inputs in the channel between slice 3
and the wheel banks, where two-pin nets of 37 um run 230 to 275 um round
the crowded channel, and the stronger drivers did not bring all of them
under the limit.

5. Sign-off
===========

The first whole run (``signoff run signoff/ctt_top.toml -j 4``) was on the
layout before the last ECO. It passed lock, placement, size, grid, design,
crossings, equiv, lvs, parasitics, slack, corners, coverage, macros, rtl,
bench, exceptions, clocks, constrained and sdc. It failed structure on 33
constant outputs (DW1 and the phase tag of ``cpl_data``, now listed under
``[[allow]]``), electrical on 22 slow pins and 109 unbuffered inputs, and
ir. Its drc had checked 31 of 140 windows after 12 minutes, so the run was
stopped. Those windows held non-stock markers, given in the following
table.

==============  =====  ===============================================
Rule            Count  Place
==============  =====  ===============================================
GCUT.AUX.1      76     channel east of u_slice3 (x 441 to 446 um)
M4.W.5          30     channel and east strip
M5.W.5          28     channel and east strip
M6.W.5          8      channel (x 441.8 um)
M3.S.2          5      strips
M3.S.6          5      strips, at y 46.85 um in three windows
M3.A.1          3      channel
V1.M2.EN.2      1      one window
==============  =====  ===============================================

The final layout was then judged by a partial run (``--out
build/signoff_top2/ctt_top``) of every check that reads the layout, drc
aside. Its verdict line reads:

.. code-block:: text

   SIGNOFF FAIL ctt_top (not signed off): 16 passed; failed: routing, ir,
   electrical; not run: lock, design, bench, coverage, mutants, gatesim,
   size, crossings, frozen, antenna, drc, rebuilt, goals, faults, record

Its figures are given in the following table.

===========================  ===========================================
Figure                       Value
===========================  ===========================================
Setup slack (func, SS)       91.1 ps
Hold slack (func, FF)        11.4 ps (27.4 SS, 19.2 TT)
Clock latency, skew          372.9 ps, 90.6 ps
Port skew                    20.8 ps (limit 30 ps)
Clock-pin slew (typical)     37.6 ps (limit 60 ps)
Router markers               20 (16 at slice pins, 4 at one ingress net)
Power                        338.9 mW (323.1 mW in the slices and memories)
IR drop                      11.7 % VSS, 11.6 % VDD (limit 2 %)
Slew misses (SS, TT, FF)     26, 10, 7 pins, worst 431 ps (limit 200 ps)
Unbuffered ports             scan_out[12] to scan_out[15]
levels                       PASS on the slice's own run
===========================  ===========================================

Flat timing of both levels (``make flat-timing``, ``scripts/flat_timing.tcl``
in sta, one session a mode and corner) reads the final netlists and SPEF
files of both sign-off runs, each slice copy with ``read_spef -path``. On
the earlier layout it failed func hold at FF by 3.9 ps, on
``host_data[46]`` into ``u_ingress.hold_data[142]``: flat, the port
budgets count from the mean of all registers, the slices' earlier ones
included. With the ECO's port buffers every group meets, as the following
table gives (ps).

=====  ======  ==========  ===========  =========  ==========
Mode   Corner  Setup core  Setup ring   Hold core  Hold ring
=====  ======  ==========  ===========  =========  ==========
func   SS      113.6       2,003.8      24.2       34.9
func   TT      240.8       2,110.9      13.2       19.9
func   FF      303.8       2,171.6      8.0        12.0
shift  SS      5,522.0     5,602.9      27.2       34.9
shift  TT      5,633.9     5,710.6      18.4       19.9
shift  FF      5,696.6     5,771.5      11.5       12.0
=====  ======  ==========  ===========  =========  ==========

The group of the bounded crossings and resets (``path delay``) keeps over
600 ps in every session.

6. Open points
==============

The misses that remain are listed in ``signoff/pending``, each with its
figure.

- IR drop is 11.7 %, nearly six times the limit. The slices draw 290 mW on
  15% of the die, and the floorplan's straps (M7 0.544 um at 10.8 um, M8
  and M9 1.6 um at 21.6 um) and the bump plan (each rail 43.2 x 57 um) are
  far too light for it. Wider and denser M8 and M9 straps, and bumps over
  the slices, are needed in the floorplan.
- The channel between slice 3 and the wheel banks (20.7 um) carries the
  buses into the east strip, the wheel banks' 1,042 pins and hundreds of
  hold buffers. Its detours cause the slew misses and most of the drc
  markers seen. The reserved M6 tracks over the slices took only 37 um of
  wire, so the buses crowd the margins and this channel. Why the top's
  router leaves those tracks is not yet known.
- The slice's abstract covers some of its own pin shapes with
  obstructions (M5 over ``rst_core_n``, ``slice_id`` and ``scan_in[2:0]``,
  M4 over west-edge pins), which leaves 16 router markers that the top
  cannot mend.
- The wheel banks of each column abut, and their M4 pins break spacing
  across the join (two markers the router does not count).
- ``scan_out[12]`` to ``scan_out[15]`` need output buffers.
- The slices' core registers sit 24 to 39 ps ahead of the top's at the
  slow corner. Port skew and slack pass, but the budgets of section 2.3
  assume 30 ps.
- drc ran on 31 of 140 windows of the earlier layout only, and gatesim,
  mutants, goals and record were not run on the final layout. No run was
  recorded in ``runs/signoff.csv``.
