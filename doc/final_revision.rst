.. ======================================================================
.. final_revision.rst    SEC-DED node words of the final revision
.. ======================================================================

==================================
Clingfish-FTC final revision
==================================

1. Design
=========

The final revision protects each node word of the tree engine with a
(34,27) extended Hamming code. The 27 node fields keep the bits that they
have in the base, and bits 33:27, which held the base's parity bit and six
spare bits, hold six check bits and an overall parity bit. Each stage
decodes the word read from its SRAM in the same cycle, and the next
level's address is formed exactly as the corrected fields direct. The
compares and the select work on the corrected word, and SLVT cells on
that path let it meet 1.0 GHz (section 3.3). The stage is still
the one memory per tree level, with the logic that prepares the next
level's address, of section 4.3 of the thesis "Makine Öğrenmesi Yöntemleri
Kullanılarak FPGA Tabanlı Gerçek Zamanlı Yeni Bir Trafik Sınıflandırma
Mimarisi Tasarımı", with a decoder beside that logic.

A single-bit error is corrected, and the verdict is the one that the clean
word gives. A double-bit error marks the verdict unknown and is counted
once for its vector in a ring-readable counter, and vectors that met only
corrected words are counted in a second counter. A walk keeps its pipeline
slot whatever it meets, and the latency and the rate do not change. There
is no replay store and no write-back (specification section 10). An upset
therefore stays in the SRAM until the ring writes the word again.
Injected errors are stored in the SRAM like upsets, through the base's
``NODE_FLIP`` register (section 5).

Everything outside the node words, their checking and the engine's
registers is as in the base. What the ports and registers show of the
final revision (node word, code, unknown rule, counters and ``NODE_FLIP``)
is defined in interface section 10, and this document gives the design
behind it. Sections of doc/specification.rst and doc/interface.rst are
referred to as specification and interface sections.

2. Node word
============

2.1 Fields and positions
------------------------

The bits of the stored word are listed below. Bits 26:0 are the node
fields of interface section 5.1. Each of bits 32:0 has a position from 1
to 33 in the Hamming code, and bit 33 has none.

=====  ======================  ======================  ========  ========
Bit    Interior node           Leaf                    Position  Binary
=====  ======================  ======================  ========  ========
33     overall parity          overall parity          none
32     check 5                 check 5                 32        100000
31     check 4                 check 4                 16        010000
30     check 3                 check 3                 8         001000
29     check 2                 check 2                 4         000100
28     check 1                 check 1                 2         000010
27     check 0                 check 0                 1         000001
26     leaf, 0                 leaf, 1                 33        100001
25     feature index bit 2     reserved                31        011111
24     feature index bit 1     reserved                30        011110
23     feature index bit 0     class 7 weight bit 2    29        011101
22     threshold bit 15        class 7 weight bit 1    28        011100
21     threshold bit 14        class 7 weight bit 0    27        011011
20     threshold bit 13        class 6 weight bit 2    26        011010
19     threshold bit 12        class 6 weight bit 1    25        011001
18     threshold bit 11        class 6 weight bit 0    24        011000
17     threshold bit 10        class 5 weight bit 2    23        010111
16     threshold bit 9         class 5 weight bit 1    22        010110
15     threshold bit 8         class 5 weight bit 0    21        010101
14     threshold bit 7         class 4 weight bit 2    20        010100
13     threshold bit 6         class 4 weight bit 1    19        010011
12     threshold bit 5         class 4 weight bit 0    18        010010
11     threshold bit 4         class 3 weight bit 2    17        010001
10     threshold bit 3         class 3 weight bit 1    15        001111
9      threshold bit 2         class 3 weight bit 0    14        001110
8      threshold bit 1         class 2 weight bit 2    13        001101
7      threshold bit 0         class 2 weight bit 1    12        001100
6      pointer bit 6           class 2 weight bit 0    11        001011
5      pointer bit 5           class 1 weight bit 2    10        001010
4      pointer bit 4           class 1 weight bit 1    9         001001
3      pointer bit 3           class 1 weight bit 0    7         000111
2      pointer bit 2           class 0 weight bit 2    6         000110
1      pointer bit 1           class 0 weight bit 1    5         000101
0      pointer bit 0           class 0 weight bit 0    3         000011
=====  ======================  ======================  ========  ========

The reserved bits of a leaf are stored as the node write gives them and are
ignored by the walk, but the code covers them like the other field bits.

2.2 Code
--------

Field bit d (d = 0 to 26) stands at the d-th position from 1 to 33 that is
not a power of two, and check bit j (j = 0 to 5, word bit 27 + j) at
position 2^j. Check bit j is the XOR of the field bits whose position has
bit j set. Bit 33 is the XOR of bits 32:0, which gives each stored word
even parity over its 34 bits. The field bits that each check bit covers
are listed below. The same generator is given as masks over bits 26:0 in
interface section 10.1.

=====  =====  ===================================================
Check  Bit    Field bits
=====  =====  ===================================================
0      27     0 1 3 4 6 8 10 11 13 15 17 19 21 23 25 26
1      28     0 2 3 5 6 9 10 12 13 16 17 20 21 24 25
2      29     1 2 3 7 8 9 10 14 15 16 17 22 23 24 25
3      30     4 5 6 7 8 9 10 18 19 20 21 22 23 24 25
4      31     11 to 25
5      32     26
=====  =====  ===================================================

The parity-check matrix has the position of each of bits 32:0 as its
column, and a row of ones over all 34 bits for the overall parity. Check
bit 5 covers only the leaf bit and equals it in a clean word.

The code is the record code of interface section 3.3 cut to 33 positions.
A record word whose data bits 31:27 are zero carries, in its bits 37:32
and 38, the same check bits and overall parity as the node word of its
bits 26:0.

2.3 Node writes
---------------

A NODE_WRITE is unchanged (interface section 6.4). The host sends the node
fields in data bits 26:0, data bits 39:27 must be zero, and a write that
breaks this is answered ERROR as in the base. The host computes no check
bits. The node loader forms bits 32:27 and bit 33 from the fields by the
table of section 2.2 when it takes the command, then XORs the ``NODE_FLIP``
mask into the 34-bit word (section 5.1). The encoder is therefore on the
loader's side of the SRAM and adds nothing to the stage path. A host or
testbench that needs the stored word, for example to build a mask with a
chosen syndrome, applies the same table.

3. Correction in the stage
==========================

3.1 Decoding
------------

Tree t reads level L at edge 7 + t + L (interface section 4.1). Its word is
decoded in the following cycle, and level L + 1 takes the address formed
from the decoded word at edge 8 + t + L, as in the base. The syndrome s is
the 6-bit XOR of the positions of the set bits among 32:0, and bit j of s is
check bit j XOR the parity of the fields under mask j. The overall parity
p is the XOR of all 34 bits. Because no two bits share a position (bit
33 counts as position 0), any two errors give p = 0 and a nonzero
syndrome, and a double error is always detected. The outcomes are listed
below.

