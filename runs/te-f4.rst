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

3. Sign-off of te-f5
====================

The final stage of te-f5 (fill, report, GDS) then ran, and the partition
was judged by ``signoff run signoff/tree_engine_final.toml`` (commit
caeec1a, 21 minutes beside two top routes). It gave SIGNOFF FAIL on three
items:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad
           between: scan_in[1]
   FAIL  mutants      1 of 2 items passed
           fail all: 63.333 % (at least 85), 19 of 30 caught
   figures: setup_slack_ns=0.039466 hold_slack_ns=0.002293 power_mw=51.539
     cell_area_um2=3529.2 synth_cells=27759

The stage path met at the routed database with +39.5 ps at SS, and hold
with +2.3 ps. The frozen check found ports, pins, pin order and outline
equal to the base's routed partition. Slack and frozen failed only on their
pending rows, which were then removed.

* ``scan_in[1]`` reaches the first scan flop's SI pin directly. The scan
  stitch adds no buffer at a chain input; in the base a hold buffer stands
  there. A buffer at the chain input, placed by the final partition's own
  ECO, leaves the base as signed off.
* Eight of the eleven surviving mutants are in the syndrome-select compare
  of ``tree_stage.sv``. Its candidates for a corrected index or threshold
  are chosen only by a single-bit error in that field at that stage, which
  the bench injects at too few stages to tell each candidate apart.

===============================  ===========  ===========  ===========
Database                         te-f4        te-f5        te-f3
===============================  ===========  ===========  ===========
global route, stage path         -0.2 ps      +34.3 ps     not timed
routed, setup at SS, sign-off    not run      +39.5 ps     -49.2 ps
routed, hold at FF, sign-off     not run      +2.3 ps      not run
===============================  ===========  ===========  ===========
