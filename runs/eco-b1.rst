.. ======================================================================
.. eco-b1.rst    Ring-reset ECO on base-1.0's routed top
.. ======================================================================

=====================================================
eco-b1: ring-reset ECO on base-1.0's routed top
=====================================================

1. Run
======

eco-b1 built base-1.1, base-1.0's top with the ring-reset erratum fixed
by a functional ECO on its routed database. It ran ``make
flow_classifier-eco REVISION=base_eco NUM_CORES=4`` in a clone of
branch ``base-eco``, then ``signoff run
signoff/flow_classifier_base_eco.toml`` and the project's own checks, on
4 threads beside other work. ``build/flow`` held base-1.0's routed levels
as run ms-9 rebuilt them, and their content stamps were unchanged, so
none of the base's stages ran again. The partition's base-1.0 sign-off
was run again on the same build (``signoff run
signoff/tree_engine.toml``) for the top's levels check, and gave SIGNOFF
PASS with 28 items and the figures of run ms-4.

2. Cause
========

A ring reset of exactly one ``ring_clk`` period leaves ``ring_in_ready``
high for one cycle while the ring stops are in reset, and a byte taken in
that cycle shifts every later frame by one byte (final revision section
7.2). In base-1.0, ``ring_in_ready`` is ``ring_ready_q`` ANDed with the
synchronizer's output. The routed top builds it from the two registers'
QN pins as a NOR2 (``_12404_``), one input through the placement buffer
``place2482``, and drives the pin through ``output170``, which also feeds
``ring_pin_ready``.

3. Fix
======

The RTL change is the final revision's one term, ``eco/ring_in_ready.patch``:
``ring_in_ready`` also takes the distributed reset ``ring_reset_n``. make
applies it to a copy in ``build/base_eco/rtl``, so ``rtl/`` and the base's
stage inputs stay as base-1.0 has them. The patched top was synthesized
with the base's settings (``flow_classifier-synth``), which maps the port
to an AND3 of ``ring_reset_n``, ``ring_ready_q`` (through an inverter of
its QN) and the synchronizer's output. No tool computes a functional
patch, so ``flow/base_eco/eco.tcl`` takes that cone into the database by
hand. It finds the NOR2 from the port by query and checks its inputs, and
replaces it by a NOR3 of the three registers' QN nets, the same function
in the polarity that the routed top already uses. Sign-off's equiv
proves the result against the patched netlist.

Base-1.0 holds no spare cells, so the change cannot be metal-only. Both
new cells take the place of fill cells:

* ``eco_ring_in_ready`` (NOR3x1) stands at the NOR2's origin. It is
  0.27 um wider and also takes the DECAPx4 ``FILLER_166_1043`` to its
  east.
* ``ring_reset_n`` lies 105 um north of the gate. Its QN reached the new
  input at 324 ps of slew by the placement estimate, over the limit of
  320 ps, so the branch is driven by ``eco_ring_reset_buffer`` (BUFx2),
  placed in the nearest fill cell that can hold it (the DECAPx6
  ``FILLER_555_998``, in the row beside the register).

Every other cell is locked during legalization, and the script stops if
either new cell moves. Only the five nets whose pins changed lose their
wires: the NOR3's three inputs, its output and the new branch
``eco_ring_reset_n``. The clock nets carry no non-default rule since
base-1.0's own ECO route. The router keeps every net with a wire in its
first passes and routes the five nets around them. The remainders of the
two fill cells are filled again (``ECO_FILL_*``).

The lines of the ECO:

.. code-block:: text

   eco: _12404_ NOR2x1_ASAP7_75t_R: A net2481, B _02882_, Y net169
   eco: _12404_ removed; eco_ring_in_ready NOR3x1 added: A net2481, B _02882_, C eco_ring_reset_n, Y net169
   eco: eco_ring_reset_buffer BUFx2 added: A _02306_, Y eco_ring_reset_n
   eco: fill removed: {FILLER_166_1043 DECAPx4_ASAP7_75t_R} {FILLER_555_998 DECAPx6_ASAP7_75t_R}
   eco: eco_ring_in_ready at 55.998 45.090 um
   eco: eco_ring_reset_buffer at 53.892 150.120 um
   eco: 5 nets to route again: net2481 _02882_ _02306_ eco_ring_reset_n net169

