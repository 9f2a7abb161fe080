.. ======================================================================
.. specification.rst    Specification of the classifier
.. ======================================================================

==============================
Clingfish-FTC specification
==============================

1. Design
=========

Clingfish-FTC classifies network flows from their first four packets. A
packet parser delivers one descriptor at most every two cycles. Each
descriptor updates the record of its flow slot, and the descriptor that
brings a flow to its fourth packet (the trigger) forms a vector of eight
16-bit features. The vector is sent to one of four identical tree engines.
An engine walks an ensemble of eight trees, one tree per cycle, through a
pipeline with one 256x34 SRAM per tree level, and returns the winning class
and its margin. The results of the four engines are merged into one verdict
stream. A register ring on its own clock loads the node memories and reads
the counters.

The feature set follows section 3.2 of the thesis "Makine Öğrenmesi
Yöntemleri Kullanılarak FPGA Tabanlı Gerçek Zamanlı Yeni Bir Trafik
Sınıflandırma Mimarisi Tasarımı" (protocol, source and destination port,
minimum, maximum and mean length). The packet length variance of the thesis
is not used. The minimum and maximum inter-arrival time are added in its
place. The walk with one memory per tree level follows section 4.3 of the
same thesis. It is the linear form of the SRAM pipelines for tree lookup
described in section 2 of the paper on the SRAM-based systolic array for
IP lookup and matching. The linear form is used because every walk has the
same depth, so the latency is fixed and no queue is needed inside the
pipeline.

The ports, fields, frames, registers and reset edges are defined in
doc/interface.rst and are referred to here by its section numbers
(interface section 6.2).

1.1 Levels
----------

The design is built in ASAP7 at 1.0 GHz and has two levels. The hardened
partition ``tree_engine`` is placed four times (``u_engine0`` to
``u_engine3``). The top ``flow_classifier`` holds the record store, the
dispatch, the verdict merge and the register ring. The names used by the
sign-off limits are listed below and do not change.

=========================================  =================================
Item                                       Name
=========================================  =================================
top level, module and configuration        ``flow_classifier``
partition, module and configuration        ``tree_engine``
partition instances                        ``u_engine0`` to ``u_engine3``
core clock, 1.0 GHz                        ``clk``
ring clock, 100 MHz, asynchronous          ``ring_clk``
resets, active low                         ``rst_n``, ``ring_rst_n``
modes                                      ``func``, ``shift``
corners                                    ``SS``, ``FF``, ``TT``
sizing parameter                           ``TREE_DEPTH`` (D)
=========================================  =================================

1.2 Size
--------

The tree depth D sets the size. D = 14 is planned, and a depth from 12 to
16 is accepted. Each partition holds D node SRAMs and the top holds four
record SRAMs, so the design holds 4D + 4 SRAMs (60 at D = 14). The estimate
is 22,000 placed cells for each partition and 14,000 at the top, about
102,000 in all. The first synthesis counts the cells, and D is then set
within 12 to 16 to bring the placed total nearest 102,000. The trigger
latency bound moves one cycle per level, and the throughput does not
depend on D.

2. Top level
============

2.1 Units
---------

The units of ``flow_classifier`` are listed below. SRAMs, clock gates and
synchronizers are used only through their wrappers (``record_ram``,
``node_ram``, ``clock_gate``, ``bit_sync`` and ``reset_sync``).

======================  ======================================================
Unit                    Function
======================  ======================================================
``descriptor_input``    descriptor input registers at the pins and
                        ``desc_ready``
``record_store``        four 2048x39 record SRAMs, SEC-DED encode and decode,
                        read-modify-write pipeline, same-slot bypass and
                        clearing sweep
``feature_builder``     record update and the trigger's feature vector
``engine_dispatch``     round-robin dispatch, dispatch queue and the vector
                        bus
``verdict_merge``       result queue and the verdict output registers
``ring_stop``           ring stop 0 with its crossing into ``clk``
``counter_bank``        registers and counters of stop 0
======================  ======================================================

2.2 Record pipeline
-------------------

A record is 128 data bits in four 32-bit words, one word in each record
SRAM at the slot's address. Each word carries a (39,32) SEC-DED code
(interface section 3.3). The record SRAMs are single-port, so every
two-cycle slot is split into a read half and a write half. ``desc_ready``
is asserted only in cycles at which a transfer places the descriptor's read
in a read half. This keeps the rate of one descriptor every two cycles
without a second memory port.

