.. ======================================================================
.. ms-3.rst    Third run of make signoff, on the views of run vw-1
.. ======================================================================

=====================================================
ms-3: third run of make signoff, on the views of vw-1
=====================================================

1. Run
======

ms-3 ran ``make signoff SIGNOFF_FLAGS=--record`` at commit caeec1a in the
working checkout, on 6 threads, beside the final revision's own run and a
CI run. It is not a run from a clean checkout. The partition's stages to
GDS were current by their content stamps (built at commit 18a9fd9 and
identical in run ms-2), so the run wrote the partition's views afresh with
the measured arcs of run vw-1, judged the partition, and built the top
from its floorplan, because the top's SDC and the early views had changed.
The top's ECO then buffered the nets over the slew limit by sign-off's
extraction.

A trial of the new ECO on run ms-2's top (4 threads) placed the four
slew buffers of the ring outputs in the channel west of engine 0 and met
setup with +5.7 ps and hold with +8.0 ps in the repair's own timing. It
was stopped in its first routing pass to free memory for the two top
routes beside it.

2. Times
========

The wall time of each step is listed below (``build/signoff/times.txt``).

========================================================  =======
Step                                                      Time
========================================================  =======
``tree_engine`` to GDS, current                           0:00
``tree_engine`` views, three corners                      6:13
``signoff run --record`` of ``tree_engine``               17:09
``tree_engine`` own checks                                6:36
``flow_classifier`` to GDS, from the end of the views     129:22
``flow_classifier`` ECO                                   74:27
``signoff run --record`` of ``flow_classifier``           52:18
``flow_classifier`` own checks, beside it                 48:14
========================================================  =======

3. Partition
============

The partition gave SIGNOFF PASS with the figures of run te-f2 (28 passed;
``--record`` wrote no change to ``runs/signoff.csv``). Its own checks
passed.

4. Top
======

4.1 Before the ECO
------------------

At global route, setup into the partitions now read as flat timing reads
it. The scan link from ``scan_in[6]`` into ``u_engine3/scan_in[0]`` missed
by 57.8 ps: it runs through BUFx3 and BUFx4f buffers at up to 125 ps of
slew, and reaches the pin at 113 ps, where the view's setup holds the two
HB4 delay cells that the partition's hold repair put behind that pin. The
flow's repair at global route stayed on the three scan-enable paths into
the first stages of the ring synchronizers (-108.6 ps), which only the
flow's constraints time, and resized three cells.

.. code-block:: text

   eco: before: setup -35.8 ps, hold -16.6 ps, setup TNS -119.0 ps
   u_engine3/scan_in[0] (tree_engine)   1143.37 1158.92  -15.55 (VIOLATED)
   ring_out_data[3]                      320.00  444.89 -124.89 (VIOLATED)
   eco: after repair: setup -35.8 ps, hold 8.0 ps, setup TNS -103.4 ps
   u_engine3/scan_in[0] (tree_engine)   1143.86 1121.78   22.08 (MET)
   eco: ring_out_data[3] at 444.89 ps, buffer eco_slew_buffer_0 at 97.09 81.09 um
   eco: ring_out_data[2] at 309.29 ps, buffer eco_slew_buffer_1 at 97.09 80.14 um
   eco: ring_out_data[1] at 289.13 ps, buffer eco_slew_buffer_2 at 97.09 71.37 um

The -35.8 ps is the scan-enable group above, which sign-off does not time.

4.2 After the ECO
-----------------

The ECO (74:27) routed 750 nets again with no violation. The flow's own
extraction then read no slew over the limit (worst 287 ps against 320).
Sign-off of the top (``--record``) read:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.022508 ns (at least 0), scan_in[6] to
           u_engine3/scan_in[0]; 1 of 6158 endpoints miss, by 0.02251 ns in all

Every other item that had finished by this record passed: lock, design,
bench, coverage, mutants, gate simulation, equivalence, crossings,
structure, placement, size, grid, macros, routing, LVS, IR drop, power,
clocks, constraints and exceptions, and DRC (3,128 s of the run). The
verdict:

.. code-block:: text

   SIGNOFF FAIL flow_classifier (not signed off): 28 passed; failed: slack;
     not applicable: frozen, antenna, rebuilt, faults, record
   figures: setup_slack_ns=-0.022508 hold_slack_ns=0.004439 power_mw=212.62
     cell_area_um2=1971.3 wire_length_um=1.5973e+05

