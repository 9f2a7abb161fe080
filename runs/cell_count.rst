.. ======================================================================
.. cell_count.rst    First synthesis counts, tree depth and outline
.. ======================================================================

=====================================
Cell count at the first synthesis
=====================================

1. Counts
=========

Both levels were synthesized from the committed RTL (d2b6b9a) with the
flow's own settings: the SS libraries, LVT and RVT cells, an empty adder
map, the ABC delay script and DFFHQx4 excluded. The partition was also
synthesized at depths 12 and 16 from a private copy of the package, to
measure the cost of one level. Counts below exclude the SRAM macros.

===============  =====  ======  =====  ============  =====
Level            Depth  Cells   Flops  Area um2 [1]  SRAMs
===============  =====  ======  =====  ============  =====
tree_engine      12     11,814  2,675  1,475         12
tree_engine      14     13,258  3,025  1,653         14
tree_engine      16     14,666  3,375  1,832         16
flow_classifier  any    9,928   2,656  1,313         4
===============  =====  ======  =====  ============  =====

[1] Liberty area of the standard cells, before scan replacement. The
    floorplan counts the LEF footprints, about 8% more (1,787 um2 at
    depth 14).

One level costs about 714 cells and 175 flops. The top is independent of
the depth. The whole design therefore holds the totals below, with four
partitions.

=====  ======  =====  ===============
Depth  Cells   SRAMs  Share of 102,000
=====  ======  =====  ===============
12     57,184  52     56%
14     62,960  60     62%
16     68,592  68     67%
=====  ======  =====  ===============

Placement added few cells to the partition (13,258 to 13,340 at depth 14,
not counting taps and end caps), so the placed totals follow the
synthesized ones. Clock tree and hold buffers are not in these figures.
Hold repair at the SRAM inputs (about five buffers an input, 45 inputs an
SRAM) may add up to 3,000 cells a partition after the tree is built.

2. Tree depth
=============

Every accepted depth leaves the design well short of the estimate of
102,000 placed cells, because a partition synthesizes to about 13,300
cells where 22,000 were planned and the top to 9,900 where 14,000 were
planned. The depth nearest the estimate is 16, which is the recommended
setting of ``TREE_DEPTH``. It costs one latency cycle per level (34
cycles for the trigger bound) and 8 more SRAMs (68 in all). No logic is
to be added to close the remaining gap.

``TREE_DEPTH`` is now 16. Runs te-01 to te-05 and fc-01 to fc-04 were
made at depth 14, and later runs at depth 16.

3. Partition outline
====================

The outline is a 2:1 rectangle sized so that the final revision starts at
54% utilization, counted as standard cells after scan replacement plus
macros over the core. The final revision's SEC-DED decoders were not
synthesized here, so the planned 8% of logic is taken as their cost. The
figures below are from the depth-16 floorplan of te-06, which placed
14,666 cells (LEF footprints 1,985 um2 before scan replacement).

=========================================  ==========
Item                                       um2
=========================================  ==========
cells at the floorplan (1,985 + 246 scan)  2,231
final revision, 8% more logic              2,410
16 SRAMs of 8.93 x 42 um                   6,001
core for 54%: (2,410 + 6,001) / 0.54       15,576
=========================================  ==========

A 2:1 core of 15,576 um2 is 176.5 by 88.2 um. On the site grid it is
176.418 by 88.29 um (3,267 sites by 327 rows, 15,575.9 um2), on which the
final revision starts at 54.0% and the base at 52.9%. The base is only
1.1 points lower, not the four points stated, because the macros are
more than two thirds of the counted area and do not grow. The die adds
one row below the core (176.418 by 88.56 um) so that the bottom rail of
each pin channel reaches a strap.

The sixteen SRAMs fill 142.9 um of the row. Each mirrored pair shares a
3.11 um pin channel, pairs stand 1.08 um apart back to back, and the row
keeps 0.54 um from each core edge. A channel must hold the hold buffers
of two SRAMs (2 x 45 inputs x 5 BUFx2 of 0.073 um2) at half density over
the 42 um height, plus about 1 um for the pin escapes, which is 2.56 um.

At depth 14 the same rule gave 165.78 by 82.89 um with channels of
4.74 um.

3.1 Final revision from a synthesized decoder
---------------------------------------------

After the outline was set, one stage's (34,27) SEC-DED decoder was
synthesized alone (run te-e1: Yosys and ABC on the SS RVT libraries, a
scratch module under ``build/`` that is not part of the design): an
extended Hamming code with the checks at the power-of-two positions of
33 and an overall parity, giving the syndrome, the 27 corrected bits and
the single and double error flags. It maps to 145 cells and 17.6 um2. The
other additions of the final revision are estimated from their register
counts at the area of SDFHx1 (0.3645 um2), as listed below.

==============================================  =====  ==========
Addition                                        Flops  um2
==============================================  =====  ==========
16 decoders, one per stage                      none   281
raw word and syndrome beside each stage         640    233
replay store, two entries (features, tag,
address or weights, level)                      340    124
held sums of waiting vectors, write-back token  60     22
total, estimate                                 1,040  660
==============================================  =====  ==========

The estimate is 30% of the base's 2,231 um2 of cells, not the 8% taken
above, because the partition synthesized to far fewer cells than planned
while the decoders and registers scale with the depth. With it the final
revision would start at 57.0% in the present outline, and a 54% start
would need a core of 16,440 um2 (about 181.3 by 90.7 um), on which the
base would start at 50.0%, four points lower as the statement of work
expects. The outline stays as placed for now, and its resizing
before the outline is frozen is an open item.

4. Top outline
==============

The four partitions stand in one column with channels of 10.26 um (38
rows, so that each partition stays on the row grid), which is 385.0 um
tall at depth 16. The core adds about 4.5 um above and below, which gives
393.93 um (1,459 rows) over a die of 394.20 um. Across, from west to
east, the core holds the descriptor registers (10.8 um), the west column
of record SRAMs (20.33 um), the record pipeline (27.0 um), the east
column (20.33 um), the dispatch registers (20.4 um), the partitions
(176.418 um) and the verdict band (14.04 um), 289.32 um in all, which is
289.278 um on the site grid (5,357 sites). At depth 14 the same sum gave
278.64 by 372.33 um.