A descriptor transferred at edge 0 reads its record at edge 1. The raw
words are registered at edge 2, the corrected record at edge 3, and the
updated record with the trigger's features at edge 4. The updated record is
encoded and written in the next write half, at edge 6. A corrected
single-bit error is written back with the update and counted. A double-bit
error marks the record failed, and a failed record gives no verdict until
its slot's next start bit (DR-8).

2.3 Same-slot bypass
--------------------

Descriptors of one flow can arrive two cycles apart, so a read can return a
record whose update is still in the pipeline. The update stage therefore
compares the slot of each descriptor with the slots of the two updates
ahead of it and takes the result of the youngest match in place of the
read. A bypassed descriptor uses no word from the memory and meets no
memory error. The source of the record is listed below by the distance to
the last earlier descriptor of the same slot.

=======================  ==================================================
Distance in cycles       Record used by the update
=======================  ==================================================
2                        result of the update two cycles ahead
4                        result of the update four cycles ahead, held for
                         the write
6 or more                record read from the memory
=======================  ==================================================

The bypass path runs from the update and write registers, around the SEC-DED
correction, into the update logic beside the four record SRAMs. It is one
of the paths judged at placement.

2.4 Clearing sweep
------------------

After the core reset ends, ``record_store`` writes every record invalid,
one record every two cycles, so the 2,048 records take 4,096 cycles.
``desc_ready`` stays low until the sweep has finished, and bit 0 of the
STATUS register reports it.

2.5 Dispatch and verdict merge
------------------------------

``engine_dispatch`` loads each trigger into the dispatch register and names
the target engine by a round-robin pointer. The vector (128 feature bits and
the 16-bit tag) travels on one 144-bit bus that runs past the west edges of
all four partitions, and each engine has its own ``vector_valid`` and
``vector_ready``. A vector waits in the dispatch register until its engine's
registered ``vector_ready`` is high. A four-entry dispatch queue holds the
triggers behind a waiting vector, and ``desc_ready`` falls before the queue
can overflow.

``verdict_merge`` takes up to four results in one cycle into a small queue
and sends one verdict a cycle. The verdict stream has no ready. The queue
drains at one verdict a cycle and fills at one every two cycles on average,
so it never has to hold a verdict back.

3. Tree engine
==============

3.1 Units
---------

The units of ``tree_engine`` are listed below.

======================  ======================================================
Unit                    Function
======================  ======================================================
``walk_issue``          vector input register, issue of trees 0 to 7 and
                        ``vector_ready``
``tree_stage``          one per level, the level's node SRAM and the logic
                        that forms the next level's address
``leaf_accumulator``    eight 6-bit class sums of a vector's leaves
``class_select``        winning class, margin and the result register
``node_loader``         write tokens for ring node writes
``ring_stop``           the engine's ring stop with its crossing into ``clk``
``engine_registers``    ID, counters and the error injection register
======================  ======================================================

3.2 Walk issue
--------------

A vector is held in the input register for eight cycles while
``walk_issue`` starts tree 0 to tree 7, one a cycle. The root of tree t is
word t of level 0. The engine takes the next vector at the edge at which
the previous vector's tree 7 issues, and its registered ``vector_ready`` is
high in the cycle before that edge. An issue cycle in which no vector waits
is a bubble, and only a bubble may carry a node write.

3.3 Stage
---------

Stage L contains the SRAM of level L and the logic that turns its word into
the address of level L+1. Each stage copies the vector into its own feature
register as the vector's first walk enters it, so the input register is
free again at the issue of tree 7 (DR-1). The stage compares all eight
features with the word's threshold in parallel and selects one result bit by
the feature index. The next address is the child pair pointer with that bit
appended. The SRAM's data thus reach the next SRAM's address pins through
one comparator and one 8:1 bit select, with no register between them. This
is the critical path of the engine (section 9.1).

A walk that reads a leaf carries its weights through the remaining stages,
and those stages do not read their SRAMs for it. The parity of each word is
checked from a register beside the address path, so the check adds no delay
to the walk. The data pins of a 256x34 SRAM lie low on its pin edge and the
address pins high, so the stage logic is placed at the mouth of the pin
channel between them.

3.4 Accumulator and class select
--------------------------------

``leaf_accumulator`` adds the weights of the eight trees' leaves into eight
6-bit sums. ``class_select`` picks the largest sum, ties going to the lower
class, forms the margin to the second largest, and registers the result
with the unknown flag (interface section 5.4).

