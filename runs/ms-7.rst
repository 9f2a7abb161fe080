.. ======================================================================
.. ms-7.rst    Uninterrupted make signoff of release 1.0, both revisions
.. ======================================================================

==================================================================
ms-7 and ms-7f: make signoff from clean checkouts of release 1.0
==================================================================

1. Runs
=======

Release 1.0 had been judged by runs that were resumed after a change to
the ECO route (``runs/ms-5.rst``). ms-7 and ms-7f repeat both revisions'
sign-off whole, each in its own clone of the tagged commit ``1.0``
(ad2c4f3) with ``build/`` linked to an empty folder:

* ms-7: ``make signoff NUM_CORES=6 SIGNOFF_FLAGS=--record`` (base);
* ms-7f: ``make signoff REVISION=final NUM_CORES=6 SIGNOFF_FLAGS=--record``.

Both started at the same time and ran to their end with nothing run,
resumed or stopped by hand, 6 threads each, with the sign-off runs and
own checks beside them. The final revision's ``[frozen]`` check reads
the base's routed levels from ``build/flow``. In ms-7f that folder was a
link to a copy of the base build that release 1.0 rests on (ms-4 with the
ECO of ms-5), because ms-7's top was not routed before ms-7f needed it.
ms-7 built the same base again: its netlists and SPEF files of both
levels equal that copy's, apart from the date line of each SPEF.

2. Times
========

The wall time of each step, from ``build/signoff/times.txt`` and
``times_final.txt``:

========================================================  =======  =======
Step                                                      ms-7     ms-7f
========================================================  =======  =======
``tree_engine`` to GDS, from the RTL                      57:26    78:18
``tree_engine`` views, three corners                      5:48     5:59
``signoff run --record`` of ``tree_engine``, beside       13:40    17:10
``tree_engine`` own checks, beside                        5:34     11:01
``flow_classifier`` to GDS, from the RTL                  111:03   107:02
``flow_classifier`` ECO                                   44:12    43:45
``signoff run --record`` of ``flow_classifier``           42:44    40:07
``flow_classifier`` own checks, beside                    42:00    44:09
========================================================  =======  =======

ms-7 took 4 h 21 min from start to end, and ms-7f 4 h 39 min.

3. Base revision (ms-7)
=======================

The partition gave the figures of ms-4 and te-f2 again:

.. code-block:: text

   SIGNOFF PASS tree_engine: 27 passed; not applicable: lock, frozen,
     antenna, rebuilt, levels, faults, record
   figures: synth_cells=17245 cell_area_um2=2723 wire_length_um=1.0365e+05
     power_mw=49.753 setup_slack_ns=0.012089 hold_slack_ns=0.006063

Its own checks passed: scan shift of the three chains (1,596, 1,596 and
189 flops), the clock reports, the targets (start 51.2%, the final
revision estimated at 55.3%) and the four-state run.

The top's ECO repeated that of ms-5 line for line:

.. code-block:: text

   eco: before: setup -17.5 ps, hold -16.6 ps, setup TNS -17.5 ps
   eco: after repair: setup 40.9 ps, hold 8.0 ps, setup TNS 0.0 ps
   eco: 3 slew buffers by the extraction
   eco: 757 nets to route again, 757 of them beside changed cells
   eco: the non-default rule taken off 62 clock nets

Its detailed route ended with no marker. Sign-off of the top:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 136 s
   PASS  drc          3 of 3 items passed, 2558 s
   SIGNOFF PASS flow_classifier: 28 passed; not applicable: lock, frozen,
     antenna, rebuilt, faults, record
   figures: cell_area_um2=1971.8 wire_length_um=1.5973e+05 power_mw=212.62
     setup_slack_ns=0.022316 hold_slack_ns=0.004384

The top's own checks passed: the nine chains shift (eight of 1,901 or
1,902 flops and one of 972), the targets, the clock reports and flat
timing:

