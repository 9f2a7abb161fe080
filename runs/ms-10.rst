.. ======================================================================
.. ms-10.rst    First release run of 1.1.1, stopped in the top's ECO
.. ======================================================================

==========================================================
ms-10: first release run of 1.1.1, stopped in the top's ECO
==========================================================

1. Run
======

Run ms-10 cloned commit fa91ee3 into a new folder and ran, in that
checkout and without changing it::

   make signoff REVISION=final NUM_CORES=6
   make handoff REVISION=final
   make handoff-model-check REVISION=final
   make handoff-sdc-check REVISION=final

The clone's ``build/`` was a new folder holding copies of the level
folders of run ms-9 (both levels of both revisions). make reran each
stage whose inputs' content had changed. Commit fa91ee3 changes the final
top's place hook and ECO script only, so the base's levels and the final
partition were taken as built, and the final top was built again from
its placement. The machine has 15 cores. The start was 23:56 UTC, and
``make signoff`` ended with exit status 2 after 8,467 s.

2. Steps
========

Each step's time and status, from ``times_final.txt``, are listed below.

==================================  =========  ======
Step                                Time (s)   Status
==================================  =========  ======
``tree_engine`` to GDS, views       1          0
``signoff`` of ``tree_engine``      849        0
``tree_engine`` own checks          437        0
``flow_classifier`` to GDS          5,532      0
``flow_classifier`` ECO             194        2
``signoff`` of ``flow_classifier``  2,644      1
``flow_classifier`` own checks      2,740      2
==================================  =========  ======

The partition gave SIGNOFF PASS with the figures of run ms-9 (setup
+47.8 ps at SS, hold +6.3 ps at FF, 19,403 logic cells, utilization
56.1%, clock skew 44.6 ps at SS).

The top's ECO stopped in its setup repair, which removed five buffers on
the paths of the descriptor inputs and then failed in incremental global
route::

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: eco_final.tcl, 26 GRT-0703

The top's port cells stand at their pins with routed port nets that the
ECO may not route again, so a removed buffer next to one leaves a pin
without wire. The top's sign-off and own checks then ran on the routed
top before its ECO, which fails as in every run before its ECO:

========================  ====================================================
Check                     Result on the top before its ECO
========================  ====================================================
``slack``                 FAIL, hold at FF -12.9 ps, 12 of 6,150 endpoints
``electrical``            FAIL, slew 341.2 ps at ``u_engine3/vector_features[61]``
``record``                FAIL, hold against the recorded +7.7 ps
ports                     PASS, 176 ports, farthest cell 1.58 um, largest
                          port net 0.31 fF
scan shift                PASS, 9 chains
flat timing               FAIL, before the ECO
========================  ====================================================

The port check passed on the routed top before its ECO: every port meets
one buffer within 1.58 um of its pin, with at most 0.31 fF on its net in
the flow's extraction. ``make handoff`` stopped at the same ECO.

3. Fix
======

The final top's ECO script (``flow/flow_classifier/eco_final.tcl``) runs
the setup repair with ``-skip_buffer_removal`` (commit 8d1a4b8). Run
ms-11 repeated the release run at that commit.
