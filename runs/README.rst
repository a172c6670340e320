..
   --------------------------------------------------------------------------
   README.rst
   Index of the run table and run records
   --------------------------------------------------------------------------

======================
Genova-CTT: run table
======================

``runs.csv`` holds one row for each run that decided something: the stage it
reached, setup WNS and TNS, hold WNS, global placement or routing overflow,
DRC count, cell area and the commit or note. Blank fields were not measured
in that run. ``signoff.csv`` holds the figures of the recorded sign-off runs,
written by the sign-off command's ``--record``.

The records are listed in the following table.

==========================  ======================================================
Record                      Content
==========================  ======================================================
``synthesis.rst``           first synthesis of both levels, cells per unit, the
                            ``SEGMENTS`` study, clock gating of the top
``top_place.rst``           the top's floorplan at 5:1 and its placement, with the
                            paths that set the RTL changes
``slice_layout.rst``        the slice's clock tree, routing, ECO, GDS and the
                            three sign-off runs to a pass
``signoff_slice.rst``       excerpt of the slice's passing sign-off report
``top_layout.rst``          the top's first clock tree, routing, ECO, GDS, sign-off
                            runs and flat timing
``top_grid.rst``            the trials of the top's power grid and supply pads
``top_layout_2.rst``        the second top layout: slice abstract, keep-outs,
                            clock tree, ECO rounds, sign-off and flat timing
``signoff_top.rst``         excerpt of the top's passing sign-off report
``own_checks.rst``          scan shift, unknown outputs, Vt mix and clock slew
``top_buses.rst``           the closed reserved tracks, the bus repeaters over
                            the slices and the runs of the top that followed
``clock_slew.rst``          the clock trees of both levels at 60 ps
``slice_budgets.rst``       the slice's bus-input budget, the budget step of
                            the top's ECO, the fixed pin order, the slice's
                            tree at 35 ps and the clean run of both levels
``top_closure.rst``         the ECO's checked last route, the slice reset
                            registers at their slices with room at the wheel
                            banks' pin edges, and the clean runs of 5a98504 and
                            a1ae625
``top_balance.rst``         the slices' registers balanced against the top's,
                            the ECO's clock-tree inputs, the repeaters of the
                            top's trunk, the clean runs of 77efaae and afa4db7,
                            and the release runs
``recovery.rst``            hold cells on scan shifts and hold repair's
                            padding, the wheel memories' overlap, the top's
                            converging route, two builds at different speeds,
                            and release 1.1
``eco_1_2.rst``             the ``DUPLICATES`` register as a functional ECO of
                            the routed 1.1 slice, the spare cells of both
                            levels, their sign-off and the clean run of 1.2
``timing_correlation.rst``  the slice's setup in the flow and at sign-off, and
                            the output budgets timed as sign-off times them
``spare_reach.rst``         the distance from the logic of both levels to the
                            nearest spare cluster and spare of each kind
``eco_1_3.rst``             the per-half clear of ``DUPLICATES`` as a
                            metal-only ECO on the spare cells of 1.2, the top
                            with the rewired slice, the clean runs of 1.3 and
                            its release runs
``release_1_4.rst``         the timer bits of finished commands, the runs that
                            show the fault, the designs that did not fit, the
                            new layout of both levels and its clean run
``release_1_5.rst``         the slot table of the timer wheel, the run that
                            shows the fault, the new top layout and its clean
                            run
``layout_drc.rst``          rule faults at the slice edges and on M3 that
                            sign-off's windows did not show, the slice's exact
                            abstract, the whole-die DRC and the clean run of
                            b41fa3c
==========================  ======================================================

``stage_checksums_1_1.txt`` holds the stage DEF checksums of release 1.1,
written by ``scripts/stage_checksums.py`` from its clean run, to which
``make compare-1.1`` holds a build's 1.1 stages. ``stage_checksums_1_2.txt``
does the same for the patch stages of release 1.2 (``make compare-1.2``),
and ``stage_checksums_1_3.txt`` for the metal stages of release 1.3
(``make compare-1.3``). Those targets build and run at commit 2e2ea0a.

``synthesis_levels.csv`` and ``synthesis_units.csv`` are written by the
synthesis rules, one row for each set of inputs.
