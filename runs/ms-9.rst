.. ======================================================================
.. ms-9.rst    make signoff of the final revision, judging release 1.1
.. ======================================================================

====================================================================
ms-9: make signoff REVISION=final from a clean checkout, release 1.1
====================================================================

1. Run
======

Run ms-8 built release 1.1 and signed off both final levels, but the
final revision's flat timing failed its agreement check: hold into the
partitions at SS read 119.8 ps flat and 85.7 ps on the partition's views.
ms-9 built the final revision again from a clean clone of commit bdea760,
with ``build/`` linked to an empty folder::

   make signoff REVISION=final NUM_CORES=6 SIGNOFF_FLAGS=--record

As in every ``make signoff REVISION=final`` run alone, it built the base's
routed partition and top beside its own levels (``BASE_LEVELS=build``)
for the ``[frozen]`` check. Its layout inputs are those of ms-8.

While the final top's ECO ran, the cause of the flat-timing miss was
found on the final top before its ECO (section 2), and the fix was
committed as 3603147. The clone was fast-forwarded to 3603147 at 21:20
UTC, about 70 minutes before its flat-timing step ran. Between bdea760
and 3603147 only ``flow/scripts/flat_timing.tcl``,
``flow/scripts/flat_summary.py``, ``tests/test_flat_summary.py`` and
``doc/specification.rst`` changed; none of them is among the inputs of
the Makefile's stage stamps, and no layout stage ran twice. The stage
stamps of both revisions read at 21:35 UTC were equal to those read
after the hand-off steps of section 6. The steps after
that time, both levels' ``signoff run`` and own checks among them (the
partition's sign-off was then still waiting for the base's levels), ran
from the checkout of 3603147. Nothing was resumed or rerun by hand within the command.

2. Flat timing: the cause
=========================

``flat_timing.tcl`` ran on the final top before its ECO, with the
routed partition of this run, at SS and FF, flat and on the views, into
a folder of its own. It reported the worst path of each group. On the
views, the worst hold path "into the partitions" at SS was a path out of
one:

.. code-block:: text

   Startpoint: u_engine1 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_verdict_merge.g_entry[1].stored[22]$_DFF_P_
     189.9  189.9   clock network delay (propagated)
       0.0  189.9 ^ u_engine1/clk (tree_engine)
     335.8  525.7 v u_engine1/result_margin[3] (tree_engine)
            86.5   slack (MET)

A path launched inside a partition starts, on the views, at the view's
clock pin, which is one of the partition's inputs, so the group taken
through every input pin of the partitions also held every path out of
them. Flat, the same path starts at the register inside the partition,
behind the hierarchical clock pin, and is counted out of the partitions
only. That is why the views' hold into and out of the partitions at SS
were equal in runs ms-3 to ms-5 (84.2 ps both). In the base, the paths
that do enter a partition were about as close (flat 81.8 to 89.9 ps); in
the final revision they are not (flat 157.3 ps before the ECO, 119.8 ps
after it in ms-8), so the views' figure was that of a path out.

A first reading, that the views timed the scan links that flat timing
does not, was tried in commit 41627b2 and withdrawn in 3603147: flat
timing does time the scan flops' SI pins in ``func`` (``SDFHx1`` has no
condition on them), 89.1 ps at SS and 4.9 ps at FF flat against 94.3 and
7.3 ps on the views.

The fix leaves the partitions' clock pins, ``clk`` and ``ring_clk``, out
of the group into the partitions in both runs, and stops if they are
not found on every partition (``flat_timing.tcl``). Flat, no data path
passes through them, so the flat figures do not change. The summary now
also fails when the views run lacks a figure that the flat run has, which
it had passed over before. Before the ECO, on the same databases:

.. code-block:: text

   group                 corner  check     flat ps  views ps   diff ps
   into_partitions       slow    setup       -26.8     -29.7      +2.9  MISS
   out_of_partitions     slow    setup        94.4      98.3      -3.9
   into_partitions       slow    hold         89.1      94.3      -5.2
   out_of_partitions     slow    hold         71.9      86.5     -14.6
   into_partitions       fast    hold          4.9       7.3      -2.4
   out_of_partitions     fast    hold         38.1      36.8      +1.3

where the old grouping gave +97.3 ps (setup) and +70.8 ps (hold) into
the partitions at SS. The misses are those of the top before its ECO.
``tests/test_flat_summary.py`` runs the summary on made-up logs: it
fails on ms-8's reading (+34.1 ps), on a negative slack, on a views log
without a group, on an unparsed line and on an error in a log, and
passes on agreement.

The base's flat timing was run again with the fixed script on the base's
routed levels of this run (``make flat-timing`` in the same checkout,
275 s):

