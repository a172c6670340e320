..
   --------------------------------------------------------------------------
   signoff_slice.rst
   Excerpt of the slice's sign-off report
   --------------------------------------------------------------------------

=====================================
Genova-CTT: slice sign-off excerpt
=====================================

The whole sign-off of the slice was first run with ``signoff run
signoff/ctt_slice.toml -j 4`` on commit ddecd3b, whose verdict lines are
quoted below. The slice's layout has not changed since. Its abstract was
written anew by the flow of commits 01441a6, 2dc4afe and 62c50ca (pin
bands and M6 strips for the top's router), and each of those views was
judged by a whole run again: all three gave ``SIGNOFF PASS``, the last
one with ``--record`` (27 checks passed, record not applicable).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 9 s
   PASS  grid         7 of 7 items passed, 10 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    7 of 7 items passed, 27 s
   PASS  design       14 of 14 items passed, 38 s
   PASS  equiv        6 of 6 items passed, 49 s
   PASS  lvs          7 of 7 items passed, 56 s
   PASS  crossings    6 of 6 items passed, 63 s
   PASS  electrical   13 of 13 items passed, 110 s
   PASS  parasitics   3 of 3 items passed, 111 s
   PASS  slack        36 of 36 items passed, 111 s
   PASS  corners      11 of 11 items passed, 111 s
   PASS  macros       7 of 7 items passed, 171 s
   PASS  rtl          6 of 6 items passed, 258 s
   PASS  coverage     3 of 3 items passed, 305 s
   PASS  power        4 of 4 items passed, 396 s
   PASS  constrained  19 of 19 items passed, 405 s
   PASS  clocks       16 of 16 items passed, 405 s
   PASS  exceptions   3 of 3 items passed, 405 s
   PASS  sdc          21 of 21 items passed, 405 s
   PASS  routing      6 of 6 items passed, 441 s
   PASS  bench        15 of 15 items passed, 456 s
   PASS  ir           2 of 2 items passed, 509 s
   PASS  gatesim      22 of 22 items passed, 574 s
   PASS  drc          3 of 3 items passed, 576 s
   PASS  mutants      2 of 2 items passed, 655 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS ctt_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The main figures of the run are given in the following table. The register
files have a typical timing view only, so the slack figures rest on it and
are estimates at the slow and fast corners.

==============================  ==================
Figure                          Value
==============================  ==================
Setup slack, slow corner        152.5 ps
Hold slack, fast corner         8.0 ps
Clock skew                      27.1 ps
Insertion delay                 191.8 ps
Port-register skew              11.2 ps
Clock-pin slew, typical         46.8 ps
Static IR drop                  0.68%
Power (workload)                72.6 mW
Router violations               0
Synthesized cells               11,251
Placed cells                    16,369
Die                             88.128 x 89.640 um
==============================  ==================

Fresh clone of 35d7693
======================

The slice was built from a fresh clone of commit 35d7693 with an empty
build folder (``make signoff`` at 8 threads, then ``signoff run
signoff/ctt_slice.toml -j 4 --record``), with its tree at the 60 ps limit
and the abstract's M6 strips with their spacing width. The run's check
lines are the following.

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 10 s
   PASS  grid         7 of 7 items passed, 11 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    7 of 7 items passed, 27 s
   PASS  design       14 of 14 items passed, 42 s
   PASS  equiv        6 of 6 items passed, 59 s
   PASS  crossings    6 of 6 items passed, 77 s
   PASS  lvs          7 of 7 items passed, 78 s
   PASS  routing      6 of 6 items passed, 204 s
   PASS  rtl          6 of 6 items passed, 206 s
   PASS  parasitics   3 of 3 items passed, 250 s
   PASS  macros       7 of 7 items passed, 250 s
   PASS  electrical   13 of 13 items passed, 250 s
   PASS  slack        36 of 36 items passed, 251 s
   PASS  corners      11 of 11 items passed, 251 s
   PASS  bench        15 of 15 items passed, 363 s
   PASS  clocks       16 of 16 items passed, 403 s
   PASS  exceptions   3 of 3 items passed, 403 s
   PASS  constrained  19 of 19 items passed, 403 s
   PASS  sdc          21 of 21 items passed, 403 s
   PASS  coverage     3 of 3 items passed, 484 s
   PASS  power        4 of 4 items passed, 545 s
   PASS  ir           2 of 2 items passed, 644 s
   PASS  gatesim      22 of 22 items passed, 670 s
   PASS  drc          3 of 3 items passed, 681 s
   PASS  mutants      2 of 2 items passed, 760 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       29 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ctt_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, fault

The recorded figures are in ``runs/signoff.csv``: setup WNS +107.4,
+172.2 and +206.8 ps at SS, TT and FF in ``func`` and +5,448.6 ps at SS in
``shift``; hold WNS +29.2, +15.6 and +8.6 ps; static drop 0.75%; power
72.6 mW at TT; port-register skew 7.7 ps.