=====  ===================  ===============  =================================
p      s                    Outcome          Bit inverted before use
=====  ===================  ===============  =================================
0      0                    clean            none
1      0                    corrected        none, the error is in bit 33
1      1, 2, 4, 8, 16, 32   corrected        none, the error is in a check bit
1      any other, 3 to 33   corrected        the field bit at position s
1      34 to 63             uncorrectable    none
0      any but 0            uncorrectable    the field bit at position s, if
                                             s is the position of one
=====  ===================  ===============  =================================

A field bit is inverted whenever s equals its position, whatever p is. The
overall parity decides only the flags of section 3.2, which are registered
beside the walk, and in this way the 34-input parity stays off the path
into the next SRAM's address.

The syndrome of a double error names a field bit in 418 of the 561 pairs.
In 391 of them both bits have a position, and the inversion adds a third
wrong bit to the word that the walk goes on with. In the other 27, bit 33
is one of the two bits. It has no position, so the syndrome names the
other bit in error, which is restored, and the walk goes on with the clean
fields. The verdict is unknown in both cases, whatever path the walk takes,
and ``NODE_UNCORRECTABLE`` counts the vector as for any other double error.
The testbench predicts the path by the same rule.

Three or more errors in one word are beyond the code. An odd number of
them can give p = 1 with a syndrome of 33 or less, and the word is then
"corrected" to a wrong word and counted as corrected (section 9, case 9).

3.2 Walk state
--------------

Every field that the stage uses is taken from the decoded word: the leaf
bit, which ends the walk and gates the next SRAM's read enable, the
feature index, the threshold, the pointer and the weights. The check bits
and bit 33 feed only the syndrome and the parity. An error in one of them
changes nothing but the corrected flag, and the corrected check bits are
not kept. The walk state that the stage passes to the next level is listed
below.

=======================  ======================================================
Walk state               Formed from
=======================  ======================================================
address of level L + 1   decoded pointer, and the compare of the decoded
                         threshold with the feature of the decoded index
read of level L + 1      walk not done and decoded leaf bit 0
done                     done already, or decoded leaf bit 1
weights                  decoded bits 23:0 at a leaf, otherwise carried
corrected flag           set already, or this read's outcome is corrected
uncorrectable flag       set already, or this read's outcome is
                         uncorrectable
format flag              set already, or a decoded interior node at level
                         D - 1
=======================  ======================================================

Only a read for the walk sets a flag. A walk that ended at a leaf reads no
deeper level and meets no error there. The corrected and uncorrectable
flags take the place of the base's parity flag, and the format flag is
unchanged. A walk goes on after an uncorrectable error as its decoded word
directs.

3.3 Slot and latency
--------------------

Correction takes no cycle and no issue slot. A walk that meets an error,
corrected or not, leaves each stage at the same edge as an error-free
walk, and the vector's result is registered at edge 16 + D as in the base.
Walks with and without errors share the pipeline without affecting one
another, a stuck bit read by all vectors included. The trigger latency
therefore stays at 17 + D cycles within the bound of 18 + D, and the rate
stays at 500 verdicts per 1,000 cycles. ``vector_ready`` and the node
write slots are formed as in the base.

The stage is built in the decode-first form. The decoder of section 3.1
forms the syndrome and inverts the field bit that it names, and the eight
compares, the 8:1 select by the feature index and the next address then
work on the corrected fields. The pointer and the leaf bit are corrected
in the same way, and the walk state of section 3.2 is unchanged. Error
injection acts on the loader's side of the SRAM (section 5.1), and nothing
else stands between the SRAM's data pins and the decoder.

The partition's cells are drawn from the SLVT, LVT and RVT libraries,
so that synthesis and the setup repair can place the fastest cells on
the stage path. LVT is named first and gives the flops and the clock
buffers; the dummy loads that the tree builder hangs on leaf nets may be
SLVT. Synthesis already uses SLVT beyond the stage path, and about 29%
of the cells are SLVT after global route, within the 35% of specification
section 9.4 (run ar-3). This raises the standard cells' leakage at SS
about 2.6 times, by about 0.26 mW for each partition (design review
FR-19). It is accepted for the area that the form saves (section 7.3).

Two other forms were built before it. The syndrome-select form formed
the branch of every single inversion of a threshold or feature-index bit
from the raw word, beside the syndrome, and let the syndrome pick one of
the 20 branches last. It met the stage path at 1.0 GHz with LVT and RVT
cells (run ms-4f) but started at 57.1% utilization, 3.1 points above the
54% for which the outline was sized, because the branches and their pick
added 657 um2 of cells. The decode-first form with LVT and RVT cells
alone missed the stage path by 49.2 ps at SS after route (run te-f3),
because the syndrome and the flip decode stand about 294 ps ahead of the
compare. The syndrome-select stage is kept in ``tb/final/unit/`` as the
reference of a formal equivalence proof (``stage_equivalence.sh``), which
shows that both forms give the same next address, read, done, weights,
flags and register inputs for every stored word, feature vector and walk
state, at the last level and at the others.

3.4 Verdict
-----------

The accumulator adds the weights of all eight walks as in the base, those
of a walk with the uncorrectable flag included. ``class_select`` makes the
verdict unknown (bit 25 set, class 0, margin 0) when any walk of the vector
carries the uncorrectable or the format flag. A walk that carries only the
corrected flag leaves the verdict as the clean words give it.

3.5 Stage budget
----------------

The stage path runs from one node SRAM's clock through the syndrome, the
decode of the flip of each field bit and the correction of the threshold,
through the compare and the 8:1 select by the corrected feature index,
and through the next stage's address mux to that SRAM's address pins.
The worst stage path at global route (run ar-3, SS, propagated clocks,
global-route parasitics) is listed below in the items of specification
section 9.1. Each row runs to the output of its last cell, and the wire
into a cell counts with that cell.

=====================================================  ==========
Item                                                   ar-3, ps
=====================================================  ==========
clock insertion at the launching SRAM                  170.5
SRAM clock to data, 218 ps derated                     239.8
syndrome, four XOR levels                              205.4
decode of the flip of the threshold bit                80.9
correction of the threshold bit                        50.7
compare                                                137.0
8:1 select by the corrected index                      116.6
address mux of the write slot                          35.4
wire to the next SRAM's address pin                    5.2
arrival                                                1,041.4
clock edge and insertion at the capturing SRAM         1,153.8
clock reconvergence credit                             10.5
setup, 50 ps derated                                   -55.0
uncertainty                                            -30.0
required                                               1,079.3
=====================================================  ==========

The path meets with 37.8 ps. Of its 22 cells, 14 are SLVT. The same form
with LVT and RVT cells alone missed by 160.8 ps at placement and by
49.2 ps after route (runs te-e4, te-f3). The SRAM items rest on the
typical-only model.

