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

The tree depth D sets the size. Each partition holds D node SRAMs and the
top holds four record SRAMs, so the design holds 4D + 4 SRAMs. The plan
estimated 22,000 placed cells for each partition and 14,000 at the top at
D = 14, about 102,000 in all, and left D to be set within the accepted
range of 12 to 16 so that the placed total comes nearest 102,000.

The first synthesis (runs/cell_count.rst, RTL of commit d2b6b9a) counted the
cells listed below, without the SRAMs. The partition was synthesized at
three depths to measure the cost of one level.

===================  =====  ======  =====  ===============
Level                D      Cells   Flops  Plan estimate
===================  =====  ======  =====  ===============
``tree_engine``      12     11,814  2,675
``tree_engine``      14     13,258  3,025  22,000
``tree_engine``      16     14,666  3,375
``flow_classifier``  any    9,928   2,656  14,000
===================  =====  ======  =====  ===============

One level costs about 714 cells and 175 flops, and the top does not depend
on D. Every accepted depth leaves the design short of the estimate, and
D = 16 comes nearest, with 4 x 14,666 + 9,928 = 68,592 cells, 67% of
102,000. No logic is added to close the gap. D = 16 is the design's value.
It gives 68 SRAMs, a trigger latency of 33 cycles and a bound of 34
(section 4.1). The throughput does not depend on D. Clock tree and hold
buffers are not in these counts, and hold repair at the SRAM inputs may add
up to 3,000 cells to each partition.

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
``verdict_merge``       result entries and the verdict output register
``ring_stop``           ring stop 0 with its crossing into ``clk``
``counter_bank``        registers and counters of stop 0
======================  ======================================================

2.2 Record pipeline
-------------------

A record is 128 data bits in four 32-bit words, one word in each record
SRAM at the slot's address. Each word carries a (39,32) SEC-DED code
(interface section 3.3). The fields are placed in the words as listed
below.

======  =======  ==============================
Word    Bits     Field
======  =======  ==============================
0       15:0     ``min_length``
0       31:16    ``max_length``
1       15:0     ``min_gap``
1       31:16    ``max_gap``
2       15:0     ``last_time``
2       31:16    ``sum_length`` bits 15:0
3       1:0      ``sum_length`` bits 17:16
3       4:2      ``count``
3       5        ``failed``
3       6        ``valid``
3       31:7     zero
======  =======  ==============================

An invalid record is four all-zero words, because the code word of zero is
zero.

The record SRAMs are single-port, so reads and writes must fall in
different cycles. ``desc_ready`` is driven from a register that can be high
only in every second cycle of a free-running phase register, which the core
reset clears. Every transfer therefore falls on an edge of the same parity. A
descriptor transferred at edge 0 reads its record at edge 1. The raw words
are registered at edge 2, the corrected record at edge 3, and the updated
record with the trigger's features at edge 4. The updated record is encoded
and written at edge 6, five cycles after its read. Reads thus fall on odd
and writes on even edges, counted from any transfer, and never meet. This
keeps the rate of one descriptor every two cycles without a second memory
port.

Only a start bit opens a record, and it always opens a fresh one, whatever
was read, a failed or uncorrectable record included. A descriptor without
start whose record is invalid leaves the record invalid and gives no
verdict. A flow whose record was cleared by a core reset while the upstream
flow table kept its slot therefore gives no verdict until the slot's next
start bit, because its later packets are not the early-flow window that the
ensemble was trained on. ``feature_builder`` applies these rules, and
interface section 3.2 gives them in full.

A corrected single-bit error is written back with the update and counted.
An uncorrectable error marks the record failed whatever its decoded valid
bit holds, unless the descriptor has its start bit set, which opens the
record. A failed record gives no verdict until its slot's next start bit
(DR-8). A read with one corrected word and another uncorrectable one is
counted only as uncorrectable.

2.3 Same-slot bypass
--------------------

Descriptors of one flow can arrive two cycles apart, so a read can return a
record whose update is still in the pipeline. The slot in the input
register is compared with the slot in stage 2 and with the slot in the
update register. A descriptor two cycles behind one of its slot takes that
descriptor's update from the update register straight into its own stage 3.
One four cycles behind takes it from a two-deep history of updates, which
holds each update until its write has passed. The memory read is still
issued for a bypassed descriptor, but its data and error flags are
discarded, so it meets no memory error. The source of the record is listed
below by the distance to the last earlier descriptor of the same slot.

=======================  ==================================================
Distance in cycles       Record used by the update
=======================  ==================================================
2                        update register, at stage 4
4                        update history, second entry
6 or more                record read from the memory
=======================  ==================================================

The bypass path runs from the update register and the history through one
multiplexer into the stage-3 register, beside the four record SRAMs, and
passes around the SEC-DED correction. An invalid record is forwarded as it
was written, so a descriptor without start two or four cycles behind
another on an invalid record also leaves it invalid, and a start bit opens
the record from the bypass exactly as from memory.

2.4 Clearing sweep
------------------

After the core reset ends, ``record_store`` writes every record invalid,
slots 0 to 2047 in order, one every two cycles, so the sweep takes 4,096
cycles. Each sweep write takes the ``REC_FLIP`` masks like any record
write. ``desc_ready`` stays low until the sweep has finished, and bit 0 of
the STATUS register reports it. Interface section 3.4 gives the edge at
which ``desc_ready`` first rises.

