.. ======================================================================
.. integration.rst    Integration notes for the chip team
.. ======================================================================

===================================
Clingfish-FTC integration notes
===================================

1. Block
========

``flow_classifier`` is delivered as one hard block with the four
``tree_engine`` partitions inside it. Descriptors enter on the west edge,
verdicts leave on the east edge, and the register ring, its clock and reset
and the scan ports are on the south edge. The core clock ``clk`` and the
core reset ``rst_n`` enter on the west edge. Every data port is registered
at the pin. At the tree depth of 16 the block holds 68 SRAMs, and its
outline, derived from the first synthesis, is 289.3 by 394.2 um
(specification section 7.4). Ports, fields, frames, registers and reset
edges are defined in doc/interface.rst, and sizes and budgets in
doc/specification.rst.

2. Descriptor stream
====================

The parser must hold ``desc_valid`` and ``desc_data`` until the transfer.
``desc_ready`` is high at most in every second cycle, and it stays low
during a core reset and the clearing sweep that follows it.

The block relies on the ``start`` bit (bit 11) from the upstream flow table.
The flow table must set it for the first packet of a flow in a slot, so that
a reused slot restarts its record. Without it, the first packets of a new
flow are counted into the record left by the previous flow of that slot.
That gives a verdict from mixed packets or none at all, and a failed record
stays failed until a descriptor with ``start`` arrives. Only ``start``
opens a record. After a core reset alone, a flow that the flow table keeps
in its slot finds its record cleared, and its later packets, which carry
no ``start``, give no verdict.

3. Verdict stream
=================

The verdict stream has no ready. The receiver must take a verdict at every
``clk`` edge at which ``verdict_valid`` is high, and ``verdict_valid`` can
be high in consecutive cycles. On average there is at most one verdict
every two cycles.

4. Register ring
================

4.1 Rules for the ring master
-----------------------------

The ring master must follow the rules below. They restate interface
sections 1.2 and 6.

* A byte is taken only at a ``ring_clk`` edge at which ``ring_in_ready`` is
  high. A byte offered while it is low is ignored.
* A frame is exactly ten bytes. Gaps between bytes are allowed. After a
  ring reset the first byte taken is byte 0 of a frame.
* ``ring_in_ready`` falls only for a ring reset, and its fall abandons the
  frame in progress. The master drops the byte it holds at the fall, waits
  for ``ring_in_ready`` to rise, and then sends the interrupted command
  again from byte 0 of its frame. A master that holds the byte and sends it
  when ready rises, as a plain valid/ready source does, puts every later
  frame out of step with the stops.
* The hop byte is the number of the target stop, 0 for the top's stop and
  1 to 4 for engines 0 to 3. Each of the five stops decrements it, so the
  frame returns on ``ring_out`` with its hop byte reduced by five, modulo
  256.
* A broadcast (command bit 7) is executed by the four engine stops and not
  by the top's stop, whatever the hop byte. It returns the worst status of
  the four.
* ``ring_out`` has no ready, so the master must take every byte at which
  ``ring_out_valid`` is high.
* The master sends one command at a time and repeats the same frame, tag
  included, while the answer is BUSY. It moves on after DONE, NOT_READY or
  ERROR. NONE means that no stop acted on the frame, which is the answer to
  a NOP and to a hop byte above 4.
* A stop takes a frame as a new command only when its held command is
  complete and the frame differs from it in opcode, tag, address or (for
  writes) data. The master keeps one tag and toggles it for every new
  command, whatever the target. Every stop drops its completed command when
  a frame with the other tag passes it, whether the stop acts on that frame
  or not. The next command to any stop therefore differs from the one it
  holds, and two equal commands in a row, broadcasts included, are both
  executed.