.. code-block:: text

   group                 corner  check     flat ps  views ps   diff ps
   into_partitions       slow    setup        25.8      23.0      +2.8
   out_of_partitions     slow    setup        54.3      59.3      -5.0
   top_registers         slow    setup        54.8      54.8      +0.0
   into_partitions       slow    hold         81.8      86.7      -4.9
   out_of_partitions     slow    hold         66.6      85.3     -18.7
   top_registers         slow    hold         19.9      19.9      +0.0
   into_partitions       fast    hold          8.1      10.6      -2.5
   out_of_partitions     fast    hold         47.0      47.1      -0.1
   top_registers         fast    hold          4.4       4.4      +0.0
   flat timing: PASS

3. Times
========

From ``build/signoff/times_final.txt`` (seconds):

==========================================================  =======
Step                                                        ms-9
==========================================================  =======
``tree_engine`` to GDS, from the RTL                        4,542
``tree_engine`` views, three corners                        328
``signoff run --record`` of ``tree_engine``, with its wait  8,149
``tree_engine`` own checks                                  361
``flow_classifier`` to GDS, from the RTL                    5,530
``flow_classifier`` ECO                                     2,804
``signoff run --record`` of ``flow_classifier``             1,682
``flow_classifier`` own checks                              1,714
==========================================================  =======

The partition's sign-off step includes its wait for the base's ECO,
which ``make signoff REVISION=final`` built beside it and which wrote
``exit 0`` to ``build/flow/levels.status`` at 21:28 UTC. The command ran
from 18:01 to 22:10 UTC (about 14,900 s, 4 h 9 min) on 12 cores, ended
with every step at exit 0 in ``times_final.txt``. Its last recipe line,
``! grep -q "exit [1-9]"`` on that file, passed and make reported no
error, so the command ended with exit status 0; the status itself was
not captured, since the command ran in the background with its output in
a log. The own checks of the top ran beside its sign-off.

4. Final revision
=================

Both levels repeated ms-8's figures, and ``--record`` wrote no change to
``runs/signoff.csv``.

The partition:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 143 s
   SIGNOFF PASS tree_engine_final: 28 passed; not applicable: lock,
     antenna, rebuilt, levels, faults, record
   figures: synth_cells=19754 cell_area_um2=3116.6 wire_length_um=1.1285e+05
     power_mw=51.91 setup_slack_ns=0.047794 hold_slack_ns=0.006258
   pass  utilization  final revision starts at 53.2%, measured (54% +- 1.5 wanted)
   pass  vt           6466 of 22680 cells SLVT (28.5%, at most 35%)
   chain 0 1612 flops PASS, chain 1 1613 flops PASS, chain 2 189 flops PASS
   four_state: PASS

The top's ECO, with a hold margin of 14 ps, gave ms-8's lines:

.. code-block:: text

   eco: before: setup -28.7 ps, hold -14.7 ps, setup TNS -28.7 ps
   eco: after repair: setup 46.9 ps, hold 14.1 ps, setup TNS 0.0 ps
   eco: 1 slew buffers by the extraction
   eco: 3979 nets to route again, 3979 of them beside changed cells

The top:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 122 s
   SIGNOFF PASS flow_classifier_final: 29 passed; not applicable: lock,
     antenna, rebuilt, faults, record
   figures: synth_cells=9887 cell_area_um2=1998.2 wire_length_um=1.5959e+05
     power_mw=221.27 setup_slack_ns=0.027494 hold_slack_ns=0.007709
   pass  vt           0 of 12739 cells SLVT (0.0%, at most 35%)
   chains 0 to 7 1917 to 1919 flops PASS, chain 8 972 flops PASS
   clk flops: 2446, insertion 414.7 to 463.0, spread 48.3 (SS)

Flat timing of the final revision, with the fixed grouping:

.. code-block:: text

   group                 corner  check     flat ps  views ps   diff ps
   all                   slow    setup        30.6      27.8      +2.8
   into_partitions       slow    setup        30.6      27.8      +2.8
   out_of_partitions     slow    setup        93.4      97.3      -3.9
   top_registers         slow    setup        49.9      49.9      +0.0
   partition_registers   slow    setup        30.6
   all                   slow    hold         11.1      11.1      +0.0
   into_partitions       slow    hold        119.8     125.0      -5.2
   out_of_partitions     slow    hold         71.8      85.7     -13.9
   top_registers         slow    hold         11.1      11.1      +0.0
   partition_registers   slow    hold         22.7
   all                   fast    hold          6.3       7.7      -1.4
   into_partitions       fast    hold         23.4      25.7      -2.3
   out_of_partitions     fast    hold         37.2      35.9      +1.3
   top_registers         fast    hold          7.7       7.7      +0.0
   partition_registers   fast    hold          6.3
   flat timing: PASS