2.5 Dispatch and verdict merge
------------------------------

``engine_dispatch`` loads each trigger into the dispatch register and names
the target engine by a round-robin pointer. The four ``vector_valid`` lines
come from a one-hot register. The vector (128 feature bits and the 16-bit
tag) travels on one 144-bit bus that runs past the west edges of all four
partitions. A vector waits in the dispatch register until its engine's
registered ``vector_ready`` is high, and a four-entry FIFO behind the
dispatch register holds the triggers that arrive meanwhile.

``desc_ready`` is set for the next transfer only while the following count
is at most 4: the descriptor in the input register, the descriptors in
stages 1 to 3, a trigger in stage 4, and the vectors in the dispatch
register and the FIFO. Every descriptor in flight is counted as a possible
trigger, so the five places hold every trigger even if no engine takes a
vector. Without contention the count does not reach 5 in a burst, and the
ready is not held back. An assertion in the RTL checks the FIFO for
overflow.

``verdict_merge`` holds one result entry for each engine and reads the
entries round-robin, in the order of dispatch, which is trigger order. A
result goes straight to the verdict output register when nothing waits.
The entries never overflow in the base revision. There is one vector bus,
so vectors are taken at most one per edge, and every engine has the same
fixed latency. Results therefore arrive in trigger order, at most one per
edge, and each leaves at the next edge. An assertion in the RTL checks
every entry for overflow. The verdict stream has no ready, and none is
needed.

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
high in the cycle before that edge. An issue cycle in which the engine
holds no vector is a bubble, and only a bubble may carry a node write.

3.3 Stage
---------

Stage L contains the SRAM of level L and the logic that turns its word into
the address of level L+1. Each stage copies the vector into its own 144-bit
feature register as the vector's tree 0 enters it, and holds it for the
other seven trees, so the input register is free again at the issue of
tree 7 (DR-1). The stage compares all eight features with the word's
threshold in parallel and selects one result bit by the feature index. The
next address is the child pair pointer with that bit appended. Each compare
is a log-depth tree of greater and equal flags (``threshold_compare``),
because synthesis maps the plain comparison to an 11-cell ripple chain. The
read enable of the next SRAM is one AND-OR of the leaf bit (bit 26) with
the walk state. The SRAM's data thus reach the next SRAM's address pins
through one comparator and one 8:1 bit select, with no register between
them. This is the critical path of the engine (section 9.1).

A walk that reads a leaf carries its weights through the remaining stages,
and those stages do not read their SRAMs for it. The parity of each word is
checked beside the address path into the next stage's walk register, so
the check adds no delay to the walk. The data pins of a 256x34 SRAM lie low
on its pin edge and the address pins high, so the stage logic is placed at
the mouth of the pin channel between them.

3.4 Accumulator and class select
--------------------------------

``leaf_accumulator`` adds the weights of the eight trees' leaves into eight
6-bit sums. Tree 0 of a vector restarts the sums, because tree 0 of the
next vector can follow tree 7 directly. A walk that met a parity or format
error still adds its weights. ``class_select`` uses two edges. The winner
is registered at edge 15 + D, a class winning when it beats every lower
class and at least equals every higher one, so ties go to the lower class.
The margin to the second largest sum is formed in the next cycle and
registered with the result and the unknown flag at edge 16 + D. An unknown
verdict is forced to class 0 and margin 0 (interface section 5.4).

3.5 Node loader
---------------

``node_loader`` turns an accepted ring node write into a write token. The
token enters a D-bit shift register, one bit for each level, in the first
issue cycle in which the engine holds no vector, and moves down one level a
cycle in the slot of that cycle, in step with the walks. It stops at its
own level, where it writes the SRAM in the cycle that no walk uses. The
address select of each SRAM is its token bit, a plain register, and the
write enable is the AND of the token bit and the held level select, so
neither adds to the stage path. The engine replies one cycle after the SRAM
write, and the ring answers DONE on the next repeat of the frame. A core
reset drops a token that is waiting or travelling.

A vector's eight walks issue in eight consecutive cycles, so a token never
falls between them, and a node write never takes an issue cycle from a
vector (DR-2). Broadcast writes load the same ensemble into all four
engines, which round-robin dispatch requires. A reload while traffic runs
gives verdicts from a mix of old and new nodes until every engine has
answered DONE to the last node write (interface section 7.3).

4. Latency and rate
===================

4.1 Latency
-----------

The trigger latency counts from the edge at which the trigger is transferred
to the edge at which its verdict is launched. The pipeline uses 17 + D
edges, and the bound is 18 + D (34 cycles at D = 16), so one cycle is kept
in reserve. The edges are assigned to the units as listed below, for any D
and for D = 16. Interface section 4.1 gives the same edges as seen at the
ports.

=================  ============  ============================================
Edge               At D = 16     Unit and register
=================  ============  ============================================
0                  0             ``descriptor_input``, input register
1                  1             ``record_store``, record read
2, 3, 4            2, 3, 4       ``record_store`` and ``feature_builder``,
                                 raw, corrected and updated record
5                  5             ``engine_dispatch``, dispatch register on
                                 the vector bus