4. Counters and registers
=========================

4.1 Register map
----------------

The register map of each engine's stop (stops 1 to 4) in the final
revision is given in interface section 10.4. ``NODE_UNCORRECTABLE`` takes
the address of the base's ``PARITY_ERRORS`` (0x0011), and
``NODE_CORRECTED`` takes 0x0013, which was free in the base. Both IDs
carry revision 2 in bits 15:8. ``VECTORS``, ``FORMAT_ERRORS`` and
``NODE_FLIP`` keep their base addresses and rules.

The top's stop is unchanged apart from its ID, which also carries revision
2. Note that the top's ``REC_UNCORRECTABLE`` stays at 0x0014, so the record
and node counters of uncorrectable errors are not at the same address.

4.2 Counting
------------

``NODE_CORRECTED`` and ``NODE_UNCORRECTABLE`` follow the counter rules of
interface section 6.3, as ``PARITY_ERRORS`` does in the base. They are 16
bits wide and saturate at 0xFFFF. A write of any data clears a counter, a
write in the same cycle as a counted event leaves it at 0 and the event is
lost, and the core reset clears both. A host that read ``PARITY_ERRORS``
at 0x0011 in the base finds there the count of vectors that met a word the
code could not correct.

Each counter is incremented at most once for a vector, at the edge at
which the vector's result is registered (16 + D counted from the trigger's
transfer). A vector whose walks read both corrected and uncorrectable words
is counted only in ``NODE_UNCORRECTABLE``. ``FORMAT_ERRORS`` counts a
vector independently of both. The counters count vectors, not reads. A
stuck bit in a word that all vectors read counts each vector of that
engine once. At an engine's peak rate of one vector every eight cycles it
would saturate ``NODE_CORRECTED`` in about 0.52 ms, but a trigger takes
four descriptors, so sustained traffic gives each engine about one vector
every 32 cycles and saturation takes about 2.1 ms (the bench's
``saturation`` run counted from zero, ``make final-saturation-from-zero``).

5. Error injection
==================

5.1 Stored errors
-----------------

Errors are injected only into the words that the SRAM holds, through
``NODE_FLIP`` (0x0020), which keeps its base behaviour (interface section
6.4). A REG_WRITE sets its 34-bit mask from data bits 33:0, and the mask
reads back as written. The mask is XORed into the word of the next
NODE_WRITE that the engine executes, after the loader has formed the check
bits and bit 33 (section 2.3), and the register then returns to zero. A
NODE_WRITE answered ERROR leaves the mask in place. Mask bit i inverts word
bit i, and all 34 bits fall under the code, the former spare bits
included. A mask with three or more bits set is stored as written.

Because a corrected word is not written back (section 6.1), a stored error
stays in the SRAM until a later NODE_WRITE rewrites the word. Every walk
that reads the word meets the same error, which is corrected or flagged on
each read, and each vector that reads it is counted. The testbench uses
this to show that nothing is written back (section 8.1).

Each engine has its own ``NODE_FLIP``. A broadcast REG_WRITE arms all four
engines, and a broadcast NODE_WRITE then stores the error in each of them,
so a vector meets it whichever engine takes the vector. Addressed
REG_WRITEs with different masks, followed by one broadcast NODE_WRITE,
store a different error in each engine.

``NODE_FLIP`` sits in the engine's ``clk`` domain behind its ring stop.
The core reset clears it and a ring reset does not. The node loader takes
the mask with the NODE_WRITE, and the register reads 0 from then on. An
armed NODE_WRITE held BUSY by a burst when a ring reset comes is therefore
either already in the loader, where it waits for its issue cycle, lands
with the mask and stores the error, or it was dropped before the engine
took it, and the mask is still in the register. The host tells the two
apart by reading ``NODE_FLIP`` back after the ring reset, before it sends
anything else to the engine. The read is answered BUSY until a held write
has landed. A value of 0 means that the error is stored, and the NODE_WRITE
is not sent again, because a second copy would store the clean word. The
mask means that the write was dropped, and it is sent again. After a core
reset the write may or may not have landed and the register is 0, so the
host writes the mask again and sends the NODE_WRITE again. These outcomes
are also given in interface section 10.5.

5.2 Masks by field
------------------

A single-bit error is stored by two writes: a REG_WRITE of ``NODE_FLIP``
with one bit of the field set, then a NODE_WRITE of the word with its clean
fields. A double-bit error takes the same two writes with two bits set. The
leaf bit and bit 33 are fields of one bit, so their double errors pair them
with a bit of another field. The same NODE_WRITE with ``NODE_FLIP`` at zero
removes the error. The bits of each field are listed below with an example
mask (the REG_WRITE data) and the syndrome of the double-bit example.

=========  ==============  =====  ============  ============  ==========  ==
Word       Field           Bits   Single-bit    Double-bit    Double      s
                                  example       example       bits
=========  ==============  =====  ============  ============  ==========  ==
interior   pointer         6:0    0x0000000001  0x0000000003  0, 1        6
interior   threshold       22:7   0x0000004000  0x0000000180  7, 8        1
interior   feature index   25:23  0x0000800000  0x0001800000  23, 24      3
leaf       class weights   23:0   0x0000000001  0x0000000003  0, 1        6
leaf       reserved        25:24  0x0001000000  0x0003000000  24, 25      1
both       leaf bit        26     0x0004000000  0x0004000001  26, 0       34
both       check bits      32:27  0x0008000000  0x0018000000  27, 28      3
both       overall parity  33     0x0200000000  0x0200000001  33, 0       3
=========  ==============  =====  ============  ============  ==========  ==

The syndrome depends only on the mask, not on the word. The double-bit
examples of the pointer and the class weights (s = 6) invert field bit 2,
and those of the feature index and the check bits (s = 3) invert field bit
0, each a third wrong bit. The example of the overall parity (bits 33 and
0, s = 3) names field bit 0, which is one of the two bits in error, so it
is restored (section 3.1).

5.3 Injection under traffic
---------------------------

A NODE_WRITE lands in the first issue cycle in which the engine holds no
vector (interface section 7.2), and every vector taken at the end of that
cycle or later reads the stored error. During a sustained burst no issue cycle is free
and the NODE_WRITE stays BUSY, so errors are stored before a burst and not
during it. A testbench that must predict which vectors meet an error sends
the NODE_WRITE after the verdict of the last earlier trigger has been
delivered, waits for DONE, and only then sends the triggers. An error in a
word that all vectors read, such as word t of level 0, is met by every
vector of that engine until the word is rewritten, and acts as a stuck bit
under full traffic.

6. Errors in the node memory
============================

6.1 No write-back
-----------------

