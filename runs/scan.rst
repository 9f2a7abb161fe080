.. ======================================================================
.. scan.rst    Scan chains at both levels and their shift test
.. ======================================================================

===========================================
Scan chains at both levels and shift test
===========================================

1. Chains
=========

Every flop is an SDFHx1 after the floorplan, with SE on ``scan_en`` and SI
on its own QN. ``flow/scripts/scan_stitch.tcl`` reads the placed database,
sorts the scan flops by the clock port that reaches their CLK pin through
clock gates and buffers, and orders each domain in a serpentine of bands
ten rows high. The core domain is then cut into chains of equal length.
Each first stage of a ``bit_sync`` or ``reset_sync`` is moved directly
ahead of its second stage, and no chain or top segment ends on one. The
chains invert at every flop, because SDFHx1 has only QN.

The partition was stitched from the flow's placed database, which the
abstract for the top was also written from. Both levels were placed at a
tree depth of 14 (3,025 flops in the partition). Each further level adds
about 175 flops to the partition's core chains. The partition's chains
are listed below.

=====  =======  =====  ========================================
Chain  Domain   Flops  Connection
=====  =======  =====  ========================================
0      clk      1,419  ``scan_in[0]`` to ``scan_out[0]``
1      clk      1,420  ``scan_in[1]`` to ``scan_out[1]``
2      ring     186    ``scan_in[2]`` to ``scan_out[2]``
=====  =======  =====  ========================================

At the top, chain k (0 to 7) is a segment of the top's core flops followed
by core chain k mod 2 of engine k/2. Chain 8 holds the top's ring flops and
then the ring chains of engines 0 to 3. The top was stitched from the
flow's placed top, which holds the partitions as abstracts, with the
partition's chain listing. The lengths below include the partitions.

=====  =======  ===========  ==========  =====
Chain  Domain   Top segment  Partitions  Total
=====  =======  ===========  ==========  =====
0      clk      305          1,419       1,724
1      clk      305          1,420       1,725
2      clk      306          1,419       1,725
3      clk      305          1,420       1,725
4      clk      305          1,419       1,724
5      clk      306          1,420       1,726
6      clk      305          1,419       1,724
7      clk      306          1,420       1,726
8      ring     213          4 x 186     957
=====  =======  ===========  ==========  =====

The band height was chosen on the partition, from the Manhattan length of
all flop to flop scan connections. The figures below are from the current
placed partition.

=====================  =============
Band height            Scan wire, mm
=====================  =============
4 rows (1.08 um)       6.78
6 rows (1.62 um)       5.76
10 rows (2.70 um)      5.21
16 rows (4.32 um)      5.66
24 rows (6.48 um)      6.26
=====================  =============

The top's own flops take 8.14 mm at ten rows. The segments are cut from
one serpentine without regard to the engine that each one feeds, so the
connection from a segment's last flop to its engine's ``scan_in`` pin is
27 to 302 um long, and the one from the top's ring flops to engine 0 is
283 um long. Cutting the segments by engine would shorten them, and is
not done yet.

2. Shift simulation
===================

``flow/checks/scan_shift.py`` compiles the stitched netlist in Icarus with
the PDK's cell models and the SRAM models of the testbench. It holds
``scan_en`` and ``test_mode`` at 1, runs both clocks at 10 ns and shifts a
random pattern twice the longest chain. Each flop's QN is compared with
the bit expected at its listed position at eight successive edges, and
each ``scan_out`` with the pattern delayed by its chain's length. The
results are given below.

=================  ======  ======  ============  ============
Level              Chains  Result  Shift cycles  Run time
=================  ======  ======  ============  ============
tree_engine, D 14  3       PASS    2,840         171 s
flow_classifier    9       PASS    3,452         1,015 s
tree_engine, D 16  3       PASS    3,190         314 s
flow_classifier,   9       PASS    3,802         1,320 s
D 16
=================  ======  ======  ============  ============

At depth 16 the partition of run te-09 and the top of run fc-08 were
checked from netlists written from their placed databases. The
partition's chains hold 1,594, 1,595 and 186 flops, and the top's core
chains 1,899 to 1,901 flops each, with the ring chain at 957.

Compilation takes 4 s and 18 s. The top simulates its four partitions
from the partition's stitched netlist, about 100,000 cells in one Icarus
process.

The first version of the check read the flops once, after one chain
length. A listing with positions 300 and 301 of chain 0 exchanged then
passed, because both flops happened to expect the same value at that
edge. With eight readings at successive edges, two exchanged flops pass
only once in 256 patterns.

3. Failure on a bad input
=========================

Three bad inputs were made, and all of them failed. The two at the
partition were made from its first stitched netlist, of an earlier
placement. With the SI pins of chain 0's flops at positions 100 and 200
exchanged in the netlist, flops 100 to 199 form a loop outside the
chain::

  chain 0    1419 flops  FAIL
      after 1420 edges, position 100 g_stage[2].u_stage.walk_weights[13]$_DFF_P_: x, expected 1
  2 passed, 1 failed

With the names at positions 300 and 301 of chain 0 exchanged in the
listing::

  chain 0    1419 flops  FAIL
      after 1421 edges, position 300 g_stage[10].u_stage.walk_weights[13]$_DFF_P_: 0, expected 1
  2 passed, 1 failed

At the top, the ring chain's entries for engines 1 and 2 were exchanged
in the listing. The partitions are identical, so only the order of their
ring chains differs::

  chain 8     957 flops  FAIL
      after 1726 edges, position 401 u_engine2/u_ring_stop.command_address[6]$_DFFE_PP_: 0, expected 1
  8 passed, 1 failed

Every run exited with status 1.

4. Not run
==========

Both levels were stitched from copies of the flow's databases, outside
the flow, so no clock tree, hold repair or routing has followed the
stitching yet. Shift hold is therefore not checked. The simulation has no
cell delays apart from the 10 ps on every flop output (a partition run
without that delay also passed), so it checks connectivity and order
only. ``test_mode`` is held at 1 throughout and is not exercised otherwise.
