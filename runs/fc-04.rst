.. ======================================================================
.. fc-04.rst    Top placed on the partition's placed abstract
.. ======================================================================

========================================
fc-04: top placed on the placed abstract
========================================

1. Run
======

fc-04 took ``flow_classifier`` through placement on 5 threads, with the
four partitions read by the abstract of te-04 (LEF and one Liberty view per
corner, each written in its own session from the placed database). The
floorplan, pins, grid and scan replacement pass the check script. Timing is
from the placed database with ideal clocks.

2. Results
==========

The figures at placement are listed below.

==================================  =======================================
Figure                              Value
==================================  =======================================
setup WNS, TNS (SS)                 -1.103 ns, -516.7 ns
worst setup path                    ``scan_en`` to ``u_engine3/scan_en``
worst hold (FF)                     -0.930 ns, ``u_engine1`` to the verdict queue
descriptor input to its register    +257.9 ps (650 ps input delay)
``desc_ready`` output               +58.8 ps (650 ps output delay)
``verdict_valid`` output            +345.1 ps (450 ps output delay)
design area, cells and macros       70,736 um2, 68% of the core
top cells, without taps             10,662
SLVT share                          0 of 10,662 (0%)
placement congestion (RUDY)         1.27
==================================  =======================================

The descriptor and verdict interfaces meet their budgets. The setup and
hold figures through the partitions do not describe the design, for the
reason below.

3. Diagnosis
============

Every path into or out of a partition carries the partition's clock
insertion from its abstract, about 1 ns::

  970.0 ^ u_engine3/clk (tree_engine)
 -982.3  -12.3   macro clock tree delay
 -351.8 -364.1   library setup time

  0.0 ^ u_engine1/clk (tree_engine)
 -922.3 -922.3 v u_engine1/result_unknown (tree_engine)

The abstract was written from the partition's placed database, whose clock
is still one unbuffered net to 3,040 sinks. ``write_timing_model`` counts
that net's estimated delay into the views' clock tree paths (982 to
1,755 ps in the SS view, 398 to 746 ps in the FF view), and the arcs (66 ps
clock to output at FF) are taken relative to it, so the top sees the partition's registers clocked about
1 ns early against its own ideal clock.

4. Next
=======

The abstract is to be written from the partition's clock tree database
(``ABSTRACT_SOURCE = 4_cts``), after its tree and hold repair, and the
top's tree then balanced against the latency that the views give. Until
then, top timing through the partitions is not judged.

Two findings stand apart from the abstract:

* The paths from ``scan_en`` to the partitions' ``scan_en`` pins need the
  partitions' own buffer trees inside the 1 GHz cycle, because the flow
  leaves ``scan_en`` free. They do not exist in ``func`` at sign-off.
* The CI constraint check of the top fails on two unconstrained endpoints,
  ``u_core_reset_sync.stage1$_DFF_P_/D`` and
  ``u_ring_reset_sync.stage1$_DFF_P_/D``, the first stages of the reset
  synchronizers. Their data come straight from ``rst_n`` and
  ``ring_rst_n``, which have no input delay, so the ``set_max_delay`` from
  those ports leaves the endpoints unclocked in ``check_setup``.

5. Not checked
==============

No global route was run. The M8 and M9 mesh was not analysed for IR drop.