* NOT_READY is answered while the core is in reset. For up to four
  ``ring_clk`` cycles after each edge of the core reset the answer can be
  NOT_READY or BUSY, and a core reset pulse too short to be seen at a
  ``ring_clk`` edge still gives NOT_READY for as long as interface section
  7.5 gives. After NOT_READY the command is sent again once the
  core reset has ended. A command that was BUSY when the core reset
  entered is not answered and may or may not have been executed, so it is
  sent again as well. For a node write the word may or may not have been
  written before the reset.
* ERROR is answered for the cases listed in interface section 6.2. An
  opcode above 3 and a broadcast REG_READ are answered on the first pass.
  The other cases are answered BUSY first and ERROR on the repeat. A
  command answered ERROR is not sent again.

4.2 Node write
--------------

A broadcast node write of level 3, word 0x25 is shown below. The node is an
interior node that compares feature 5 with the threshold 0x0400 and points
to child pair 0x12. Its bits 26:0 are 0x2820012, and the engines store it
with parity bit 27 set (0xA820012), because the five bits set are an odd
count. The tag is 0.

=====  =======  ==============================================
Byte   Value    Meaning
=====  =======  ==============================================
0      0x00     hop, ignored for a broadcast
1      0x83     broadcast, tag 0, NODE_WRITE
2, 3   0x03     level 3 in address bits 11:8,
       0x25     word 0x25
4..8   0x00     data bits 39:32
       0x02     data bits 31:24
       0x82     data bits 23:16
       0x00     data bits 15:8
       0x12     data bits 7:0
9      0x00     status
=====  =======  ==============================================

The first pass returns status 0x02 (BUSY), with the hop byte at 0xFB and the
other bytes unchanged. The master sends the same frame again until the
status is 0x01 (DONE), which means that all four engines have stored the
word. During a sustained burst of triggers the answer stays BUSY until the
burst pauses.

4.3 Counter read
----------------

The next command reads PARITY_ERRORS (address 0x0011) of engine 2 (stop 3),
with the tag now 1. The frame is sent as ``03 41 00 11 00 00 00 00 00 00``.
The first pass returns ``FE 41 00 11 00 00 00 00 00 02`` (BUSY). The next
pass of the same frame returns ``FE 41 00 11 00 00 00 00 05 01`` (DONE)
when the counter holds 5, the value standing in data bits 15:0.

5. Reset sequencing
===================

Both resets are asynchronous at the pins. At power-up both must be held
low together for at least four ``ring_clk`` cycles. Later, a reset of one
domain needs to be low only long enough for its own synchronizer to sample
it once, one period of its own clock. Both clocks must run while a reset
is low and when it ends, because the resets are sampled by synchronizing
registers and carried between the domains by a handshake that needs both.

Release base-1.0 has one exception. Its ring reset must stay low for at
least two ``ring_clk`` periods, because a reset of exactly one period
lets ``ring_in_ready`` rise for one cycle while the stops are in reset,
and a byte taken then shifts every later frame by one byte. Base-1.1
(section 11) and the final revision meet the one-period rule (final
revision section 7.2).

The sequence after power-up is listed below.

#. Hold ``rst_n`` and ``ring_rst_n`` low with both clocks running.
#. Release both resets. ``ring_in_ready`` rises once every ring stop has
   left reset.
#. Wait for the clearing sweep of 4,096 ``clk`` cycles after the core reset
   ends. ``desc_ready`` rises when it has finished, 4,099 cycles after
   ``rst_n`` is first sampled high, and STATUS bit 0 then reads 1.
#. Load the ensemble by broadcast NODE_WRITE. The node memories are not
   cleared at power-up, so every word that a walk can read must be written.
   Writing all 256 words of every level takes D x 256 commands of at least
   two frames each. At D = 16 that is 4,096 commands, 8,192 frames of ten
   bytes at 100 MHz, at least 0.82 ms.
#. Enable traffic.

A core reset alone keeps the node memories, so the ensemble need not be
reloaded. Registers and counters are cleared, work in flight is dropped and
the sweep runs again. A ring reset alone leaves the core classifying. A
command taken before a ring reset may or may not have been executed, so the
master sends it again.

