.. ======================================================================
.. mb-1.rst    First release run of base-1.1
.. ======================================================================

=====================================
mb-1: first release run of base-1.1
=====================================

1. Run
======

Run mb-1 cloned commit bb0359b into a new folder and ran, in that
checkout, which stayed unchanged (``git status`` empty before and after,
HEAD at bb0359b)::

   make signoff REVISION=base_eco NUM_CORES=4
   make handoff REVISION=base_eco
   make handoff-model-check REVISION=base_eco
   make handoff-sdc-check REVISION=base_eco

Each command's exit status and wall time were written to a file beside
the clone as it ended. Its ``build/`` held copies of base-1.0's routed
levels as run ms-9 rebuilt them, whose stamps held, so base-1.0's stages
did not run again. The machine has 15 cores and two other runs shared it.

2. Result
=========

==========================================  ======  ========
Step                                        Status  Time (s)
==========================================  ======  ========
base-1.0's levels                           0       2
``signoff`` of ``tree_engine`` (base-1.0)   0       799
the ring-reset ECO                          0       5,095
own checks of the ECO's top                 0       2,355
``signoff`` of the ECO's top                1       2,254
``make signoff REVISION=base_eco``          2       7,453
``make handoff REVISION=base_eco``          2       29
``make handoff-model-check``                2       35
``make handoff-sdc-check``                  0       999
==========================================  ======  ========

The ECO ran as in run eco-b1, and every own check passed: flat timing,
four-state, scan shift, clock reports, targets, the patched bench's
``ring_reset`` run (``BENCH PASS``) and the new path's timing. Sign-off of
the ECO's top failed because its bench was missing::

   ERROR bench        0 of 1 items passed, 0 s
           error run: the design's bench: there is no file build/base_eco/tb/flow_classifier_tb.sv

make wrote the patched bench only as a prerequisite of the own checks,
which ran beside the sign-off run and had not reached that step when it
started. In run eco-b1 the file had been written by an earlier step in
the same build. The checks that do not read the bench passed, among them
``frozen``, ``equiv``, ``slack`` (setup +22.7 ps, hold +4.4 ps),
``routing``, ``lvs`` and ``drc``. The hand-off stopped on the missing
sign-off activity.

3. Fix
======

``make signoff REVISION=base_eco`` now writes the patched sources first
(commit 264493b), and run mb-2 repeated the release run at that commit.
