.. ======================================================================
.. interface.rst    Ports, fields, ring frames and registers
.. ======================================================================

==========================
Clingfish-FTC interface
==========================

This document defines everything that can be seen at the ports of
``flow_classifier`` and of its partition ``tree_engine``: signals, fields,
ring frames, registers, counters and the outcome wherever two requests can
meet. It is written to verify from. Figures that depend on the tree depth
are given for ``TREE_DEPTH`` = D. D = 16 was set at the first synthesis,
within the accepted range of 12 to 16.

1. Clocks and conventions
=========================

1.1 Clocks
----------

The design has two clocks, listed in the table below. They are
asynchronous to each other. ``ring_clk`` may run at any frequency up to
100 MHz. Either clock may stop and restart while both resets are high.

=============  ==========  ==========================================
Clock          Frequency   Domain
=============  ==========  ==========================================
``clk``        1.0 GHz     descriptors, records, engines, verdicts
``ring_clk``   100 MHz     register ring
=============  ==========  ==========================================

All transfers are sampled at the rising edge. A cycle is numbered by the
edge that ends it. Every port of ``flow_classifier`` except the clocks and
resets is driven from or sampled by a register at the pin.

1.2 Transfers
-------------

A descriptor is transferred at a ``clk`` edge at which ``desc_valid`` and
``desc_ready`` are both high. The parser must hold ``desc_valid`` and
``desc_data`` until the transfer. ``desc_ready`` is never high in two
consecutive cycles, so at most one descriptor is taken every two cycles.
After the clearing sweep it is high in every second cycle, on a phase fixed
by the core reset, unless the triggers that could still arrive would
overflow the dispatch queue. In operation without contention (section 4.1)
the queue stays empty and this never happens.

A ring byte is taken at a ``ring_clk`` edge at which ``ring_in_valid`` and
``ring_in_ready`` are both high. A byte offered while ``ring_in_ready`` is
low is ignored. The ring has no other flow control. ``ring_in_ready`` falls
only for a ring reset (section 8.2), and its fall abandons the frame in
progress. A byte that the master holds at the fall is dropped, not sent
again, and after ``ring_in_ready`` rises the master starts again with byte
0 of a frame.

The verdict stream has no ready. A verdict is delivered at each ``clk``
edge at which ``verdict_valid`` is high.

2. Ports of flow_classifier
===========================

The top-level ports are listed below.

=====================  =====  ======  ============  ==============================================
Port                   Dir    Width   Clock         Function
=====================  =====  ======  ============  ==============================================
``clk``                in     1       none          core clock
``rst_n``              in     1       async         core reset, active low
``desc_valid``         in     1       ``clk``       descriptor valid
``desc_ready``         out    1       ``clk``       descriptor ready
``desc_data``          in     112     ``clk``       descriptor, section 3
``verdict_valid``      out    1       ``clk``       verdict valid
``verdict_data``       out    32      ``clk``       verdict, section 4
``ring_clk``           in     1       none          ring clock
``ring_rst_n``         in     1       async         ring reset, active low
``ring_in_valid``      in     1       ``ring_clk``  ring byte valid
``ring_in_data``       in     8       ``ring_clk``  ring byte
``ring_in_ready``      out    1       ``ring_clk``  ring accepts bytes
``ring_out_valid``     out    1       ``ring_clk``  ring byte valid
``ring_out_data``      out    8       ``ring_clk``  ring byte
``scan_en``            in     1       none          scan shift enable, 0 in ``func``
``test_mode``          in     1       none          test mode, 0 in ``func``
``scan_in``            in     9       none          scan chain inputs
``scan_out``           out    9       none          scan chain outputs
=====================  =====  ======  ============  ==============================================

``scan_en`` and ``test_mode`` must be 0 in functional operation. The scan
outputs are driven low in the RTL, and the chains are connected at scan
insertion.

3. Descriptor
=============

The descriptor fields are listed below. Bits 111:100 are ignored.

========  ============  ====================================================
Bits      Field         Meaning
========  ============  ====================================================
10:0      slot          flow slot from the upstream flow table
11        start         first packet of a flow in this slot
19:12     protocol      IP protocol
35:20     src_port      source port
51:36     dst_port      destination port
67:52     length        packet length in bytes
83:68     timestamp     free-running time stamp, modulo 2^16
99:84     tag           packet tag, returned in the verdict
111:100   reserved      ignored
========  ============  ====================================================

