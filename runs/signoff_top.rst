..
   --------------------------------------------------------------------------
   signoff_top.rst
   Excerpt of the top's sign-off report
   --------------------------------------------------------------------------

==================================
Genova-CTT: top sign-off excerpt
==================================

The whole sign-off of the top was run with ``signoff run
signoff/ctt_top.toml -j 12 --record`` on the layout built from commit
f3037a1 (``make final-top``), with the slice's views of commit 2dc4afe's
successor and the slice's own passing run in ``build/signoff/ctt_slice``.
It took 23 minutes. The verdict lines are quoted below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 42 s
   PASS  size         2 of 2 items passed, 43 s
   PASS  structure    7 of 7 items passed, 50 s
   PASS  design       14 of 14 items passed, 74 s
   PASS  grid         7 of 7 items passed, 82 s
   PASS  coverage     3 of 3 items passed, 91 s
   PASS  bench        15 of 15 items passed, 93 s
   PASS  crossings    7 of 7 items passed, 125 s
   PASS  equiv        6 of 6 items passed, 128 s
   PASS  macros       15 of 15 items passed, 145 s
   PASS  rtl          6 of 6 items passed, 253 s
   PASS  electrical   13 of 13 items passed, 275 s
   PASS  parasitics   3 of 3 items passed, 277 s
   PASS  slack        42 of 42 items passed, 285 s
   PASS  corners      11 of 11 items passed, 286 s
   PASS  lvs          7 of 7 items passed, 426 s
   PASS  gatesim      22 of 22 items passed, 805 s
   PASS  power        4 of 4 items passed, 858 s
   PASS  routing      6 of 6 items passed, 978 s
   PASS  ir           2 of 2 items passed, 1066 s
   PASS  exceptions   3 of 3 items passed, 1239 s
   PASS  clocks       16 of 16 items passed, 1239 s
   PASS  constrained  19 of 19 items passed, 1240 s
   PASS  sdc          21 of 21 items passed, 1243 s
   PASS  drc          3 of 3 items passed, 1314 s
   PASS  mutants      2 of 2 items passed, 1367 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       30 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ctt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Some items of the report, and its notes on what it estimated or left out,
are quoted below.

.. code-block:: text

   setup/func/SS 0.073397 ns (at least 0), cpl_ready to u_egress.cpl_head[75]$_DFFE_PP_/D
   hold/func/FF 0.007191 ns (at least 0), u_ingress.g_slice[0].u_host_queue.storage[6][12]$_DFFE_PP_/QN
       to u_ingress.g_slice[2].u_host_queue.storage[1][11]$_DFFE_PP_/SI
   hold/shift/SS 0.024467 ns (at least 0), u_ring_node.data[8]$_DFFE_PP_/QN to u_ring_node.data[13]$_DFFE_PP_/SI
   port_skew/func/SS/clk_core 0.019651 ns (at most 0.06025); 0 of 623 port registers over
   slew/func/TT 38.761 ps (at most 60), u_reorder.prev[626]$_DFFE_PP_/CLK; 0 of 11801 pins over
   drop/VDD 1.1684 % (at most 2), 8.18 mV at u_slice1 (190.944, 57.008)
   drop/VSS 1.3954 % (at most 2), 9.77 mV at u_reorder.u_reorder_bank0.u_macro (565.52, 17.592)
   total 339.1 mW on the run test=workload, mode func, corner TT
   rules 0 violations
   slew/func/SS 0 pins over; worst u_timer_wheel.arm_row[890]$_DFF_P_/SI 0.1684 ns (at most 0.2)
   note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256, fakeregfile_128x64
   note: the deck ran on 140 of the die's 696 windows; --seed draws others
   note: 230892 markers lie in 15 rules that stock blocks break too, and are not judged
   ctt_slice build/signoff/ctt_slice/report.json says PASS

The drc check ran on 140 of the 696 windows that the command draws; the
other windows were not checked. The record check is not applicable in a
``--record`` run, which writes the figures to ``runs/signoff.csv``.
