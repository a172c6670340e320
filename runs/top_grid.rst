..
   --------------------------------------------------------------------------
   top_grid.rst
   Run record of the top's power grid and supply pads
   --------------------------------------------------------------------------

==========================================
Genova-CTT: top power grid and supply pads
==========================================

1. Cause
========

The sign-off run of the first routed top read 11.6% of static drop on VDD
and 11.7% on VSS against the top's 2%, worst at the slices:

.. code-block:: text

   u_slice2,VDD,M1,289.4400,57.0080,0.618824
   u_slice1,VDD,M1,190.9440,57.0080,0.621177
   u_slice3,VDD,M1,387.9360,57.0080,0.635820
   u_slice0,VDD,M1,92.4480,57.0080,0.637110

The slices draw 4 x 72.6 mW of the top's 339 mW. Their supply pins are
single-track M6 lines (0.032 um, about 12 ohm/um), which the top fed only
where its M7 straps crossed them, every 10.8 um. Above them, M8 and M9
straps of 1.6 um stood at 21.6 um, at 0.4 ohm a square, and the feed points
were two rows of pads 57 um apart.

2. Trials
=========

Each trial rebuilt the grid on the placed database of the first layout
and solved it in the open solver with the sign-off command's layer
resistances, powers and feed points (its own script as sign-off writes it,
run by hand outside the repository). The base case gave 11.60%, the same
as sign-off's figure on the routed layout. The tool's own solver gave 4.86%
on the same layout, so only the open solver was used to judge. The figures
rest on the register files' and memories' typical-only power and are
estimates. The results are given in the following table (drop in %).

====  ===================  ===================  ========  ===========  =====  =====
Run   M8, M9 (um)          M7 over slices (um)  Pad rows  Pad points   VDD    VSS
====  ===================  ===================  ========  ===========  =====  =====
base  1.6 at 21.6          0.544 at 10.8        2         4 a pad      11.60  11.70
v1    1.8 at 5.6           0.544 at 10.8        2         4 a strap    6.66   6.49
v2    1.8 at 5.6           0.544 at 5.4         2         4 a strap    4.07   4.01
v4    1.8 at 5.6           0.544 at 2.7         3         4 a strap    2.25   2.19
v10   1.8 at 5.6           0.544 at 1.35        3         4 a strap    1.73   1.29
v13   1.8 at 5.6           0.544 at 1.8 (own)   4         4 a strap    1.82   1.29
v9    0.49 at 1.06         0.544 at 2.7         3         4 a strap    1.84   1.96
v23   1.8 at 5.6           0.288 at 0.9 (own)   4         9 a strap    1.71   1.77
====  ===================  ===================  ========  ===========  =====  =====

The M7 pitch over the slices moved the drop most, then the M8 and M9
coverage and the number of pad rows. Wider M7 straps at the same pitch
changed little (0.544 against 0.288 um at 2.7 um: 2.25 against 2.39%).
M8 and M9 are held to the 2 um that the technology allows. Dense thin M8
and M9 (v9) gained little for far more vias, and M7 at 1.35 um over the
whole die (v10) would close M7 to signals in the strips, so neither was
taken. "Own" is a strap set in the slices' macro grid, over the slices
only.

3. Fix
======

The floorplan now draws M8 and M9 straps of 1.8 um at 5.6 um, M7 straps of
0.288 um at 0.9 um over each slice in the slices' macro grid, and four rows
of 16 um pads, each over three straps of its net, with feed points every
1.6 um under the pad (datasheet section 10.3). The floorplan writes the feed
points and ``make supply-points`` copies them into the sign-off
configuration.

On the placed database of the new floorplan the open solver read 1.17% on
VDD and 1.36% on VSS. The sign-off figures of the routed layout are in
``top_layout.rst``.