A reload while traffic runs gives verdicts from a mix of the old and the new
ensemble until every engine has answered DONE to the last node write.
Verdicts of triggers transferred after that use only the new ensemble.

6. Test
=======

The scan ports and mode pins are listed below. The chains and their
contents are given in the specification, section 6.

==================  =====  =============  =============  ====================
Port                Width  ``func``       ``shift``      Function
==================  =====  =============  =============  ====================
``scan_en``         1      0              1              shift enable, holds
                                                         clock gates on
``test_mode``       1      0              1              test mode
``scan_in``         9      ignored        chain inputs   chains 0 to 8
``scan_out``        9      not used       chain outputs  chains 0 to 8
==================  =====  =============  =============  ====================

Chains 0 to 7 are clocked by ``clk`` and chain 8 by ``ring_clk``. In
``shift`` both clocks run at 10 ns, and the scan ports have 4 ns each way.
The chain lengths are set at scan insertion and are reported with the
netlist.

7. Power
========

7.1 Grid
--------

The block is supplied on its M9 straps, which are its supply pins. They
are 1.8 um wide and run north to south over the whole block, one of each
net every 10 um, VDD on the multiples of 10 um in x and VSS halfway
between. M8 straps of the same width and pitch run east to west under
them. Over each partition, M7 straps 0.544 um wide, one of each net every
5.4 um, join M8 to the partition's M6 supply pins, and the top's own cells
are reached through M5 straps and the M1 and M2 rails. The block has no
metal above M9, so the chip's pad layer lands directly on the M9 straps.

7.2 Bumps
---------

The block's IR figures assume the bump array below. Each bump lands on the
M9 straps of its own net that lie wholly under its pad, which is two
straps for every bump.

=========================  ==========================  ==========================
Item                       VDD                         VSS
=========================  ==========================  ==========================
pitch in x and y           50 um                       50 um
bump centres               (25 + 50i, 25 + 50j) um     (50 + 50i, 50 + 50j) um
pad                        16 by 16 um                 16 by 16 um
M9 straps under a pad      2, 5 um either side         2, 5 um either side
bumps on the block         48                          40
=========================  ==========================  ==========================

The analysis holds the part of each strap under a pad at the supply
voltage. A chip whose bumps are sparser, or whose pads cover fewer straps,
must repeat the analysis with its own bump positions.

7.3 IR drop
-----------

The block's share of the IR limit is 3% per rail from the bumps to every
cell, 2.0% on the top grid and 1.0% inside each partition, at the SS corner
(0.63 V). The top's figures below are an estimate on the placed top, with
each partition drawing 49.0 mW and each record SRAM 3.02 mW. The
partition's figure is each rail of its own routed run (te-f2).

=========  ==================  ==================  ==================
Rail       Top grid            Worst at            Inside partition
=========  ==================  ==================  ==================
VDD        1.54% (9.7 mV)      ``u_engine1``       0.37% (2.3 mV)
VSS        1.48% (9.3 mV)      ``u_engine0``       0.40% (2.5 mV)
=========  ==================  ==================  ==================

8. Clocks
=========

``clk`` enters at the middle of the west edge and ``ring_clk`` on the
south edge. Both are distributed by trunks to a hub beside the partition
column, from which each partition's clock pin has a branch of its own
(specification sections 5.5 and 5.6). The chip's clock source sees one
BUFx16f input at each pin. The insertion delays from the pins to the
flops of the routed top, partitions included, are listed below in ps
(``make flow_classifier-clocks`` on the top built by the run of ``make
signoff`` recorded in runs/ms-1.rst).

==================  ============  ============  ============
Clock, flops        SS            TT            FF
==================  ============  ============  ============
``clk``, top        443 to 480    331 to 358    267 to 289
``ring_clk``, top   362 to 391    290 to 310    245 to 266
``clk``, partition  251 to 314    190 to 239    154 to 198
==================  ============  ============  ============