6                  6             ``walk_issue``, engine input register
7 + t + L          7 to 29       ``tree_stage`` L, read by tree t
14 + D             30            ``leaf_accumulator``, sums
15 + D             31            ``class_select``, winner
16 + D             32            ``class_select``, engine result register
17 + D             33            ``verdict_merge``, verdict output register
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
latency would pass the bound from the ninth trigger of a burst, and the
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
domain by a two-register ``reset_sync`` at the top. The synchronizer
outputs go straight to the ``rst_n`` and ``ring_rst_n`` pins of the
partitions, and each engine registers them once at its entry. The top's own
units take them through one register that matches that stage. The top and
every engine thus enter and leave reset at the same edge, and all ring
stops leave reset in the same ``ring_clk`` cycle. Every register uses a
synchronous reset, because no ASAP7 scan flop has an asynchronous reset,
and only control state is reset. The reset edges are given in interface
section 8.

Reset entry is defined at the synchronized edge. ``desc_ready`` is its
register ANDed with the core synchronizer's output, so it falls one edge
ahead of the distributed reset, and a descriptor transferred in the two
cycles before that edge is dropped with the rest of the work in flight. No
port accepts a transfer while the logic behind it is in reset (DR-7).
``ring_in_ready`` is a register of the distributed ring reset ANDed with
the ring synchronizer's output. It falls with the synchronizer and rises
one ``ring_clk`` edge after every stop has left reset.

A core reset alone drops all work in flight, clears the registers and
counters, holds ``desc_ready`` and every ``vector_ready`` low, and starts
the clearing sweep when it ends. The node memories keep their contents. The
ring keeps running, and a ring command that needs the core is answered
NOT_READY.

A ring reset alone clears the ring stops and every frame in the ring. The
core keeps classifying. A command taken by a stop before the reset may or
may not be executed.

A reset of one domain takes full effect when its own two-register
synchronizer samples it low at least once, so a pulse of one period of its
own clock is enough, and the handshake of section 5.3 carries it to the
other domain however short it is. At power-up both resets must be held low
together for at least four ``ring_clk`` cycles with both clocks running,
because the echo registers and synchronizers of the handshake have no reset
and reach a known state only by passing on the two reset states.

5.3 Ring crossing
-----------------

Each ring stop passes a command into ``clk`` by a toggle request through a
two-register synchronizer, with the command words held stable until the
reply returns. The reply crosses back the same way with its own held
words.

The reset state of each domain crosses to the other by a four-phase
handshake. Each side holds a down register, set by its own reset and held
until it sees the other side's echo of it, and an echo register that
follows the other side's down register through a synchronizer. The four
registers of a stop are listed below. Each crosses through its own
``bit_sync``.

====================  ============  =============================  ====================
Register              Clock         Content                        Synchronizer
====================  ============  =============================  ====================
``core_down``         ``clk``       core reset seen, not yet       ``u_core_rst_sync``
                                    echoed
``core_down_echo``    ``ring_clk``  ``core_down`` as seen by the   ``u_echo_sync``
                                    ring side
``ring_down``         ``ring_clk``  ring reset seen, not yet       ``u_ring_rst_sync``
                                    echoed
``ring_down_echo``    ``clk``       ``ring_down`` as seen by the   ``u_ring_echo_sync``
                                    core side
====================  ============  =============================  ====================

A core reset runs through the steps below, and a ring reset through the
same steps with the sides exchanged.

#. At the first ``clk`` edge of the reset the core side sets ``core_down``
   and stops comparing toggles. Its toggles, ``in_flight`` and reply words
   hold their values.
#. Two or three ``ring_clk`` edges later the ring side sees ``core_down``.
   It clears its held command, request toggle and command words, answers
   NOT_READY and raises ``core_down_echo``.
#. When the echo reaches the core side, the core side clears its toggles,
   ``in_flight`` and reply words. Once the reset has also ended,
   ``core_down`` falls. A pulse that the core's synchronizer samples only
   once is therefore still seen by the ring side.
#. The ring side sees ``core_down`` fall and resumes at its next edge, and
   ``core_down_echo`` falls.
#. The core side resumes when it sees the echo fall.

After a long core reset the ring side resumes at the third ``ring_clk``
edge (the fourth if a synchronizer resolves late) after the first ``clk``
edge at which a stop samples its reset high, and the core side about 3 ns
later. After a long ring reset the core side resumes 2 to 3 ns after the
first ``ring_clk`` edge at which the stops sample their reset high, and the
ring side at the third ``ring_clk`` edge after it. A pulse that ends before
the echo returns stretches the handshake; interface section 7.5 gives the
edge from which frames are answered normally again.

A reset must reach the other domain ahead of any toggle change that it
causes. The side that is reset therefore holds its toggles and held words
until the other side has echoed its down register, and clears them only
then. The other side is already cleared and compares no toggle when the
change arrives, so the rule holds whatever the delays of the separate
synchronizers, and a word sent just before the reset is not changed while
it can still be read. A toggle change on the side that sees the other's
reset falls while the reset side is itself held, and is absorbed there.

A ring reset can clear the core side while a node write still waits in the
engine's node loader for a free issue cycle, and the write's late reply
would then answer the next command. The core side therefore sets its
``orphan`` register in that case. It swallows the late reply and passes no
new request until the reply has come or a core reset has cleared both the
loader and ``orphan``. A register command replies in the next cycle, so it
is orphaned for one cycle at most.