3.1 Flow record
---------------

The top holds one record for each of the 2,048 slots. A record holds the
fields below. Widths are in bits.

==============  =====  =====================================================
Field           Width  Meaning
==============  =====  =====================================================
valid           1      the record belongs to a flow
failed          1      an uncorrectable error was met, section 3.3
count           3      packets seen, saturating at 7
min_length      16     smallest length of packets 1 to 4
max_length      16     largest length of packets 1 to 4
sum_length      18     sum of the lengths of packets 1 to 4
min_gap         16     smallest inter-arrival time of packets 1 to 4
max_gap         16     largest inter-arrival time of packets 1 to 4
last_time       16     time stamp of the last packet counted
==============  =====  =====================================================

The inter-arrival time of a packet is its time stamp minus ``last_time``,
modulo 2^16.

3.2 Record update
-----------------

Each transferred descriptor updates the record of its slot as follows.

* A descriptor with ``start`` set opens the record, whatever was read:
  valid 1, failed 0, count 1, minimum, maximum and sum equal to its
  length, ``min_gap`` 0xFFFF, ``max_gap`` 0, ``last_time`` its time stamp.
* Otherwise, if the record is not valid, the record is unchanged.
* Otherwise, if the record is failed, the record is unchanged.
* Otherwise, if the count is 4 or more, only the count is incremented,
  saturating at 7.
* Otherwise the count is incremented, the length is folded into minimum,
  maximum and sum, the inter-arrival time into ``min_gap`` and
  ``max_gap``, and ``last_time`` takes the time stamp.

Comparisons are unsigned. The descriptor whose update brings the count from
3 to 4 is the trigger. It produces exactly one verdict. No other descriptor
produces a verdict. Only ``start`` makes a record valid, so descriptors
without it on an invalid record give no verdict. This is the case for a
flow that the upstream flow table keeps in its slot across a core reset.
Its record is cleared by the sweep, and it gives no verdict until its
slot's next ``start``.

The trigger's feature vector holds eight 16-bit features, feature k in bits
16k+15:16k of ``vector_features``:

=====  ==========================================================
k      Feature
=====  ==========================================================
0      protocol of the trigger, zero-extended
1      source port of the trigger
2      destination port of the trigger
3      ``min_length`` after the update
4      ``max_length`` after the update
5      ``sum_length`` after the update, shifted right by two
6      ``min_gap`` after the update
7      ``max_gap`` after the update
=====  ==========================================================

Descriptors of one slot may arrive two cycles apart. Each descriptor sees
the record as left by every descriptor of its slot transferred before it,
whatever the spacing.

3.3 Record memory errors
------------------------

The record is stored as four 32-bit words, each with a (39,32) SEC-DED
code. The code is an extended Hamming code. Its 38 Hamming positions are
numbered 1 to 38. Check bit j (j = 0 to 5) stands at position 2^j, and data
bits 0 to 31 fill the other positions in increasing order (data bit 0 at
position 3, bit 1 at 5, bit 2 at 6, bit 3 at 7, bit 4 at 9 and so on). Check
bit j is the XOR of the data bits whose position has bit j set. The stored
39-bit word holds the data in bits 31:0, check bits 0 to 5 in bits 37:32 and,
in bit 38, the XOR of bits 37:0.

On a read, the syndrome is the 6-bit XOR of the position numbers of all
Hamming bits that are set, and the overall parity is the XOR of all 39
bits. Overall parity 1 is a single-bit error: it is in bit 38 when the
syndrome is 0, otherwise at the syndrome's position, and is corrected. A
syndrome above 38 with overall parity 1, or a nonzero syndrome with overall
parity 0, is an uncorrectable error.

On the read of a record:

* A word with a single-bit error is corrected. The update uses the
  corrected record, and the corrected record is written back. The counter
  ``REC_CORRECTED`` is incremented once for the descriptor.
* A word with an uncorrectable error marks the record failed, whatever
  the decoded valid bit holds. The counter ``REC_UNCORRECTABLE`` is
  incremented once for the descriptor, and ``REC_CORRECTED`` is not
  incremented even when another word of the same read had a single-bit
  error. The record is written back with valid 1, failed 1 and all other
  fields zero, unless the descriptor has ``start`` set, which opens the
  record as usual. A failed record gives no verdict until its slot's next
  ``start``.

