.. ======================================================================
.. te-06.rst    Partition placed at depth 16
.. ======================================================================

===================================
te-06: partition placed at depth 16
===================================

1. Run
======

te-06 took ``tree_engine`` at ``TREE_DEPTH = 16`` through placement on 6
threads, in the outline of 176.418 by 88.56 um derived in
``cell_count.rst``. Its netlist still had the ripple threshold compare,
because the compare tree of ``threshold_compare.sv`` arrived after its
synthesis. Timing is from the placed database with ideal clocks.

2. Results
==========

The figures at placement are listed below.

=================================  ==========================================
Figure                             Value
=================================  ==========================================
setup WNS, TNS (SS)                -54.9 ps, -23,003 ps
worst setup path                   ``scan_en`` to the SE pin of a stage flop
stage path, level 5 to 6 (SS)      +55.8 ps
worst hold (FF, ideal clock)       -9.9 ps, loader to SRAM ``we_in``
design area, cells and macros      8,354 um2, 54% of the core
cells, without taps and end caps   14,762
SLVT share                         0%
=================================  ==========================================

3. Diagnosis
============

Every failing endpoint is an SE pin. ``scan_en`` enters with 600 ps of
input delay and drives 3,375 scan flops through four levels of buffers::

   600.0  600.0 ^ input external delay
    43.9  647.4 ^ input15/Y (BUFx8_ASAP7_75t_R)
    74.9  762.3 ^ place1354/Y (BUFx6f_ASAP7_75t_R)
    78.1  853.3 ^ place1329/Y (BUFx6f_ASAP7_75t_R)
   106.5  964.1 ^ place1325/Y (BUFx3_ASAP7_75t_R)
           969.4   data arrival time
   -54.9   slack (VIOLATED)

At depth 14 the same tree met with 0.2 ps (te-04), and 350 more flops
made it miss. The flow leaves ``scan_en`` and ``test_mode`` free so that
the shift paths between registers are timed. Sign-off holds both
constant in both modes, so no path from them is ever timed there, and the
1 GHz requirement on this tree exists only in the flow. The same holds
for the paths from ``scan_en`` into the ring domain (-22.9 ps), which are
timed as a crossing at 1 ns.

The stage path met with 55.8 ps, as at depth 14, and is still 11 cells
of ripple compare (431 ps).

4. Fix
======

The flow's own SDC (``flow/scripts/flow.sdc``) now declares the paths
from ``scan_en`` and ``test_mode`` false. Their nets are still buffered
for slew and load by the placement repair. The committed constraints,
which sign-off reads, are unchanged. te-07 follows with that SDC, the
compare tree, the scan chains stitched and the clock tree.

5. Not checked
==============

No tree was built and no route was run. Hold is before repair.
