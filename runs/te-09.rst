.. ======================================================================
.. te-09.rst    Partition tree with scan controls on multicycles
.. ======================================================================

===================================================
te-09: partition tree, scan controls on multicycles
===================================================

1. Cause
========

te-07 declared the paths from ``scan_en`` and ``test_mode`` false in the
flow's SDC. The CI check then failed on the SE pins::

  FAIL  sdc          3396 unconstrained endpoints, 0 clock pins without a clock {  core_reset_n$_DFF_P_/SE} ...

The flow SDC was changed to give both controls ten core cycles (the
tester's 10 ns shift clock) with hold at the launch edge. te-08 then
gave exactly the figures of te-07, because ORFS copies ``flow.sdc`` into
its results at synthesis, while the stamp listed it as a floorplan input.
te-08 placed and built the tree on the old copy with the false path. The
stamps now list ``flow.sdc`` with synthesis, and the placement stamp also
lists the scan stitching and placement hook scripts.

2. Run
======

te-09 took the partition from synthesis through the tree and the three
views on 6 threads (``make tree_engine-abstract``), as in te-07 apart
from the SDC.

3. Results
==========

The figures at placement and after the tree are listed below. Setup is
at SS and hold at FF.

==================================  ================  ==================
Figure                              Placed            After tree, repair
==================================  ================  ==================
setup WNS, TNS                      0.0, 0.0 ps       0.0, 0.0 ps
worst setup slack                   +53.0 ps          +4.2 ps
stage path (worst SRAM to SRAM)     +53.0 ps, 13-14   +23.1 ps, 0-1
vector input to first register      +105.0 ps         +70.9 ps
``vector_ready`` output             +213.7 ps         +196.5 ps
result output                       +124.1 ps         +99.2 ps
worst hold                          -10.3 ps ideal    +10.0 ps
hold endpoints, buffers             945 before        1,490 buffers
design area, cells and macros       8,342 um2, 54%    8,485 um2, 54%
SLVT share                          0%                0%
==================================  ================  ==================

Before the repair the tree left -85.1 ps of setup (TNS -163.7 ps) and
-67.5 ps of hold. The worst path after it runs from ``scan_en`` to the
SE pin of a ring synchronizer's first stage. The crossing exception from
``clk`` to those registers (1 ns) also covers ``scan_en``, whose input
delay is on ``clk``, and it ranks above the multicycle::

  Startpoint: scan_en (input port clocked by clk)
  Endpoint: u_ring_stop.u_reply_sync.stage1$_DFF_P_
  Path Group: path delay
                                4.2   slack (MET)

The insertion delay at SS is 204.2 to 291.3 ps (87 ps spread), at TT
154.6 to 222.4 ps and at FF 125.4 to 182.7 ps, read in the views'
sessions. ``report_clock_skew`` gives 194.1 ps of setup skew, to a clock
gate pin, and -113.2 ps of hold skew, from a loader register (263.9 ps)
to SRAM 0 (339.7 ps).

4. Stage path
=============

At placement the worst stage path runs from level 13 to level 14, and
its delays at SS are listed below.

==================================  ======  =======
Step                                ps      Arrival
==================================  ======  =======
SRAM clock to ``rd_out[8]``         239.8   239.8
compare and select, 15 cells        554.2   794.0
buffer to the next SRAM (BUFx2)     62.0    856.0
wire to ``addr_in[0]``              6.0     862.0
setup 55.0, uncertainty 30.0        85.0    915.0 required
==================================  ======  =======

After the tree the worst is level 0 to level 1 (+23.1 ps). It carries
five hold buffers (hold1766 to hold1769, hold2765), about 160 ps, on the
part of the address path that it shares with the loader's write token,
because the SRAMs are clocked about 75 ps after the loader's registers.

5. Not checked
==============

No global route was run. The hold buffers on the stage path were not
moved to the loader's side, and the scan controls' paths into the ring
synchronizers keep the 1 ns crossing bound.
