.. ======================================================================
.. ho-1.rst    The top's abstract and timing model, and their check
.. ======================================================================

=============================================================
ho-1: The top's abstract and timing model, and their check
=============================================================

1. Run
======

Chip integration places ``flow_classifier`` four times as a hard block
and times the chip against a model of it. ``make handoff`` built the
partition's LEF and Liberty but no view of the top. This run added them
(``flow/scripts/top_abstract.tcl``, ``top_power.tcl`` and ``top_view.py``)
and a check of the Liberty against the routed top
(``flow/checks/model_timing.tcl`` and ``model_check.py``), and ran both on
the routed databases of release 1.0 (runs ms-7 and ms-7f, the base after
its ECO of ms-5), copied into a build folder of their own:

* ``make handoff NUM_CORES=4`` and ``make handoff-model-check``;
* ``make handoff REVISION=final NUM_CORES=3`` and ``make
  handoff-model-check REVISION=final``;
* ``make handoff-model-check MODEL_VIEWS=...`` on a copy of the base's
  views with one arc altered.

Every stage stamp of both revisions hashed to its stored value before and
after the run, so no layout stage ran again.

2. Views
========

Each corner is written in an OpenROAD session of its own from the top's
``func`` constraints without their driving cell. The resets are left
without arcs because they are asynchronous at the pins, and ``scan_en``
and ``test_mode`` are held at 0 as in sign-off's ``func`` mode. Two
choices differ from the partition's views:

* ``write_timing_model`` gives the top's output tables load indexes that
  start at 1.44 to 11.52 fF, depending on the port's driver, so the
  delays are measured and shifted at 11.52 fF, the one load point that
  all of them share, in place of 5.76 fF;
* its clock tree delays of the top were not the insertion at any group of
  registers (``clk`` 189 to 200 ps at SS, ``ring_clk`` 303 ps early and
  285 ps late), so they are replaced by the early and late arrival at the
  register nearest the mean, from which the SDC counts the port budgets.

The tool's lines for the base's SS view:

.. code-block:: text

   clk       u_engine_dispatch.vector_features[116]$_DFF_P_/CLK  395.1829  462.2013
   ring_clk  u_ring_stop.ring_out_data[2]$_DFFE_PP_/CLK         319.4503  368.1689
   view_arcs: flow_classifier_slow.timed.lib: 574 arcs from flow_classifier_slow.arcs.tsv,
     constraints over 5,40,80,160,320 ps of transition; late delay tables shifted by -21.1 to +11.9 ps
   top_view: flow_classifier_slow.lib: leakage 9.494 mW, 195.58 mW more on the sustained workload,
     insertion clk 395.2 to 462.2 ps, ring_clk 319.5 to 368.2 ps
   top_view: flow_classifier.lef: supply pins VDD 29 M9 and 80 M8 shapes, VSS 29 M9 and 80 M8 shapes

3. Power
========

The power of each corner was measured in ``sta`` on both levels' routed
netlists and parasitics, with the activity that sign-off recorded from the
bench's sustained workload for the top and for the partition, the latter
on all four engines. The base's figures in mW:

======  ======  ==========  ==========  =========  ========
Corner  Level   Internal    Switching   Leakage    Total
======  ======  ==========  ==========  =========  ========
SS      top     11.66       0.40        0.63       12.69
SS      4 x te  179.53      3.99        8.87       192.39
TT      top     11.86       0.51        0.53       12.89
TT      4 x te  181.11      5.13        8.32       194.55
FF      top     12.25       0.64        0.52       13.42
FF      4 x te  184.11      6.59        8.29       198.98
======  ======  ==========  ==========  =========  ========

Sign-off's power of the base at SS (run ms-7) is 212.62 mW: 12.81 mW for
the top's own instances, 49.75 mW for each partition by its own run, and
0.8 mW that the limits add to the record SRAMs. The measured 205.08 mW
is 3.5% lower. Leakage agrees (9.49 against 9.52 mW), and most of the gap
is switching power, 4.39 against 9.24 mW. The same sum over the
partition alone, on its own netlist and activity, gives 1.00 mW of
switching against sign-off's 2.19 mW, so the gap lies in how the two
tools count a net's switching and not in the hierarchy. It was not
resolved in this run. The final revision measures 208.04 mW at SS
against sign-off's 219.84 mW (run ms-7f), with leakage of 9.69 against
9.71 mW, and its views state an insertion of 375.9 to 437.2 ps on
``clk`` and 319.5 to 369.8 ps on ``ring_clk`` at SS. The views carry the
measured figures, so their
three corners are alike, and the integration notes give sign-off's
figure for the chip's budget at SS.