.. code-block:: text

   group                 corner  check     flat ps  views ps   diff ps
   all                   slow    setup        25.8      23.0      +2.8
   out_of_partitions     slow    hold         66.6      85.3     -18.7
   all                   fast    hold          4.4       4.4      +0.0
   flat timing: PASS

``make signoff`` ended with exit status 0 after 4 h 21 min. ``--record``
wrote no change to ``runs/signoff.csv``, because both levels repeated the
recorded figures of ms-5.

4. Final revision (ms-7f)
=========================

The final partition gave the figures of ms-4f again:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 145 s
   SIGNOFF PASS tree_engine_final: 28 passed; not applicable: lock,
     antenna, rebuilt, levels, faults, record
   figures: synth_cells=27759 cell_area_um2=3531.2 power_mw=51.544
     setup_slack_ns=0.037617 hold_slack_ns=0.004783

Scan shift of its three chains (1,612, 1,613 and 189 flops), the clock
reports and the four-state run on the final revision's RTL passed. The
targets check failed on the listed utilization miss alone, which is the
one failed step of the run:

.. code-block:: text

   FAIL  utilization  final revision starts at 57.1%, measured (54% +- 1.5 wanted)
   check_floorplan: tree_engine FAILED, 1 items

The final top's ECO repeated that of ms-5f, and its detailed route passed
2,596, 26, 14 and 0 markers, with no DRT-1231. Sign-off of the top:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 164 s
   PASS  frozen       4 of 4 items passed, 173 s
   PASS  mutants      2 of 2 items passed, 1813 s
   PASS  drc          3 of 3 items passed, 2401 s
   SIGNOFF PASS flow_classifier_final: 29 passed; not applicable: lock,
     antenna, rebuilt, faults, record
   figures: cell_area_um2=1979.9 wire_length_um=1.594e+05 power_mw=219.84
     setup_slack_ns=0.028782 hold_slack_ns=0.001811

``frozen`` found the base's ports, pins, pin order and outline unchanged
at both levels. The top's own checks passed: the nine chains shift (eight
of 1,917 to 1,919 flops and one of 972), the targets, the clock reports
and flat timing:

.. code-block:: text

   group                 corner  check     flat ps  views ps   diff ps
   all                   slow    setup        31.2      28.6      +2.6
   out_of_partitions     slow    hold         82.8      97.6     -14.8
   all                   fast    hold          1.8       1.8      +0.0
   flat timing: PASS

``make signoff REVISION=final`` ended after 4 h 39 min with ``make: ***
[Makefile:538: signoff] Error 1``. That line fails when any step in
``times_final.txt`` failed, and the only such step is the partition's own
checks, whose targets check failed as above. ``--record``
wrote no change to ``runs/signoff.csv``.

5. Result
=========

Both runs repeated the resumed runs ms-4, ms-5, ms-4f and ms-5f to the
last recorded digit, so release 1.0 now rests on one uninterrupted ``make
signoff`` of each revision from a clean checkout of its tagged commit.

=====================================  ================  ================
Figure                                 ms-7              ms-7f
=====================================  ================  ================
partition, verdict                     PASS, 27 items    PASS, 28 items
partition, setup at SS                 +12.1 ps          +37.6 ps
partition, hold at FF                  +6.1 ps           +4.8 ps
top, verdict                           PASS, 28 items    PASS, 29 items
top, setup at SS                       +22.3 ps          +28.8 ps
top, hold at FF                        +4.4 ps           +1.8 ps
top, power at SS                       212.6 mW          219.8 mW
flat timing, setup at SS               +25.8 ps          +31.2 ps
own checks                             all pass          all but the
                                                         partition's
                                                         utilization
wall time                              4 h 21 min        4 h 39 min
=====================================  ================  ================

``make handoff`` in ms-7 and ``make handoff REVISION=final`` in ms-7f then
built the hand-off views of both revisions. The final revision remains
not signed off in the sense of the statement of work, because of the
start utilization in ``signoff/pending``.