A corrected word is not written back. A word that takes an upset in the
SRAM keeps it, and each read of it is corrected, or flagged if the error
is uncorrectable, and counted again for each vector that reads it. A
second upset in a word that already holds one makes it uncorrectable, and
from then on each vector of that engine that reads the word gets an
unknown verdict. The counters are the host's only view of this, and they
do not name the word (section 6.4).

A core reset keeps the node memories and the upsets in them, and it
clears the counters and ``NODE_FLIP``. A ring reset changes nothing in
the core.

6.2 Host
--------

The host is expected to act as listed below.

* Read ``NODE_CORRECTED`` and ``NODE_UNCORRECTABLE`` of each engine
  (stops 1 to 4) at a steady interval. The interval sets how long a single
  error can stand before a second upset in the same word makes it
  uncorrectable.
* When either counter of an engine is nonzero, write the ensemble into
  that engine again by ordinary NODE_WRITEs, either broadcast or addressed
  to that engine alone, and then clear the counter. A nonzero
  ``NODE_UNCORRECTABLE`` calls for this at once, because the engine's
  verdicts on that word stay unknown until the reload.
* Read ``NODE_FLIP`` before a reload and clear it if it is nonzero, to
  avoid storing a leftover mask into the first reloaded word.
* Reload every engine at an interval that the host chooses, whatever the
  counters hold, because words that no vector reads are never counted
  (section 6.4).

A reload is made of NODE_WRITEs, and each waits for an issue cycle without
a vector. A burst at the full rate holds at most 2,048 triggers, because
each trigger needs its record at count three and the burst leaves no
descriptor to advance another record. A NODE_WRITE sent during such a
burst therefore waits at most about 4,100 cycles (2,048 triggers two
cycles apart) before it lands, and verdicts on a word with a double error
stay unknown for that long.

6.3 Node writes and walks
-------------------------

A reload writes the words that the engine already holds, less their upset
bits. Each node write lands in an issue cycle in which the engine holds no
vector (interface section 7.2). The SRAM has one port and a write cycle
carries no read. A read therefore returns either the whole old word or
the whole new one. The eight walks of a vector read a level either all
before the write or all after it. Walks before it meet the upset and are
corrected or flagged, and walks after it read the fresh word with new
check bits. An error-free walk gets the same fields either way, and a
reload changes no verdict that was not already unknown. A write of a
different word gives the mix of old and new nodes of interface section 7.3.

6.4 Limitations
---------------

The final revision has the limitations listed below.

* No register holds the level or word address of an error, and the
  counters count vectors only. The host's answer to any nonzero counter is
  to reload the engine's words (section 6.2), which needs no address and
  also removes upsets that no vector has read yet.
* Errors can be injected only by storing them. An error that a single
  vector meets is made by storing it, sending that vector, and rewriting
  the word before the next trigger.
* Three or more errors in one word are beyond the code (section 3.1).
* Words that no vector reads are never counted. An upset in such a word
  starts no reload, and a second upset in the same word makes it
  uncorrectable before any vector has met it. The first vector that
  reaches the word then gets an unknown verdict, although each upset alone
  was correctable. The host bounds this exposure by reloading all words at
  an interval that it chooses (section 6.2), and the block sets no bound
  of its own.

7. Relation to the base
=======================

7.1 Unchanged items
-------------------

The items below are exactly as in the base.

==================================================  ==========================
Item                                                Where defined
==================================================  ==========================
ports, widths and functions of both levels          interface 2, 9
pin sides and positions of both levels              specification 7.3, 7.4
partition die 181.98 x 90.99 um, top die            specification 7.1, 7.4
294.84 x 403.65 um
SRAM macros, 16 of 256x34 per engine and four of    specification 7.2, 7.4
2048x39, in the same places
trigger latency 17 + D, bound 18 + D                interface 4.1
(33 and 34 at D = 16)
rate of 500 verdicts per 1,000 cycles               interface 4.1
verdict format, unknown as bit 25 with class 0      interface 4
and margin 0
node write frame and its ERROR cases                interface 6.2, 6.4
record store, its (39,32) code and ``REC_FLIPn``    interface 3.3
``NODE_FLIP``, its address and its write rules      interface 6.3, 6.4
ring frames, status codes and retry rules           interface 6.1, 6.2
clocks, resets, crossings, modes and scan chains    specification 5, 6
==================================================  ==========================

7.2 Changes
-----------

The changes are listed below.

* Bits 33:27 of a node word hold the code of section 2 in place of the
  parity bit and the spare bits.
* Each stage decodes its word before use (section 3), and the walk carries
  a corrected and an uncorrectable flag in place of the parity flag.
* A verdict is unknown when a walk read an uncorrectable word or an
  interior node at level D - 1. This replaces the parity condition of
  interface section 5.4.
* Both IDs carry revision 2. ``PARITY_ERRORS`` at 0x0011 becomes
  ``NODE_UNCORRECTABLE``, and ``NODE_CORRECTED`` is added at 0x0013
  (interface section 10.4).
* All 34 bits of a ``NODE_FLIP`` mask fall under the code, where the base
  left a flip in bits 33:28 unchecked.
* ``ring_in_ready`` also takes the stops' distributed ring reset. In the
  base, a ring reset of exactly one ``ring_clk`` period leaves
  ``ring_in_ready`` high for one cycle while the stops are in reset,
  against interface section 8.2, and a byte taken in that cycle shifts
  every later frame by one byte. The final bench's ``short_ring_reset``
  run shows the miss on the base's top file and passes on the final one
  (``tb/test_plan.rst`` section 4). It is the only change to the top
  level's own file.

7.3 Size
--------

The final revision's start utilization is estimated below in the core of
specification section 7.1 (16,460 um2), on the same basis as the base's
50.0% there: standard-cell area after scan replacement, counted from the
LEF footprints, plus the SRAMs. The additions are those of the
decode-first form placed in run te-e2 and the corrected-word count that
te-e2 estimated. Error injection adds no cells, because ``NODE_FLIP`` and
its XOR on the loader's side are in the base, and ``NODE_UNCORRECTABLE``
reuses the counter of ``PARITY_ERRORS``.

==================================================  ==========
Item                                                um2
==================================================  ==========
base after scan replacement                         2,236
16 stage decoders and the loader's encoder          479
corrected-word count                                20
final revision, cells                               2,735
16 SRAMs of 8.93 x 42.0 um                          6,001
cells and macros                                    8,736
start utilization in the core                       53.1%
==================================================  ==========

By this estimate the final revision starts about 3.1 points above the
base and 0.9 points below the 54% of the statement of work, for which the
outline was sized. The decoder area is the difference of two placed
netlists in te-e2, which counted the base at 2,343 um2 with its tap
cells, and the count was estimated and not built.

The start utilization of the stage forms, measured on the floorplan
database after scan replacement, and their design area after global
route are listed below (runs te-e4, ms-7f and ar-3).

==================================================  ============  ============  ============
Item                                                Decode first  Syndrome      Decode first
                                                    LVT, RVT      select        with SLVT
