.. ======================================================================
.. te-g1.rst    Global route trial of the partition at depth 16
.. ======================================================================

====================================================
te-g1: global route trial of the partition, depth 16
====================================================

1. Run
======

te-g1 ran the flow's global route stage (ORFS ``do-grt``, 4 threads) on a
copy of the partition's clock-tree database of run te-09 (depth 16, scan
chains stitched, tree and hold repair done), from the flow settings of that
run, which were not yet committed. It was run to judge the floorplan's pin
channels before any detailed routing. The database was not used further.

2. Results
==========

The router's own final report is below.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              247726         58103           23.45%             0 /  0 /  0
   M3              320565         57660           17.99%             0 /  0 /  0
   M4              252458         39167           15.51%             0 /  0 /  0
   M5              303792         19324            6.36%             0 /  0 /  0
   M6              251944          9726            3.86%             0 /  0 /  0
   Total          1376485        183980           13.37%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 134635 um

The figures of the stage are listed below.

==========================================  ============================
Figure                                      Value
==========================================  ============================
overflow                                    0 on every layer
cells after repair                          16,888
worst setup slack (SS, global route RC)     -10.3 ps, ``scan_en`` to SE
stage path, level 0 to 1 (SS)               +11.1 ps
hold buffers added at global route          51
==========================================  ============================

The worst path starts at ``scan_en``, which the flow leaves free so that
shift paths are repaired. Sign-off holds it at 0 in ``func``, where the
path does not exist, and times it at 10 ns in ``shift``.

3. Notes
========

The 3.1 um pin channels of the depth-16 row route without overflow, which
answers the concern that the channels are narrower than the plan's track
count. The router warned that ``VDD`` has wires or vias outside the die
(GRT-0041), which is to be looked at in the grid script before the routing check of
sign-off. No detailed route was run.