3.5 Node loader
---------------

``node_loader`` turns a ring node write into a write token. The token waits
for a bubble at issue and travels down the pipeline in that bubble to its
stage, where it writes the SRAM in the cycle that no walk uses. A vector's
eight walks issue in eight consecutive cycles, so a token never falls
between them, and a node write never takes an issue cycle from a vector
(DR-2). Broadcast writes load the same ensemble into all four engines, which
round-robin dispatch requires. A reload while traffic runs gives verdicts
from a mix of old and new nodes until every engine has answered DONE to the
last node write (interface section 7.3).

4. Latency and rate
===================

4.1 Latency
-----------

The trigger latency counts from the edge at which the trigger is transferred
to the edge at which its verdict is launched. The pipeline uses 17 + D
edges, and the bound is 18 + D (32 cycles at D = 14), so one cycle is kept
in reserve. The edges are assigned to the units as listed below, for any D
and for D = 14. Interface section 4.1 gives the same edges as seen at the
ports.

=================  ============  ============================================
Edge               At D = 14     Unit and register
=================  ============  ============================================
0                  0             ``descriptor_input``, input register
1                  1             ``record_store``, record read
2, 3, 4            2, 3, 4       ``record_store`` and ``feature_builder``,
                                 raw, corrected and updated record
5                  5             ``engine_dispatch``, dispatch register on
                                 the vector bus
6                  6             ``walk_issue``, engine input register
7 + t + L          7 to 27       ``tree_stage`` L, read by tree t
14 + D             28            ``leaf_accumulator``, sums
15 + D             29            ``class_select``, class and margin
16 + D             30            ``class_select``, engine result register
17 + D             31            ``verdict_merge``, verdict output register
=================  ============  ============================================

4.2 Rate
--------

An engine holds a vector for its eight issue cycles, so it takes one vector
every eight cycles, and four engines in turn take one every two cycles. This
equals the fastest trigger rate that ``desc_ready`` allows, so in a
sustained burst each engine is ready at the edge at which its next vector
arrives and no trigger waits. The figure that verification measures is 500
verdicts per 1,000 cycles, with every trigger latency at most 18 + D.

The rate leaves no spare cycle. If the input register were freed only
when tree 7 had left stage 0, an engine would take a vector every nine
cycles. Four engines would then carry four vectors in nine cycles, the
latency would reach 33 cycles from the ninth trigger of a burst, and the
dispatch queue would fill after about 30 triggers (DR-1). The per-stage
feature register removes that cycle.

5. Clocks and resets
====================

5.1 Clocks
----------

``clk`` (1.0 GHz) runs the record store, dispatch, engines and verdicts.
``ring_clk`` (100 MHz) runs the ring stops. The two clocks are
asynchronous. Both enter the top at their pins (``clk`` on the west edge,
``ring_clk`` on the south edge) and reach each partition at its west edge.

5.2 Resets
----------

Both resets are asynchronous at the pins. Each is synchronized in its own
domain by a two-register synchronizer at the top and is distributed to the
units and the partitions through equal register stages, so all ring stops
leave reset in the same ``ring_clk`` cycle. Every other register uses a
synchronous reset, because no ASAP7 scan flop has an asynchronous reset. The
reset edges are given in interface section 8.

Reset entry is defined at the synchronized edge. Every ready output falls
at that edge, and a descriptor transferred in the two cycles before it is
dropped with the rest of the work in flight, so no port accepts a transfer
while the logic behind it is in reset (DR-7). ``ring_in_ready`` is low while
any ring stop is in reset and rises once all have left it.

A core reset alone drops all work in flight, clears the registers and
counters, holds ``desc_ready`` and every ``vector_ready`` low, and starts
the clearing sweep when it ends. The node memories keep their contents. The
ring keeps running, and a ring command that needs the core is answered
NOT_READY.

A ring reset alone clears the ring stops and every frame in the ring. The
core keeps classifying. A command taken by a stop before the reset may or
may not be executed.

Each reset must be held low for at least four ``ring_clk`` cycles. The
reset state of each domain then reaches the other domain's synchronizer
before the reset ends.

5.3 Ring crossing
-----------------

Each ring stop passes a command into ``clk`` by a toggle request through a
two-register synchronizer, with the command held stable until the reply
returns. The reply crosses back the same way. Each domain's reset state also
crosses to the other through a synchronizer. Both ends of the handshake are
cleared while either domain is in reset, and NOT_READY is answered from the
crossed core reset state.