==================================================  ============  ============  ============
cells after scan replacement, um2                   2,733         3,390         2,739
cells and SRAMs, um2                                8,734         9,391         8,740
start utilization in the core                       53.1%         57.1%         53.1%
design area after global route, um2                 not reached   9,644         9,229
stage path at global route, SS                      not reached   +30.6 ps      +37.8 ps
==================================================  ============  ============  ============

The syndrome-select form added 657 um2 of cells, about 41 um2 in each
stage, for the branches of the single inversions and their pick, and
started 3.1 points above the 54% of the statement of work. The partition
is built in the decode-first form with SLVT cells (section 3.3), which
starts at 53.1%, 0.9 points below the 54%, and ends global route with
415 um2 less than the syndrome-select form. The cell area of both
earlier forms is broken down by function in run ar-0.

7.4 Pins
--------

The final revision keeps the base's outlines, ports, pin places and pin
order at both levels. The base's pin scripts (``flow/LEVEL/pins.tcl``)
give each group of pins an edge and a range, and the pin placer orders
the pins inside the range by the netlist. The final revision's netlist
would therefore move them, as it moved 172 of the partition's pins along
their edges in run te-f3. The final revision takes each pin's place from
the base's routed level instead.

``make LEVEL-pin-places`` reads the base's routed database
(``build/flow/LEVEL/final.odb``) and writes ``flow/LEVEL/pin_places.txt``.
The file holds the die and, for each signal pin, its direction, edge,
layer and box in database units, in the order of the pins along each
edge. Its header names the source database and its SHA-256. The file is
committed, and it is generated again whenever the base's routed pins
change. The supply pins are left out, because the grid script of each
level draws them.

With ``REVISION=final`` the pin hook of the place stage
(``PRE_IO_PLACEMENT_TCL``) is ``flow/scripts/frozen_pins.tcl`` in place
of ``pins.tcl``. It places each pin with ``place_pin`` at the centre and
size of its box. The pins are then FIRM, so the pin placer that follows
finds no pin to move. The hook stops the stage in the cases listed below.

=======================================  ======================================
Case                                     Message
=======================================  ======================================
port of the netlist without a place      ``port NAME has no place``
place that names no port                 ``place of NAME names no port``
pin listed twice                         ``NAME listed twice``
port direction other than in the file    ``port NAME is INPUT, OUTPUT in the
                                         file``
die other than in the file               ``die ... in the file, ... in the
                                         floorplan``
database units other than in the file    ``units ... in the file, ... in the
                                         database``
placed shape other than its box          ``N pins off their place``
line of another form                     ``line N is not read``
=======================================  ======================================

The shape is read back after ``place_pin``, because the command takes
microns and rounds a box centre that falls on half a database unit. The
hook and the level's places file are inputs of the final revision's place
stamp, so a new places file places the pins again. The base's partition
still uses ``pins.tcl``, which places its pins the same way at every run.
From release base-1.2 on, the base's top takes its pins from the same
places file as the final top, because a new base layout (run ms-18) had
moved 163 of them and the final revision's ``[frozen]`` check failed
against it; ``flow/flow_classifier/pin_places.txt`` therefore holds
base-1.0's places, which base-1.2 keeps (the final top's ``[frozen]`` check against
base-1.2 read 0 changes of pins and pin order in run ms-22).

``make LEVEL-pin-check REVISION=final`` compares the name, layer and box of
every signal pin and the die of the placed database with the base's
``final.odb`` and fails on any difference (``PIN_CHECK_STAGE=final`` for
the routed database). At sign-off, the ``[frozen]`` table of
``signoff/LEVEL_final.toml`` judges the routed database against the same
start.

The committed places files were generated from the routed databases of
run ms-1. Both levels of the final revision were then built through
placement with the hook (``make REVISION=final flow_classifier-place``,
which builds the partition to its clock tree and abstract on the way).
``LEVEL-pin-check`` found every signal pin of both placed databases on
its base layer and box, 203 in the partition and 190 at the top. It
failed on copies of the placed databases in which one pin
(``vector_features[0]``, ``verdict_valid``) had been moved 0.096 um along
its edge. The final revision's levels were not routed with the hook, so
the ``[frozen]`` check of sign-off has not yet judged them.

7.5 Figures that moved
----------------------

The partition's figures of both revisions are listed below, each from
sign-off of the routed partition in the two runs of ``make signoff`` from
clean checkouts of commit 4f26538: run ms-4 for the base (equal to the
figure to run te-f2) and run ms-4f for the final revision. Setup and hold
are the worst of every path in ``func``, power is that of the sustained
workload at SS, insertion is the mean ``clk`` arrival at the partition's
registers from its pin, and hold cells are those that the flow's repair
inserted after the tree and at global route. The column of release 1.1
is from run ms-9 (``make signoff REVISION=final`` from a clean checkout,
``runs/ms-9.rst``), whose figures equal run ms-8's: its figures are those
of sign-off's report (``report.json``), whose IR drop is the worst of
the two supplies. Release 1.1.1 keeps that partition, and run ms-10
signed off the same database with equal figures, from which the four
rows that ms-9 left unread were taken.

Buffers and ties aside, the cells are sign-off's count of the synthesized
netlist (``logic_cells``). Utilization is that of sign-off's placement
check: the standard cells with the tap cells, fill aside, and the macros
over the core. Clock skew is the spread of the ``clk`` arrivals at the
partition's registers in sign-off's timing at SS, and hold cells are the
sum of the ``RSZ-0032`` lines of the tree stage and global route. Each
definition gives the base's figure again on the base partition that
ms-9 rebuilt. The project's clock report measures the spread otherwise
(49.4 ps at SS in ms-9) and is not used for this row.

==========================================  ===============  ===============  ===============
Figure                                      Base (ms-4)      Final (ms-4f)    1.1 (ms-9)
==========================================  ===============  ===============  ===============
synthesized cells                           17,245           27,759           19,754
synthesized cells, buffers and ties aside   16,941           25,517           19,403
placed cells                                19,412           26,652           22,680
cell area after route                       2,723 um2        3,531 um2        3,117 um2
utilization in the core after route         53.7%            58.6%            56.1%
wire length                                 103,646 um       133,229 um       112,845 um
setup slack at SS                           +12.1 ps         +37.6 ps         +47.8 ps
setup slack at TT                           +140.4 ps        +152.0 ps        +165.2 ps
hold slack at SS                            +22.8 ps         +26.7 ps         +22.7 ps
hold slack at FF                            +6.1 ps          +4.8 ps          +6.3 ps
``clk`` insertion at SS, TT, FF (mean)      260, 196, 161    255, 194, 160    257, 195, 161
clock skew at SS                            57.6 ps          38.8 ps          44.6 ps
clock slew at TT                            24.5 ps          21.2 ps          22.9 ps
hold cells inserted                         741              492              866
power at SS, workload                       49.75 mW         51.54 mW         51.91 mW
static IR drop, VDD and VSS                 0.37%, 0.40%     0.35%, 0.37%     0.41%, worst
==========================================  ===============  ===============  ===============

