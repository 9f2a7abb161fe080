.. ======================================================================
.. ms-21.rst    Release runs of base-1.2 (ms-21) and 1.2 (ms-22)
.. ======================================================================

==================================================
ms-21 and ms-22: release runs of base-1.2 and 1.2
==================================================

1. Runs
=======

Each run cloned its commit into a new folder, checked that ``git
status`` was empty, and ran the commands below there on the machine's 15
cores, each command's exit status and wall time written to a file beside
the clone as it ended. After each run only ``runs/signoff.csv`` had
changed, by ``--record``, and HEAD was unchanged.

ms-21, commit d624c6a, start 03:14 UTC; build seeded with run ms-20's
base levels (the partition and the top up to its routed database; the
top's ECO then ran, its stamp having changed)::

   make signoff NUM_CORES=7 SIGNOFF_FLAGS=--record    exit 0, 3,096 s
   make handoff NUM_CORES=4                            exit 0, 411 s
   make handoff-model-check NUM_CORES=4                exit 0, 54 s
   make handoff-sdc-check NUM_CORES=4                  exit 0, 370 s

ms-22, commit e9ba2f3, start 03:39 UTC; build seeded with the final
levels of run ms-18, carried through ms-19 and ms-20 with no stage run
again, and with ms-21's base levels after its ECO::

   make signoff REVISION=final NUM_CORES=7 SIGNOFF_FLAGS=--record  exit 0, 1,913 s
   make handoff REVISION=final NUM_CORES=4                         exit 0, 396 s
   make handoff-model-check REVISION=final NUM_CORES=4             exit 0, 70 s
   make handoff-sdc-check REVISION=final NUM_CORES=4               exit 0, 333 s

Steps of ``make signoff`` (``times.txt`` and ``times_final.txt``, s):

======================================  =====  =====
Step                                    ms-21  ms-22
======================================  =====  =====
``tree_engine`` to GDS and views        0      1
``flow_classifier`` to GDS              0      1
``flow_classifier`` ECO                 1,444  1
``signoff`` of ``tree_engine``          422    510
``tree_engine`` own checks              188    482
``signoff`` of ``flow_classifier``      1,515  1,887
``flow_classifier`` own checks          1,651  1,910
======================================  =====  =====

2. Results
==========

ms-21, base-1.2: SIGNOFF PASS ``tree_engine`` (27 items; setup
+12.1 ps, hold +6.1 ps, IR 0.37% and 0.40%, as base-1.0) and
``flow_classifier`` (28 items; not applicable: lock, frozen, antenna,
rebuilt, faults, record). Top: setup +18.9 ps at SS (``scan_in[6]`` to
``u_engine3/scan_in[0]``), hold +4.2 ps at FF, output setup into
``desc_ready`` +79.5 ps at SS from ``u_core_reset_sync.rst_sync_n``,
212.6 mW, IR drop 1.56% and 1.50%, 9,999 synthesized cells, cell area
1,974.9 um2. The ECO's first pass read hold +3.8 ps after repair and
routed 719 nets again with no fault in the router's count; its second
pass read +3.9 ps in sign-off's extraction, found no miss and left the
database as it was. Own checks: flat timing PASS (setup +22.0 ps, hold
+4.2 ps at FF), ``desc_ready`` +79.5 ps setup and +86.8 ps hold into the
port, +671.1 ps and +84.8 ps into ``ready_q``, scan shift, clocks,
targets, four-state, all exit 0. Hand-off model check within 24.7 ps at
SS (``scan_out[0]`` setup), 16.7 ps at TT and 12.1 ps at FF; SDC check
PASS for both levels and modes. The bench's ``reset_edges`` passed on
the RTL and in gate simulation on both netlists.

ms-22, 1.2: SIGNOFF PASS ``tree_engine_final`` (28 items; setup
+47.8 ps, hold +6.3 ps, as release 1.1) and ``flow_classifier_final``
(29 items), ``[frozen]`` with 0 changes of ports, pins, pin order and
outline against base-1.2's routed top. Top: setup +18.6 ps at SS (the
same scan link), hold +4.3 ps at FF, ``desc_ready`` +104.3 ps setup and
+74.9 ps hold, +696.1 ps and +22.1 ps into ``ready_q``, 221.3 mW, IR
drop 1.63% and 1.56%, 9,976 synthesized cells, cell area 2,008.0 um2.
Own checks all exit 0: flat timing PASS (setup +24.9 ps, hold +4.3 ps at
FF), ports (176, farthest 1.58 um, largest net 0.27 fF), targets, scan
shift, clocks. Hand-off model check within 4.3 ps at SS, 2.6 ps at TT
and 1.6 ps at FF; SDC check PASS for both levels and modes.

The final top's ECO route, as built in ms-18, carries the router's
unresolved faults of ``runs/eco-f1.rst``, which sign-off's routing and
DRC checks pass.