A descriptor transferred two or four cycles after an earlier descriptor of
its slot takes that descriptor's result from the pipeline. The memory's
data are not used for it, so it meets no memory error and increments
neither counter. One transferred six or more cycles after the last earlier
descriptor of its slot uses the memory's data.

Errors are injected through the registers ``REC_FLIP0`` to ``REC_FLIP3``
(section 6.3). The mask in ``REC_FLIPn`` is XORed into the next word written
to record memory n, by a descriptor or by the clearing sweep. The four
memories are written together, so all four registers return to zero at
every record write. A ring write to a ``REC_FLIPn`` register in the same
cycle as a record write wins, and its mask is kept for the next record
write.

3.4 Clearing sweep
------------------

After the core reset ends, the top writes every record invalid, one slot
every two cycles, which takes 4,096 cycles. ``desc_ready`` stays low until
the sweep has finished. Counted from X, the first ``clk`` edge at which
``rst_n`` is sampled high, ``desc_ready`` is first high in cycle X + 4,099,
so the first descriptor after the reset can be transferred at edge
X + 4,099. The delay is two synchronizer edges, one distribution edge and
the 4,096 cycles of the sweep.

4. Verdict
==========

The verdict fields are listed below.

========  ============  ====================================================
Bits      Field         Meaning
========  ============  ====================================================
15:0      tag           tag of the trigger descriptor
18:16     class         winning class, 0 when unknown
24:19     margin        winning sum minus the next largest, 0 when unknown
25        unknown       the verdict could not be formed, section 5.4
27:26     engine        index of the engine that formed the verdict
31:28     zero          always 0
========  ============  ====================================================

Verdicts leave in the order of their triggers. ``verdict_valid`` can be high
in consecutive cycles.

4.1 Latency and rate
--------------------

The trigger latency counts from the edge at which the trigger is
transferred to the edge at which its verdict is launched on
``verdict_data``. Without contention it is 17 + D cycles (33 at D = 16).
The bound is 18 + D cycles (34 at D = 16). Contention means that the
engine named by the round-robin pointer has not yet taken the previous
vector. With triggers at most one every two cycles there is none, whether
node writes are pending or not.

Triggers are dispatched to engines 0, 1, 2, 3, 0, ... in turn, and the
first trigger after a core reset goes to engine 0. An engine
takes one vector every eight cycles, so four engines sustain one trigger
every two cycles, 500 verdicts per 1,000 cycles.

The pipeline edges are listed below, counted from the transfer at edge 0.

===============  =====================================================
Edge             Step
===============  =====================================================
0                descriptor in the input register
1                record read
2, 3, 4          raw, corrected and updated record with features
5                dispatch register drives the vector bus
6                engine input register
7 + t + L        tree t reads level L
14 + D           leaf sums accumulated
15 + D           class select
16 + D           engine result register
17 + D           verdict output register
===============  =====================================================

5. Tree engine
==============

5.1 Node memory
---------------

Each engine holds D levels of 256 words of 34 bits. The root of tree t
(t = 0 to 7) is word t of level 0. An interior node word holds the fields
below.

========  ============  ====================================================
Bits      Field         Meaning
========  ============  ====================================================
33:28     spare         written 0
27        check         even parity over bits 26:0
26        leaf          0 for an interior node
25:23     feature       index k of the feature compared
22:7      threshold     16-bit threshold
6:0       pointer       child pair pointer
========  ============  ====================================================

A leaf has bit 26 set, bits 25:24 zero (ignored when read) and eight 3-bit
class weights in bits 23:0, class k in bits 3k+2:3k. Bits 33:27 are as in
an interior node.

5.2 Walk
--------

The walk of tree t starts at word t of level 0. At an interior node of
level L the walk continues at word {pointer, 1} of level L+1 when feature k
is greater than or equal to the threshold (unsigned), and at word
{pointer, 0} otherwise. A walk that reads a leaf ends with its weights, and
the deeper levels are not read for it.

5.3 Class select
----------------

The weights of the eight trees' leaves are summed per class into eight sums
(0 to 56). The class is the one with the largest sum, ties going to the
lower class. The margin is that sum minus the largest sum among the other
seven classes.

5.4 Unknown verdicts
--------------------

A verdict is unknown, with class 0 and margin 0, when any walk of its
vector:

* read a word whose bits 27:0 have odd parity (counter ``PARITY_ERRORS``),
* or read an interior node at level D - 1 (counter ``FORMAT_ERRORS``).