The worst setup path of both revisions is a vector input, so the stage
path of the final revision lies above its worst figure. Insertion is in
ps.

The top's figures of both revisions are listed below, each from sign-off
of the top after its ECO: run ms-5 for the base and run ms-5f for the
final revision (``runs/ms-5.rst``), both on the partitions and tops to GDS
of runs ms-4 and ms-4f. Insertion is the ``clk`` arrival at the top's own
registers from the pin, from the project's clock report. The power and
the IR drop include the four partitions, each with the power of its own
revision's run. The column of release 1.1 is from sign-off of the top in
run ms-9, its insertion and spread from the project's clock report at SS,
and its ECO and flat-timing rows from the run's own steps.

==========================================  ===============  ===============  ===============
Figure                                      Base (ms-5)      Final (ms-5f)    1.1 (ms-9)
==========================================  ===============  ===============  ===============
synthesized cells of the top                9,968            9,887            9,887
placed cells of the top                     12,534           12,559           12,739
cell area of the top                        1,972 um2        1,980 um2        1,998 um2
cells of all levels                         77,190           111,418          86,962
wire length of the top                      159,725 um       159,396 um       159,594 um
setup slack at SS                           +22.3 ps         +28.8 ps         +27.5 ps
setup slack at TT                           +145.1 ps        +139.2 ps        +137.9 ps
hold slack at SS                            +19.9 ps         +18.5 ps         +11.1 ps
hold slack at FF                            +4.4 ps          +1.8 ps          +7.7 ps
``clk`` insertion at SS, top registers      444.4 to 500.3   420.2 to 464.1   414.7 to 463.0
``clk`` spread at SS, top registers         55.9 ps          43.9 ps          48.3 ps
power at SS, workload                       212.6 mW         219.8 mW         221.3 mW
static IR drop, VDD and VSS                 1.56%, 1.50%     1.62%, 1.55%     1.63%, worst
ECO before repair: setup, hold              -17.5, -16.6 ps  +38.9, -10.9 ps  -28.7, -14.7 ps
slew buffers by the extraction              3                1                1
flat timing: setup at SS, hold at FF        +25.8, +4.4 ps   +31.2, +1.8 ps   +30.6, +6.3 ps
==========================================  ===============  ===============  ===============

The top's worst setup path in both revisions is a scan link from the
south edge into engine 3. The top's worst hold path at FF lies between
its own registers in both. The final revision's cells of all levels, as
sign-off counts them, were 44% above the base's in release 1.0; most of
the growth is in the four partitions, whose placed cells grow from 19,412
to 26,652 each (table above). In release 1.1 the decode-first partition
places 22,680 cells, and all levels count 86,962, 13% above the base.

7.6 Ports of the top
--------------------

Each port of the final top except ``clk`` and ``ring_clk`` meets exactly
one cell beside its pin: an input drives one buffer there, and an output
is driven from one buffer or, for a constant output, a tie cell there. A
chip driver then sees the buffer's pin and a short net, which the
Liberty view states, and the figure no longer depends on where placement
or repair left the first cell. The reserved descriptor bits 111:100 are
not read and meet no cell (interface section 3).

The rule is set by the final top's hook after detailed placement
(``flow/flow_classifier/place_ports.tcl``), which runs the top's scan
stitch first. A port's own buffer, driving buffer or tie cell is kept, and
a port with any other cell gets a new BUFx4 with the former cells behind
it. Loads beside an output port take their signal ahead of its buffer.
Each cell is legalized at its pin and locked, and its port net is marked
dont_touch. No later repair can then buffer the port net, so hold repair
at the tree, at global route and in the ECO places its delay cells behind
the port's cell. The cells are not dont_touch, because the resizer then
refuses to buffer any net into them (``RSZ-3006``).

``make flow_classifier-ports`` checks the routed top after its ECO. It
fails on a port with other than one such cell, on a cell more than 5 um
from its pin, and on a port net over 2 fF in the extraction that it is
given. It is one of the final top's own checks in ``make signoff``. The
base's top, which stays as released, fails it at 124 of its 176 judged
ports, mostly with a hold cell at the pin, and carries up to 35.37 fF on
a port net (run po-1).

7.7 Hold repair of the top's ECO
--------------------------------

The top's ECO repairs hold at FF with a margin of 14 ps, against 8 ps in
the base, because sign-off read the final top's hold 6 ps below the ECO's
own figure in run ms-9 (+7.7 ps against +14.1 ps). The delay cells that it
adds may spend setup slack, and sign-off read the top's setup 19.4 ps
below the ECO's figure in the same run (+27.5 ps against +46.9 ps at SS).
Hold repair therefore leaves every path that it delays at least 25 ps of
setup by the ECO's reading (``flow/flow_classifier/eco_final.tcl``, which
passes the margin to the hold repair of base-1.0's ECO script). The hold
margin is ``ECO_HOLD_MARGIN`` in the Makefile.

The setup repair that precedes it aims at zero and removes no buffer.
The ECO reads setup in sign-off's own extraction, so a path above zero
there needs no repair, while a cell that the repair resizes is judged by
the placement estimate. With the 50 ps of base-1.0's ECO script, the
repair resized twelve cells and read the scan link into ``u_engine3`` at
+12.8 ps, and sign-off read it at -13.7 ps (run ms-11). Removing a buffer
beside a port cell leaves a routed port net without a wire to its pin
(``GRT-0703``, run ms-10).

7.8 Repeaters on near paths of the top's ECO
--------------------------------------------

The scan link from ``scan_in[6]`` into ``u_engine3/scan_in[0]`` runs
about 350 um north up the channel west of the partitions on M5, from the
port's buffer at its pin on the south edge through two placement
buffers, with nets of 50, 184 and 115 um between them. Sign-off read it
at +27.7 ps at SS before the ECO and at -14.2 ps after it (runs ms-11 and
ms-12). The ECO left the link's cells and wires as they were, but the
buffers of its slew repair on three pins of ``u_engine3`` stood beside
the link's last net, and their nets coupled 9.9 fF more onto it
(``runs/ms-12.rst`` section 3). At 126 ps of slew in place of 76 ps, the
partition's view asks 74.6 ps of setup at the pin in place of 55.1 ps.

The ECO therefore puts, ahead of its hold repair, a BUFx12f half way
along each net that runs more than 100 um from its driver to a load on a
path with less than 50 ps of setup at SS by sign-off's extraction of the
routed top (``flow/flow_classifier/eco_repeaters.tcl``). The repeater
drives that load alone, the hold repair then sees the faster path, and
the partition pin sees the slew of a net half as long. On the routed top
before the ECO only the link's 184 um and 115 um nets qualify. On ms-12's
ECO result with sign-off's extraction (-13.1 ps in the ECO's reading),
the two repeaters, with their nets estimated at M5's 20 ohm/um and at the
0.213 fF/um of the coupled last net, read +36.7 ps; either alone read
under +9 ps. The 50 ps covers the 41.9 ps by which the ECO moved the
link in ms-12. The base's ECO script stays as released, and the repeaters
join its repair through the final top's own ECO script.

