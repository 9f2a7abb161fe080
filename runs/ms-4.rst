.. ======================================================================
.. ms-4.rst    Whole make signoff from clean checkouts, both revisions
.. ======================================================================

===================================================================
ms-4 and ms-4f: make signoff from clean checkouts of commit 4f26538
===================================================================

1. Runs
=======

ms-4 cloned commit 4f26538 into an empty folder, with ``build/`` linked to
an empty folder, and ran ``make signoff NUM_CORES=6
SIGNOFF_FLAGS=--record`` whole, with nothing run by hand. An earlier start
of the same run at commit b9828dd had given the partition's SIGNOFF PASS
and was lost with its machine during the top's flow; nothing of it is
used here.

ms-4f cloned the same commit into a second empty folder at the same time
and ran ``make signoff REVISION=final NUM_CORES=6 SIGNOFF_FLAGS=--record``
beside ms-4. The final revision's ``[frozen]`` check reads the base's
routed databases from ``build/flow``, so that folder of ms-4f was a link
to ms-4's ``build/flow``, whose partition and top were written by ms-4
before ms-4f's sign-off of each level read them. The two runs shared the
machine's 15 cores, 6 threads each, with the sign-off runs beside them.

2. Times
========

The wall time of each step of ms-4 (``build/signoff/times.txt``):

========================================================  =======
Step                                                      Time
========================================================  =======
``tree_engine`` to GDS, from the RTL                      66:38
``tree_engine`` views, three corners                      5:24
``signoff run --record`` of ``tree_engine``, beside       10:37
``tree_engine`` own checks, beside                        6:21
``flow_classifier`` to GDS, from the RTL                  108:00
``flow_classifier`` ECO                                   77:22
``signoff run --record`` of ``flow_classifier``           37:58
``flow_classifier`` own checks, beside                    37:10
========================================================  =======

From start to end the run took 4 h 55 min, under the five hours aimed
at for a whole run.

3. Base partition
=================

.. code-block:: text

   SIGNOFF PASS tree_engine: 27 passed; not applicable: lock, frozen,
     antenna, rebuilt, levels, faults, record
   figures: synth_cells=17245 cell_area_um2=2723 wire_length_um=1.0365e+05
     power_mw=49.753 setup_slack_ns=0.012089 hold_slack_ns=0.006063

The figures equal those of run te-f2 to the last digit, and ``--record``
wrote no change to ``runs/signoff.csv``. The own checks passed: scan shift
of the three chains, the clock reports at SS, TT and FF, the targets
(start utilization 51.2%, the final revision estimated at 55.3%) and the
four-state run. ``lock`` is not applicable in a clone outside the project's
working folder, where the locked limits are not beside it.

4. Base top
===========

The top was built from its RTL on the views of the routed partition. Its
ECO, on sign-off's extraction:

.. code-block:: text

   eco: before: setup -17.5 ps, hold -16.6 ps, setup TNS -17.5 ps
   eco: after repair: setup 40.9 ps, hold 8.0 ps, setup TNS 0.0 ps
   eco: 3 slew buffers by the extraction
   eco: 757 nets to route again, 757 of them beside changed cells

Sign-off:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed, 2272 s
   SIGNOFF PASS flow_classifier: 28 passed; not applicable: lock, frozen,
     antenna, rebuilt, faults, record

Setup is +22.1 ps at SS (the scan link from ``scan_in[6]`` into
``u_engine3/scan_in[0]``, as in run fc-eco3), +145.3 ps at TT and
+193.7 ps at FF; hold is +20.0 ps at SS, +11.1 ps at TT and +4.4 ps at FF.
Power on the sustained workload at SS is 212.6 mW, partitions included,
and static IR drop 1.56% on VDD and 1.50% on VSS. Mutants: 26 of 30 and
19 of 20. ``--record`` wrote no change to ``runs/signoff.csv``: the
figures equal those of fc-eco3.

The top's own checks passed: the nine chains shift (eight of 1,901 or
1,902 flops on ``clk`` and one of 972 on ``ring_clk``), the targets, and
the clock reports:

==============  ================  ================  ================
Clock, flops    SS                TT                FF
==============  ================  ================  ================
``clk``, 2,446  444.6 to 500.6    332.2 to 371.7    268.2 to 298.4
``ring_clk``,   339.0 to 385.4    268.0 to 301.6    227.4 to 254.0
216
==============  ================  ================  ================

