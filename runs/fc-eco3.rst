.. ======================================================================
.. fc-eco3.rst    Top ECO that closes the scan link into engine 3
.. ======================================================================

===============================================
fc-eco3: top ECO that closes the scan link
===============================================

1. Run
======

fc-eco3 ran ``make flow_classifier-eco NUM_CORES=6`` at commit 7f0baec in
the working checkout, on the routed top of run ms-3 (built at caeec1a on
6 threads). The stages to GDS were current by their content stamps, so
only the ECO ran: sign-off's extraction of the routed top, the repair, the
routing of the changed nets and the final report and GDS. It took about
an hour beside two other runs.

2. Cause
========

In run ms-3 the top missed setup on one endpoint of 6,158, the scan link
from ``scan_in[6]`` into ``u_engine3/scan_in[0]`` (-22.5 ps at SS in
``func``). The link runs about 330 um up the channel west of the engines
through three placement buffers (BUFx3 and BUFx4f) at 90 to 100 um apart,
and the partition's view times the two HB4 delay cells behind that pin.
The ECO of ms-3 left it for two reasons.

* The flow's SDC (``flow/scripts/flow.sdc``) leaves ``scan_en`` and
  ``test_mode`` free and gives them ten cycles by a multicycle path, but
  the SDC's crossing bound of 1,000 ps from ``clk`` to the ring
  synchronizers' first stages outranks the multicycle on their SE pins.
  Those three paths read -35.8 ps, and ``repair_timing`` spent its passes
  on them. Sign-off holds both ports constant and does not time them.
* The one move that the repair made on the link (one buffer upsized) was
  judged by the placement estimate of the nets it touched, which read the
  link at +22.1 ps. The routed link came out at -22.5 ps. The last net of
  the link, about 95 um long, was routed again as a neighbour of changed
  cells and grew from 14.1 to 20.9 fF, and the pin's transition from 86 to
  135 ps.

3. Fix
======

``flow/flow_classifier/eco.tcl`` now differs from ms-3's in three ways.

* The extraction is read before the SDC, so that the port budgets count
  from the register that the SDC picks with the routed clock arrivals, as
  sign-off and flat timing do.
* Paths from ``scan_en`` and ``test_mode`` into the three ring synchronizer
  first stages get the ten cycles that ``flow.sdc`` means, by a
  ``set_max_delay`` of 10,000 ps from the ports, which outranks the
  crossing bound. The stage checks that it finds exactly three such
  registers.
* Setup is repaired with a 50 ps margin. By sign-off's extraction of ms-3's
  top the scan link was the only endpoint under 60 ps at SS, so the margin
  reaches it alone and covers an estimate error of the size seen in ms-3.

The partition's flow, the top's stages before the ECO and the base's
constraints are unchanged.

4. Results
==========

The repair now worked on the link alone and upsized eight cells, all four
buffers of the link to BUFx12f among them:

.. code-block:: text

   eco: before: setup -17.5 ps, hold -16.6 ps, setup TNS -17.5 ps
   [INFO RSZ-0094] Found 1 endpoints with setup violations.
   [INFO RSZ-0051] Resized 8 instances: 8 up, 0 up match, 0 down, 0 VT
   eco: after repair: setup 40.9 ps, hold 8.0 ps, setup TNS 0.0 ps
   eco: 3 slew buffers by the extraction
   eco: 757 nets to route again, 757 of them beside changed cells
   [INFO DRT-0199]   Number of violations = 0.

The flow's own final report read +22.0 ps. ``signoff run --only slack``
on the ECO's database read:

.. code-block:: text

   figures: period_ns=1 setup_slack_ns=0.022064 hold_slack_ns=0.004437

The table below compares the link in ms-3 and in fc-eco3, by sign-off's
extraction at SS.

=================================  ================  ================
Item                               ms-3              fc-eco3
=================================  ================  ================
Link buffers                       BUFx3, 2 BUFx4f   3 BUFx12f
Arrival at the partition pin       1,151.8 ps        1,115.9 ps
Transition at the pin              135.1 ps          113.3 ps
Setup of the view at the pin       31.5 ps           22.9 ps
Slack                              -22.5 ps          +22.1 ps
Worst setup of the top             -22.5 ps          +22.1 ps
Worst hold of the top              +4.4 ps           +4.4 ps
=================================  ================  ================

The repair's estimate (+40.9 ps) and the routed figure (+22.1 ps) are
18.8 ps apart, inside the 50 ps margin.

5. Sign-off
===========

``signoff run signoff/flow_classifier.toml --record -j 4`` judged the ECO's
database with the checkout at b9828dd, after the pending rows of the top's
slack and of flat timing were removed. DRC took 5,778 s of the run on a
loaded machine.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 550 s
   PASS  slack        36 of 36 items passed, 552 s
   PASS  mutants      2 of 2 items passed, 4116 s
   PASS  drc          3 of 3 items passed, 5778 s
   SIGNOFF PASS flow_classifier: 29 passed; not applicable: frozen,
     antenna, rebuilt, faults, record

``--record`` wrote the top's figures to ``runs/signoff.csv``. The top's own
checks ran beside it (``make -k flow_classifier-clocks
flow_classifier-targets flow_classifier-scan flat-timing``) and passed:
all nine chains shift on the final netlists, the targets check passes,
the clock report gives 2,446 ``clk`` flops between 332.2 and 371.7 ps at
TT, and flat timing passes:

.. code-block:: text

   group                 corner  check     flat ps  views ps   diff ps
   into_partitions       slow    setup        25.3      22.5      +2.8
   out_of_partitions     slow    setup        54.9      59.8      -4.9
   top_registers         slow    setup        54.6      54.6      +0.0
   into_partitions       slow    hold         82.0      84.2      -2.2
   out_of_partitions     slow    hold         65.6      84.2     -18.6
   top_registers         slow    hold         20.0      20.0      +0.0
   into_partitions       fast    hold          8.3      10.8      -2.5
   out_of_partitions     fast    hold         46.5      46.6      -0.1
   top_registers         fast    hold          4.4       4.4      +0.0
   flat timing: PASS

The mutants check caught 26 of 30 and 19 of 20, above its bars of 85%
and 70%. Three of the four survivors are of the kinds that the final
revision's test plan argues cannot change an output (``tb/test_plan.rst``
section 4): engine 3's input gate enabled for good, and the two ring-stop
terms. The fourth, the test enable of a stage's copy gate held at 1, was
not analysed.

This is a run in the working checkout, not the whole ``make signoff``
from a clean checkout that the base release needs. That run (ms-4) was
started at b9828dd, whose ECO stage is this one.
