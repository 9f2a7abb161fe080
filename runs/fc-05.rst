.. ======================================================================
.. fc-05.rst    Top placed at depth 16 on the tree abstract
.. ======================================================================

==================================================
fc-05: top placed at depth 16 on the tree abstract
==================================================

1. Run
======

fc-05 took ``flow_classifier`` through placement and scan stitching on 6
threads, in the outline of 289.278 by 394.20 um, with the four
partitions read by the abstract of te-07 (written from its clock tree
database). The reset constraints of the functional SDC were fixed before
the run, as below. Timing is from the placed database with an ideal top
clock, against partitions whose views carry their own tree.

2. Results
==========

The figures at placement are listed below.

=======================================  =====================================
Figure                                   Value
=======================================  =====================================
setup WNS, TNS (SS)                      -115.6 ps, -231.0 ps
worst setup path                         ``u_engine3/scan_out[0]`` to ``scan_out[6]``
worst hold (FF, ideal clock)             -16.4 ps, record SRAM ``wd_in[31]``
descriptor input to its register         +231.9 ps
``desc_ready`` output                    +139.0 ps
``verdict_valid`` output                 +365.8 ps
dispatch to ``u_engine3`` vector pins    +301.7 ps
``u_engine3/vector_ready`` to dispatch   +165.4 ps
unconstrained endpoints                  0
design area, cells and macros            78,058 um2, 68% of the core
top cells, without taps                  10,265
=======================================  =====================================

Only two endpoints fail, the scan outputs that the chains of two
partitions end on. Every interface path meets with more than 130 ps.

3. Diagnosis
============

The failing nets are the chain links that scan stitching makes after
detailed placement, from a partition's west scan pin to a scan pin on
the south edge. Nothing buffers them afterwards::

   322.2  322.2 ^ u_engine3/scan_out[0] (tree_engine)
   363.4  685.6 ^ scan_out[6] (out)      slew 1337.6, 67.6 fF
  -115.6   slack (VIOLATED)

In the partition the links are short, because the chains are ordered by
location, and the tree's repair follows. At the top no step follows the
stitching before this timing.

The check script first failed its chain item on 9 flops. These were the
first flops of the nine chains, whose SI is reached from ``scan_in``
through the input buffers that placement puts on every port, and the
script did not follow buffers. It now does, and passes.

4. Reset endpoints
==================

The two unconstrained endpoints of fc-04,
``u_core_reset_sync.stage1$_DFF_P_/D`` and
``u_ring_reset_sync.stage1$_DFF_P_/D``, were matched by the SDC all the
time. The ``set_max_delay`` from ``rst_n`` timed the path (940 ps of
slack), but ``check_setup`` counts an endpoint that only an unclocked
input reaches as unconstrained. Each reset pin now has an input delay on
its own clock (400 ps on ``clk``, 4,000 ps on ``ring_clk``, which are
40% of the periods), and the ring reset's bound is one ring cycle, since
the bound counts from that input delay. The top then reports 0
unconstrained endpoints.

5. Fix
======

At the top, the placement hook now runs scan stitching and then
``repair_design`` and a detailed placement, so that the chain links are
buffered. fc-06 follows with that hook and the abstract of te-09.

6. Not checked
==============

No tree was built at the top, so hold is before repair. The shift-mode
SDC still has the reset exceptions without input delays, and was not
read here.
