.. ======================================================================
.. ms-5.rst    make signoff of both revisions resumed with the ECO route's
..             non-default rule fix
.. ======================================================================

========================================================================
ms-5 and ms-5f: make signoff of both revisions resumed at commit d89f236
========================================================================

1. Runs
=======

Runs ms-4 and ms-4f (``runs/ms-4.rst``) built both revisions from clean
checkouts of commit 4f26538. The final top's ECO stopped there with
DRT-1231 (``runs/ms-4.rst`` section 5.2). Runs ms-5 and ms-5f continued
in the same two checkouts, and on the same builds, with the checkouts
moved to commit d89f236:

* ms-5: ``make signoff NUM_CORES=6 SIGNOFF_FLAGS=--record`` in ms-4's
  checkout (base revision);
* ms-5f: ``make signoff REVISION=final NUM_CORES=6 SIGNOFF_FLAGS=--record``
  in ms-4f's checkout, whose ``build/flow`` is a link to ms-4's, which the
  final revision's ``[frozen]`` check reads.

Both ran side by side with 6 threads each. Between 4f26538 and d89f236 the
flow inputs that changed are ``flow/scripts/eco_route.tcl`` (the retry on
DRT-1231 and the non-default rule below), the floorplan check's judgement
of the final revision, and the file list and work folder of the four-state
run and scan shift by revision. ``make`` reused by their content stamps the
stages whose inputs had not changed: both levels to GDS and the
partition's views. It ran again the partition's sign-off and own checks,
the top's ECO (its stamp holds ``eco_route.tcl``), the top's sign-off and
the top's own checks. So neither run is one ``make signoff`` from a clean
checkout of d89f236: the partitions and the tops to GDS come from 4f26538,
whose flow inputs for those stages equal d89f236's.

2. ECO route
============

2.1 Cause
---------

The final top's ECO of ms-4f stopped in its third pass with DRT-1231 on
``u_feature_builder.trigger_features[62]$_DFF_P_/SI``. The retry that the
route then made, with every signal and clock wire destroyed and routed
again from the guides, ran all 64 passes and ended with 190 markers:

.. code-block:: text

   Viol/Layer          M1     M2     M3     V3     M4     V4
   CutSpcTbl            0      0      0      1      0      2
   Metal Spacing       69    104      2      0      0      0
   Recheck              0      2      5      0      1      0
   Short                0      1      3      0      0      0
   eolKeepOut           0      3      0      0      0      0

Of the 190 markers, 174 name a clock net, nearly all a root net of the
top's clock tree (``clknet_0_*``), against VDD or VSS on M1 and M2. These
62 nets carry the tree builder's non-default rule (``CTS_NDR_*``, double
spacing). The first route of the same ECO had 69 such M1 markers and 125
M2 markers from its first pass, and the DRT-1231 pin lies 4 um from the
nearest of them. The base's ECO in ms-4 had the same two classes (76 on M1
and 113 on M2, not read net by net) in its first three passes, and its
fourth pass cleared them.

The clock wires stand from the top's route, which ended with no marker
under the rule. The ECO changes no clock net at the top. The ECO's route
now takes the rule off every net before its global and detailed route, so
the standing clock wires keep their spacing, and the router judges them by
the default rules (commit d89f236).

2.2 Result
----------

Markers after each pass of the ECO's detailed route:

=============================  ============================================
Route                          Markers after passes 0, 1, 2, ...
=============================  ============================================
base, ms-4                     3,075; 252; 216; 1; 1; 0
base, ms-5                     2,895; 63; 13; 0
final, ms-4f                   2,731; 198; stopped with DRT-1231
final, ms-4f, retry            3,180; 529; 463; 201; 193; 193; then 190
                               to pass 64
final, ms-5f                   2,596; 26; 14; 0
=============================  ============================================

The M1 spacing markers of the first pass fell from 69 to 0 (final) and
from 76 to 0 (base), and the M2 spacing markers from 125 to 21 and from
134 to 22. Each ECO's detailed route took about 41 minutes, and each ECO
stage about 61.5 minutes, against 77:22 for the base's ECO stage in ms-4.
No DRT-1231 came.

The ECO's repair is that of ms-4 and ms-4f in both revisions:

.. code-block:: text

   base:  eco: before: setup -17.5 ps, hold -16.6 ps, setup TNS -17.5 ps
          eco: after repair: setup 40.9 ps, hold 8.0 ps, setup TNS 0.0 ps
          eco: 3 slew buffers by the extraction
          eco: 757 nets to route again, 757 of them beside changed cells
          eco: the non-default rule taken off 62 clock nets
   final: eco: before: setup 38.9 ps, hold -10.9 ps, setup TNS 0.0 ps
          eco: after repair: setup 51.3 ps, hold 8.1 ps, setup TNS 0.0 ps
          eco: 1 slew buffers by the extraction
          eco: 552 nets to route again, 552 of them beside changed cells
          eco: the non-default rule taken off 62 clock nets

3. Base revision (ms-5)
=======================

The partition's sign-off repeated ms-4's: SIGNOFF PASS with 27 items, and
``--record`` wrote no change to its rows. Its own checks passed (scan
shift of the three chains, clock reports, targets, four-state run).

The top after the ECO:

