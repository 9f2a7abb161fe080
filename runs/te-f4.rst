.. ======================================================================
.. te-f4.rst    Syndrome-select partition through global route
.. ======================================================================

==========================================================
te-f4 and te-f5: syndrome-select partition to global route
==========================================================

1. Runs
=======

te-f4 built the final revision's partition with the syndrome-select stage
(run te-e4) and the pins copied from the base (``doc/final_revision.rst``
section 7.4), commit 8538ce2, through ``make REVISION=final
tree_engine-cts`` and global route on 3 threads. The stage path was timed
on the clock tree database (``tree_engine-timing TIMING_STAGE=4_cts``) and
on the global route database with global-route parasitics.

te-f5 is the same build with the partition's repair aimed at 40 ps of
setup (``SETUP_SLACK_MARGIN=40`` for the final revision's partition only,
commit 06775eb's Makefile), from synthesis through global route. Its
first detailed route was stopped at its first pass, because the machine
ran out of memory headroom beside two routes of the base's top, and a
second (``make REVISION=final tree_engine-route``) ended with no
violation.

2. Results
==========

In te-f4 repair stopped at 0 ps, and the stage path ended as below at
global route (SS, func):

.. code-block:: text

   Startpoint: g_stage[5].u_stage.u_node_ram.u_macro
   Endpoint: g_stage[6].u_stage.u_node_ram.u_macro
    29   36.9   23.0  239.8  444.5 v .../u_node_ram.u_macro/rd_out[17]
     3    3.4   33.7  119.5  564.0 ^ _15084_/Y (XOR2x2_ASAP7_75t_R)
     8    5.7   90.4   52.9  834.0 ^ _15157_/Y (NOR2x1_ASAP7_75t_R)
     1    9.2  145.1   58.8 1086.0 ^ _28004_/Y (AOI22x1_ASAP7_75t_L)
                              -0.2   slack (VIOLATED)

A threshold bit with 29 loads, a NOR2x1 with 8 and an AOI22x1 driving the
SRAM's address pin at 145 ps of slew stood on the path, which repair had
left once it met 0 ps. The launching SRAM's clock arrives 25 to 40 ps
after the capturing one's on every pair, since the derates act on each
SRAM's own branch of the tree and reconvergence credit covers only the
shared part.

The stage path after each step is listed below.

===============================  ===========  ===========
Database                         te-f4        te-f5
===============================  ===========  ===========
clock tree, placement estimate   +1.6 ps      not timed
global route                     -0.2 ps      +34.3 ps
detailed route                   not run      not timed
===============================  ===========  ===========

3. Open
=======

The routed stage path of te-f5 and the final revision's sign-off are not
measured: the partition is routed but its final stage, views and sign-off
were not run. In te-f3 the decode-first stage lost 8 ps from the clock tree
to the routed database, which the 34 ps at global route would cover.
