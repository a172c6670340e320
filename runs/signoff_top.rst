..
   --------------------------------------------------------------------------
   signoff_top.rst
   Excerpt of the top's sign-off report
   --------------------------------------------------------------------------

==================================
Genova-CTT: top sign-off excerpt
==================================

The top's sign-off of record was run with ``make signoff-top
SIGNOFF_ARGS=--record`` (``signoff run signoff/ctt_top.toml -j 12
--record``, 24 minutes) on a fresh clone with an empty ``build/`` linked
under ``/var/cache``, 8 threads for the layout. The layout went through
every stage of the flow from that clone: synthesis to the route stage at
commit eeeb6f0, the ECO at commit 2830ef4 (the route stage's
global-routing settings) and the final stage at commit cbb083a (the
slice's own metal at its edges kept from the top's wires); each later
stage ran again on the content of the earlier ones. The verdict lines
are quoted below.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 33 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  design       14 of 14 items passed, 51 s
   PASS  grid         7 of 7 items passed, 68 s
   PASS  coverage     3 of 3 items passed, 77 s
   PASS  bench        15 of 15 items passed, 79 s
   PASS  crossings    7 of 7 items passed, 117 s
   PASS  equiv        6 of 6 items passed, 118 s
   PASS  macros       15 of 15 items passed, 119 s
   PASS  rtl          6 of 6 items passed, 251 s
   PASS  electrical   13 of 13 items passed, 263 s
   PASS  parasitics   3 of 3 items passed, 263 s
   PASS  corners      11 of 11 items passed, 264 s
   PASS  slack        42 of 42 items passed, 264 s
   PASS  lvs          7 of 7 items passed, 418 s
   PASS  power        4 of 4 items passed, 717 s
   PASS  gatesim      22 of 22 items passed, 778 s
   PASS  exceptions   3 of 3 items passed, 807 s
   PASS  constrained  19 of 19 items passed, 808 s
   PASS  clocks       16 of 16 items passed, 808 s
   PASS  sdc          21 of 21 items passed, 808 s
   PASS  routing      6 of 6 items passed, 902 s
   PASS  ir           2 of 2 items passed, 985 s
   PASS  drc          3 of 3 items passed, 1254 s
   PASS  mutants      2 of 2 items passed, 1258 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       30 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ctt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Some items of the report (``build/signoff/ctt_top/report.json``):

.. code-block:: text

   setup/func/SS  0.14802 ns, cpl_ready to u_egress.cpl_count[1]$_DFF_P_/D
   setup/func/TT  0.29243 ns;  setup/func/FF 0.35352 ns
   hold/func/SS   0.011105 ns;  hold/func/TT 0.005341 ns
   hold/func/FF   0.001624 ns, u_timer_wheel.arm_row[934]$_DFF_P_/QN to u_reorder.queue[804]$_DFFE_PP_/SI
   setup/shift/SS 5.483 ns;  hold/shift/FF 0.001624 ns
   routing: opens 0 of 53737 signal nets, rules 0 violations, shorts 0
   lvs: 0 shorts, 0 of 53739 nets open, 0 of 516 ports lack their label
   slew/func/SS 0 pins over; worst u_reorder.queue[5]$_DFFE_PP_/SI 0.1774 ns (at most 0.2)
   drop/VDD 1.1684 % (at most 2);  drop/VSS 1.3904 % (at most 2)
   total 339.1 mW on the run test=workload, mode func, corner TT
   port_skew/func/SS/clk_core 0.0099303 ns (at most 0.06025); 0 of 623 port registers over
   slew/func/TT 39.14 ps (at most 60); 0 of 11801 pins over
   note: the deck ran on 140 of the die's 696 windows; --seed draws others

The drc check ran on 140 of the 696 windows that the command draws; the
other windows were not checked. Hold at the fast corner is thin, 1.6 ps on
a scan path from the timer wheel into the reorder buffer. The register
files and wheel memories have typical-only timing and power views, so
these figures are estimates.

The run before it, on the same clone's layout without the final stage's
edge repair (``make signoff`` of commit d759e17), failed on two checks:
``routing``, only because the pending list still held the top's routing,
and ``drc``, with two markers of rule M5.S.2 at (132.59, 12.32), where a
top M5 via ended inside slice 0's south edge 17 nm from the pad of a
slice via on the same track. Every other check passed there.

Release runs
============

On the same clone and layouts, ``signoff run --release`` was run at each
level with its own ``--out`` folder (``build/signoff_release``), one run
at a time, with the pending list empty. Both passed, and each record check
compared the figures of the run with those of ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS ctt_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       31 of 31 items passed
   SIGNOFF PASS ctt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       32 of 32 items passed

The slice's size check notes 11,277 of 44,000 planned cells; it is a note,
not a failure. Release 1.0 is these layouts at commit b1daa76: the views
are built by ``make handoff``, and none of them is committed. A whole
``make signoff`` on a clone of that commit, to reproduce every figure in
one run, has not been made; its stages would rebuild only by content.
