..
   --------------------------------------------------------------------------
   own_checks.rst
   Run record of the project's layout checks
   --------------------------------------------------------------------------

==========================================
Genova-CTT: record of the project's checks
==========================================

1. Runs
=======

The checks were last run by ``make signoff`` (step ``own-checks``) on a
fresh clone of commit deb36fd, whose working tree held only the records
and generated tables that the same run rewrote, on the layouts that sign
off: the slice from ``build/ctt_slice/final`` and the top from
``build/ctt_top/final``, with the slice's final netlist in each of its four
places and the parasitics of the sign-off runs. The scan chain lists are
those of placement. Every summary lies in ``build/own_checks``, and the
outcome of each target is in ``summary.txt``. The scan shift now runs in
the simulator that ``tools/README.rst`` names. The first run, on commit ddecd3b, failed the
top's clock slew at 100.5 ps (slow corner), and the run on f3037a1 with
the 60 ps limit failed both levels (``runs/clock_slew.rst``). The rules are
in ``mk/own_checks.mk``, and the simulators' rules in
``tools/own_checks.mk``.

The results are given in the following table.

=======================  ========  ==============================================
Check                    Result    Figure
=======================  ========  ==============================================
Scan shift, slice        pass      4 chains, every one out after its length
Scan shift, top          pass      20 chains (4 of the top, 16 of the slices)
Unknown outputs, slice   pass      1,531 samples, none unknown
Unknown outputs, top     pass      1,321 samples, none unknown
SLVT share, slice        pass      2.1% of 16,296 logic cells
SLVT share, top          pass      5.8% of 51,825 logic cells
Clock slew, slice        pass      worst 54.1 ps of 60 (slow), 40.1 (typical), 36.0 (fast)
Clock slew, top          pass      worst 54.8 ps of 60 (slow), 42.2 (typical), 37.1 (fast)
Latency by slice         pass      11 cycles on every slice
Floorplan, both levels   pass      ``scripts/check_floorplan.py``
=======================  ========  ==============================================

2. Scan shift
=============

Each chain is shifted at 10 ns on both clocks with ``scan_en`` and
``scan_mode`` high, in a netlist simulation with cell models made from the
kit's typical Liberty. The stream holds zeros longer than the longest
chain, a walking one and 64 random bits, and every bit must leave
``scan_out`` exactly the chain's length later. SDFH has only QN, so a chain
of odd length must return the complement and one of even length the
pattern. Every chain did so. The chains are given in the following table.

=========  ============  ========  ========  =================
Level      Ports         Clock     Length    Returned
=========  ============  ========  ========  =================
Slice      0             clk_core  1,268     pattern
Slice      1, 2          clk_core  1,269     complement
Slice      3             clk_ring  70        pattern
Top        0             clk_core  3,894     pattern
Top        1, 2          clk_core  3,895     complement
Top        3             clk_ring  111       complement
Top        4k+4 to 4k+7  as slice  as slice  as slice
=========  ============  ========  ========  =================

The slice builds and runs in 30 s, the top with its four slices in about
two minutes.

3. Unknown outputs after reset
==============================

Both levels were simulated in four states from X with the kit's cell
models and no timing. All resets are held low for 17 ns from the start and
released, and the run goes on for 200 core cycles. From the fourth rising
edge of its domain's clock every control output was 0 or 1 at each falling
edge. After the clearing time each slice returned its 8 network and 8 host
credits, and the top raised ``net_ready`` and ``host_ready`` about 144
cycles after the release.

4. Vt mix
=========

