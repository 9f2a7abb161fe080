.. ======================================================================
.. fc-eco2.rst    ECO of the top on sign-off's extraction
.. ======================================================================

================================================
fc-eco2: ECO of the top on sign-off's extraction
================================================

1. Run
======

fc-eco2 ran ``make flow_classifier-eco`` (commit 456f586) on the top of
run fc-f3, on 6 threads. The stage now takes sign-off's own extraction of
the routed top (``signoff run --only parasitics``, 3 minutes), repairs
slew with a 10% margin, setup with 5 ps and hold with 8 ps, and routes
again the changed nets together with the signal nets of every cell that
touches a changed cell's rows within 1 um, so that no pin beside a new
cell is left without an access point (DRT-1231 in run fc-eco1).

2. Results
==========

The repair read the misses that sign-off had reported and took them all,
except the three scan-enable paths that only the flow's constraints time
(sign-off holds ``scan_en`` at 0):

.. code-block:: text

   eco: before: setup -51.7 ps, hold -15.1 ps, setup TNS -254.2 ps
   [INFO RSZ-0034] Found 26 slew violations.
   [INFO RSZ-0038] Inserted 22 buffers in 26 nets.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco: after repair: setup -51.7 ps, hold 8.0 ps, setup TNS -154.2 ps
   eco: 718 nets to route again, 718 of them beside changed cells

The five clock-gate enables behind ``u_engine3/vector_ready`` met, and
the setup TNS left (154.2 ps) is that of the three scan-enable paths.
Detailed routing ended with no violation after three passes, in about
90 minutes on a machine loaded with two other routes, and without
DRT-1231.

3. Fault
========

The run stopped after placing the fill cells, before it wrote its
database:

.. code-block:: text

   [INFO DPL-0001] Placed 122634 filler instances.
   Error: eco.tcl, 67 extra characters after close-quote

``eco.tcl`` had been edited while the run was going, and OpenROAD reads
its script a command at a time, so the end of the run read the new file
from the old one's offset. No database was written. The same stage was
run again from a clean checkout in run ms-2.

A second form of the stage also held paths into the partitions to 45 ps
more setup, through the clock uncertainty at the partitions' clock pins,
because flat timing read a scan link 41 ps worse than the views did (run
fc-f3). Its setup repair stopped at once with ``GRT-0703 No segment was
found in the routing that connects to the pin position`` on that link,
and the form was withdrawn (commit e7abab5).