Each counter is incremented once for each vector that met its condition.
A walk goes on after a parity error as the word read directs.

6. Register ring
================

The ring passes through five stops in a fixed order: the top's stop
(stop 0), then the stops of engines 0 to 3 (stops 1 to 4), then
``ring_out``. Each stop delays a byte by one ``ring_clk`` cycle, and the
top's ring pin registers add one cycle at each end, so a byte taken at edge
n is driven on ``ring_out_data`` from edge n + 6. The order of bytes is
kept.

6.1 Frames
----------

A frame is ten bytes, sent in the order below. Bytes may be sent with gaps
(``ring_in_valid`` low) between them. After a ring reset every stop expects
byte 0 of a new frame, and a frame cut by the reset is abandoned (section
1.2).

=====  ==================  ==================================================
Byte   Field               Meaning
=====  ==================  ==================================================
0      hop                 stops to pass before the target
1      command             bit 7 broadcast, bit 6 tag, bits 5:4 ignored,
                           bits 3:0 opcode
2, 3   address             16 bits, byte 2 most significant
4..8   data                40 bits, byte 4 most significant
9      status              0 when sent, written by the stops
=====  ==================  ==================================================

Each stop passes byte 0 on decremented by one, modulo 256. A stop acts on a
frame whose hop byte it receives as 0. With the broadcast bit set, every
engine stop acts and the top's stop does not, whatever the hop byte.

The opcodes are listed below.

=======  ==============  =====================================================
Code     Name            Action
=======  ==============  =====================================================
0        NOP             no stop acts
1        REG_READ        read the register at the address
2        REG_WRITE       write data bits 39:0 to the register at the address
3        NODE_WRITE      engines only: write a node word, section 6.4
4 to 15  reserved        answered with status ERROR
=======  ==============  =====================================================

6.2 Status and retry
--------------------

A stop that acts writes its status into byte 9 when its code is greater than
the code already there, so a broadcast returns the worst status of the four
engines. The codes are listed below.

======  ============  ======================================================
Code    Name          Meaning
======  ============  ======================================================
0       NONE          no stop acted
1       DONE          the command has been executed; a read returns its data
2       BUSY          taken or still in progress; send the same frame again
3       NOT_READY     the core is in reset
4       ERROR         the command is not allowed, see the list below
======  ============  ======================================================

Each stop holds one command. A frame that a stop acts on is handled as
follows.

* While the core is in reset, and while the reset handshake of section
  7.5 is still running, the answer is NOT_READY, and the stop drops any
  command it holds.
* While the held command is in progress, the answer is BUSY, and the frame
  is not taken.
* When the held command is complete and the frame repeats it (same opcode,
  tag and address, and for writes the same data), the answer is DONE, or
  ERROR if the command failed. A REG_READ has its data bytes replaced by the
  register's value, or by zeros when the answer is ERROR. The command is not
  executed again.
* Otherwise the frame is taken as a new command, the answer is BUSY, and the
  data bytes pass unchanged.

The data bytes of a REG_READ answered BUSY or NOT_READY are free.

A stop also drops a completed command when any frame passes it with the
other tag, whether the stop acts on that frame or not.

NOT_READY takes priority over ERROR. The cases answered with ERROR are
listed below. A case answered on the first pass is not taken, and its
data bytes pass unchanged. The other
cases are taken, answered BUSY, and answered ERROR on the repeat.

=====================  ====================  ==================================
Command                Stops                 Condition
=====================  ====================  ==================================
opcode 4 to 15         every stop that acts  always, on the first pass
REG_READ               engines               broadcast, on the first pass
NODE_WRITE             top                   always
NODE_WRITE             engines               address bits 15:12 nonzero, a
                                             level of D or more, or data bits
                                             39:27 nonzero
REG_READ or REG_WRITE  every stop that acts  an address that does not match
                                             all 16 bits of a listed address
REG_WRITE              every stop that acts  ID, or STATUS of the top
=====================  ====================  ==================================

The ring master therefore sends each command until it is answered with DONE,
NOT_READY or ERROR, and toggles the tag for each new command, so that two
equal commands in a row are executed twice. A command completes in a few
``ring_clk`` cycles, except a NODE_WRITE during traffic, which waits for an
issue cycle in which no vector waits (section 7.2).

6.3 Registers
-------------

