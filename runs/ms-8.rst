.. ======================================================================
.. ms-8.rst    make release of release 1.1, both revisions side by side
.. ======================================================================

=================================================================
ms-8: make release from a clean checkout, judging release 1.1
=================================================================

1. Run
======

Release 1.1 carries the decode-first stage with SLVT cells in the final
partition (``doc/final_revision.rst`` section 3.3, run ar-3) and the
final top's ECO with a hold margin of 14 ps. ms-8 judged it, and the base
beside it, with the one command of ``doc/release.rst`` section 5, in a
clone of commit b64646e with ``build/`` linked to an empty folder::

   make release NUM_CORES=6 SIGNOFF_FLAGS=--record

It ran ``make signoff`` of the base and ``make signoff REVISION=final``
side by side, 6 threads each, so 12 cores, with the sign-off runs and
own checks beside them. The final revision's two ``signoff run`` steps
waited for the base's ECO to write ``build/flow/levels.status``, and then
read the base's routed levels of this run in their ``[frozen]`` check.
Nothing was run, resumed or stopped by hand. Commit b64646e differs from
8c8b22b, the commit of the partition's stage form, in documents, run
records and the hand-off's scripts only; the layout stages' inputs are
those of 8c8b22b.

2. Times
========

From ``build/signoff/times.txt`` and ``times_final.txt`` (seconds):

========================================================  =======  =======
Step                                                      base     final
========================================================  =======  =======
``tree_engine`` to GDS, from the RTL                      3,663    4,490
``tree_engine`` views, three corners                      368      355
``signoff run --record`` of ``tree_engine``               506      9,654
``tree_engine`` own checks                                289      883
``flow_classifier`` to GDS, from the RTL                  6,264    5,976
``flow_classifier`` ECO                                   3,137    3,996
``signoff run --record`` of ``flow_classifier``           3,391    2,908
``flow_classifier`` own checks                            3,206    3,000
========================================================  =======  =======

The final partition's sign-off step includes its wait for the base's
ECO. ``make release`` took 17,818 s (4 h 57 min) on 12 cores and ended
with ``release: base exit 0, final exit 2`` and ``make: ***
[Makefile:569: release] Error 1``.

3. Base revision
================

Both levels repeated the figures of ms-7 to the recorded digit:

.. code-block:: text

   SIGNOFF PASS tree_engine: 27 passed; not applicable: lock, frozen,
     antenna, rebuilt, levels, faults, record
   SIGNOFF PASS flow_classifier: 28 passed; not applicable: lock, frozen,
     antenna, rebuilt, faults, record
   top: setup_slack_ns=0.022316 hold_slack_ns=0.004384 power_mw=212.62

The base's ECO repeated ms-7's lines (setup -17.5 ps and hold -16.6 ps
before, +40.9 ps and +8.0 ps after repair, 3 slew buffers, 757 nets
routed again), and every own check of both levels passed, flat timing
included. The base's part of the run ended with exit status 0.

4. Final revision
=================

The partition, in the decode-first form with SLVT cells:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 168 s
   SIGNOFF PASS tree_engine_final: 28 passed; not applicable: lock,
     antenna, rebuilt, levels, faults, record
   figures: synth_cells=19754 cell_area_um2=3116.6 wire_length_um=1.1285e+05
     power_mw=51.91 setup_slack_ns=0.047794 hold_slack_ns=0.006258

Its own checks passed, the targets among them:

.. code-block:: text

   pass  utilization  final revision starts at 53.2%, measured (54% +- 1.5 wanted)
   pass  vt           6466 of 22680 cells SLVT (28.5%, at most 35%)
   chain 0 1612 flops PASS, chain 1 1613 flops PASS, chain 2 189 flops PASS

The top's ECO, with a hold margin of 14 ps:

.. code-block:: text

   eco: before: setup -28.7 ps, hold -14.7 ps, setup TNS -28.7 ps
   eco: after repair: setup 46.9 ps, hold 14.1 ps, setup TNS 0.0 ps
   eco: 1 slew buffers by the extraction
   eco: 3979 nets to route again, 3979 of them beside changed cells

Sign-off of the top:

.. code-block:: text

   SIGNOFF PASS flow_classifier_final: 29 passed; not applicable: lock,
     antenna, rebuilt, faults, record
   setup_slack_ns=0.027494 hold_slack_ns=0.007709 (FF), hold at SS 0.011086,
   setup at TT 0.137862, power_mw=221.27, cell_area_um2=1998.2,
   wire_length_um=159594, ir_drop_pct=1.63

The top's scan shift (9 chains), targets and clock reports passed. Flat
timing failed on the agreement of the flat and the views' reading, not
on a slack:

.. code-block:: text

   group                 corner  check     flat ps  views ps   diff ps
   all                   slow    setup        30.6      27.8      +2.8
   all                   slow    hold         11.1      11.1      +0.0
   into_partitions       slow    hold        119.8      85.7     +34.1  differs beyond the margin
   all                   fast    hold          6.3       7.7      -1.4
   flat timing: FAIL

Every slack in the table is positive. The group ``into_partitions`` at
SS hold reads 34.1 ps more slack flat than through the partition's
Liberty view, beyond the check's margin. The cause has not been traced;
it is likely the view's hold arcs of the partition's inputs at SS, which
moved with the SLVT cells and the new input logic of the decode-first
partition. The final revision's part of the run ended with exit status 2
on this step alone.

5. Result
=========

=====================================  ================  ================
Figure                                 1.0 (ms-7f)       ms-8
=====================================  ================  ================
partition, verdict                     PASS, 28 items    PASS, 28 items
partition, start utilization           57.1%             53.2%
partition, SLVT share                  0%                28.5%
partition, cell area after route       3,531 um2         3,117 um2
partition, setup at SS                 +37.6 ps          +47.8 ps
partition, hold at FF                  +4.8 ps           +6.3 ps
top, verdict                           PASS, 29 items    PASS, 29 items
top, setup at SS                       +28.8 ps          +27.5 ps
top, hold at FF                        +1.8 ps           +7.7 ps
top, power at SS                       219.8 mW          221.3 mW
flat timing                            PASS              FAIL, agreement of
                                                         into_partitions
                                                         hold at SS
wall time                              4 h 39 min        4 h 57 min (both)
=====================================  ================  ================

The final partition now starts within 54% +- 1.5, so the row
``tree_engine_final-targets`` leaves ``signoff/pending``. Both final
levels give SIGNOFF PASS, and the final top's hold at FF (+7.7 ps) is
above the base's +4.4 ps. ``make release`` did not end with exit status
0, because flat timing of the final revision failed its agreement check,
so release 1.1 is not tagged. ``make handoff`` of both revisions was not
run on this build.

The cause of the flat-timing miss was traced and the check fixed in run
ms-9 (``runs/ms-9.rst`` section 2): on the views, the group of paths into
the partitions also held the paths out of them, which start at the
view's clock pin.