The partition row counts from the partition's own ``clk`` pin (run
te-f2). Every data port of the top is registered at the pin, and the
port budgets of specification section 9.2 are measured from the mean
arrival at the port registers, which lie within 50 ps of one another at
every corner.

9. Views
========

``make handoff`` builds the views below for each level into
``build/handoff/REVISION`` (``make handoff`` for the base, ``make handoff
REVISION=final`` for the final revision), from the routed databases that
``make signoff`` judged. Nothing of it is committed.

=========  ====================================  ====================================
View       ``flow_classifier``                   ``tree_engine``
=========  ====================================  ====================================
GDS        merged layout with the partitions     layout of the partition
LEF        abstract with supply pins on M8, M9   abstract used by the top
Liberty    timing and power model at SS, TT, FF  timing model at SS, TT and FF
netlist    Verilog with partition instances      Verilog of the partition
SPEF       parasitics of the top                 parasitics of the partition
SDC        ``func`` and ``shift``, standalone    ``func`` and ``shift``, standalone
=========  ====================================  ====================================

One SPEF serves every corner, because the kit has one set of RC rules for
the slow and the fast corner. The SRAMs have typical-only abstract models,
so every figure in the views that rests on SRAM timing or power is an
estimate.

9.1 Abstract of the top
-----------------------

The LEF of ``flow_classifier`` (``flow/scripts/top_abstract.tcl``) holds
the 190 signal pins, the supply pins and one obstruction on each layer
from M1 to M9 over the whole outline. The supply pins ``VDD`` and ``VSS``
are the M9 and M8 straps of section 7.1, on which the bumps of section
7.2 land. The M1 and M2 rails inside are covered by the obstructions and
are not pins.

9.2 Timing model of the top
---------------------------

The Liberty view of ``flow_classifier`` is written from the routed top
after its ECO, with its parasitics and the partitions by their own views,
one corner a session and from the top's ``func`` constraints without the
driving cell, in the way of the partition's views (specification section
5.6). Its contents are listed below.

======================  =======================================================
Item                    Content
======================  =======================================================
setup, hold             every data and scan input against its own clock, as
                        tables over the input transition from 5 to 320 ps,
                        measured with the top's derates
clock to output         every data and scan output against its own clock, the
                        late arrival in the SS and TT views and the early one
                        in the FF view, at the top's derates
clock insertion         ``min_clock_tree_path`` and ``max_clock_tree_path`` of
                        ``clk`` and ``ring_clk``: the early and late arrival
                        at the register from which the port budgets count
``rst_n``,              no arc, because both are asynchronous at the pins and
``ring_rst_n``          are sampled by the top's own synchronizers (section 5)
``scan_en``,            no arc, because both are held at 0 in ``func``
``test_mode``
leakage                 ``cell_leakage_power`` of the whole block
dynamic power           an energy on each rising edge of ``clk`` that gives the
                        rest of the block's power on the sustained workload
area                    the die, 119,012 um2
======================  =======================================================

The descriptor, verdict and core scan ports are timed against ``clk``
only, and the ring ports and scan chain 8 against ``ring_clk`` only. The
only paths between the two clocks are the ring crossings inside the top
(specification section 5.3), so the view holds no arc between them. The
insertion and the power of each corner are listed below for the base
revision. Power is measured on both levels' netlists and parasitics with
the activity that sign-off took from the bench's sustained workload, the
partition's activity serving all four engines.

======  ==============  ==============  =========  ==========  ==========
Corner  ``clk`` (ps)    ``ring_clk``    Leakage    Dynamic     Total
                        (ps)            (mW)       (mW)        (mW)
======  ==============  ==============  =========  ==========  ==========
SS      395.2 to 462.2  319.5 to 368.2  9.49       195.58      205.08
TT      296.0 to 344.3  251.7 to 289.6  8.84       198.60      207.44
FF      239.7 to 277.6  212.5 to 244.2  8.81       203.59      212.40
======  ==============  ==============  =========  ==========  ==========