Registers are 40 bits wide in the frame. Unused bits read 0 and are ignored
when written. Writing a counter clears it, whatever the data. A counter
write in the same cycle as a counted event leaves the counter at 0, and the
event is lost. Counters of 32 bits wrap, and counters of 16 bits saturate
at 0xFFFF. All registers are in the ``clk`` domain and are cleared by the
core reset. An address not listed is answered with ERROR.

The top's stop (stop 0) holds the registers below.

=========  =====================  =====  =====================================
Address    Name                   Bits   Content
=========  =====================  =====  =====================================
0x0000     ID                     32     0xCF70 in 31:16, revision in 15:8
                                         (1 in the base revision), D in 7:0
0x0001     STATUS                 1      bit 0: sweep finished
0x0010     DESCRIPTORS            32     descriptors transferred
0x0011     TRIGGERS               32     triggers
0x0012     VERDICTS               32     verdicts delivered
0x0013     REC_CORRECTED          16     descriptors with a corrected read
0x0014     REC_UNCORRECTABLE      16     descriptors with an uncorrectable read
0x0020+n   REC_FLIPn              39     error injection mask of record
                                         memory n (n = 0 to 3), section 3.3
=========  =====================  =====  =====================================

Each engine's stop (stops 1 to 4) holds the registers below.

=========  =====================  =====  =====================================
Address    Name                   Bits   Content
=========  =====================  =====  =====================================
0x0000     ID                     32     0xCF7E in 31:16, revision in 15:8,
                                         D in 7:0
0x0010     VECTORS                32     vectors taken
0x0011     PARITY_ERRORS          16     vectors that read a word with a
                                         parity error
0x0012     FORMAT_ERRORS          16     vectors with an interior node at the
                                         last level
0x0020     NODE_FLIP              34     error injection mask, written from
                                         data bits 33:0, section 6.4
=========  =====================  =====  =====================================

ID and STATUS are read only.

6.4 Node writes
---------------

A NODE_WRITE carries the level in address bits 11:8, the word address in
bits 7:0 and the node fields (bits 26:0 of the word) in data bits 26:0.
Other address and data bits must be 0 (section 6.2). The engine forms the
stored word: bits 26:0 from the frame, bit 27 their even parity, bits 33:28
zero.

Node memory errors are injected through ``NODE_FLIP``, which reads back the
mask last written. The mask is XORed into the stored word of the next
NODE_WRITE that is executed, and the register then returns to zero. A
NODE_WRITE answered with ERROR leaves the mask in place. A flip in bits
33:28 is stored but is not a parity error (section 5.4).

A broadcast NODE_WRITE loads the same word into all four engines, which
round-robin dispatch requires.

7. Where requests meet
======================

7.1 Descriptors of one slot
---------------------------

Descriptors of one slot are applied in transfer order, at any spacing the
ready signal allows (section 3.2).

7.2 Node writes and walks
-------------------------

A node write enters the engine's pipeline in the first issue cycle in which
the engine holds no vector, and travels down it in that cycle's slot. It
therefore never takes an issue cycle from a vector, and never changes the
latency of a trigger. A vector taken at the edge that ends that issue cycle
is not delayed, and all its walks read the new word. A vector's eight walks
issue in eight consecutive cycles, so a node write lands either before all
of them read that level or after all of them. During a sustained burst at one
trigger every two cycles no issue cycle is free, and a node write stays
BUSY until the burst pauses.

7.3 Reload during traffic
-------------------------

A reload while triggers are being classified gives verdicts from a mix of
old and new nodes until the last node write has been answered DONE by
every engine. Verdicts of triggers transferred after that use only the new
ensemble.

7.4 Verdict order
-----------------

Verdicts leave in trigger order (section 4).

7.5 Ring commands and the core reset
------------------------------------

Each stop carries the reset state of one domain to the other by a
handshake, and answers NOT_READY while its ring side is held cleared by
it. The ring side is cleared from at most four ``ring_clk`` cycles after E1
(section 8.1). After X, the first ``clk`` edge at which ``rst_n`` is sampled
high (section 3.4), NOT_READY can be answered up to the second ``ring_clk``
edge after X + 3, or the third if a synchronizer resolves late, and frames
are answered normally from the edge after that.
A core reset too short to be seen at a ``ring_clk`` edge is still carried
to every stop. After every core reset, NOT_READY can also be answered up
to the seventh ``ring_clk`` edge after E1 + 3 where that edge is later, and
frames are answered normally from the edge after it. Until the ring side
is cleared, a frame is answered as before the reset (BUSY, or DONE for a
command completed before it).

