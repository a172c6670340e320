..
   --------------------------------------------------------------------------
   signoff_slice.rst
   Excerpt of the slice's sign-off report
   --------------------------------------------------------------------------

=====================================
Genova-CTT: slice sign-off excerpt
=====================================

The slice's sign-off of record was run by ``make signoff
SIGNOFF_ARGS=--record`` on a fresh clone of commit d759e17 with an empty
``build/`` linked under ``/var/cache`` and 8 threads for the layout
(``signoff run signoff/ctt_slice.toml -j 8 --record``, 487 s). Its layout
is built by the flow of commit 2830ef4 and later, whose slice inputs are
unchanged since: the memory clock repeaters and the tree aimed at 50 ps
(``runs/clock_slew.rst``). The verdict lines are quoted below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 9 s
   PASS  grid         7 of 7 items passed, 11 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  macros       7 of 7 items passed, 29 s
   PASS  structure    7 of 7 items passed, 31 s
   PASS  design       14 of 14 items passed, 49 s
   PASS  parasitics   3 of 3 items passed, 82 s
   PASS  electrical   13 of 13 items passed, 82 s
   PASS  slack        36 of 36 items passed, 83 s
   PASS  corners      11 of 11 items passed, 84 s
   PASS  lvs          7 of 7 items passed, 87 s
   PASS  crossings    6 of 6 items passed, 120 s
   PASS  routing      6 of 6 items passed, 156 s
   PASS  rtl          6 of 6 items passed, 177 s
   PASS  coverage     3 of 3 items passed, 208 s
   PASS  equiv        6 of 6 items passed, 286 s
   PASS  bench        15 of 15 items passed, 290 s
   PASS  drc          3 of 3 items passed, 403 s
   PASS  gatesim      22 of 22 items passed, 410 s
   PASS  power        4 of 4 items passed, 419 s
   PASS  clocks       16 of 16 items passed, 420 s
   PASS  exceptions   3 of 3 items passed, 420 s
   PASS  constrained  19 of 19 items passed, 420 s
   PASS  sdc          21 of 21 items passed, 420 s
   PASS  mutants      2 of 2 items passed, 476 s
   PASS  ir           2 of 2 items passed, 481 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       29 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ctt_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Some items of the report (``build/signoff/ctt_slice/report.json``):

.. code-block:: text

   setup/func/SS         0.12668 ns, register file to register file
   output_setup/func/SS  0.11799 ns, to scan_out[2]
   output_setup/func/TT  0.17713 ns;  output_setup/func/FF 0.20992 ns
   hold/func/SS 0.025418 ns;  hold/func/TT 0.013444 ns
   hold/func/FF 0.00611 ns, host_in_data[90] to u_capture.host_queue_q[5]$_DFF_P_/D
   setup/shift/SS 5.4935 ns;  hold/shift/FF 0.00611 ns
   drop/VDD 0.65986 % (at most 1);  drop/VSS 0.61357 % (at most 1)
   total 72.61 mW on the run test=workload, mode func, corner TT
   port_skew/func/SS/clk_core 0.0091355 ns (at most 0.06025); 0 of 1302 port registers over
   slew/func/TT 38.4 ps (at most 60); 0 of 3878 pins over

The record check is not applicable in a ``--record`` run, which writes the
figures to ``runs/signoff.csv``. The register files have typical-only
timing and power views, so these figures are estimates.