Insertion from the pin in ps, at the top's own registers. Flat timing
passed, with the netlists of both levels and their parasitics against the
top on the partition's views:

.. code-block:: text

   group                 corner  check     flat ps  views ps   diff ps
   all                   slow    setup        25.3      22.5      +2.8
   out_of_partitions     slow    setup        54.9      59.8      -4.9
   all                   slow    hold         20.0      20.0      +0.0
   out_of_partitions     slow    hold         65.6      84.2     -18.6
   all                   fast    hold          4.4       4.4      +0.0
   into_partitions       fast    hold          8.3      10.8      -2.5
   partition_registers   fast    hold          6.1
   flat timing: PASS

``make signoff`` ended with exit status 0. This run releases the base
(``doc/release.rst`` section 1).

5. Final revision (ms-4f)
=========================

5.1 Partition
-------------

.. code-block:: text

   scan: 3 chain input buffers
   SIGNOFF PASS tree_engine_final: 28 passed; not applicable: lock,
     antenna, rebuilt, levels, faults, record
   setup +37.6 ps at SS (vector_features[99]), +152.0 ps at TT;
   hold +26.7 ps at SS, +4.8 ps at FF; 26,652 placed cells, 3,531 um2,
   51.54 mW, IR drop 0.35% and 0.37%; mutants 27 of 30 and 18 of 20

``frozen`` passed: ports, pins, pin order and outline equal the base's
routed partition of ms-4. The chain-input buffers closed the one open item
of run te-f5 (electrical), and ``--record`` wrote the final partition's
rows into ``runs/signoff.csv`` for the first time. Times: to GDS 91:20,
views 6:02, sign-off 15:42.

The own checks ran with two results to state:

* The targets check failed on utilization. The final revision's start
  utilization is 57.1% against the 54% +- 1.5 for which the outline was
  sized, a listed miss. The check's message read 61.1%, because it added
  the decoder estimate meant for the base to the final revision's own
  floorplan; the check now judges the final revision on its measured
  start, and fails with "final revision starts at 57.1%, measured", while
  the base's reading is unchanged.
* The four-state run passed, but on the base's RTL: the target read
  ``design.json`` whatever the revision. It now reads the revision's file
  list, and the final revision's RTL passes it (``build/four_state_final``,
  outside this run).

Scan shift passed for the three chains (1,612, 1,613 and 189 flops), and
the clock reports were written (``clk`` at FF 155.6 to 188.7 ps, spread
33.1 ps).

5.2 Top
-------

The final top reached GDS in 105:55 from its RTL. Its ECO, on sign-off's
extraction:

.. code-block:: text

   eco: before: setup 38.9 ps, hold -10.9 ps, setup TNS 0.0 ps
   eco: after repair: setup 51.3 ps, hold 8.1 ps, setup TNS 0.0 ps
   eco: ring_out_valid at 385.81 ps, buffer eco_slew_buffer_0 at 56.84 77.44 um
   eco: 552 nets to route again, 552 of them beside changed cells
   [ERROR DRT-1231] Pin u_feature_builder.trigger_features\[62\]$_DFF_P_/SI
   does not have access point

Detailed routing stopped in its third pass, after 60:20, on a scan pin
that no changed cell touches; the ECO's rule of routing again the nets
beside each changed cell (run fc-eco1) did not reach it. The remaining
steps of ms-4f were stopped, since they would have judged the top without
its ECO. The final top is not signed off in this run.

The ECO's route now catches DRT-1231 and routes again with every signal
and clock wire destroyed, from the guides of the same global route, as
``signoff help closing`` describes for this error; a route that ends
without the error takes no part of it. A rerun of the final top's ECO
with it was started on ms-4f's routed top in that checkout. Its route
stopped on the same pin in the same pass, and the second route then began
on all 12,245 nets with pin access complete:

.. code-block:: text

   [ERROR DRT-1231] Pin u_feature_builder.trigger_features\[62\]$_DFF_P_/SI
   does not have access point
   eco: detailed route stopped with DRT-1231; the wires of 12245 nets
   destroyed, routed again from the guides
   [INFO DRT-0166] Complete pin access.

It had not finished when this record was written, and its result is not
known here.
