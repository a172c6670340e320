..
   --------------------------------------------------------------------------
   signoff_top.rst
   Excerpt of the top's sign-off report
   --------------------------------------------------------------------------

==================================
Genova-CTT: top sign-off excerpt
==================================

The top's sign-off of record was run by ``make signoff
SIGNOFF_ARGS=--record`` on a fresh clone of commit b41fa3c with an empty
``build/`` linked under ``/var/cache`` and 8 threads for the layout
(``signoff run signoff/ctt_top.toml -j 12 --record``, 2,325 s), on the layouts
that the same run built from the clone (``runs/layout_drc.rst`` section
4). The verdict lines are quoted below.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 41 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    7 of 7 items passed, 56 s
   PASS  design       14 of 14 items passed, 91 s
   PASS  grid         7 of 7 items passed, 92 s
   PASS  crossings    7 of 7 items passed, 146 s
   PASS  equiv        6 of 6 items passed, 155 s
   PASS  macros       15 of 15 items passed, 279 s
   PASS  coverage     3 of 3 items passed, 283 s
   PASS  bench        16 of 16 items passed, 288 s
   PASS  electrical   13 of 13 items passed, 290 s
   PASS  parasitics   3 of 3 items passed, 290 s
   PASS  corners      11 of 11 items passed, 293 s
   PASS  slack        42 of 42 items passed, 300 s
   PASS  lvs          7 of 7 items passed, 432 s
   PASS  power        4 of 4 items passed, 833 s
   PASS  ir           2 of 2 items passed, 1234 s
   PASS  routing      6 of 6 items passed, 1236 s
   PASS  exceptions   3 of 3 items passed, 1278 s
   PASS  rtl          6 of 6 items passed, 1279 s
   PASS  constrained  19 of 19 items passed, 1279 s
   PASS  clocks       16 of 16 items passed, 1279 s
   PASS  sdc          21 of 21 items passed, 1280 s
   PASS  drc          3 of 3 items passed, 1868 s
   PASS  gatesim      24 of 24 items passed, 1982 s
   PASS  mutants      2 of 2 items passed, 2043 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       33 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ctt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Some items of the report (``build/signoff/ctt_top/report.json``):

.. code-block:: text

   setup/func/SS  0.10398 ns, u_timer_wheel.scan_group[11]$_DFFE_PP_/QN to u_timer_wheel.in_flight[11]$_DFF_P_/D
   setup/func/TT  0.32165 ns;  setup/func/FF 0.38912 ns
   hold/func/SS   0.014656 ns;  hold/func/TT 0.008513 ns
   hold/func/FF   0.003792 ns, u_timer_wheel.arm_row[714]$_DFF_P_/QN to u_timer_wheel.arm_row[724]$_DFF_P_/SI
   setup/shift/SS 5.5374 ns;  hold/shift/FF 0.003792 ns
   routing: opens 0 of 57146 signal nets, rules 0 violations, shorts 0
   lvs: 0 shorts, 0 of 57148 nets open, 0 of 516 ports lack their label
   slew/func/SS 0 pins over; worst u_timer_wheel.timeout_slot[5]$_DFF_P_/SE 0.1683 ns (at most 0.2)
   drop/VDD 1.2304 % (at most 2);  drop/VSS 1.4011 % (at most 2)
   total 339.2 mW on the run test=workload, mode func, corner TT
   port_skew/func/SS/clk_core 0.012972 ns (at most 0.06025); 0 of 623 port registers over
   note: the deck ran on 140 of the die's 696 windows; --seed draws others
   note: 198352 markers lie in 15 rules that stock blocks break too, and are not judged

The drc check ran on 140 of the top's 696 windows; ``make drc-whole-top``
ran the deck from M2 up, and the project's M1 to M3 spacing rules, on the
whole die in the same run (``runs/layout_drc.rst`` section 4). Hold at the
fast corner is thin, 3.8 ps on a scan path of the timer wheel. The
register files and the wheel memories have typical-only timing and power
views, so these figures are estimates.