Flat, hold into the partitions at SS is 119.8 ps as in ms-8; the views
now read 125.0 ps for the same group, where they read 85.7 ps on the
path out of engine 1 before.

5. Base
=======

The base's levels built beside the final revision repeated ms-7's: the
top's ECO gave ``setup -17.5 ps, hold -16.6 ps`` before and ``setup
40.9 ps, hold 8.0 ps`` after repair. The base was not signed off in this
run; its flat timing with the fixed grouping passed (section 2). For its
hand-off, sign-off's power check was run alone at both base levels
(``signoff run ... --only power``, SIGNOFF PARTIAL), since ``make
handoff`` reads the workload's activity from the base's sign-off folder:
49.75 mW for the partition, as in ms-4.

6. Hand-off
===========

In the same checkout and build, after the run (``build/`` of ms-9):

* ``signoff run signoff/tree_engine.toml --only power --out
  build/signoff/tree_engine`` (233 s) and the same for
  ``flow_classifier`` (177 s), SIGNOFF PARTIAL, for the base's activity;
* ``make handoff HANDOFF_RUN=ms-9 NUM_CORES=3 && make handoff-model-check
  && make handoff-sdc-check``, exit 0 in 1,674 s;
* ``make handoff REVISION=final HANDOFF_RUN=ms-9 NUM_CORES=3 && make
  handoff-model-check REVISION=final && make handoff-sdc-check
  REVISION=final``, exit 2 in 897 s, at the model check; the SDC check
  was then run alone (``make handoff-sdc-check REVISION=final``), exit 0
  in 740 s: every figure of both levels and modes equal to the project's
  SDC read with both corners (0.000 ps), and at most 3.93 ps from
  sign-off's one-corner reading (the top's ``shift`` mode at FF).

The base's model check repeated run ho-1 (largest judged difference
+22.0 ps at SS, +14.2 ps at TT, +9.8 ps at FF, all at ``scan_in[2]``
hold), and its SDC check passed at both levels and modes.

The final top's model check failed at SS, where two ports differ from the
routed top by more than the check's 25 ps:

.. code-block:: text

   port                check    routed ps   view ps   diff ps
   ring_in_data[5]     setup       5690.1    5664.3     -25.8  beyond the tolerance
   scan_in[3]          hold         155.7     181.5     +25.8  beyond the tolerance
   ring_in_data[5]     hold         131.3     155.1     +23.7
   scan_in[2]          hold         184.0     206.0     +22.0
   model_check: slow: 287 port checks, largest difference -25.8 ps at
     ring_in_data[5] setup, 2 beyond 25.0 ps
   model check slow: FAIL
   model_check: typical: largest difference +16.8 ps at ring_in_data[5] hold,
     0 beyond 25.0 ps
   model_check: fast: largest difference +12.2 ps at ring_in_data[5] hold,
     0 beyond 25.0 ps

The view reads ``scan_in[3]``'s hold at SS 25.8 ps better than the routed
top, and ``ring_in_data[5]``'s setup 25.8 ps worse; in release 1.0 the
largest difference was +16.5 ps. In the routed top's SPEF the two port
nets carry 28.4 fF (``scan_in[3]``) and 27.0 fF (``ring_in_data[5]``),
against 0.28 and 0.25 fF in the base's top of this run, whose input
buffers sit at the pins; ``scan_in[2]``, the base's largest difference
in run ho-1, carries 21.7 fF. This fits run ho-1's finding that the
wrapper drives a port's load as one lumped capacitance, so that the
edge at the first cell differs from the one through the routed net, and
the difference grows with the net. It was not traced further, nor why
the final top's input buffers of these ports lie away from their pins.
The miss stays open (section 7).

7. Result
=========

=====================================  ================  ================
Figure                                 ms-8              ms-9
=====================================  ================  ================
partition, verdict                     PASS, 28 items    PASS, 28 items
partition, start utilization           53.2%             53.2%
top, verdict                           PASS, 29 items    PASS, 29 items
top, hold at FF                        +7.7 ps           +7.7 ps
flat timing                            FAIL, agreement   PASS
final revision's exit status           2                 0
=====================================  ================  ================

``make signoff REVISION=final`` from a clean checkout ended with exit
status 0, with SIGNOFF PASS at both final levels, the partition starting
at 53.2%, and every own check passing. This records release 1.1
(``doc/release.rst`` section 4). Open: the final top's hand-off model
misses its check at SS by 0.8 ps at two ports, and the findings of
design review FR-19.