The share counts the cells of the DEF whose master ends in ``_SL``.
Taps, fill and decap (CORE WELLTAP and CORE SPACER in the kit's LEF) carry
no logic and take whatever flavour fits a gap, so they are left out, which
raises the share. The counts are given in the following table.

==============================  ========  ========  ======  =============
Cells                           SLVT      LVT       RVT     SLVT share
==============================  ========  ========  ======  =============
Slice, logic and clock          459       15,910    0       2.8%
Slice, taps, fill and decap     378       9,166     3,664
Top, logic and clock            2,740     50,711    5       5.1%
Top, taps, fill and decap       3,213     41,278    38,088
==============================  ========  ========  ======  =============

5. Clock slew
=============

The SDC limits the slew on clock paths to 85 ps at the slow corner and
60 ps at the typical and fast corners. The timer does not apply
``-clock_path`` limits in its own slew checks (it reported 200 ps, the
design-wide limit, at every clock pin), so the check takes the limits down
as the SDC is read and compares them with the slew at every pin that a
clock reaches. Each corner and mode runs in a session of its own.

The slice's layout was newer than its sign-off extraction, so each slice
session extracted its own parasitics with the kit's rules. The top's
sessions read the sign-off extraction of the routed top (00:51), in which
every loaded driver is annotated. The worst pins of the slice are given in
the following table.

=====  ======  =====  ========  ======  ===================================
Mode   Corner  Pins   Limit     Worst   Worst pin
=====  ======  =====  ========  ======  ===================================
func   SS      5,140  85 ps     64.8    ``u_result.res_arm_valid`` flop CLK
func   TT      5,140  60 ps     47.4    ``clkbuf_leaf_64_clk_core/A``
func   FF      5,140  60 ps     42.3    ``macro_clock_1_buffer/A``
shift  all     5,140  as func   alike
=====  ======  =====  ========  ======  ===================================

The first routed top failed at 100.5 ps (slow corner) inside its tree, on
trunk nets of 175 to 235 um behind one buffer and on the raised memory
clocks. The second layout keeps tree cells within 60 um and repairs long
clock nets after the memory clocks are raised (``top_layout_2.rst``), and
passes. Its worst pins are given in the following table.

=====  ======  ======  ========  ======  =====  ==================================
Mode   Corner  Pins    Limit     Worst   Over   Worst pin
=====  ======  ======  ========  ======  =====  ==================================
func   SS      17,927  85 ps     73.8    0      abort-queue clock gate of the wheel
func   TT      17,927  60 ps     56.2    0      the same
func   FF      17,927  60 ps     49.0    0      the same
shift  all     17,927  as func   alike   0
=====  ======  ======  ========  ======  =====  ==================================

6. Insertion delay and skew
===========================

Insertion counts the clock arrival at the register and macro clock pins,
with the 5% derates, and skew is the timer's setup skew with uncertainty.
They are given in the following table for ``func``.

=====  ======  ========  ======  =====  =====  =====  =====
Level  Corner  Clock     Sinks   Min    Mean   Max    Skew
=====  ======  ========  ======  =====  =====  =====  =====
Slice  SS      clk_core  3,819   192.4  204.0  221.3  104.0
Slice  TT      clk_core  3,819   138.9  149.5  164.6  83.4
Slice  FF      clk_core  3,819   108.9  118.9  132.7  72.9
Slice  SS      clk_ring  71      57.1   57.7   58.0   41.0
Top    SS      clk_core  11,701  208.2  461.0  479.3  322.7
Top    TT      clk_core  11,701  155.1  342.8  355.8  251.9
Top    FF      clk_core  11,701  124.6  275.8  288.1  211.6
Top    SS      clk_ring  122     208.2  442.1  455.7  125.9
=====  ======  ========  ======  =====  =====  =====  =====

The top's minimum is at the slices' clock pins, which the top clocks early
by the slices' own insertion. In ``shift`` the timer passes no rising edge
through a clock gate whose SE is held at 1, so the 2,048 gated registers of
the slice and 8,064 of the top have no arrival there and are left out of
that mode's insertion.

7. Bad cases
============

Each check was run once on a bad input and failed for the reason it was
made with. The cases are given in the following table.

=============  ====================================  ==============================
Check          Bad input                             Seen
=============  ====================================  ==============================
Scan shift     ``SI`` of one flop in chain 1 tied    chain 1 FAIL, others pass
               low (``tests/cases/scan_shift``)
Unknowns       driver of ``net_credit`` with its     first unknown ``net_credit``
               input open (``tests/cases/xcheck``)   at the 4th core edge
Vt mix         3 SLVT of 10 logic cells among fill   30.0% over 28%
               (``tests/cases/vt_mix``)
Clock slew     one leaf buffer swapped for BUFx2     53 register clock pins at
               (``tests/cases/clock_slew``)          209.9 ps, limit 85
Latency        slice 2 at 13 cycles                  slices differ, above 12
               (``tests/cases/latency_figures``)
Abstract       the banded abstract, without the      FAIL, 5,657 shapes of the
               layout's own edge shapes and vias     layout left out
Whole-die DRC  each M1 to M3 spacing rule broken by  FAIL with each expected
               a nanometre, an M5 end gap and a V4   marker and no other of the
               gap (``tests/cases/short_edges``)     project's deck
=============  ====================================  ==============================

The abstract and whole-die DRC checks were added at commit b41fa3c and
ran in its clean run (``runs/layout_drc.rst`` section 4), their bad cases
on the working build of the same commit; CI runs both bad cases. The other
rows are from the runs named in section 1.

8. Not checked
==============

The scan chain lists of both levels are read from placement, and the
routed netlists were not traced against them apart from the shift itself.
The latency figures come from one run of the bench's latency test in the
simulator, not from the sign-off bench record. The unknown-output check
drives every data input low and the ready inputs high, so states that only
traffic reaches are not covered.
