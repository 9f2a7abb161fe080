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

The ECO and the top's sign-off were not finished when this record was written.