The top's own checks: all nine chains shift, the clock reports and the
targets pass, and flat timing fails on the same scan link only, with both
analyses within 18.6 ps of each other in every group:

.. code-block:: text

   group                 corner  check     flat ps  views ps   diff ps
   into_partitions       slow    setup       -18.8     -21.6      +2.8  MISS
   out_of_partitions     slow    setup        57.3      62.5      -5.2
   top_registers         slow    setup        55.0      55.0      +0.0
   into_partitions       slow    hold         89.9      84.2      +5.7
   out_of_partitions     slow    hold         65.6      84.2     -18.6
   top_registers         slow    hold         20.0      20.0      +0.0
   into_partitions       fast    hold          8.2      10.7      -2.5
   out_of_partitions     fast    hold         46.5      46.6      -0.1
   top_registers         fast    hold          4.4       4.4      +0.0
   flat timing: FAIL

The scan link of section 4.1 misses by 22.5 ps after the ECO, where the
ECO's repair had read +22.1 ps. The repair resized one buffer of the link
(BUFx3 to BUFx4f) and judged the link's nets by the resizer's placement
estimate, since their routes were destroyed and not yet made; the routed
link is 44.6 ps slower than that estimate, and reaches the pin at 135 ps
of slew:

.. code-block:: text

   1   18.1952    0.0656    0.0438    0.9452 v place2495/Y (BUFx3_ASAP7_75t_L)
   1   16.3014    0.0499    0.0906    1.0358 v place2494/Y (BUFx4f_ASAP7_75t_L)
   1   20.8717    0.0607    0.0738    1.1097 v place2493/Y (BUFx4f_ASAP7_75t_L)
                  0.1351    0.0421    1.1518 v u_engine3/scan_in[0] (tree_engine)

The link is timed in ``func`` at the full clock because its port carries a
budget of 40% of the period there, and the partition holds two HB4 delay
cells behind ``scan_in[0]``. The next ECO must judge the nets that it
routes again by their routed parasitics: a second round on sign-off's
extraction of its own result, or a stronger buffer chain on the link set
by the extraction before routing.

==========================================  ==============  ==============
Figure                                      ms-2            ms-3
==========================================  ==============  ==============
views                                       as written      measured arcs
setup slack, SS, sign-off                   +15.8 ps        -22.5 ps
hold slack, sign-off                        +5.6 ps         +4.4 ps
slew over 320 ps, SS                        2 output ports  none
flat timing, setup into partitions          -9.9 ps         -18.8 ps
largest flat-to-views difference            28.8 ps         18.6 ps
scan link into engine 3, before the ECO     not reported    -57.8 ps (GRT)
==========================================  ==============  ==============

The ms-2 figure of +15.8 ps was read on the views as written, which timed
the scan links up to 112 ps better than flat timing (vw-1).

5. Final revision
=================

Beside ms-3, ``make signoff REVISION=final`` ran in the same checkout once
the final revision's top had been built (commit caeec1a, 6 threads). It
judged the final partition of run te-f5 again and ran the final top's ECO
and sign-off.

* The final partition gave SIGNOFF OPEN: 28 items passed, mutants among
  them (27 of 30 with the bench's correction ladder), and electrical
  stayed open on its pending row (``scan_in[1]`` meets its first scan flop
  with no buffer). Its targets check failed on the known start
  utilization (57.1% against 54%).
* The final top's ECO (100:40) repaired setup to +5.5 ps and hold to
  +8.0 ps in its own timing, needed no slew buffer, and routed 612 nets
  again with no violation.
* The final top's sign-off passed slack, electrical, frozen (ports, pins,
  pin order and outline equal to the base's routed top of ms-3), routing,
  LVS, IR drop and every other item that had finished by this record, and
  failed mutants with 25 of 30 caught against 85%. Survivors 1 and 25 lie
  in the syndrome-select compare of engine 0's stages 5 and 11, 3 in
  engine 3's input clock gate, and 26 and 30 in the ring stop.
* DRC then passed, and the final top's verdict was:

  .. code-block:: text

     SIGNOFF FAIL flow_classifier_final (not signed off): 28 passed; failed:
       mutants, record; open: levels; not applicable: antenna, rebuilt, faults
     figures: setup_slack_ns=0.00097 hold_slack_ns=0.007501 power_mw=219.81
       cell_area_um2=1971.7 wire_length_um=1.608e+05

  Record failed because the run was made without ``--record`` and
  ``runs/signoff.csv`` has no row of the final top; levels is open because
  the final partition is. The top's flat timing had not finished when
  this record was written, and is not recorded.
