.. ======================================================================
.. ms-2.rst    Second whole run of make signoff, clean checkout
.. ======================================================================

======================================================
ms-2: second whole run of make signoff, clean checkout
======================================================

1. Run
======

ms-2 cloned the repository at commit 18a9fd9 (the top's slew limit at
the partition pins) into an empty folder with ``build/`` on a fresh
folder, and ran ``make signoff NUM_CORES=6``. It was invoked three times
in the same checkout, and the record states why.

* The first invocation built the partition from its sources to GDS, its
  views, its sign-off and its own checks, and the top from its sources to
  GDS. The top was then known to need an ECO (run fc-f3 on the same
  commit), so the run was stopped as the top's sign-off began. The ECO's
  first report on this top later repeated that of fc-eco2 on fc-f3 to
  the picosecond.
* Commits up to 2cddace were pulled. They add the top's ECO stage to
  ``make signoff``, run the top's own checks beside its sign-off and pass
  ``SIGNOFF_FLAGS``, and change no input of the stages already built.
  ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` found every stage up
  to the top's GDS current by its content stamps and started the ECO, whose
  setup repair stopped with GRT-0703 (the form withdrawn in run fc-eco2).
* Commits up to c2b52f4 were pulled: the ECO of fc-eco2 and the pending
  rows without the top's slack and electrical rows. The third invocation,
  with the same flags, ran the ECO and the partition's sign-off with
  ``--record`` and its own checks. The recipe's line that was meant to put
  the top's own checks beside its sign-off sent only their timing line to
  the background, so the top's sign-off would have waited for the scan
  simulation. The clock report of the top also stopped, because the ECO
  stage left no ``6_final.sdc`` in its results (STA-0340). The run was
  stopped there, and both faults were fixed in commit ca4a77f. The SDC was
  copied by hand as the fixed recipe copies it, and the top's sign-off
  (``--record``) and its own checks were started by hand, side by side,
  with the recipe's own commands, their times added to ``times.txt`` in
  the same form.

2. Times
========

The wall time of each step is listed below.

========================================================  =======
Step                                                      Time
========================================================  =======
``tree_engine`` to GDS                                    74:03
``tree_engine`` views, three corners                      1:29
``signoff run`` of ``tree_engine``                        13:53
``tree_engine`` own checks                                5:27
``flow_classifier`` to GDS, from the end of the views     127:14
``signoff run --record`` of ``tree_engine``, third run    14:45
``tree_engine`` own checks, third run                     6:47
``flow_classifier`` ECO, third run                        70:21
``signoff run --record`` of ``flow_classifier``, by hand  44:16
``flow_classifier`` own checks, by hand, beside it        38:38
========================================================  =======

The top's stages ran on 6 threads beside the partition's sign-off and
beside two other routes of the machine, which is why they took longer
than the 93 minutes of fc-f3 on 8 threads.

3. Verdicts
===========

The partition gave SIGNOFF PASS in both of its sign-off runs, and its
figures equal the record of run te-f2 (``--record`` wrote no change to
``runs/signoff.csv``). Its own checks passed: the three chains shift, the
clock reports and targets pass, and the four-state run passes.

The top's ECO (``make flow_classifier-eco``, 70:21) read the same misses
as in run fc-eco2, took them with 22 slew buffers and one hold cell, and
routed 718 nets again with no violation after three passes. Its sign-off
(``--record``) passed every check that had run by the time of this record
except electrical:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst ring_out_data[5] 0.38 ns (at most
        0.32), ring_out_data[1] 0.3265 ns (at most 0.32)

Setup and hold passed in both modes at every corner. The two output
ports of the register ring had the same slew before the ECO. The ECO's
repair judges a net by the resizer's placement estimate, in which these
routes are shorter than routed, so it left them. The top's own checks
gave the results below.

* ``make flow_classifier-scan``: all nine chains shift.
* ``make flow_classifier-targets``: passed.
* ``make flow_classifier-clocks``, on the ECO's database: ``clk`` flops
  at 436.9 to 495.5 ps at SS, ``ring_clk`` flops at 346.7 to 404.0 ps.
* ``make flat-timing``: fails, as below. Hold passes in flat timing at SS
  (+20.2 ps) and FF (+5.6 ps). Setup into the partitions reads -9.9 ps
  flat against +16.8 ps on the views, on the scan link into engine 3, and
  hold across the boundary differs by 26.0 and 28.8 ps, beyond the 25 ps
  of specification section 5.6.

.. code-block:: text

   group                 corner  check     flat ps  views ps   diff ps
   into_partitions       slow    setup        -9.9      16.8     -26.7  MISS
   top_registers         slow    setup        15.8      15.8      +0.0
   into_partitions       slow    hold        100.4      74.4     +26.0
   out_of_partitions     slow    hold         54.7      83.5     -28.8
   top_registers         fast    hold          5.6       5.6      +0.0

The figures of the top before and after its ECO are listed below.

==========================================  ==============  ==============
Figure                                      ms-1            ms-2
==========================================  ==============  ==============
setup slack, SS, sign-off                   -54.5 ps        +15.8 ps
hold slack, FF, sign-off                    +0.8 ps         +5.6 ps
slew over 320 ps, SS                        1 pin           2 output ports
flat timing, setup into partitions          -282.8 ps       -9.9 ps
flat timing, hold at SS / FF                +17.4 / +0.8    +20.2 / +5.6
``clk`` flops at SS                         443 to 480 ps   437 to 496 ps
==========================================  ==============  ==============

The top's verdict and figures, written to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF FAIL flow_classifier (not signed off): 27 passed; failed:
     electrical; not applicable: lock, frozen, antenna, rebuilt, faults,
     record
   figures: setup_slack_ns=0.015758 hold_slack_ns=0.005575 power_mw=212.63
     cell_area_um2=1980.9 wire_length_um=1.5991e+05

DRC passed (3 of 3 items, 2,648 s of the run), as did LVS, routing and
IR drop.