The SRAMs' leakage, which their typical-only model gives at every corner,
is 8.8 mW of each figure. At SS the measured power is 3.5% below sign-off's
212.62 mW (run ms-7), with the same leakage: the switching power reads
4.4 mW against sign-off's 9.2 mW, and sign-off adds 0.2 mW to each record
SRAM (section 7.3). A chip budget should take sign-off's figure at SS
(runs/ho-1.rst).

9.3 Check of the model
----------------------

``make handoff-model-check`` times a wrapper around the Liberty view at each
corner with the top's own clocks, mode, derates and port budgets, and
compares each port's worst setup and hold slack with that of the routed
top, read with its parasitics and the partitions' views. The budgets count
from the insertion that the view states. A difference of more than 25 ps
fails the check, the same margin that specification section 5.6 sets
between the partition's views and flat timing. An output's hold at SS and
TT and its setup at FF rest on the top's derate of the other arrival and
are shown but not judged. The largest differences are listed below.

========  ======  ======  ==========================  ===========================
Revision  Corner  Judged  Largest judged difference   Largest on other arrival
========  ======  ======  ==========================  ===========================
base      SS      287     +22.0 ps, scan_in[2] hold   +103.9 ps, ring_in_ready
                                                      hold
base      TT      287     +14.2 ps, scan_in[2] hold   +73.2 ps, ring_in_ready hold
base      FF      287     +9.8 ps, scan_in[2] hold    +78.6 ps, ring_in_ready
                                                      setup
final     SS      287     +16.5 ps, ring_in_data[5]   +203.1 ps, ring_in_ready
                          hold                        hold
final     TT      287     +12.4 ps, ring_in_data[5]   +147.2 ps, ring_in_ready
                          hold                        hold
final     FF      287     +9.0 ps, ring_in_data[5]    +123.3 ps, ring_in_ready
                          hold                        setup
========  ======  ======  ==========================  ===========================

The judged differences are largest at inputs whose nets carry 17 to 22 fF
to their first cells (``scan_in[2]``, ``ring_in_data``), which the check
drives from a BUFx4 as one lumped load. The differences not judged are
largest at ``ring_in_ready``, whose early path starts at another register
than its late path and is far shorter than the top's derate of the late
table makes it (runs/ho-1.rst). Every judged check of both revisions
passes within 25 ps (run ho-1), and the check fails on a view with one
setup arc 40 ps off.

9.4 Four instances in the chip
------------------------------

The chip times each of the four instances by this Liberty view, with
``clk`` and ``ring_clk`` asynchronous to each other. The chip's clock tree
is balanced to the insertion that the view states at each clock pin, since
the port budgets of specification section 9.2 count from that insertion at
the instance's own registers. Before the chip's tree is built, OpenSTA
stands the view's clock tree delay in for it, taking the early insertion
for setup and the late one for hold, which reads both checks about 67 ps
worse at SS than the budgets. Hold at the outputs is judged on the FF
view, because the SS and TT views carry the late arrival. ``rst_n`` and
``ring_rst_n`` need no timing at the chip, only the pulse widths of
section 5, and the four instances share no signal, so each can take its
own resets and its own branch of both clocks.

9.5 Standalone constraints
--------------------------

The SDC of each level and mode in the hand-off is written by ``make
handoff-sdc`` from the project's SDC on the routed database, with SS and
FF loaded together (``flow/scripts/handoff_sdc.tcl``). It holds plain SDC
commands in ps and fF, so chip integration reads it with the level's
netlist and the cell Liberty files, and for the top with the partition's
Liberty view of the same corner as well, with or without the SPEF. The
clocks are propagated. Port delays count from the clock arrival at one
register of each clock, named by ``-reference_pin``, and the file's
header gives that register's arrival and the clock's mean arrival at SS
and FF.