A command taken before the core reset entered may or may not have been
executed, and it is not answered. This includes a node write that is
still waiting for an issue cycle or travelling down the pipeline, whose
word may or may not have been written. No core reset, whatever its length,
makes a stop execute a held command again or answer a command with a reply
that the core did not give. The master sees NOT_READY and sends the
command again after the reset. Node memories keep their contents through a
core reset. Registers and counters are cleared by it.

8. Resets
=========

Both resets are asynchronous at the pins and synchronized inside. At
power-up both must be held low together for at least four ``ring_clk``
cycles with both clocks running. After that, a reset of one domain takes
effect if its own synchronizer samples it low at least once, that is for
one period of its own clock, and it never creates a ring command or
answer, however short it is. The reset state of each domain reaches the
other domain ahead of any change of the ring handshake that the reset
causes.

8.1 Core reset
--------------

The core reset is synchronized by two registers and then passes one more
register stage to every unit of the top and of the engines. The edges
below are counted from E1, the first ``clk`` edge at which ``rst_n`` is
sampled low.

=========  =================================================================
Edge       Event
=========  =================================================================
E1         ``rst_n`` sampled low
E1 + 1     synchronized reset asserted, ``desc_ready`` low from here
E1 + 2     reset asserted at every unit
E1 + 3     every register of the core holds its reset value,
           ``verdict_valid`` low from here
=========  =================================================================

Descriptors transferred at E1 and E1 + 1, and all work in flight, are
dropped. Verdicts launched up to edge E1 + 2 are delivered, and from
E1 + 3 no verdict is launched until that of a trigger transferred after
the reset.
Records are cleared by the sweep after the reset ends, and ``desc_ready``
rises when the sweep has finished. The ring keeps running, and commands
that need the core are answered NOT_READY (section 7.5).

8.2 Ring reset
--------------

The ring reset is synchronized and distributed in the same way, counted
from R1, the first ``ring_clk`` edge at which ``ring_rst_n`` is sampled low.
``ring_in_ready`` is low from edge R1 + 1, every stop is in reset from edge
R1 + 2, and ``ring_out_valid`` is low from edge R1 + 3. Bytes taken from R1
on, and every frame in the ring, are lost. The core keeps classifying. A
command taken by a stop before the reset may or may not be executed.

When the reset ends, all stops leave it at the same ``ring_clk`` edge, and
``ring_in_ready`` rises one edge later. Counted from Y, the first
``ring_clk`` edge at which ``ring_rst_n`` is sampled high,
``ring_in_ready`` is first high in cycle Y + 4. The first byte taken after
that reaches every stop as byte 0 of a frame. A frame that was in progress
when ``ring_in_ready`` fell is abandoned, and the master starts again
from byte 0 (section 1.2). The stops carry the ring reset to the core side
by the same handshake as the core reset (section 7.5). The core side of a
stop drops a reply in flight and is ready again 2 to 3 ns after the edge
at which ``ring_in_ready`` rises, and the ring side answers normally from
the third ``ring_clk`` edge after that edge, before byte 9 of the first
frame can reach any stop.

A node write that still waits for a free issue cycle (section 7.2) when the
reset reaches its engine is carried out later unless a core reset comes
first. Until it has landed, a new command to that engine is answered BUSY
and is executed only afterwards.

9. Ports of tree_engine
=======================

The partition's ports are listed below. ``vector_features`` and
``vector_tag`` form a bus shared by the four engines, and each engine has its
own ``vector_valid`` and ``vector_ready``. ``rst_n`` and ``ring_rst_n`` come
straight from the top's reset synchronizers and are synchronous to their
clocks. The engine registers each of them once at its entry.

