.. ======================================================================
.. fc-p1.rst    First pass of the top, clock tree trials
.. ======================================================================

===============================================
fc-p1: first pass of the top, clock tree trials
===============================================

1. Run
======

fc-p1 placed the top in the outline of 294.84 by 403.65 um on the views
of run te-p1 (RTL and flow of commit 4f07bc1), built its clock tree in
several trials, and routed the best one globally and in part in detail
on 4 threads. It was stopped in the first detailed-route pass after
39 minutes, with 3,846 violations open, to free the machine for the
frozen RTL's run fc-f1. No GDS and no sign-off came from it.

Placement met setup at SS except for ``scan_out[6]`` (-14.8 ps), a scan
output that sign-off times only at the 10 ns shift clock.

2. Clock tree trials
====================

The tree builder's first attempt failed. With the partitions' clock pins
among its sinks, it put them on a macro tree with the 22 clock gates and
the four record SRAMs and balanced that tree for the partitions'
insertion delay. Repair then stopped on the record SRAMs' hold
(RSZ-0060 at 4,526 buffers).

.. code-block:: text

   755.1 source latency u_descriptor_input.in_descriptor[12]$_DFF_P_/CLK ^
  -399.1 target latency u_engine1/clk ^
   360.4 ... 758.2 latency over the top's registers (397.8 skew)

The trials below were run on the same placement, each to the end of the
tree step and its repair. Figures are worst setup and hold at SS and FF
with placement parasitics after repair.

+---------------------------------------------------------+-------------------+----------+
| Trial                                                   | Setup ps          | Hold ps  |
+=========================================================+===================+==========+
| stock builder, partitions and SRAMs on it               | stopped, RSZ-0060 |          |
+---------------------------------------------------------+-------------------+----------+
| partitions held back, each tapping the tree where its   | -188.7            | -169.2   |
| arrival plus its view's insertion delay meets the       |                   |          |
| registers' (cts_post.tcl)                               |                   |          |
+---------------------------------------------------------+-------------------+----------+
| as above, buffers every 60 um, clusters of 50 to 60 um  | -96.7             | -34.5    |
+---------------------------------------------------------+-------------------+----------+
| as above, without insertion-delay balancing             | -379.7            | +2.2     |
+---------------------------------------------------------+-------------------+----------+
| as above, clusters of 30 to 40 um, balanced levels      | -192.0            | n/a      |
+---------------------------------------------------------+-------------------+----------+
| record SRAMs also held back and hung on register leaves | stopped, RSZ-0060 |          |
+---------------------------------------------------------+-------------------+----------+
| early leaves delayed to the mean arrival, 8 rounds      | -457.5            | -571.9   |
+---------------------------------------------------------+-------------------+----------+

The third trial was taken into the flow. Its registers still arrive
between 264 and 618 ps, because the gated branches and the east band lie
far from the clock port on the west edge, so the port registers stand
apart from the mean and the scan paths between gated and ungated
registers need many hold buffers. Most setup misses after repair are from
``scan_en``, which the flow leaves free and sign-off holds constant.

3. Route
========

Global route had no overflow (M3 at 12%, M7 at 0.07%). The detailed
route's first pass left 3,846 violations, mostly end-of-line keep-outs and
spacing on M2 and M3, which later passes normally clear. It was not run
further.
