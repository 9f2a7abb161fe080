.. ======================================================================
.. te-07.rst    Partition clock tree and abstract at depth 16
.. ======================================================================

==================================================
te-07: partition clock tree and abstract, depth 16
==================================================

1. Run
======

te-07 took ``tree_engine`` at depth 16 from synthesis through placement,
scan stitching and the clock tree on 6 threads (``make tree_engine-cts``),
then wrote its abstract (``make tree_engine-abstract``). It carries the
compare tree of ``threshold_compare.sv`` and the flow SDC of te-06, which
declares the paths from ``scan_en`` and ``test_mode`` false.

The tree was built with clock wires estimated on M5 and BUFx12 (LVT)
buffers. Before the tree the SRAM clock pins were taken off the clock
net, and after it each was joined to the register leaf net of its
nearest register (3 to 5 um away), so that no SRAM sits on a macro tree
of its own. The constraints were then read again with the tree built,
so that port delays count from the registers' mean arrival, and setup
and hold were repaired at both corners (hold margin 10 ps) before a last
detailed placement.

2. Results
==========

The figures at placement and after the tree are listed below. Setup is
at SS, hold at FF, both with 5% derates and 10% on the SRAMs.

==================================  ================  ==================
Figure                              Placed            After tree, repair
==================================  ================  ==================
setup WNS, TNS                      0.0, 0.0 ps       0.0, 0.0 ps
worst setup slack                   +69.7 ps          +22.0 ps
stage path (worst SRAM to SRAM)     +69.7 ps, 13-14   +22.0 ps, 0-1
vector input to first register      +121.0 ps         +49.4 ps
``vector_ready`` output             +229.4 ps         +166.4 ps
result output                       +126.0 ps         +100.5 ps
worst hold                          -12.0 ps ideal    +9.9 ps
design area, cells and macros       8,340 um2, 54%    8,484 um2, 54%
SLVT share                          0%                0%
==================================  ================  ==================

The tree's own figures are listed below. The insertion delay is the
network delay from the clock port to a register or SRAM clock pin, read
in the views' sessions with one corner loaded.

==================================  ==================================
Figure                              Value
==================================  ==================================
insertion delay at SS               193.2 to 299.9 ps (107 ps spread)
insertion delay at TT, FF           150 to 231 ps, 126 to 192 ps
setup skew (report_clock_skew)      211.4 ps, to a clock gate pin
hold skew                           -119.4 ps, loader to SRAM 0
hold endpoints before repair        870, worst -55.5 ps
hold buffers inserted               1,449
==================================  ==================================

The latest sinks are the SRAMs, each on a leaf of 19 registers with its
larger clock pin. With both corners loaded, ``report_clock_latency``
gives 140.2 to 349.4 ps, which is the FF corner's earliest sink against
the SS corner's latest.

3. Stage path
=============

The worst SRAM to SRAM path after the tree runs from level 0 to level 1,
whose SRAMs share one leaf buffer::

   349.4 ^ g_stage[0].u_stage.u_node_ram.u_macro/clk
   239.8  589.2 v ...u_macro/rd_out[7] (fakeram7_256x34)
   ...    14 compare and select cells to 1076.4
    31.5 1107.9 ^ hold2402/Y (BUFx2_ASAP7_75t_R)
    39.9 1161.8 v hold2403/Y (BUFx2_ASAP7_75t_R)
    52.0 1237.4 ^ hold1387/Y (BUFx2_ASAP7_75t_R)
         1238.8   data arrival time
         1260.8   data required time
    22.0   slack (MET)

Three hold buffers (123 ps) sit on the shared end of the address path.
The SRAMs are clocked up to 80 ps after the node loader's registers, so
the short write-token path into ``addr_in`` needs about 140 ps of delay
at FF, and the repair put it where that path joins the stage path. At
placement the same path met with 69.7 ps. The compare tree did not
shorten the logic much (540 ps from ``rd_out`` to the last gate at
level 13, against 554 ps with the ripple compare), because ABC remaps it
into the same kind of AO21 and MAJ chain.

4. Abstract
===========

The LEF and three Liberty views (slow, typical, fast) were written from
``4_cts.odb`` in one session each, with ``SDC_TIMING_VIEWS`` set so that
the clock port is undriven. Clock to ``result_tag[4]`` is 463 ps in the
slow view and 265 ps in the fast view, so each view carries its own
corner. The files stand in ``build/flow/tree_engine`` as
``tree_engine.lef`` and ``tree_engine_{slow,typical,fast}.lib``, the
names that the top's setup and its sign-off configuration read.

5. Not checked
==============

No global route was run, so the figures rest on placement parasitics.
The hold buffers on the stage path and the clock gates' early branch
were not addressed. The first run of the abstract stopped on a variable
that the flow's Liberty script unsets, and was run again.