While either side is cleared, neither toggle is compared, so neither reset,
of any length that its own synchronizer samples, can create a request or a
reply. Without the handshake, a ring reset after an odd number of completed
commands clears the request toggle, and the core reads a new request and
executes a cleared command (an all-zero node write). A core reset shorter
than a ``ring_clk`` period is then never seen by the ring side, so the core
repeats the held command and its cleared reply toggle can answer a later
command with stale data (DR-6). These crossings, six synchronizers and the
held command and reply words in each of the five stops, are the only paths
between the two domains apart from the reset pins.

5.4 Ring stop
-------------

A stop registers each byte once, so a byte passes a stop in one
``ring_clk`` cycle, and the top's pin registers at ``ring_in`` and
``ring_out`` add one cycle each. The stop counts the bytes of a frame from
byte 0 after its reset. A ring reset abandons every frame in the ring. All
stops leave reset at one edge, and the pin register passes no byte to stop
0 until the edge after ``ring_in_ready`` has risen, so the first byte taken
after the reset reaches every stop as byte 0. When byte 3 arrives the stop
decides whether the frame repeats its held command and whether that
command is still in progress, and it keeps that decision for bytes 4 to 9.
NOT_READY is answered at byte 9 while the stop's ring side is held cleared
by the handshake of section 5.3. A stop drops its completed command when
byte 1 of any frame carries the other tag. The ring master toggles one tag
for every new command, whatever the target, so the next command to any
stop differs from the one it holds, and two equal commands in a row are
both executed.

5.5 Partition clock distribution
--------------------------------

The partition's ``clk`` runs from its pin on the west edge to a root
buffer beside the pin, along one wire to a BUFx24 at the middle of the
outline, and from there on a spine one row above the SRAM row to eight tap
buffers (BUFx16f), one at the mouth of each SRAM pair's pin channel
(``flow/tree_engine/clock_tree.tcl``). Each tap clocks its two SRAMs and
the clock gates nearest it directly, and roots the leaf tree of the
registers nearest it in x, which the tree builder grows. The builder
buffers only the tap nets, the nets below the clock gates and
``ring_clk``, with BUFx4 to BUFx12 leaves in clusters of at most 16 sinks
within 20 um.

The SRAMs therefore run about one leaf level (60 to 110 ps at SS) ahead of
the registers around them. That is the hold time that the SRAM inputs
need, so the node loader's write address and data need no hold delay on
the address segment that they share with the walk. The gate and its own
tree together match a plain leaf, so gated and free registers arrive
within the same window. The insertion delays from the ``clk`` pin of the
routed partition are listed below in ps (``make tree_engine-clocks``, run
te-f2).

===========================  ==============  ==============  ==============
Sinks                        SS              TT              FF
===========================  ==============  ==============  ==============
flops, ``clk``               251 to 314      190 to 239      154 to 198
spread of the flops          63              49              44
SRAMs and clock gates        about 135-190
flops, ``ring_clk``          107 to 116      76 to 85        58 to 68
===========================  ==============  ==============  ==============

The targets of the distribution are an insertion of at most 320 ps and a
spread of at most 70 ps at the flops at SS, and clock-pin slew below 60
ps at TT by construction. The routed partition reads 24.5 ps of clock-pin
slew at TT and 30.7 ps of port-register skew at SS against 50 ps.

5.6 Top clock distribution
--------------------------

Each clock enters at its pin and runs on a trunk of BUFx16f buffers, at
most 100 um apart, to a hub beside the partitions' west edges, level with
the middle of their clock pins (``flow/flow_classifier/clock_tree.tcl``).
``clk`` enters at the middle of the west edge and ``ring_clk`` on the
south edge. The hub drives two branches. The partition branch divides once
for each pair of partitions, so that the four clock pins lie the same
length of wire from the hub, and it ends in a buffer beside each pin that
drives that pin alone. The top branch ends in one buffer at the hub, which
feeds one leaf net for each group of the top's sinks: the registers of the
west band, the registers of the east band (reached through the channel
nearest their centre), the registers behind the data inputs, each record
SRAM and the clock gates of each band. The tree builder grows a tree on
each leaf net and below each clock gate, and nothing above them.
``ring_clk`` is distributed in the same way.

The partition's own tree adds its insertion delay behind each pin. When
the top's tree is built, the delay from the partition's clock pin to its
latest register is read from the partition's slow timing view, and every
group of the top is delayed by BUFx2 buffers until its mean arrival at SS
equals the pin's arrival plus that delay (``cts_post.tcl``). The record
SRAMs are clocked 60 ps ahead, because each SRAM input needs 55 ps of hold
and the SRAMs' own paths have over 130 ps of setup to spare. The registers
behind ``desc_valid``, ``desc_data``, ``ring_in_valid`` and
``ring_in_data`` are clocked 30 ps ahead, because the hold of a data input
counts the derates on the whole insertion delay.

The 50 ps allowed between a port register and the mean of the port
registers is shared as follows. The lead of the input registers places the
output registers 23 ps above that mean, balancing leaves up to 12 ps (half
a delay buffer), and the leaf trees spread each group by up to 15 ps. The
balance is made at SS only. Paths between the levels are timed at the top
through the partition's views, and flat timing (``make flat-timing``)
checks them with both levels' netlists and parasitics. The two must agree
within 25 ps at each corner, which covers the 4 to 6 ps by which a
partition's internal hold reads worse in flat timing and the rounding of
the views' tables.