Without the crossed reset state, a ring reset after an odd number of
completed commands clears the request toggle, and the core reads a new
request and executes a cleared command (an all-zero node write). A core
reset alone would repeat or lose a command (DR-6). These crossings, one set
in each of the five stops, are the only paths between the two domains.

6. Clock gating and scan
========================

The registers of each stage, the record pipeline and the counters are
clock gated. Each gate is an integrated clock gate behind the ``clock_gate``
wrapper, and its enable is held on while ``scan_en`` is high. Every flop is
scanned. A chain stays in one clock domain, so no lockup latch is needed
between the domains. The chains of the top are listed below. Partition
chains 0 and 1 are core chains and chain 2 is its ring chain.

=======  ============  =======================================================
Chain    Clock         Contents
=======  ============  =======================================================
0 to 7   ``clk``       a segment of the top, then core chain c of engine e,
                       for chain 2e + c
8        ``ring_clk``  the top's ring stop, then the ring chains of engines
                       0 to 3 in ring order
=======  ============  =======================================================

The modes are set by two pins. In ``shift``, ``scan_en`` and ``test_mode``
are 1 and both clocks run at 10 ns. In ``func`` both pins are 0. The
resets are synchronous at every register, so the reset network is ordinary
logic in scan and needs no test bypass.

7. Floorplan
============

7.1 Partition outline
---------------------

The partition is a 2:1 rectangle, wide in x. Its outline is set so that the
final revision (section 10) starts at 54% utilization, counted as the
OpenROAD floorplan and the sign-off figure count it, as standard-cell area
after scan replacement plus macro area over the core area (DR-10). Counted
over the core less the macros, 54% would need an outline of about 142 by 71
um, which cannot hold the SRAM row with its pin channels. The outline
follows from the formulas below, with A_cell the final revision's cell area
and A_macro = D x 8.93 um x 42.0 um.

::

   A_core = (A_cell + A_macro) / 0.54
   W      = sqrt(2 x A_core)
   H      = W / 2

The sizes below are estimates from the planned cell area and are replaced
by the first synthesis of the final revision. The cell area at other depths
is scaled by D / 14. The row is the SRAM row of section 7.2.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 12 16 10 10

   * - D
     - A_cell (um2)
     - A_macro (um2)
     - A_core (um2)
     - Outline W x H (um)
     - Row (um)
     - Row spare (um)
   * - 12
     - 2,314
     - 4,501
     - 12,620
     - 158.9 x 79.4
     - 134.8
     - 24.1
   * - 14
     - 2,700
     - 5,251
     - 14,724
     - 171.6 x 85.8
     - 157.2
     - 14.4
   * - 16
     - 3,086
     - 6,001
     - 16,827
     - 183.5 x 91.7
     - 179.7
     - 3.8
   * - chosen D, measured at first synthesis
     -
     -
     -
     -
     -
     -

The outline at D = 14 is rounded to about 170 by 85 um for the top's first
estimate. The base revision has about 8% less logic (2,500 um2 at D = 14)
and starts at 52.6%, 1.4 points lower. At D = 16 the row leaves less than 2
um at each end, so that depth needs narrower channels or a longer outline,
and the floorplan run at the chosen depth decides.

7.2 SRAM row and channels
-------------------------

The node SRAMs form one row along the south edge, ordered by level from west
to east, so a walk moves east one stage a cycle. A 256x34 SRAM is 8.93 by
42.0 um. Its 79 signal pins (34 data out, 34 data in, 8 address, chip
enable, write enable and clock) are all on one 42 um side, on M4. The
routing blockage stops at M4, so M5 and M6 cross the SRAMs.

Neighbouring SRAMs are mirrored in pairs, so the two pin sides of a pair
face one common channel. A channel then carries 158 signal pins, of which 88
are SRAM inputs that may need hold buffers (the SRAM hold time is 50 ps at
every corner). The channel width is set by the vertical tracks that those
pins need inside it, on M3 (pitch 0.036 um) and M5 (pitch 0.048 um), at 70%
of the tracks usable.

::

   w_channel = 158 / (0.7 x (1/0.036 + 1/0.048)) = 4.6 um

