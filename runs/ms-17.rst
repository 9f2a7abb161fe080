.. ======================================================================
.. ms-17.rst    Release run of 1.1.1
.. ======================================================================

========================================
ms-17: release run of 1.1.1 at 6235fb4
========================================

1. Run
======

Run ms-17 cloned commit 6235fb4 into a new folder and ran the commands
below in that checkout on the machine's 15 cores. Its ``build/`` held
copies of run ms-16's level folders, in which every stage was built. No
layout stage ran again, since every stage's content stamp held, so the
routed databases judged are those of run ms-15 (its ECO of the final top,
the final partition of run ms-9 and the base's levels), which ms-16 had
taken over unchanged. ``git status`` was empty before and after the run
and HEAD was unchanged. Start 12:39:40 UTC, end 13:46:34 UTC.

==============================================  ======  ========
Command                                         Status  Time (s)
==============================================  ======  ========
``make signoff REVISION=final NUM_CORES=12``    0       2,301
``make handoff REVISION=final``                 0       762
``make handoff-model-check REVISION=final``     0       147
``make handoff-sdc-check REVISION=final``       0       804
==============================================  ======  ========

Steps of ``make signoff`` from ``build/signoff/times_final.txt``:
``signoff`` of ``tree_engine`` 576 s, the partition's own checks 422 s,
the top's own checks 1,813 s, ``signoff`` of ``flow_classifier``
2,295 s, each with exit status 0.

2. Result
=========

SIGNOFF PASS of ``tree_engine_final`` (29 items passed; not applicable:
lock, antenna, rebuilt, levels, faults) and of ``flow_classifier_final``
(30 items passed; not applicable: lock, antenna, rebuilt, faults). Every
own check of both levels ended with exit status 0. Release 1.1.1 is
released at 6235fb4 by this run.

3. Figures
==========

The run's own report files (``build/signoff/flow_classifier_final/``,
the flat timing and model check summaries) were on the build folder of
the machine that ran it, which was not kept when the machine was
replaced, and they were not read before. The run judged the databases of
run ms-15, and the figures of its row in ``runs/runs.csv`` are those
that ms-15 read from its reports on the same databases
(``runs/ms-15.rst``):

==========================================  ============================
Figure                                      ms-15, same databases
==========================================  ============================
top setup at SS                             +7.5 ps
scan link ``scan_in[6]`` into ``u_engine3``  +12.1 ps
top hold at FF                              +7.2 ps
flat timing, setup at SS and hold at FF     +7.1 ps and +6.3 ps
ports judged, farthest buffer, largest net  176, 1.58 um, 0.31 fF
model check at SS, TT and FF (bar 25 ps)    5.4, 2.9 and 1.7 ps
route                                       no overflow, 0 DRC faults
==========================================  ============================

The cell area of the top was not read in ms-15 or ms-17, so the row
leaves it empty.