The views are written from an SDC without driving cells, one corner a
session (``flow/scripts/abstract.tcl``). ``write_timing_model`` writes one
table an arc from the underated late analysis and scalar constraints, and
the top derates a view's delay arcs again, early and late, while it leaves
its check arcs as they are. On those tables the top read setup into the
partitions up to 112 ps better, and hold out of them up to 34 ps better,
than flat timing did (run ms-2, pin by pin). Each arc is therefore
measured in the same session with the partition's own derates, from a port
delay of 0 against the ideal edge at the clock pin and with no
uncertainty, since the top adds its own, and ``flow/scripts/view_arcs.py``
writes it into the view:

* setup and hold at each input, rise and fall, as a table over the input
  transition at 5, 40, 80, 160 and 320 ps, since a slow edge delays the
  first cell inside (a 150 ps edge at a scan input of engine 3 took 53 ps
  more in its first delay cell than a sharp one);
* clock to output, each load table shifted so that the top's derate gives
  the measured arrival at 5.76 fF: the late arrival in the SS and TT
  views, where setup binds, and the early arrival in the FF view, where
  hold binds. The SS view's hold out of the partitions therefore reads up
  to about 15 ps better than flat timing.

``scan_en`` and ``test_mode`` keep the arcs as written: sign-off holds
them by case analysis in both modes. The top's constraints set the kit's
320 ps slew limit on the whole design, which binds at every partition pin,
and the flow repairs to 240 ps (``SLEW_MARGIN`` of 25%); run ms-1 read a
390 um scan link 229 ps worse in flat timing than on the views, at 584 ps
of slew at the pin.

Flat timing reads the top's SDC over both levels' netlists. Its port
budgets count from the register nearest the mean clock arrival, and over
both netlists that mean would take in the partitions' own registers: it
moved every budget 21.6 ps later at SS in run ms-2. The run on the views
therefore names the top's registers that it chose, and the flat run takes
the same ones (``top_clock_reference`` in the top's SDC, which sign-off
never sets). On run ms-2's databases the two then agreed within 14.3 ps in
every group, against 28.8 ps before.

Flat timing compares three groups: paths into the partitions, through
their data inputs, paths out of them, and paths to the top's registers.
The clock pins are left out of the first group. On the views a path
launched inside a partition starts at the view's clock pin, so a group
taken through every input pin also holds the paths out of the
partitions, while flat the same path starts at the register inside. In
runs ms-3 to ms-5 the views' hold into the partitions at SS therefore
equalled their hold out of them (84.2 ps), and in run ms-8 it read
85.7 ps against 119.8 ps flat, which counted only the paths that do enter
the final partition. With the clock pins left out, the groups of the two
runs hold the same paths (run ms-9).

6. Clock gating and scan
========================

Registers that load only with a valid are clock gated. In each engine the
input register, the feature copy of each stage, the sums and the three
counters have a gate each, D + 5 gates in all (21 at D = 16). The top has
22, on the record pipeline stages, the write and history registers, the
dispatch register and FIFO entries, the result entries and the verdict
output, the counters and the injection masks. Each gate is an integrated
clock gate behind the ``clock_gate`` wrapper, and its enable is held on
while ``scan_en`` is high.

Every flop is scanned. A chain stays in one clock domain, so no lockup
latch is needed between the domains. The chains of the top are listed
below. Partition chains 0 and 1 are core chains and chain 2 is its ring
chain.

=======  ============  =======================================================
Chain    Clock         Contents
=======  ============  =======================================================
0 to 7   ``clk``       core chain c of engine e, for chain 2e + c, then a
                       segment of the top
8        ``ring_clk``  the ring chains of engines 0 to 3 in ring order, then
                       the top's ring stop
=======  ============  =======================================================

In the RTL the core chains of engine e enter at ``scan_in[2e]`` and
``scan_in[2e+1]``, and the ring chain runs from ``scan_in[8]`` through
engines 0 to 3. The layout keeps that wiring, so each top chain starts
with its engine's chain, and the top's own flops are stitched between the
engine's ``scan_out`` pin and the top's ``scan_out`` port
(``flow/flow_classifier/place_post.tcl``). The partitions' scan inputs
therefore match the RTL by construction. Within each domain the top's
flops run through the west band first and then the east band, so that a
chain crosses between the two clock regions of section 5.6 at most once.
The chains at D = 16 are listed below (placed top of the early partition
views; the shift simulation passed all nine).

=====  =====  =========================  =======================  ==================  =====
Chain  Clock  Ports                      Partition flops          Top, west and east  Total
=====  =====  =========================  =======================  ==================  =====
0      clk    scan_in[0] to scan_out[0]  engine 0, 1,596          305, 0              1,901
1      clk    scan_in[1] to scan_out[1]  engine 0, 1,596          306, 0              1,902
2      clk    scan_in[2] to scan_out[2]  engine 1, 1,596          306, 0              1,902
3      clk    scan_in[3] to scan_out[3]  engine 1, 1,596          306, 0              1,902
4      clk    scan_in[4] to scan_out[4]  engine 2, 1,596          305, 0              1,901
5      clk    scan_in[5] to scan_out[5]  engine 2, 1,596          306, 0              1,902
6      clk    scan_in[6] to scan_out[6]  engine 3, 1,596          306, 0              1,902
7      clk    scan_in[7] to scan_out[7]  engine 3, 1,596          167, 139            1,902
8      ring   scan_in[8] to scan_out[8]  engines 0 to 3, 4 x 189  216, 0              972
=====  =====  =========================  =======================  ==================  =====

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
um at D = 14, which cannot hold the SRAM row with its pin channels. The
outline follows from the formulas below, with A_cell the final revision's
cell area and A_macro = D x 8.93 um x 42.0 um.