In run ms-14 the repeaters took the partition pin's setup time from 74.6
to 43.6 ps, but the ECO's incremental global route put their four nets on
M3, where the full route had the link on M5, and the chain from
``place2506`` to the pin took 31 ps more: the link read -10.4 ps
(``runs/ms-14.rst``). Once the incremental global route has ended, the
ECO therefore lifts each guide of a repeater's net that runs more than
10 um on M3 (vertical) or M2 (horizontal) to M5 or M4, the next layer of
the same direction, with guides on the layers between in its end cells
for the vias. The detailed route reads the guides from the database, so
the link's new nets take M5 as its old ones did.

8. Verification
===============

8.1 Figures
-----------

The testbench of the final revision keeps the runs of the base, with the
cases below in ``workload`` and ``node_errors``. The other cases of the
final revision are listed in ``tb/test_plan.rst`` section 4. Before the
first burst, the
``workload`` run writes each engine's ``NODE_FLIP`` with one bit and then
sends one broadcast NODE_WRITE of word 0 of level 0 (the root of tree 0,
which all vectors read) with its clean fields. Each engine thus stores a
single-bit error in a different field, as listed below.

======  ========  ==============
Engine  Mask bit  Field
======  ========  ==============
0       14        threshold
1       24        feature index
2       0         pointer
3       33        overall parity
======  ========  ==============

Each vector of the burst then reads one corrected word, and each verdict
must still equal its entry in ``tests/cases/workload_verdicts.hex``.
Because nothing is written back, every vector is counted. The word is
rewritten clean after the burst. A second burst of the same length
follows with a broadcast double-bit error in the same word (mask
0x0000000180, threshold bits 0 and 1). Every verdict of that burst must be
unknown, every vector is counted in ``NODE_UNCORRECTABLE``, and the rate
and the latency must stay as in the first burst. The word is then
rewritten clean again.

The ``node_errors`` run stores errors in words that probe vectors read, in
place of the base's parity cases. Its cases are the 34 single-bit masks
and the 34 double-bit masks of bits i and i + 1 (bit 33 with bit 0), in
the interior word and the leaf word of section 9.1, the mask 0x0108000000
(check bits 0 and 5, s = 33) in both words and in a leaf at level D - 1,
and worked cases 1 to 13. Each mask case is a broadcast REG_WRITE of
``NODE_FLIP`` and a broadcast NODE_WRITE of the word (section 5.2), two
probe vectors that read the word, then the same NODE_WRITE with
``NODE_FLIP`` at zero and a third probe vector. The second probe shows
that the first left the error in the SRAM, and the third that the rewrite
removed it.

A counter moves whether a field is corrected or not, so the probes of a
single-bit case in a field bit that the walk uses are chosen with the
model. Their verdict from the uncorrected word must differ from the clean
verdict. For a threshold bit the probes carry the compared feature at the
clean threshold and at one below it, which separates every threshold bit.
The check bits, bit 33 and the reserved bits of a leaf cannot change a
path, and their cases have no such probe. The interior word has 27 field
bits that the walk uses and the leaf word 25 (the weights and the leaf
bit), so the run must find 52 separating cases.

The figures that the two runs print as ``FIGURE name value`` lines, and
the bounds that the goals of the final configuration put on them, are
listed below. Sign-off reads each line as the figure ``bench_name``.

===========================  =============  ==================================  ==================================
Figure                       Run            Value                               Goal
===========================  =============  ==================================  ==================================
verdicts_per_1000_cycles     workload       verdicts per 1,000 cycles, the      at least 500
                                            lower of the two bursts
trigger_latency_cycles       workload       largest trigger latency of the      latency_bound_slack_cycles,
                                            two bursts                          18 + tree_depth - value, at least 0
tree_depth                   workload       D                                   none
workload_triggers            workload       triggers in the first burst         at least 64
node_corrected_vectors       workload       ``NODE_CORRECTED`` of the four      equal to workload_triggers
                                            engines, cleared before the burst
                                            and summed after it
changed_verdicts             workload       verdicts of the first burst that    0
                                            differ from the file
unknown_verdicts             workload       verdicts of the first burst with    0
                                            bit 25 set
double_burst_triggers        workload       triggers in the second burst        at least 64
double_burst_unknown         workload       verdicts of the second burst with   equal to double_burst_triggers
                                            bit 25 set
double_burst_uncorrectable   workload       ``NODE_UNCORRECTABLE`` of the four  equal to double_burst_triggers
                                            engines, cleared before the second
                                            burst and summed after it
node_single_cases            node_errors    single-bit mask cases run           at least 68
node_double_cases            node_errors    double-bit mask cases run           at least 71
node_separating_cases        node_errors    single-bit cases whose probe        at least 52
                                            verdict from the uncorrected word,
                                            as the model computes it, differs
                                            from the clean verdict
node_case_corrected_vectors  node_errors    ``NODE_CORRECTED`` summed over the  equal to 2 x node_single_cases
                                            engines and the first two probes
                                            of the single-bit cases
node_uncorrectable_vectors   node_errors    ``NODE_UNCORRECTABLE`` summed over  equal to 2 x node_double_cases
                                            the engines and the first two
                                            probes of the double-bit cases
node_rewritten_vectors       node_errors    both counters summed over the       0
                                            engines and the third probes
node_case_misses             node_errors    cases whose verdicts, counters or   0
                                            ``NODE_FLIP`` read-back after the
                                            NODE_WRITE differ from the model
===========================  =============  ==================================  ==================================

The die-area goals of both levels stay those of the base (16,559 um2 and
119,013 um2), because the outlines do not change.

8.2 Cases of the review
-----------------------

The findings of the first two reviews in doc/design_review.rst that
concern the final revision are answered as listed below. The tests of the
final revision's own review (FR-1 to FR-17) are listed in
``tb/test_plan.rst`` section 4.

=======  ===============================================  =====================================
Item     Answer in the final revision                     Covering run
=======  ===============================================  =====================================
DR-2     Correction takes no issue cycle, and node        ``workload`` with the stored errors
         writes keep the base's free-cycle rule.          of section 8.1, and ``ring_burst``
DR-3     No walk leaves the pipeline, and each vector     ``node_errors``, a broadcast
         reaches the accumulator whole and in order.      single-bit error in a word of level
                                                          D - 1, then a burst of at least
                                                          eight triggers two cycles apart
                                                          whose tree 0 walks all read that
                                                          word
