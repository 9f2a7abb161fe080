.. ======================================================================
.. te-p1.rst    First pass of the partition to GDS and sign-off
.. ======================================================================

======================================================
te-p1: first pass of the partition to GDS and sign-off
======================================================

1. Run
======

te-p1 took the partition from its sources to GDS in the outline of 181.98
by 90.99 um, with the RTL and flow of commit 4f07bc1 (before the reset
handshake of the ring stop), on 8 to 10 threads, and ran
``signoff run signoff/tree_engine.toml`` on the result. It was the first
detailed route of either level, run to find every remaining miss.

The first global route stopped on one overflow on M6 (GRT-0116) at the
west edge, where the ring, clock, reset and scan pins leave north beside
the level-0 SRAM through a 0.54 um gap. The router also warned that VSS
had 173 vias outside the die (GRT-0041): the M5 straps reached 23 nm past
the die's top edge to the vias of the core's top rail. The run was
continued with ``-allow_congestion``, and detailed routing cleared the
overflow.

.. code-block:: text

   M6              268392         11575            4.31%             1 /  0 /  1
   [ERROR GRT-0116] Global routing finished with congestion.
   VSS M5 178440 288 178560 91013     (die top at 90990)

2. Results
==========

The stages took the times below (wall clock).

================================  ==========
Stage                             Time
================================  ==========
synthesis                         0:43
floorplan                         0:34 and grid
global placement                  2:43
detailed placement                1:15
clock tree and repair             2:15
global route and repair           6:29
detailed route (10 threads)       28:12, 9.8 GB
final report and GDS              2:30
================================  ==========

Sign-off (14 min 13 s on the shared machine) gave the figures below.

==========================================  ============================
Figure                                      Value
==========================================  ============================
setup slack, SS, func                       +27.3 ps
hold slack, FF, func                        +2.4 ps
router violations, DRC markers judged       0, 0
wire length                                 103,625 um
static IR drop                              0.37% (2.4 mV)
power at SS, workload                       49.1 mW, of it 45.9 mW in SRAMs
clock insertion, ``clk`` at SS              242 ps, skew 52 ps
utilization with macros                     52.1%
==========================================  ============================

The checks that failed on the design, and not only on stale pending rows,
were these three.

.. code-block:: text

   fail unread_input: 1 unread inputs not listed under [[allow]]: test_mode
   fail port_buffers: 3 ports meet logic with no buffer or pad between:
        scan_out[0], scan_out[1], scan_out[2]
   fail slew/func/TT: 79.933 ps (at most 60),
        g_stage[15].u_stage.walk_weights[3]$_DFF_P_/CLK; 14 of 3375 pins over

3. Fixes that followed
======================

================================  ==============================================
Miss                              Fix, in commit a31203b and later
================================  ==============================================
M6 overflow beside level 0        the SRAM row starts 3.24 um from the west edge
supply vias past the die          the core ends one row below the die's top edge
``test_mode`` unread              listed under ``[[allow]]``: the partition's
                                  clock gates take their test enable from
                                  ``scan_en``, and the pin is kept so that both
                                  levels have one scan interface
``scan_out`` without a buffer     a BUFx4 beside each pin after stitching
clock slew at TT                  clock paths capped at 75 ps at SS in the flow
hold of 2.4 ps at FF              none: a 20 ps margin asked for more than the
                                  3,840 hold buffers that repair allows
                                  (RSZ-0060), so the margin stays 10 ps, and
                                  flat timing at the top judges the rest
================================  ==============================================

Not checked in this run: the crossing, equivalence and gate-level checks
ran on a ring stop that has since changed, so they are repeated on the
frozen RTL. The top used this run's views in run fc-p1.