4. Model check
==============

``make handoff-model-check`` reads, at each corner, the routed top with its
parasitics and the partitions' views, and a wrapper around the top's
Liberty view, each with the top's ``func`` SDC, and compares the worst
setup and hold slack of every port. The wrapper cannot take the SDC's
clock-crossing exceptions, which name the top's registers, so it reads
the file up to that section. Its clocks are propagated, and each budget
is moved by the view's insertion and the clock's arrival at the view's
pin, because the SDC counts the budgets from a register inside the top.
OpenSTA takes that register's late arrival for setup and its early
arrival for hold, at inputs and outputs alike.

The largest difference of the checks that each view is built for (setup
and hold at every input, setup at the outputs at SS and TT, hold at the
outputs at FF), against a tolerance of 25 ps, and the largest of the
output checks that rest on the other arrival:

========  ======  ======  ==========================  ===========================
Revision  Corner  Judged  Largest judged difference   Largest on other arrival
========  ======  ======  ==========================  ===========================
base      SS      287     +22.0 ps, scan_in[2] hold   +103.9 ps, ring_in_ready
                                                      hold
base      TT      287     +14.2 ps, scan_in[2] hold   +73.2 ps, ring_in_ready hold
base      FF      287     +9.8 ps, scan_in[2] hold    +78.6 ps, ring_in_ready
                                                      setup
final     SS      287     +16.5 ps, ring_in_data[5]   +203.1 ps, ring_in_ready
                          hold                        hold
final     TT      287     +12.4 ps, ring_in_data[5]   +147.2 ps, ring_in_ready
                          hold                        hold
final     FF      287     +9.0 ps, ring_in_data[5]    +123.3 ps, ring_in_ready
                          hold                        setup
========  ======  ======  ==========================  ===========================

The largest judged differences are at ``scan_in[2]`` and
``ring_in_data``, whose nets carry 22.2 and 17.0 fF (the base's
``ring_in_data[1]``) to their first cells. The wrapper drives that load
from the BUFx4 of the SDC as one
lumped capacitance, and the edge at the first cell then differs from the
one through the routed net. The view reads ``scan_in[2]``'s hold 22.0 ps
better and its setup 16.5 ps worse at SS.

The output checks that are not judged are off by up to 103.9 ps in the
base and 203.1 ps in the final revision at SS, at ``ring_in_ready``. Its
late and early paths start at different registers (636 and 470 ps from the
clock edge at SS), and the SS view's
one table carries the late arrival, from which the top's early derate
makes 575 ps. A chip that judged hold at the outputs on the SS view would
read ``ring_in_ready`` 104 ps (final revision 203 ps) optimistic. The
integration notes therefore
take hold at the outputs from the FF view, where the difference is under
5 ps.

A check that cannot show a fault is no check, so a copy of the base's
views was checked with one arc altered. With 40 ps added to the rise
table of ``desc_valid``'s setup at SS, the port moved by 16.4 ps and the
check passed, because the fall table, which stood higher, then set the
worst slack. With 40 ps added to both tables the check failed:

.. code-block:: text

   desc_valid          setup         77.0      38.3     -38.8  beyond the tolerance
   model_check: slow: 287 port checks, largest difference -38.8 ps at desc_valid setup, 1 beyond 25.0 ps
   model check slow: FAIL
   model check typical: PASS
   model check fast: PASS
   make: *** [flow/handoff.mk:82: handoff-model-check] Error 1

5. Not checked
==============

* Mode ``shift`` has no view. ``scan_en`` and ``test_mode`` carry no
  arc, since ``func`` holds them at 0.
* The output checks on the other arrival, listed in section 4, are shown
  and not judged.
* The power gap of section 3 against sign-off's figure is not resolved.
* The LEF was read into OpenROAD (one master of 294.84 by 403.65 um, 192
  pins, 13 obstructions), and was neither placed in a chip nor compared
  with the GDS by any deck.
* The views rest on the SRAMs' typical-only models, so their SRAM timing
  and power are estimates.
* Sign-off was not run on the views, and its ``levels`` check does not
  judge a Liberty view against its layout.