========================  =====  ======  ============  ================================
Port                      Dir    Width   Clock         Function
========================  =====  ======  ============  ================================
``clk``                   in     1       none          core clock
``rst_n``                 in     1       ``clk``       core reset, synchronized
``ring_clk``              in     1       none          ring clock
``ring_rst_n``            in     1       ``ring_clk``  ring reset, synchronized
``vector_valid``          in     1       ``clk``       vector offered
``vector_ready``          out    1       ``clk``       registered, vector taken
``vector_features``       in     128     ``clk``       features, section 3.2
``vector_tag``            in     16      ``clk``       tag of the trigger
``result_valid``          out    1       ``clk``       result valid, one cycle
``result_class``          out    3       ``clk``       class
``result_margin``         out    6       ``clk``       margin
``result_unknown``        out    1       ``clk``       unknown
``result_tag``            out    16      ``clk``       tag
``ring_in_valid``         in     1       ``ring_clk``  ring byte from the previous stop
``ring_in_data``          in     8       ``ring_clk``  ring byte
``ring_out_valid``        out    1       ``ring_clk``  ring byte to the next stop
``ring_out_data``         out    8       ``ring_clk``  ring byte
``scan_en``               in     1       none          scan shift enable
``test_mode``             in     1       none          test mode
``scan_in``               in     3       none          chains: 0, 1 core, 2 ring
``scan_out``              out    3       none          chains: 0, 1 core, 2 ring
========================  =====  ======  ============  ================================

A vector is taken at an edge at which ``vector_valid`` and ``vector_ready``
are both high. ``vector_ready`` is high in the cycle before an edge at which
the engine can take a vector: the edge at which the previous vector's tree 7
issues, or any edge while the engine holds no vector. Node writes never hold
``vector_ready`` low. The result of a vector taken at edge 6 is registered
at edge 16 + D, and ``result_valid`` is high for that one cycle.
``result_class``, ``result_margin``, ``result_unknown`` and ``result_tag``
are not reset and are defined only while ``result_valid`` is high.

10. Final revision
==================

The final revision protects each node word with a (34,27) extended Hamming
code in place of the parity bit. Both IDs carry revision 2 in bits 15:8,
and a testbench takes the revision from there. This section gives what
changes at the ports and registers in revision 2. For that revision it
takes the place of bits 33:27 in section 5.1, of section 5.4, of the
engine's register table in section 6.3 and of the stored word and the flip
rule in section 6.4. Every other section applies unchanged, the latency
and rate of section 4.1 included.

10.1 Node word
--------------

The stored word of revision 2 holds the fields below.

========  ================  ================================================
Bits      Field             Meaning
========  ================  ================================================
33        overall parity    even parity over bits 33:0
32:27     check             check bits 5 to 0, check bit j in bit 27 + j
26:0      node fields       interior node or leaf as in section 5.1
========  ================  ================================================

Bits 32:0 have Hamming positions 1 to 33, and bit 33 has none. Check bit j
stands at position 2^j, and field bits 0 to 26 fill the other positions in
increasing order, as listed below.

==========  ================  ==========================================
Bits        Positions         Note
==========  ================  ==========================================
0           3
3:1         7:5               bit 1 at 5
10:4        15:9              bit 4 at 9
25:11       31:17             bit 11 at 17
26          33                leaf bit
27 + j      2^j               check bit j, j = 0 to 5
33          none              overall parity
==========  ================  ==========================================

Check bit j is the XOR of the field bits whose position has bit j set,
which is the parity of bits 26:0 ANDed with the mask below. Bit 33 is the
XOR of bits 32:0.

=====  =====  ===========
Check  Bit    Mask
=====  =====  ===========
0      27     0x6AAAD5B
1      28     0x333366D
2      29     0x3C3C78E
3      30     0x3FC07F0
4      31     0x3FFF800
5      32     0x4000000
=====  =====  ===========

The code is that of the record words (section 3.3) cut to 33 positions. A
NODE_WRITE keeps the frame and the ERROR cases of sections 6.2 and 6.4.
The host sends the fields in data bits 26:0, and the engine forms bits
33:27 from them before it applies ``NODE_FLIP`` (section 10.5). For
example, the fields 0x0004280 (feature 0, threshold 133, pointer 0) are
stored as 0x0B0004280.

10.2 Reading a node word
------------------------

Each read of a node word for a walk is decoded in the stage that reads
it, with no added cycle. The syndrome s is the XOR of the positions of the
set bits among 32:0, and the overall parity p is the XOR of all 34 bits.
The outcomes are listed below.

=====  ===================  ===============
p      s                    Outcome
=====  ===================  ===============
0      0                    clean
1      0 to 33              corrected
1      34 to 63             uncorrectable
0      1 to 63              uncorrectable
=====  ===================  ===============