Two hold buffers on each input (176 HB1xp67 cells, 10.3 um2) fill about 5%
of a 4.6 by 42 um channel. The row at D = 14 is 14 x 8.93 + 7 x 4.6 =
157.2 um, which leaves 7 um at each end of a 171.6 um outline. Without
mirroring, 14 channels would need 189 um, more than the outline. At an odd
depth the last SRAM has a channel of its own. These figures rest on the
SRAMs' abstract views and are estimates until the floorplan run.

The feature pipeline, the accumulator and class select run in the band
north of the row. Each stage's logic is placed at the north mouth of its
channel.

7.3 Partition pins
------------------

The partition's pins are placed by side as listed below.

=======  =======  =========================================================
Side     Pins     Ports
=======  =======  =========================================================
west     176      vector input (146) on the band north of the row, ring
                  (18), clocks and resets (4), scan and test (8)
east     27       result output
north    0
south    0
=======  =======  =========================================================

The 146 vector pins share 43.8 um of the west edge, one pin every 0.30 um,
on M4 and M6.

7.4 Top
-------

The top stacks the four partitions in one column, all in R0, with channels
of 10 um between them (12 um at most). Every partition's ring, scan and
vector pins face the west band, so no vector crosses a channel and the ring
passes from stop to stop through the west band. A 2x2 arrangement was
smaller but fed two engines through a 12 um channel, so it is not used.

The west band holds the descriptor pins and input registers at the west
edge, the four record SRAMs, and the dispatch register beside the
partitions' west edges. A 2048x39 SRAM is 20.33 by 166.6 um with its pins on
one long side. The four form a 2x2 block whose two columns face each other
across the record pipeline, so the block is 333.2 um tall and 40.7 um wide
plus the pipeline between the columns. The vector bus runs north to south
along the partitions' west edges. The east band holds the verdict merge and
the verdict output registers beside the east edge.

The sizes of the top are derived below from the partition estimate of
section 7.1 and are replaced after the first synthesis.

=================================================  ===========================
Size                                               um
=================================================  ===========================
partition column, 4 x 85.8 + 3 x 10                373.2
record SRAM block height, 2 x 166.6                333.2
first estimate of the top, W x H                   290 x 390
west and east bands together, 290 - 171.6          118.4
south pin band and north margin, 390 - 373.2       16.8
=================================================  ===========================

The top's pins are placed by side as listed below.

=======  =======  =========================================================
Side     Pins     Ports
=======  =======  =========================================================
west     116      descriptor stream (114), ``clk``, ``rst_n``
east     33       verdict stream
south    41       register ring (19), ``ring_clk``, ``ring_rst_n``, scan
                  and test (20)
north    0
=======  =======  =========================================================

7.5 Routing layers
------------------

The layers of the two levels are listed below.

===================  ============  ============  ===============================
Level                Signals       Power         Notes
===================  ============  ============  ===============================
``tree_engine``      M2 to M6      M1, M2, M5,   M5 and M6 cross the SRAMs,
                                   M6            supply pins on M6
``flow_classifier``  M2 to M7      M8, M9        joins the partition grids on
                                                 M6, feed points on M9
===================  ============  ============  ===============================

8. Power
========

8.1 Grid
--------

The partition grid has M1 and M2 rails under the standard-cell rows and M5
and M6 straps over the whole outline, SRAMs included, with the supply pins
on M6. The top has M1 and M2 rails under its own cells and M8 and M9 straps,
which are joined to the partitions' M6 pins and to the top's rails by via
stacks. The strap widths and pitches on M8 and M9 are sized from the top's
IR run. The top is fed at points on M9 that stand for the chip's bumps, 50
um apart on each rail, not at every strap end. On a 290 by 390 um top that
is about 6 by 8 points for each rail.

8.2 IR budget
-------------

The static IR limit of 3% per rail is divided between the levels, because
their drops add. The shares at the SS corner (0.63 V) are listed below.

=======================  =======  ===========
Level                    Share    Drop (mV)
=======================  =======  ===========
``tree_engine``          1.0%     6.3
``flow_classifier``      2.0%     12.6
total                    3.0%     18.9
=======================  =======  ===========

8.3 SRAM power
--------------

The statement of work assumes 1.5 mW for each 256x34 SRAM and 3 mW for each
2048x39 SRAM. The kit's Liberty gives each SRAM 1.345 pJ on both clock edges
and 0.129 mW of leakage, 2.82 mW at 1 GHz, and the power check adds any
further figure to it. The grids are therefore sized for 2.82 mW, which
covers the 1.5 mW assumption, and the top's limits add 0.2 mW to each
2048x39 SRAM to reach 3 mW (DR-11). A partition then draws about 50 mW (79
mA at 0.63 V), of which 39.5 mW is SRAM power. These figures rest on the
SRAMs' typical-only abstract model and are estimates. Power and IR are
taken at SS on the activity of the sustained workload.