The router kept every net that had a wire through its first pass and
routed the five nets around them. That pass left five shorts, which the
second pass cleared without routing any other net again (section 7,
``nets_rerouted``):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5.
   Viol/Layer          M3     M5
   Short                3      2
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 159832 um.
   eco: fill added: {ECO_FILL_166_1048 DECAPx1_ASAP7_75t_R} {ECO_FILL_166_1052 FILLERxp5_ASAP7_75t_R}
     {ECO_FILL_555_1003 DECAPx2_ASAP7_75t_R} {ECO_FILL_555_1009 FILLER_ASAP7_75t_R}
     {ECO_FILL_555_1011 FILLERxp5_ASAP7_75t_R}

Each pass of the detailed router took about 26 minutes on 4 threads, most
of the ECO's hour, because the router visits the whole top in every pass
however few nets it routes.

4. Changed area
===============

The changed cells and nets are listed below from the databases before
and after the ECO (wire length in um by layer, read from each net's
wire).

.. code-block:: text

   base-1.0
   net2481              2 pins    4 vias  M2 0.6, M3 74.1
   _02882_              4 pins    7 vias  M2 1.4, M3 2.4
   _02306_              6 pins   25 vias  M2 2.9, M3 8.7, M4 1.5
   net169               3 pins    7 vias  M2 0.6, M3 2.3
   _12404_                 NOR2x1_ASAP7_75t_R       55.998   45.090  R0
   FILLER_166_1043         DECAPx4_ASAP7_75t_R      56.322   45.090  R0
   FILLER_555_998          DECAPx6_ASAP7_75t_R      53.892  150.120  MX

   base-1.1
   net2481              2 pins   10 vias  M2 1.0, M3 74.2
   _02882_              4 pins    7 vias  M2 1.3, M3 2.4
   _02306_              7 pins   22 vias  M2 2.4, M3 8.0, M4 2.9
   eco_ring_reset_n     2 pins   16 vias  M3 0.1, M4 2.5, M5 105.0
   net169               3 pins    7 vias  M2 0.7, M3 2.3
   eco_ring_in_ready       NOR3x1_ASAP7_75t_R       55.998   45.090  R0
   eco_ring_reset_buffer   BUFx2_ASAP7_75t_R        53.892  150.120  MX
   ECO_FILL_166_1048       DECAPx1_ASAP7_75t_R      56.592   45.090  R0
   ECO_FILL_166_1052       FILLERxp5_ASAP7_75t_R    56.808   45.090  R0
   ECO_FILL_555_1003       DECAPx2_ASAP7_75t_R      54.162  150.120  MX
   ECO_FILL_555_1009       FILLER_ASAP7_75t_R       54.486  150.120  MX
   ECO_FILL_555_1011       FILLERxp5_ASAP7_75t_R    54.594  150.120  MX

The new branch runs 105 um north on M5 from the buffer beside
``ring_reset_n`` to the NOR3 near the south edge, beside the NOR2's other
inputs, which come down the same column on M3 from ``ring_ready_q``
(74 um).

5. Timing of the new path
=========================

The new path runs from ``ring_reset_n`` through the buffer and the NOR3
to ``ring_in_ready``, and to ``ring_pin_ready``. It is timed by the ring's
output budget of 4 ns, as ``ring_in_ready`` was before, and needs no new
exception. ``make base_eco-timing`` read it from the final report's
extraction, one corner a session, with the ``func`` constraints as
sign-off reads them:

.. code-block:: text

   eco_timing: slow, ring_reset_n to ring_in_ready (max)
     692.2   data arrival time
    6349.2   data required time
    5657.0   slack (MET)
   eco_timing: fast, ring_reset_n to ring_in_ready (min)
     341.7   data arrival time
     224.4   data required time
     117.2   slack (MET)