The field bit whose position equals s is inverted before use, whatever p
is, and no bit is inverted when s is 0, a power of two or above 33. The
walk of section 5.2 then uses the leaf bit, feature index, threshold,
pointer and weights of the decoded word. A corrected read thus gives the
walk of the clean word. After an uncorrectable read the walk goes on as
the decoded word directs, which for a double error can include a third
inverted bit. When bit 33 is one of two bits in error, s names the other
one, which is restored.

A word that is read with an error keeps it. Nothing is written back, and
every later read of the word meets the same error until a NODE_WRITE
rewrites it. For example, the stored word 0x0B0000280 (the word above with
bit 14 inverted) reads with s = 20 and p = 1, is corrected to threshold
133, and counts once in ``NODE_CORRECTED`` for each vector that reads it.

10.3 Unknown verdicts and counters
----------------------------------

A verdict of revision 2 is unknown (bit 25 set, class 0, margin 0) when any
walk of its vector:

* read an uncorrectable word (counter ``NODE_UNCORRECTABLE``),
* or read a decoded interior node at level D - 1 (counter
  ``FORMAT_ERRORS``).

A vector that meets neither condition gets the verdict of the clean
words, and if any of its reads was corrected it is counted in
``NODE_CORRECTED``. Each counter is incremented at most once for a vector,
at the edge at which the engine registers its result. A vector that read
both corrected and uncorrectable words is counted in
``NODE_UNCORRECTABLE`` only, and ``FORMAT_ERRORS`` counts independently of
both. Only a read for the walk is decoded and counted, and a walk that has
ended at a leaf reads no deeper level.

10.4 Registers
--------------

The top's stop keeps the registers of section 6.3, with revision 2 in its
ID. Each engine's stop (stops 1 to 4) holds the registers below in
revision 2. The counter rules of section 6.3 apply to them, so a write
clears a counter, a write in the cycle of a counted event loses the event,
and 16-bit counters saturate at 0xFFFF.

=========  =====================  =====  =====================================
Address    Name                   Bits   Content
=========  =====================  =====  =====================================
0x0000     ID                     32     0xCF7E in 31:16, 2 in 15:8, D in 7:0
0x0010     VECTORS                32     vectors taken
0x0011     NODE_UNCORRECTABLE     16     vectors that read an uncorrectable
                                         word
0x0012     FORMAT_ERRORS          16     vectors with a decoded interior node
                                         at the last level
0x0013     NODE_CORRECTED         16     vectors that read a corrected word
                                         and no uncorrectable one
0x0020     NODE_FLIP              34     error injection mask, written from
                                         data bits 33:0, section 10.5
=========  =====================  =====  =====================================

``NODE_UNCORRECTABLE`` takes the address of the base's ``PARITY_ERRORS``.
Note that the top's ``REC_UNCORRECTABLE`` stays at 0x0014.

10.5 Error injection
--------------------

``NODE_FLIP`` keeps its base behaviour. It reads back the mask last
written, the mask is XORed into the stored word of the next NODE_WRITE
that the engine takes, after the check bits and bit 33 have been formed,
and the register then returns to zero. A NODE_WRITE answered ERROR leaves
the mask in place. All 34 bits fall under the code, and a mask with three
or more bits set is stored as written. Each engine has its own
``NODE_FLIP``, so a broadcast REG_WRITE arms all four engines and addressed
REG_WRITEs can arm them with different masks.

``NODE_FLIP`` is a ``clk``-domain register of the engine, reached through
its ring stop. The core reset clears it, and a ring reset does not. A
NODE_WRITE that the engine has taken carries the mask with it, and the
register reads 0 from then on.

An armed NODE_WRITE can be held BUSY by a burst when a reset comes. The
outcomes are listed below.

==============  ======================================  ====================================
Reset           State after it                          Host action
==============  ======================================  ====================================
ring reset      If the engine had taken the write, it   Read ``NODE_FLIP`` back before any
                lands later with the mask and stores    other command to the engine. The
                the error (section 8.2), and the        read is answered BUSY until a held
                register reads 0. Otherwise the         write has landed. A value of 0
                register still holds the mask.          means the error is stored, and the
                                                        NODE_WRITE must not be sent again,
                                                        because it would store the clean
                                                        word. The mask means the write was
                                                        dropped, and it is sent again.
core reset      The write may or may not have landed    Write the mask again and send the
                (section 7.5), and the register is 0.   NODE_WRITE again, which stores the
                The node memory keeps its words.        error.
==============  ======================================  ====================================