.. code-block:: text

   SIGNOFF PASS flow_classifier: 28 passed; not applicable: lock, frozen,
     antenna, rebuilt, faults, record

==========================  ===================  ===================
Figure                      ms-4                 ms-5
==========================  ===================  ===================
setup at SS                 +22.1 ps             +22.3 ps
setup at TT                 +145.3 ps            +145.1 ps
hold at SS                  +20.0 ps             +19.9 ps
hold at FF                  +4.4 ps              +4.4 ps
wire length                 159,732 um           159,725 um
power, workload at SS       212.6 mW             212.6 mW
static IR drop, VDD, VSS    1.56%, 1.50%         1.56%, 1.50%
mutants                     26 of 30, 19 of 20   26 of 30, 19 of 20
==========================  ===================  ===================

The worst setup path is the scan link from ``scan_in[6]`` into
``u_engine3/scan_in[0]`` in both runs. ``--record`` wrote the new setup,
hold and wire-length figures into ``runs/signoff.csv``. The own checks
passed: scan shift of the nine chains, the clock reports (``clk`` at SS
444.4 to 500.3 ps, spread 55.9 ps), the targets, and flat timing:

.. code-block:: text

   group                 corner  check     flat ps  views ps   diff ps
   all                   slow    setup        25.8      23.0      +2.8
   out_of_partitions     slow    hold         66.6      85.3     -18.7
   all                   fast    hold          4.4       4.4      +0.0
   into_partitions       fast    hold          8.1      10.6      -2.5
   partition_registers   fast    hold          6.1
   flat timing: PASS

``make signoff`` ended with exit status 0.

4. Final revision (ms-5f)
=========================

The partition's sign-off repeated ms-4f's: SIGNOFF PASS with 28 items,
and ``--record`` wrote no change to its rows. Its own checks gave the
same result as in ms-4f: scan shift, clock reports and the four-state run
passed, and the targets failed on the listed start utilization of 57.1%.

The top after the ECO:

.. code-block:: text

   SIGNOFF PASS flow_classifier_final: 29 passed; not applicable: lock,
     antenna, rebuilt, faults, record

* Setup +28.8 ps at SS (the scan link from ``scan_in[7]`` into
  ``u_engine3/scan_in[1]``), +139.2 ps at TT, +187.3 ps at FF.
* Hold +18.5 ps at SS, +11.1 ps at TT, +1.8 ps at FF (from
  ``u_descriptor_input.in_descriptor[5]`` to
  ``u_record_store.s1_descriptor[5]``).
* ``frozen``: no change of ports, pins, pin order or outline against the
  base's routed top in ms-4's build, which ms-5's ECO had rewritten by
  then (an ECO moves no pin).
* ``equiv``: 44 outputs, 2,662 registers and 872 macro inputs proved equal
  to the synthesized netlist.
* Electrical: worst slew 286.0 ps at ``u_engine3/vector_features[81]``
  (SS), against 320 ps; the ECO's buffer took ``ring_out_valid`` from
  385.8 ps below the limit.
* Power 219.8 mW on the sustained workload at SS; static IR drop 1.62% on
  VDD and 1.55% on VSS.
* Mutants 27 of 30 and 19 of 20; routing and DRC with no marker.

``--record`` wrote the final top's rows into ``runs/signoff.csv`` for the
first time. The own checks passed: scan shift of the nine chains (eight of
1,917 to 1,919 flops on ``clk`` and one of 972 on ``ring_clk``), the
targets, the clock reports (``clk`` at SS 420.2 to 464.1 ps, spread
43.9 ps; ``ring_clk`` 355.3 to 403.8 ps), and flat timing:

.. code-block:: text

   group                 corner  check     flat ps  views ps   diff ps
   all                   slow    setup        31.2      28.6      +2.6
   out_of_partitions     slow    setup        86.5      90.4      -3.9
   all                   slow    hold         18.5      18.5      +0.0
   out_of_partitions     slow    hold         82.8      97.6     -14.8
   all                   fast    hold          1.8       1.8      +0.0
   into_partitions       fast    hold         12.9      14.1      -1.2
   partition_registers   fast    hold          4.8
   flat timing: PASS

``make signoff REVISION=final`` ended with an error from the partition's
targets check only (``times_final.txt``: every other step exit 0).

5. Times
========

==============================================  ===========  ===========
Step                                            ms-5         ms-5f
==============================================  ===========  ===========
partition to GDS, views, top to GDS             reused       reused
``signoff run --record`` of the partition       18:54        24:43
partition's own checks                          8:15         11:36
top's ECO                                       61:37        61:33
``signoff run --record`` of the top             49:28        52:30
top's own checks, beside                        49:35        56:59
==============================================  ===========  ===========

The two runs shared the machine, so each step took longer than alone
(ms-4's top sign-off took 37:58).

6. Hand-off
===========

``make handoff`` in ms-5's checkout and ``make handoff REVISION=final`` in
ms-5f's built the views of both levels of both revisions
(``build/handoff/base`` and ``build/handoff/final``): GDS, netlist, SPEF
and both SDCs of each level, and the partition's LEF and Liberty at SS, TT
and FF. ``make images`` wrote ``doc/images/flow_classifier_routed.png``
from ms-5's ECO and ``make images REVISION=final`` the final revision's
two pictures.