``make handoff-sdc-check`` reads each written SDC in a bare ``sta`` with
the routed netlist and SPEF. The worst setup and hold slack of every port
group, of the paths between registers and of the whole level, at SS and
FF, must equal those of the project's SDC read with both corners, to
0.005 ps (run ho-2). Sign-off reads the project's SDC one corner at a
time and may take another reference register there, so the hand-off
figures can differ from sign-off's by that register's shift, at most
6.3 ps (the final top's ``shift`` mode at FF, run ho-2). The check fails
on one input delay raised by 0.5 ps and on a misnamed register.

10. Revisions
=============

The final revision replaces the base in the same die, pins, pin order,
supply pins, bumps, clocks, modes and scan ports at both levels, and the
``[frozen]`` check of its sign-off holds ports, pins, pin order and
outline to the base's routed databases. Chip integration sees the
differences below (final revision section 7.2, interface section 10).

* Node words carry a SEC-DED code in bits 33:27. The node write frame is
  as in the base: the host sends the fields in data bits 26:0, and the
  engine forms the code before it stores the word (interface section
  10.1).
* A verdict is unknown (bit 25 set, class 0, margin 0) when its walk read
  a word with a double-bit error or an interior node at level D - 1. A
  single-bit error is corrected and leaves the verdict unchanged.
* Both IDs read revision 2. ``NODE_UNCORRECTABLE`` at 0x0011 takes the
  place of ``PARITY_ERRORS``, and ``NODE_CORRECTED`` at 0x0013 is new. An
  error stays in the node memory until the host writes the word again
  (final revision section 6.2).
* The final revision meets the one-period ring reset of section 5, as
  base-1.1 does; base-1.0 needs two periods.
* From release 1.1.1 on, each port of the final top except the clocks
  meets exactly one buffer (a tie cell at a constant output) beside its
  pin, and its port net carries at most 0.31 fF in the flow's extraction
  (run ms-11). In release 1.1 a port net of the final top carried up to
  28.43 fF to a buffer 143.9 um inside, and the base's carry up to
  35.37 fF (run po-1, final revision section 7.6).
* The final partition's scan stitch puts a buffer behind each
  ``scan_in`` pin. The chains, their order and their lengths at the ports
  are as in the base.
* The top's ``clk`` insertion at its own registers is 420.2 to 464.1 ps
  at SS in the final revision (run ms-5f), against 444.4 to 500.3 ps in
  the base (run ms-5); the mean at the partition's registers is 255 ps
  against 260 ps (final revision section 7.5). Both revisions meet the
  same port budgets in sign-off.

Latency, rate, port timing and the reset sequence are as in the base.
The figures that moved between the revisions (cells, area, utilization,
timing, insertion, hold cells, power and IR drop) are listed in final
revision section 7.5, each with its run.

11. Base-1.1
============

Base-1.1 is base-1.0's routed top with one functional ECO (run eco-b1),
made on its database with the partitions unchanged. The die, ports,
pins, pin order, supply pins, bumps, clock tree, macros, scan chains,
modes and port budgets are those of base-1.0, and the ``[frozen]`` check
of the ECO's sign-off holds ports, pins, pin order, outline, clock tree
and placement to base-1.0's routed top. Chip integration sees the
differences below.

* ``ring_in_ready`` is also low while the distributed ring reset is low,
  so a ring reset of one ``ring_clk`` period leaves it low until every
  stop has left reset, as in the final revision. The two-period rule of
  section 5 no longer applies.
* ``ring_in_ready`` is driven through a new NOR3 from three ``ring_clk``
  registers in place of two, through one gate and the existing output
  buffer, and meets the ring's 4 ns output budget (specification section
  9.2). The top's Liberty views of base-1.1 carry new clock-to-output
  values for this port.
* The top's GDS, netlist, SPEF, Liberty views and standalone ``func``
  SDC are those of base-1.1 and replace base-1.0's. The ``func`` SDC
  names another register of equal clock arrival as the reference of the
  ``clk`` port budgets, because the extracted mean arrival moved by under
  1 ps. The top's LEF, its ``shift`` SDC and every view of the partition
  are as in base-1.0.