Into ``ring_pin_ready`` the path has +9,671.2 ps of setup at SS and
+75.7 ps of hold at FF. The branch reaches the NOR3 at 105.5 ps of slew
at SS, against 324 ps without the buffer by the placement estimate.

6. Spare cells
==============

Base-1.0 was placed without spare cells, and every free site of its rows
holds a fill or decap cell, so the new gate could only be added by
placement, with new cells in the base layers. A metal-only fix of this
size needs two spares within a few micrometres of the right places: a
gate that can take a third input next to the ``ring_in_ready`` driver
near the south edge (a NOR3x1 or an AND3x1), and a BUFx2 beside
``ring_reset_n``, whose branch to that gate is 105 um long. For a later
base layout this means a spare cluster of about one NAND3x1, one NOR3x1,
one AO21x1, two INVx2 and two BUFx2 beside each group of control
registers of the ring, reset and ready logic (``ring_stop``, the reset
synchronizers and the port registers on the south edge), placed after
global placement with their inputs tied and kept out of repair.

7. Sign-off
===========

``signoff run signoff/flow_classifier_base_eco.toml --record -j 4`` judged
the ECO's top against the locked limits of the top, with the patched RTL
as its design and the patched synthesis as ``files.synth``. Its bench is
the base's bench with the patched ``ring_reset`` run
(``eco/ring_reset_bench.patch``), which sign-off runs on the patched RTL
(bench) and on both netlists from four starts (gatesim).

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 156 s
   PASS  slack        36 of 36 items passed, 395 s
   PASS  equiv        6 of 6 items passed, 522 s
   PASS  bench        16 of 16 items passed, 528 s
   PASS  gatesim      24 of 24 items passed, 1523 s
   PASS  mutants      2 of 2 items passed, 3469 s
   PASS  drc          3 of 3 items passed, 5083 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS flow_classifier_base_eco: 29 passed; not applicable: lock,
     antenna, rebuilt, faults, record

The ``[frozen]`` figures against base-1.0's routed top, and the goals set
for them from the size of the patch before the run, are listed below.
Fill cells are not counted by the check, so the goals count the ECO's own
cells. A first setting that counted the fill cells as well (7 added, 3
removed) and named the new cells and fill cells under ``except`` was
corrected after ``--only frozen,goals,equiv``, which fails on an
``except`` name that matches no change.

================  ======  ======
Figure            Goal    eco-b1
================  ======  ======
cells_added       2       2
cells_removed     1       1
cells_resized     0       0
cells_moved       0       0
nets_rerouted     5       5
================  ======  ======

The figures of base-1.0's top (run ms-7, as recorded in
``runs/signoff.csv``) and of base-1.1 are compared below.

=============================  ==============  ==============
Figure                         base-1.0        base-1.1
=============================  ==============  ==============
setup at SS                    +22.3 ps        +22.7 ps
hold at FF                     +4.4 ps         +4.4 ps
router violations, DRC         0, pass         0, pass
power at SS, workload          212.6 mW        212.6 mW
placed cells                   12,534          12,535
cell area                      1,971.8 um2     1,971.9 um2
synthesized cells              9,968           9,929
wire length                    159,725 um      159,832 um
=============================  ==============  ==============

``--record`` wrote the figures to ``runs/signoff.csv`` under
``flow_classifier_base_eco``. The synthesized netlist is the patched
RTL's, whose synthesis gave 39 fewer cells overall, and equiv proves the
ECO's netlist against it. The placed cells of base-1.0 are those of
base-1.1 less the two added and plus the one removed.

8. Own checks
=============

The project's own checks ran on the ECO's top with ``REVISION=base_eco``,
each into a folder of its own, and all passed:

* scan shift through the nine chains of the ECO's netlist with the
  partition's (``make flow_classifier-scan``): chains 0 to 7 of 1,902 to
  1,917 flops and chain 8 of 972 flops, 9 passed, 0 failed;
* the four-state run on the patched RTL (``make four-state``):
  ``four_state: PASS``;