::

   A_core = (A_cell + A_macro) / 0.54
   W      = sqrt(2 x A_core)
   H      = W / 2

The plan's estimates, from the planned cell area scaled by D / 14, are
listed below. The row is the plan's SRAM row of section 7.2.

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

The outline at D = 16 is derived below. The cell area is counted from the
LEF footprints after scan replacement, as the floorplan counts it, on the
floorplan of the frozen RTL. The final revision's addition is the
estimate of run te-e1, a synthesized (34,27) decoder for each stage with
its registers (runs/cell_count.rst section 3.1).

=================================================  ==========
Item                                               um2
=================================================  ==========
base revision after scan replacement               2,236
final revision's addition (te-e1)                  660
final revision                                     2,896
16 SRAMs of 8.93 x 42.0 um                         6,001
core for 54%, (2,896 + 6,001) / 0.54               16,476
=================================================  ==========

A 2:1 core of 16,476 um2 is 181.5 by 90.8 um. On the site grid the core is
181.98 by 90.45 um (3,370 sites by 335 rows, 16,460 um2), on which the
final revision starts at 54.1% and the base at 50.0%, four points lower.
The die adds one row below and one above the core, because the bottom
rail of each pin channel needs a strap (runs/te-03.rst) and the top rail's
vias reached past the die (run te-p1). The partition die is therefore
181.98 by 90.99 um, 16,558 um2.

Run te-e2 later placed inline correction of the node word (section 10),
which adds 479 to 831 um2 in place of te-e1's 660, so the final revision
would start at 53.6% to 55.7% in this core, depending on the form built.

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
every corner). The plan set the channel width by the vertical tracks that
those pins need inside it, on M3 (pitch 0.036 um) and M5 (pitch 0.048 um),
at 70% of the tracks usable.

::

   w_tracks = 158 / (0.7 x (1/0.036 + 1/0.048)) = 4.6 um

The floorplan places the SRAMs 3.24 um from the west end of the core and
0.54 um from the east end, with the pairs 1.08 um apart back to back, and
gives the rest of the row to the D/2 channels. The wider west gap carries
the wires of the ring, clock, reset and scan pins north past level 0,
where 0.54 um overflowed M6 in run te-p1. At D = 16 the channel is

::

   w_channel = (181.98 - 3.24 - 0.54 - 16 x 8.93 - 7 x 1.08) / 8 = 3.47 um

The hold buffers of two SRAMs at half density, with about 1 um for the pin
escapes, need 2.56 um of channel (runs/cell_count.rst), which 3.47 um
holds. It is less than the 4.6 um of the track count, but channels of
3.11 um routed with no overflow at global route (te-g1), and channels of
4.01 um with no violation after detailed routing (te-p1). At an odd depth the last SRAM has a channel of its
own.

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
                  (18), clocks and resets (4), scan and test (8) beside
                  level 0
east     27       result output, on the band north of the row
north    0
south    0
=======  =======  =========================================================

The band begins 44.0 um above the die's south edge. At D = 16 the 146
vector pins share its 44.6 um of the west edge, about one pin every
0.31 um. The ring, clock, reset and test pins stand on the west edge
between 2 and 42 um.

7.4 Top
-------

The top stacks the four partitions in one column, all in R0, with channels
of 10.26 um between them (38 rows, so that each partition stays on the row
grid). Every partition's ring, scan and vector pins face the west band, so
no vector crosses a channel and the ring passes from stop to stop through
the west band. A 2x2 arrangement was smaller but fed two engines through a
12 um channel, so it is not used.

The west band holds the descriptor pins and input registers at the west
edge, the four record SRAMs, and the dispatch register beside the
partitions' west edges. A 2048x39 SRAM is 20.33 by 166.6 um with its pins on
one long side. The four form a 2x2 block whose two columns face each other
across the record pipeline, so the block is 333.2 um tall and 40.7 um wide
plus the pipeline between the columns. The vector bus runs north to south
along the partitions' west edges. The east band holds the verdict merge and
the verdict output registers beside the east edge.

The sizes of the top at D = 16 are derived below from the partition die of
section 7.1, in the same way as the outline at D = 14 in
runs/cell_count.rst.

=================================================  ===========================
Size                                               um
=================================================  ===========================
partition column, 4 x 90.99 + 3 x 10.26            394.74
margin above and below the column                  2 x 4.19
core height, 1,493 rows                            403.11
die height, one row below and above the core       403.65
descriptor registers                               10.8
two record SRAM columns, 2 x 20.33                 40.66
record pipeline between the columns                27.0
dispatch registers                                 20.4
partitions                                         181.98
verdict band                                       14.04
sum of the widths                                  294.88
core and die width, 5,460 sites                    294.84
=================================================  ===========================

