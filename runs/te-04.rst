.. ======================================================================
.. te-04.rst    Partition placed at depth 14
.. ======================================================================

==================================
te-04: partition placed, depth 14
==================================

1. Run
======

te-04 took ``tree_engine`` from the committed RTL (d2b6b9a) through global
and detailed placement with the flow's repair, on 3 threads, with the
functional SDC of ``flow/constraints`` and ``scan_en`` and ``test_mode``
left free. Timing is from the placed database with estimated parasitics,
ideal clocks, 5% derates and 10% on the SRAMs. The tree is not built, so
hold is shown before any hold repair.

2. Results
==========

The figures at placement are listed below.

=================================  =========================
Figure                             Value
=================================  =========================
setup WNS, TNS (SS)                0.000 ns, 0.000 ns
worst setup slack (SS)             +0.2 ps, ``scan_en`` to SE
stage path, level 12 to 13 (SS)    +56.2 ps
worst hold (FF, ideal clock)       -8.1 ps, loader to SRAM ``we_in``
design area, cells and macros      7,365 um2, 54% of the core
cells, without taps and end caps   13,340
SLVT share                         0 of 13,340 (0%)
placement congestion (RUDY)        1.03
=================================  =========================

The worst setup paths run from the free ``scan_en`` input (600 ps input
delay) to the SE pins of the 3,025 scan flops through a buffer tree, and
met after repair with no margin. They do not exist in ``func``, where
sign-off holds ``scan_en`` at 0, and in ``shift`` the period is 10 ns.

3. Stage path
=============

The worst SRAM to SRAM path runs from level 12 to level 13 and meets with
56 ps to spare. Its delays at SS are listed below.

==================================  ======  =======
Step                                ps      Arrival
==================================  ======  =======
SRAM clock to ``rd_out[7]``         239.8   239.8
threshold compare, 11 cells         430.9   670.7
select and address bit, 5 cells     123.1   793.8
buffer to the next SRAM (BUFx5)     50.0    843.8
wire to ``addr_in[0]``              15.0    858.8
setup 55.0, uncertainty 30.0        85.0    915.0 required
==================================  ======  =======

Compare and select take 554 ps where 270 were budgeted. The synthesized
compare is a ripple chain of AO21, OA21 and MAJ cells, 11 deep, which the
ABC delay script did not restructure. The wire and buffer take 65 ps, as
budgeted. The path closes only because the SRAM's setup and the clock
arrive as the budget assumed, so the 56 ps are the margin left for the
clock tree's skew between neighbouring SRAMs.

te-05 ran the same stages through ``make ci-flow`` on 6 threads, after the
flow's settings file was only reordered. It gave the same figures and the
same placement picture, and the check script passed every item, the
constraint and supply checks included.

4. Not checked
==============

No global route was run, so there is no routing overflow or DRC figure.
Hold at the SRAM inputs (8 ps short at FF before repair) waits for the
tree and its hold repair. Clock skew between the SRAMs is not in the stage
path slack.
