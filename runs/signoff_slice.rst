..
   --------------------------------------------------------------------------
   signoff_slice.rst
   Excerpt of the slice's sign-off report
   --------------------------------------------------------------------------

=====================================
Genova-CTT: slice sign-off excerpt
=====================================

The slice's sign-off of record was run by ``make signoff
SIGNOFF_ARGS=--record`` on a fresh clone of commit b41fa3c with an empty
``build/`` linked under ``/var/cache`` and 8 threads for the layout
(``signoff run signoff/ctt_slice.toml -j 8 --record``, 813 s), on the
layout that the same run built from the clone (``runs/layout_drc.rst``
section 4). The verdict lines are quoted below.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 10 s
   PASS  grid         7 of 7 items passed, 11 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  macros       7 of 7 items passed, 27 s
   PASS  structure    7 of 7 items passed, 27 s
   PASS  design       14 of 14 items passed, 37 s
   PASS  lvs          7 of 7 items passed, 63 s
   PASS  parasitics   3 of 3 items passed, 66 s
   PASS  electrical   13 of 13 items passed, 67 s
   PASS  slack        36 of 36 items passed, 67 s
   PASS  corners      11 of 11 items passed, 67 s
   PASS  equiv        6 of 6 items passed, 107 s
   PASS  routing      6 of 6 items passed, 158 s
   PASS  crossings    6 of 6 items passed, 224 s
   PASS  clocks       16 of 16 items passed, 270 s
   PASS  constrained  19 of 19 items passed, 270 s
   PASS  exceptions   3 of 3 items passed, 270 s
   PASS  sdc          21 of 21 items passed, 270 s
   PASS  bench        16 of 16 items passed, 272 s
   PASS  coverage     3 of 3 items passed, 368 s
   PASS  power        4 of 4 items passed, 424 s
   PASS  drc          3 of 3 items passed, 431 s
   PASS  rtl          6 of 6 items passed, 438 s
   PASS  ir           2 of 2 items passed, 513 s
   PASS  gatesim      24 of 24 items passed, 618 s
   PASS  mutants      2 of 2 items passed, 707 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       32 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ctt_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Some items of the report (``build/signoff/ctt_slice/report.json``):

.. code-block:: text

   setup/func/SS  0.14255 ns, g_segment_bank[2].u_segment_bank.u_macro/rdata_out[34] to g_segment_bank[1].u_segment_bank.u_macro/wdata_in[34]
   setup, worst of all modes and corners 0.13271 ns (figure setup_slack_ns)
   hold/func/FF   0.006836 ns, u_update.forward_held[49]$_DFF_P_/QN to g_segment_bank[1].u_segment_bank.u_macro/wdata_in[17]
   routing: opens 0 of 15570 signal nets, rules 0 violations, shorts 0
   lvs: 0 shorts, 0 of 15572 nets open, 0 of 368 ports lack their label
   slew/func/SS 0 pins over; worst rebuffer1438/A 0.1931 ns (at most 0.2)
   drop/VDD 0.65971 % (at most 1);  drop/VSS 0.61343 % (at most 1)
   total 72.59 mW on the run test=workload, mode func, corner TT
   port_skew/func/SS/clk_core 0.012664 ns (at most 0.06025); 0 of 1333 port registers over
   note: the deck ran on 36 of the die's 81 windows; --seed draws others
   note: 20031 markers lie in 13 rules that stock blocks break too, and are not judged

The drc check ran on 36 of the slice's 81 windows; ``make drc-whole-slice``
ran the deck from M2 up, and the project's M1 to M3 spacing rules, on the
whole slice in the same run and judged no marker. The record check is not
applicable in a ``--record`` run, which writes the figures to
``runs/signoff.csv``. The register files have typical-only timing and
power views, so these figures are estimates.