* the top's targets (``make flow_classifier-targets``): 190 pins on their
  sides, 2,662 flops all on a chain, 0 of 12,535 cells SLVT,
  ``check_floorplan: flow_classifier passed``;
* the clock reports at SS, TT and FF (``make flow_classifier-clocks``):
  ``clk`` insertion 444.4 to 500.3 ps and ``ring_clk`` 339.0 to 385.2 ps
  at SS, as in base-1.0 (run ms-5);
* flat timing with the base's partitions (``make flat-timing``):

.. code-block:: text

   group                 corner  check     flat ps  views ps   diff ps
   all                   slow    setup        25.6      22.8      +2.8
   all                   slow    hold         19.9      19.9      +0.0
   all                   fast    hold          4.4       4.4      +0.0
   out_of_partitions     slow    hold         66.6      85.3     -18.7
   flat timing: PASS

* the patched bench's ``ring_reset`` run, built outside sign-off with
  the same options: ``make base_eco-ring-reset`` passes on the patched
  top, and ``make base_eco-ring-reset-on-base`` fails on base-1.0's top
  file, which shows the erratum:

.. code-block:: text

   ERROR at 47623370: one-period ring reset after 1 bytes: ring_in_ready fell 2 and rose 2 times
   ERROR at 47793370: engine 1 ID across a one-period ring reset: hop byte fb, expected fd
   ERROR at 47793370: engine 1 ID across a one-period ring reset: status 90, expected 1
   BENCH FAIL (581 errors)

The partition is not changed. Its base-1.0 sign-off was run again on the
same build for the top's levels check (SIGNOFF PASS, 28 items, setup
+12.1 ps, hold +6.1 ps, 49.75 mW), and its own checks were not run again.

9. Hand-off
===========

``make handoff REVISION=base_eco HANDOFF_RUN=eco-b1`` wrote base-1.1's
views to ``build/handoff/base_eco``: GDS, netlist and SPEF of both
levels, the standalone SDCs of both levels and modes, and the LEF and
Liberty at SS, TT and FF of both levels. The partition's activity comes
from its base-1.0 sign-off folder (``flow/base_eco.mk``).

``make handoff-model-check REVISION=base_eco`` passed at every corner,
with the largest judged differences at the same port as base-1.0's
(run ho-1):

.. code-block:: text

   model_check: slow: 287 port checks, largest difference +22.6 ps at scan_in[2] hold, 0 beyond 25.0 ps
   model_check: typical: 287 port checks, largest difference +14.3 ps at scan_in[2] hold, 0 beyond 25.0 ps
   model_check: fast: 287 port checks, largest difference +9.7 ps at scan_in[2] hold, 0 beyond 25.0 ps

The output checks on the other arrival, shown and not judged, are
largest at ``ring_in_ready`` as in base-1.0 (+120.1 ps at SS, against
+103.9 ps). Against the views of run ms-9's base, the top's LEF, its
``shift`` SDC and the partition's views are equal, the Liberty views
differ in the insertion and the ``ring_in_ready`` arcs, and the ``func``
SDC names another register of equal arrival as the ``clk`` reference.

``make handoff-sdc-check REVISION=base_eco`` passed at both levels and
modes: every figure equal to the project's SDC read with SS and FF
together (0.000 ps), and at most 3.30 ps from sign-off's one-corner
reading (the top's ``shift`` mode at FF), as in base-1.0 (run ho-2).

10. Not run and open
====================

* The sign-off command's lock check is not applicable in a clone outside
  the working checkout. The locked files of ``tb/`` and ``signoff/`` were
  compared with the lock file by file and are unchanged.
* ``make signoff REVISION=base_eco`` was not run whole. Its steps ran one
  by one in the same build (the ECO stage, the sign-off, the own checks),
  and base-1.0's stages were current by their stamps. The ECO stage's
  path report failed on a variable name in its first run and was moved
  to ``make base_eco-timing``. The stage's link steps after it were then
  run by hand and its stamp written from the hash of the unchanged ECO
  script.
* The own checks and the hand-off ran beside the sign-off run, on one
  thread each.
