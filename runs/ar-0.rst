.. ======================================================================
.. ar-0.rst    Cell area of both partitions by function
.. ======================================================================

===============================================
ar-0: cell area of the partitions by function
===============================================

1. Run
======

ar-0 read the floorplan databases (``2_floorplan.odb``, after scan
replacement) of the partitions of release 1.0, from the clean-checkout
runs ms-7 (base) and ms-7f (final revision, syndrome-select stage), with
``flow/scripts/area_breakdown.py`` at commit 5ab450d::

   AREA_BREAKDOWN_OUT=ar0.csv openroad -python -exit flow/scripts/area_breakdown.py \
     BASE/2_floorplan.odb FINAL/2_floorplan.odb

The script sums the LEF footprint of every standard cell, the measure of
the targets check, into one group. Flops, clock gates, buffers and ties
group by their master. Every other cell groups by its own name where
synthesis kept one (the compares, which are mapped in a pass of their
own), or else by the nearest named net or register in its fan-out. A
cell that reaches no named net, or a named net that no rule groups, stops
the script. It stopped twice in this way while its rules were written
(``u_node_ram.wd_in`` and ``sums_tag``).

2. Results
==========

The cell area of both partitions is listed below. The start utilization
adds the 16 SRAMs (6,001 um2) and divides by the core of 16,460 um2, as
the targets check does.

==========================================  ==========  ==========  ========
Group                                       Base        Final 1.0   Change
==========================================  ==========  ==========  ========
raw compares, with their feature inverters  715.2       715.2       0.0
index and threshold branches, pick          0.0         592.6       +592.6
syndrome and correction                     0.0         149.1       +149.1
stage walk state, address and weights       200.3       241.8       +41.5
encoder and loader                          24.8        31.4        +6.6
counters and registers                      42.2        47.8        +5.6
ring stop                                   73.6        72.8        -0.8
accumulator and class select                115.9       118.6       +2.7
walk issue                                  1.2         1.2         0.0
flops and scan                              1,232.4     1,244.4     +12.0
clock gates                                 5.5         5.8         +0.3
buffers                                     22.2        169.4       +147.2
total, um2                                  2,433.3     3,390.0     +956.7
start utilization                           51.2%       57.1%       +5.9
==========================================  ==========  ==========  ========

3. Diagnosis
============

The final revision's addition of 957 um2 is mostly the syndrome-select
stage's own logic. The branches of the 20 single inversions and their
pick take 593 um2, 37 um2 in each stage, and the buffers that synthesis
adds on them take 136 of the 147 um2 of new buffers. The decoder and the
correction of the pointer, leaf bit and weights take 149 um2 and part of
the 42 um2 added to the walk state. The flops, counters and registers of
the final revision add under 20 um2.

To reach 55.5%, the partition must lose 263 um2 of cells, and 510 um2 to
reach 54%. The rows outside the stage path (loader, registers, counters,
accumulator, class select, ring) hold 290 um2 in all, so mapping them
for area alone cannot reach either figure. The attempts that followed
are recorded in runs ar-1, ar-2 and ar-3.

The groups are drawn by net names, so a cell shared by two groups is
split evenly between them. The raw compares' row holds the inverters at
the compares' feature inputs, which the base has as well.