The top is therefore 294.84 by 403.65 um (119,012 um2), against the plan's
first estimate of 290 by 390 um. The record SRAM block fits beside the
partition column with about 70 um to spare. The top was placed at D = 14
on a core of 278.64 by 372.33 um (run fc-04), at D = 16 on an outline of
289.3 by 394.2 um (runs fc-07 and fc-08), and on this outline from run
fc-p1.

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
on M6.

The top has M1 and M2 rails and M5 straps under its own cells, an M8 and
M9 mesh over the whole block, and M7 straps over the partitions. M9 straps
run north to south and M8 straps east to west, both 1.8 um wide with one
strap of each net every 10 um, VDD on the multiples of 10 um and VSS
halfway between, so that every 16 um bump pad covers two straps of its
own net. Over each partition, M7 straps 0.544 um wide, the widest below
M7's 640 nm width rule, carry one strap of each net every 5.4 um and meet
every M6 supply pin with 28 V6 cuts. They take a fifth of M7 over the
partitions and none over the west band. The top's own cells are reached
from M8 through via stacks onto the M5 straps, limited to four cut rows so
that their M6 landings stay under 640 nm. The cut pitches are 0.078 um for
V6 and V7, 0.34 by 0.08 um in the M5 to M8 stacks and 0.114 um for V8.

The top is fed at points that stand for the chip's bumps, 50 um apart on
each rail, VDD at (25 + 50i, 25 + 50j) um and VSS at (50 + 50i, 50 + 50j)
um, 48 bumps on VDD and 40 on VSS. Each 16 by 16 um pad lands on the two M9
straps of its net under it, and ``flow/scripts/power_sources.tcl`` writes
feed points that tile those straps under the pad into
``signoff/flow_classifier.power.toml``.

The grid was sized on the placed top with each partition drawing 49.0 mW
(77.8 mA at 0.63 V), about 12 mA from each bump over a partition. The
first grid, with M8 and M9 every 20 um and M9 joined straight to the M6
pins, dropped 6.6% on VDD and 7.5% on VSS at sign-off (run fc-f1). On this
grid OpenROAD's analysis of the placed top estimates 1.54% on VDD and 1.48%
on VSS, worst at partitions 1 and 0, and sign-off reads 1.56% and 1.50% on
the routed top on the sustained workload (runs/ms-1.rst). Most of that drop lies along the
partitions' M6 pins, because the analysis draws each partition's current
at the centre of each pin shape of its abstract. With those pins taken as
ideal, the M7 to M9 grid drops 0.19% and 0.28%. The sizing trials, made
on a stand-in of the placed top with the same power, are listed below as
VDD and VSS drop in percent. The built grid (1.8 um) was then analysed on
the placed top itself.

================================================================  ===========
Grid                                                              Drop
================================================================  ===========
M8 and M9 1.6 um every 10 um, M7 every 10.8 um, pad on one strap  2.19 / 2.54
M8 and M9 2.0 um, otherwise the same                              1.95 / 2.22
M8 and M9 1.6 um, M7 every 5.4 um, pad on one strap               1.56 / 1.93
the same, pad on two straps                                       1.62 / 1.58
M8 and M9 2.0 um, M7 every 5.4 um, pad on two straps              1.46 / 1.38
================================================================  ===========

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
2048x39 SRAM to reach 3 mW (DR-11). At D = 16 the SRAMs of a partition draw
16 x 2.82 = 45.1 mW. With the plan's 10.5 mW for the logic, made for
22,000 cells at D = 14, a partition draws about 56 mW (88 mA at 0.63 V).
These figures rest on the SRAMs' typical-only abstract model and on the
plan, and are estimates. No power or IR run exists at either level. Power
and IR are to be taken at SS on the activity of the sustained workload.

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
pin edge and the address pins 36 to 40 um (DR-12). The last column gives
the worst stage path of run te-04, level 12 to 13, placed at D = 14 from
the RTL of commit d2b6b9a with ideal clocks and estimated parasitics.

===================================================  ========  ========
Item                                                 Budget    te-04
===================================================  ========  ========
SRAM clock to data, 218 ps derated                   240       239.8
eight parallel 16-bit compares on the threshold      200       430.9
8:1 select and address bit                           70        123.1
wire and one buffer to the next SRAM, 40 to 80 um    60        65.0
setup of the next SRAM, 50 ps derated                55        55.0
uncertainty and skew between neighbouring SRAMs      45        30.0
total in ps, against 1,000                           670       943.8
===================================================  ========  ========

The path met with 56.2 ps to spare, but compare and select took 554 ps
where 270 were budgeted, because synthesis had mapped each compare to an
11-cell ripple chain. The compare was then rewritten as a log-depth tree
(section 3.3), and synthesis mapped the tree into a chain of about 15
cells again, because the stock area script of ABC has no delay target and
a ripple chain is the smallest form. The partition's synthesis now maps
the module ``threshold_compare`` alone against a delay of 100 ps
(``flow/tree_engine/canonicalize.tcl``), and every instance takes that
netlist. On the unplaced netlist the stage path fell from 773 to 513 ps
at SS for 2.5% more cell area. The routed partition of run te-f2 meets the
stage path with 165.0 ps to spare at SS (level 3 to 4), against 23.1 ps
after the tree in run te-09. Its items are listed below in ps.

