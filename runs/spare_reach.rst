..
   --------------------------------------------------------------------------
   spare_reach.rst
   Reach of the spare cells of release 1.2
   --------------------------------------------------------------------------

=============================================
Genova-CTT: reach of the spare cells
=============================================

Release 1.2 places spare cells in clusters of 13 (three INVx2, one NAND2xp5,
one NOR2xp33, two AOI22xp5, two OAI22xp5, one XOR2xp5, one BUFx2, one
DFFHQNx1 and the cluster's TIELOx1), all of ASAP7's LVT set. The slice holds
12 clusters on a grid over its core outside the register files, and the top
holds 45 in its west and east strips. A later logic change can take a spare
only as far from the logic it changes as the router can bridge in time, so
this record gives how far every logic cell of each level lies from the
nearest cluster and from the nearest spare of each kind.

1. Method
=========

``scripts/spare_reach.py`` reads the components of one level's DEF and the
size of each master from the LEF files (the technology LEF, the RVT, LVT and
SLVT cell LEFs, the two memories and, for the top, the slice's abstract). A
cell's centre is its place plus half its size, with width and height
exchanged for the rotated orientations. Distances are Manhattan distances
between centres, in um. A cluster's centre is the mean of the centres of its
13 cells. The percentiles are by nearest rank, so the 90th is the smallest
distance that 90% of the logic cells do not exceed.

The logic cells are the level's standard cells less the kinds in the
following table, which also gives the reason each kind is left out.

============  =================================  ===========================================
Kind          Taken by                           Reason
============  =================================  ===========================================
fill          LEF class ``CORE SPACER``          no function
decap         master ``DECAP*``                  no function
tap           LEF class ``CORE WELLTAP``         no function (the row-end and tap cells)
tie           LEF class ``CORE TIEHIGH`` and     constants only, and every cluster carries
              ``CORE TIELOW``, outside clusters  its own tie
spare         ``spare_<cluster>_<index>`` and    the spares themselves
              ``spare_<cluster>_tie``
clock tree    ``clkbuf_*``, ``clkinv*``,         mended by the tree's own buffers and
              ``clkload*``, ``macro_clock_*``,   clones, not by a logic change
              ``macro_feed_*``,
              ``clock_pin_buffer_*``,
              ``slow_clock*``
block         LEF class ``BLOCK``                the register files and memories, and the
                                                 slices at the top, whose interiors are not
                                                 the level's logic
============  =================================  ===========================================

Repair buffers (``hold*``, ``rebuffer*``, ``load_slew*``), bus repeaters,
port buffers and clock gates are logic cells. The script fails on a DEF
without a complete ``COMPONENTS`` section, a component count that differs
from the section's own, a place or orientation it cannot read, an unplaced
logic or spare cell, a master in no LEF file, a LEF macro without size,
class or end, a cell named ``spare_`` outside the pattern, and a level
without spare cells or logic cells.

``make spare-reach`` writes ``build/checks/spare_reach/ctt_slice.txt`` and
``ctt_top.txt`` from the stages under ``CTT_BUILD`` (the patch stages of 1.2 when the record was written, the metal stages of 1.3 since), and
``make spare-reach-bad`` renames the slice's spares out of their clusters
(``tests/cases/spare_reach/no_spares.sed``) and passes only when the script
stops on the missing spares. Both targets were run from a makefile that
includes only this fragment, with ``CTT_BUILD`` set to the clean run of
release 1.2, and the bad case failed as it must.

2. Slice
========

The slice (88.1 um by 89.6 um) has 13,695 logic cells. Its reach is given in
the following table, with the farthest logic cell and the centre of that
cell.

==========  =====  =======  =======  =======  =======  ======================================================
Nearest     Count  P50 um   P90 um   P99 um   Max um   Farthest cell (centre in um)
==========  =====  =======  =======  =======  =======  ======================================================
cluster        12    10.30    33.34    40.79    43.84  ``u_free_list.g_entry[105].entry_value[4]$_DFF_P_``
                                                       (43.82, 88.43)
INVx2          36     9.53    32.56    40.01    42.88  ``hold2699`` (43.04, 0.68)
NAND2xp5       12    10.37    33.08    40.85    43.98  ``u_free_list.g_entry[56].entry_value[3]$_DFF_P_``
                                                       (86.43, 87.89)
NOR2xp33       12    10.29    33.35    40.93    44.36  ``u_free_list.g_entry[105].entry_value[4]$_DFF_P_``
AOI22xp5       24    10.02    33.18    40.55    43.98  ``u_free_list.g_entry[105].entry_value[4]$_DFF_P_``
OAI22xp5       24     9.64    32.91    40.37    43.77  ``u_free_list.g_entry[136].entry_value[5]$_DFF_P_``
                                                       (71.74, 88.43)
XOR2xp5        12    10.39    33.18    40.72    44.01  ``u_free_list.g_entry[105].entry_value[4]$_DFF_P_``
BUFx2          12    10.23    33.26    40.69    44.01  ``hold2761`` (1.38, 88.43)
DFFHQNx1       12    10.34    33.67    41.09    43.88  ``u_free_list.g_entry[102].entry_value[1]$_DFF_P_``
                                                       (44.95, 88.70)
TIELOx1        12    10.34    33.05    40.55    43.44  ``hold2699``
==========  =====  =======  =======  =======  =======  ======================================================

Half the slice's logic lies within about 10 um of a cluster and every cell
within 44.4 um of a spare of every kind. The register files stand in two
rows of six along the south and north edges, 33.6 um tall, and every cluster
lies in the band between them (y = 36 um to 53 um). The farthest cells stand
in the channels between the banks at the two edges, about 35 um beyond the
band.

3. Top
======

The top has 41,744 logic cells, and its reach is given in the following
table.

==========  =====  =======  =======  =======  =======  ======================================================
Nearest     Count  P50 um   P90 um   P99 um   Max um   Farthest cell (centre in um)
==========  =====  =======  =======  =======  =======  ======================================================
cluster        45     8.80    26.51   199.17   208.78  ``bus_repeater_45`` (241.00, 16.34)
INVx2         135     7.96    26.03   198.50   208.06  ``bus_repeater_45``
NAND2xp5       45     8.83    26.54   199.04   209.09  ``bus_repeater_41`` (240.08, 15.53)
NOR2xp33       45     8.83    27.00   199.40   208.55  ``bus_repeater_938`` (238.68, 80.87)
AOI22xp5       90     8.42    26.35   198.77   208.28  ``bus_repeater_41``
OAI22xp5       90     8.26    26.16   198.83   208.33  ``bus_repeater_45``
XOR2xp5        45     8.83    26.76   199.21   208.79  ``bus_repeater_45``
BUFx2          45     8.78    26.84   198.80   208.25  ``bus_repeater_41``
DFFHQNx1       45     8.80    25.84   199.56   209.03  ``bus_repeater_463`` (239.49, 47.92)
TIELOx1        45     8.80    27.19   199.10   208.74  ``bus_repeater_45``
==========  =====  =======  =======  =======  =======  ======================================================

The top's clusters stand only in the strips, with centres between x = 8 um
and 40 um in the west and between 442 um and 561 um in the east. The
farthest cells are the bus repeaters and the top's own logic in the channel
between slices 1 and 2, near x = 240 um, about 200 um from either strip.
With the 1,199 bus repeaters left out (``--leave-out 'bus_repeater_\d+'``)
the 99th percentile to a cluster falls to 159.83 um and the largest distance
to 205.87 um, at ``_2980_`` (240.92, 101.12). A one-off count with the
script's own reading found 3,281 logic cells between x = 48.4 um and 432.0
um, in the channels between and around the slices, and 2,745 cells farther
than 50 um from a cluster, of which 1,010 are bus repeaters. Outside that
span every logic cell lies within 48.9 um of a cluster.

4. Not measured
===============

The distances are between cell centres, not along routes, and the free
tracks and sites between a spare and its logic were not counted. Whether a
spare's inputs are held on its cluster's tie net is the cell count's check
(``make cell-mix``) and was not repeated here. The slice's own spares serve
only the slice, and the top's cells in the channels were not measured
against them. Only the patch stages of the clean run of release 1.2 were
read, since this build holds no layout.