DR-4     Each single-bit error is corrected in the        ``node_errors``, stored single-bit
         stage that reads it, on each read.               errors at two levels of one path,
                                                          verdict unchanged and one count for
                                                          each of two vectors
DR-5     Nothing is written back, and no write-back can   ``node_errors``, a stored error read
         undo a node write.                               by two vectors that are both
                                                          counted, then a clean write of the
                                                          same word, after which no vector is
                                                          counted
SR-1     There is no replay store, and a stuck bit read   ``workload``, figures of section 8.1
         by all vectors holds back none of them.
SR-3     No walk re-enters the pipeline, and each slot    ``workload``, whose trees end at
         holds one walk.                                  several levels
=======  ===============================================  =====================================

9. Worked cases
===============

9.1 Words
---------

The cases below use two words of ``tests/cases/ensemble.hex``. Word 0 of
level 0 (fields 0x0004280) is the root of tree 0, an interior node with
feature 0, threshold 133 and pointer 0, stored as 0x0B0004280. Word 2 of
level 1 (fields 0x400604A) is a leaf with class weights 2, 1, 1, 0, 6, 0,
0, 0 for classes 0 to 7, reached by tree 1 when the source port is below
80, stored as 0x37C00604A. Each case stores its word by a REG_WRITE of
``NODE_FLIP`` with the mask bits listed and a NODE_WRITE of the clean
fields, and every read of the word gives the outcome shown until the word
is rewritten. Words are in hexadecimal, 34 bits for a stored word and 27
bits for the fields that the walk uses.

.. list-table::
   :header-rows: 1
   :widths: 5 15 12 7 4 12 12 33

   * - Case
     - Stored word
     - Mask bits
     - s
     - p
     - Outcome
     - Fields used
     - Walk, verdict and counters
   * - 1
     - 0x0B0004280
     - none
     - 0
     - 0
     - clean
     - 0x0004280
     - A trigger with protocol 6 goes to word 0 of level 1. No counter
       moves.
   * - 2
     - 0x0B0000280
     - 14
     - 20
     - 1
     - corrected
     - 0x0004280
     - Field bit 14 (threshold bit 7) is restored. The walk goes to word 0
       of level 1, where the raw threshold of 5 would have sent a protocol
       of 6 to word 1. The verdict is unchanged and ``NODE_CORRECTED``
       rises by one.
   * - 3
     - 0x0B8004280
     - 27
     - 1
     - 1
     - corrected
     - 0x0004280
     - Check bit 0 is in error and no field bit changes. As case 2.
   * - 4
     - 0x2B0004280
     - 33
     - 0
     - 1
     - corrected
     - 0x0004280
     - The overall parity bit is in error. As case 2.
   * - 5
     - 0x0B1804280
     - 23, 24
     - 3
     - 0
     - uncorrectable
     - 0x1804281
     - Feature index bits 0 and 1 are in error, and s = 3 inverts pointer
       bit 0. The walk compares feature 3 and goes on at word 2 or 3 of
       level 1. The verdict is unknown with class 0 and margin 0, and
       ``NODE_UNCORRECTABLE`` rises by one.
   * - 6
     - 0x37800604A
     - 26
     - 33
     - 1
     - corrected
     - 0x400604A
     - The leaf bit is restored and the walk ends with its weights. The
       verdict is unchanged and ``NODE_CORRECTED`` rises by one.
   * - 7
     - 0x37C006049
     - 0, 1
     - 6
     - 0
     - uncorrectable
     - 0x400604D
     - s = 6 inverts field bit 2, and the class 0 weight reads 5. The verdict
       is unknown and ``NODE_UNCORRECTABLE`` rises by one.
   * - 8
     - 0x37800604B
     - 26, 0
     - 34
     - 0
     - uncorrectable
     - 0x000604B
     - No field bit is inverted. The word reads as an interior node
       (feature 0, threshold 192, pointer 75), and the walk goes on at word
       150 or 151 of level 2. The verdict is unknown and
       ``NODE_UNCORRECTABLE`` rises by one. At level D - 1 the read would
       also count in ``FORMAT_ERRORS``.
   * - 9
     - 0x37C00604D
     - 0, 1, 2
     - 0
     - 1
     - corrected
     - 0x400604D
     - Three errors look like one in bit 33. The class 0 weight reads 5, the
       verdict can change, and ``NODE_CORRECTED`` rises by one. The case
       lies beyond the code and shows its limit.

9.2 Vectors and registers
-------------------------

The cases below involve several reads or the ring. Register writes are
REG_WRITE frames to the engine, with the address and the 40 data bits in
hexadecimal.

.. list-table::
   :header-rows: 1
   :widths: 5 45 50

   * - Case
     - Sequence
     - Outcome
   * - 10
     - A vector's tree 0 meets case 2 and its tree 3 meets a stored
       double-bit error in word 3 of level 0.
     - The verdict is unknown. ``NODE_UNCORRECTABLE`` rises by one and
       ``NODE_CORRECTED`` does not move.
   * - 11
     - ``NODE_FLIP`` 0x0000000001, then a NODE_WRITE of word 0 of level 1
       (address 0x0100, data 0x0000802801), stored as 0x2E0802800 in place
       of 0x2E0802801. Then ``NODE_FLIP`` 0x0000004000 and a NODE_WRITE of
       word 0 of level 0 (address 0x0000, data 0x0000004280), stored as
       0x0B0000280. Then a trigger with protocol 6.
     - Tree 0 meets case 2 at level 0 and the stored error at level 1
       (s = 3, p = 1, pointer bit 0 restored). Both are corrected, the
       verdict is unchanged, and ``NODE_CORRECTED`` rises by one for the
       vector. Each later trigger that takes the same path counts again.
   * - 12
     - ``NODE_FLIP`` 0x0000004000, then a NODE_WRITE of word 0 of level 0
       with fields 0x0004280. Later the same NODE_WRITE with ``NODE_FLIP``
       at 0.
     - The first write stores 0x0B0000280, and ``NODE_FLIP`` reads 0 after
       it. Each vector that engine takes meets case 2 and counts once in
       ``NODE_CORRECTED`` with its verdict unchanged. The second write
       stores 0x0B0004280, and later vectors count nothing.
   * - 13
     - ``NODE_FLIP`` 0x0000000003 in engine 0, then a NODE_WRITE to engine
       0 of word 2 of level 1 (address 0x0102, data 0x000400604A). Engine 0
       then takes vectors A and B, whose tree 1 reaches the word, with
       ``NODE_UNCORRECTABLE`` at 0. Then a REG_WRITE of 0x0011 with data
       0x0000000000.
     - The word is stored as 0x37C006049, and A and B both meet case 7.
       Both verdicts are unknown, and ``NODE_UNCORRECTABLE`` (0x0011) reads
       2 before the REG_WRITE and 0 after it. The word keeps its error, and
       later vectors that reach it count again.
