.. ======================================================================
.. mb-2.rst    Second release run of base-1.1
.. ======================================================================

======================================
mb-2: second release run of base-1.1
======================================

1. Run
======

Run mb-2 cloned commit 264493b into a new folder and ran, in that
checkout, the commands of run mb-1, each one's exit status and wall time
being written to a file beside the clone as it ended. ``git status`` was
empty before the run. Its ``build/`` held copies of the base's levels and
of the ECO's top of run mb-1, whose stamps held, so base-1.0's stages and
the ECO did not run again, and the partition's base-1.0 sign-off, the
top's own checks and the top's sign-off ran on them. The start was
05:15 UTC on the machine's 15 cores.

2. Result
=========

The steps of ``make signoff REVISION=base_eco NUM_CORES=6`` are listed
below with their exit status and time.

==========================================  ======  ========
Step                                        Status  Time (s)
==========================================  ======  ========
base-1.0's levels                           0       1
the ring-reset ECO                          0       1
``signoff`` of ``tree_engine`` (base-1.0)   0       824
own checks of the ECO's top                 0       2,190
``signoff`` of the ECO's top                0       1,749
``make signoff REVISION=base_eco``          0       2,575
==========================================  ======  ========

Sign-off of the ECO's top gave SIGNOFF PASS with 30 items, the
``record`` check now comparing with run eco-b1's figures::

   PASS  drc          3 of 3 items passed, 1742 s
   SIGNOFF PASS flow_classifier_base_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

Its figures equal run eco-b1's: setup +22.7 ps at SS, hold +4.4 ps at
FF, 212.6 mW at SS on the workload, IR drop 1.56%, 12,535 placed cells,
and ``[frozen]`` read 2 cells added, 1 removed, none resized or moved and
5 nets rerouted against base-1.0's routed top. The bench with the
patched ``ring_reset`` run passed on the patched RTL and in gatesim on
both netlists. The own checks all passed: flat timing, four-state, scan
shift, clock reports, targets, the patched ``ring_reset`` run
(``BENCH PASS``) and the new path, +5,657.0 ps of setup at SS and
+117.2 ps of hold at FF into ``ring_in_ready``. The partition's base-1.0
sign-off gave SIGNOFF PASS again.

``make handoff REVISION=base_eco`` ended with exit status 0 in 688 s and
``make handoff-model-check REVISION=base_eco`` with exit status 0 in
147 s, with the largest differences of run eco-b1::

   model_check: slow: 287 port checks, largest difference +22.6 ps at scan_in[2] hold, 0 beyond 25.0 ps
   model_check: typical: 287 port checks, largest difference +14.3 ps at scan_in[2] hold, 0 beyond 25.0 ps
   model_check: fast: 287 port checks, largest difference +9.7 ps at scan_in[2] hold, 0 beyond 25.0 ps

``make handoff-sdc-check REVISION=base_eco`` ended with exit status 0
in 692 s. The run ended at 06:23 UTC with ``git status`` empty and HEAD
still at 264493b.