9. Timing
=========

Timing is signed off at SS (0.63 V, 100 C) for setup and hold and at FF for
hold, in both modes, with 5% OCV on the cells. The clock slew is checked
at TT. The setup uncertainty is 30 ps and the hold uncertainty 8 ps on
both clocks.

9.1 Stage budget
----------------

The stage path, from one node SRAM's clock to the next SRAM's address pins,
is budgeted at SS as listed below. The SRAMs have a typical view only, so
their figures carry a 10% derate and the budget is an estimate. The wire
runs most of a macro's height, because the data pins lie 0 to 17 um up the
pin edge and the address pins 36 to 40 um (DR-12).

===================================================  ========
Item                                                 ps
===================================================  ========
SRAM clock to data, 218 ps derated                   240
eight parallel 16-bit compares on the threshold      200
8:1 select and address bit                           70
wire and one buffer to the next SRAM, 40 to 80 um    60
setup of the next SRAM, 50 ps derated                55
uncertainty and skew between neighbouring SRAMs      45
total, against 1,000                                 670
===================================================  ========

The stage timing is judged at placement in the first run, at SS.

9.2 Port budgets of the top
---------------------------

Every data port of the top is registered at the pin, with no logic before
the first register. The external delays in ``func`` are listed below with
the time left inside the top. The descriptor input and ready leave only
350 ps inside, because the parser's flow hash settles late and the route
crosses the chip.

================================  ======  ==========  ==========  ==========
Ports                             Edge    Input       Output      Inside
================================  ======  ==========  ==========  ==========
``desc_valid``, ``desc_data``     west    650 ps                  350 ps
``desc_ready``                    west                650 ps      350 ps
``verdict_valid``,                east                450 ps      550 ps
``verdict_data``
``ring_in_valid``,                south   4 ns                    6 ns
``ring_in_data``
``ring_in_ready``,                south               4 ns        6 ns
``ring_out_valid``,
``ring_out_data``
================================  ======  ==========  ==========  ==========

Ports without a figure above, the scan and test ports among them, have 40%
of the clock period each way, and in ``shift`` every port has 40% of the 10
ns period (4 ns). The constraints drive every input from a BUFx4_ASAP7_75t_R
and load every output with 5 fF.

9.3 Port budgets of the partition
---------------------------------

The partition's budgets are derived from the top's budgets and the top's
placement in the partition constraints. The table below is filled from
them.

===============================  ==========================================
Ports                            Budget
===============================  ==========================================
vector input                     derived in the partition constraints
                                 (placeholder)
result output                    derived in the partition constraints
                                 (placeholder)
ring                             derived in the partition constraints
                                 (placeholder)
===============================  ==========================================

9.4 Threshold voltage mix
-------------------------

SLVT cells are at most 35% of the cells at each level.

10. Final revision
==================

The final revision is planned and not yet built. It protects node words
with a (34,27) SEC-DED code in bits 33:27 and adds about 8% of logic, mostly
in the partitions, within the same outlines, pins and macros. The outline
of section 7.1 is sized for it.

Each stage registers the raw word and its syndrome beside the address path,
so a walk that meets no error keeps its latency, and the bound of section
4.1 holds for it. A walk that meets a single-bit error at level L leaves
the pipeline into a small replay store with its corrected next address (or
leaf weights), its features and its vector's tag. It re-enters at level L+1
in a cycle in which no walk reads that level, which a bubble at issue or a
walk that ended at a leaf provides. Each further single-bit error on the
path is handled in the same way, so every single-bit error is corrected, a
stuck bit included, and the verdict is unchanged (DR-3, DR-4).

The corrected word is also written back by a write token. The token is
cancelled if the node loader writes the same stage and address first, so a
write-back never undoes a ring node write (DR-5). A double-bit error marks
the verdict unknown and increments a ring-readable counter.

The accumulator keeps the sums of each vector that waits for a replay, and
results may leave the engine out of order. Replays, write tokens and node
writes use only issue cycles in which no vector waits, so a vector that
meets no error is never held back by another vector's error (DR-2). A full
replay store withholds ``vector_ready``. Verdicts in the final revision can
therefore leave out of trigger order.