===================================================  ========
Item, run te-f2, level 3 to 4, SS                    Delay
===================================================  ========
SRAM clock to data, derated                          239.8
buffer on the threshold bit                          121.9
compare                                              163.0
8:1 select and address bit                           201.8
wire to the next SRAM                                5.8
setup of the next SRAM, derated                      55.0
uncertainty less the common clock path               18.0
capture clock earlier than launch clock              29.7
===================================================  ========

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

At placement of the top at D = 16 (run fc-07, on the partition's views
from its clock tree), the descriptor inputs met their budget with 232.1 ps
to spare, ``desc_ready`` with 136.0 ps and ``verdict_valid`` with 158.3 ps.
The dispatch register reached the partitions' vector pins with 428.2 ps to
spare. The top's own clock tree is not built yet.

9.3 Port budgets of the partition
---------------------------------

The partition's budgets are derived from the top's cycle of 1,000 ps. Every
partition port is registered at its pin, so the top's share is the path
between the partition pin and the top's own register, estimated at SS with
derates. The delay given to the partition covers that share with margin,
and the partition keeps the period less the delay and the 30 ps of setup
uncertainty, against about 100 ps that a pin register needs. The budgets
in ``func`` are listed below, in ps.

==============================  ================================  =====  ======  ======
Ports                           Top path                          Top    Delay   Inside
==============================  ================================  =====  ======  ======
vector input                    dispatch clock to Q, 400 um bus   300    600     370
``vector_ready``                wire, dispatch select, setup      270    600     370
result output                   200 um wire, queue insert, setup  300    600     370
``rst_n``, core scan and test   as the vector bus                 300    600     370
ring, ``ring_rst_n``, chain 2   route between two stops           2,000  6,000   3,970
==============================  ================================  =====  ======  ======

A ring byte, and a bit of scan chain 2, go from one engine straight into
the next. The output delay of 6,000 ps at the sender leaves the byte at the
pin 4,000 ps after the edge, and the input delay of 6,000 ps at the
receiver lets it arrive as late as 6,000 ps, so the route between the two
partitions has 2,000 ps. In ``shift`` every port has 6,000 ps of the
10,000 ps period each way, because chain 2 runs from engine to engine like
the ring. The sign-off configuration of the partition holds the same
budgets (0.6 ns and 6.0 ns) with a BUFx4_ASAP7_75t_R driver and a 5 fF
load.

9.4 Threshold voltage mix
-------------------------

SLVT cells are at most 35% of the cells at each level.

10. Final revision
==================

The final revision is planned and not yet built. It protects each node word
with a (34,27) extended Hamming code in bits 33:27, in place of the base's
parity bit, within the same outlines, pins and macros.

Each stage corrects its node word inline, between the SRAM's data pins and
the compare and next-address select, in the same cycle. There is no replay
path, so a walk that meets a single-bit error keeps its slot and its
latency, a stuck bit included, and the bound of section 4.1 holds for every
walk at the full rate. A double-bit error marks the verdict unknown and
increments a ring-readable counter, as a parity error does in the base.
Corrected words are counted and are not written back, so a soft error stays
corrected on every read until the ring reloads the word.

A replay store was planned first. Under the worst traffic (2,048 records at
count three whose fourth packets arrive every two cycles) every issue cycle
is used, so replays of a stuck bit found no free cycle, the store filled,
and round-robin dispatch then held error-free vectors of all four engines
past the bound. A replay entering behind a walk that had ended at a leaf
also brought two sets of weights to the accumulator in one cycle. Both
cases are tests of the final revision in ``tb/test_plan.rst``.

Run te-e2 placed four forms of the corrected stage on the present outline.
The estimates are listed below against the base placed in the same way.

====================================================  ==========  ========
Form                                                  Stage path  Cells
====================================================  ==========  ========
base, parity only                                     +48.1 ps    2,343
correct, then compare and select                      -68.4 ps    +479
compares on the raw word, corrected index late        -25.6 ps    +831
====================================================  ==========  ========

The syndrome takes about as long as the compare, which synthesis maps as a
chain of about 15 cells, so the stage path misses until the compare or the
select is made faster. That is required before the revision is built. With
the added cells the final revision starts at 53.6% to 55.7% in the core of
section 7.1.

11. State of the figures
========================

The figures of this specification come from the runs listed below. Runs at
D = 14 were made before D was set to 16.

==================================  =====  ==================================
Figure                              D      Source
==================================  =====  ==================================
cell and flop counts                12 to  first synthesis, RTL of commit
                                    16     d2b6b9a (runs/cell_count.rst)
partition placement, stage path     14     run te-04
partition placement, stage path     16     run te-09, tree compare
partition global route              16     run te-g1
outlines of both levels             16     derived in sections 7.1 and 7.4
final revision's area and timing    16     runs te-e1 and te-e2
partition to GDS, sign-off          16     runs te-p1 and te-f1 (frozen RTL)
top clock tree trials               16     run fc-p1
top to GDS, sign-off                16     run fc-f1 (frozen RTL)
scan chains, shift simulation       16     runs/scan.rst, runs te-f1, fc-f1
==================================  =====  ==================================

The figures that rest on the SRAMs' typical-only abstract (SRAM timing,
SRAM power, the stage budget) stay estimates after they are measured.
