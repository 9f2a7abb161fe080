.. ======================================================================
.. design_review.rst    Design review findings and their fixes
.. ======================================================================

==============================
Clingfish-FTC design review
==============================

The plan was reviewed against the statement of work before any design work.
Each finding below was shown by a concrete failing case, and its fix is
part of the specification.

1. Findings
===========

The findings are listed below with their fixes and the test or run that
covers each. A bench run is named by its ``+test`` argument. All ten bench
runs (``workload``, ``same_slot``, ``ring_burst``, ``core_reset``,
``ring_reset``, ``reset_edges``, ``record_errors``, ``node_errors``,
``registers`` and ``random``) passed at D = 14 on the RTL of commit
d2b6b9a, and all twelve runs of the present bench pass at D = 16 on the
frozen RTL of commit e6b8a63 (run te-f1). Items whose test belongs to the
final revision stay open until that revision is built.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 26 22 10

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
     - State
   * - DR-1
     - With a trigger every two cycles, an engine frees its input register
       only after tree 7 has left stage 0 and takes a vector every nine
       cycles. From the ninth trigger the latency is 33 cycles at D = 14,
       one over the bound, and the dispatch queue fills after about 30
       triggers.
     - serious
     - Each stage copies the vector into its own feature register, so the
       engine takes the next vector at the issue of tree 7. Dispatch waits
       for the registered ``vector_ready`` of the round-robin engine. In the
       RTL since d2b6b9a.
     - ``+test=workload`` with at least 64 triggers at one every two
       cycles, 500 verdicts per 1,000 cycles and every latency at most
       18 + D.
     - implemented, passed at D = 14, pending at D = 16
   * - DR-2
     - At the peak rate every issue cycle is used. A node write, or in the
       final revision a replay and its write-back, that takes one delays
       every later trigger of that engine, and two such events break the
       latency bound.
     - serious
     - Node writes, write-backs and replays use only issue cycles in which
       no vector is held. A write travels as a token in that slot. The
       node write part is in the RTL since d2b6b9a.
     - ``+test=ring_burst``, a broadcast node write during a burst, BUSY
       until the burst ends, 500 verdicts per 1,000 cycles and every
       latency within the bound. The final-revision
       part needs injected single-bit errors during a burst.
     - implemented and passed at D = 14 for the base, pending at D = 16,
       open for the final revision
   * - DR-3
     - Tree 0 of a vector meets an error at the last level after the next
       vector has entered the input register. The vector is released
       without tree 0, or its sums are mixed with the next vector's.
     - serious
     - No walk leaves the pipeline. Each stage corrects its node word in
       the cycle in which it reads it, so tree 0 keeps its slot, every
       vector reaches the accumulator whole, and results leave in order
       (final revision section 3).
     - Final-revision tests with an error at the last level of tree 0 and
       errors in several walks of one vector, against the model.
     - open, final revision not built
   * - DR-4
     - Two single-bit errors on one path, a stuck bit, or a replay that
       reads the word before its write-back is counted as a double-bit
       error, and the verdict is unknown.
     - serious
     - Each stage corrects a single-bit error on every read of the word,
       so two single-bit errors on one path and a stuck bit are each
       corrected where they are met. Nothing is written back, so no read
       can meet a pending write-back (final revision sections 3 and 6.1).
     - Final-revision tests with two single-bit errors on one path, a stuck
       bit, and a replay before the write-back.
     - open, final revision not built
   * - DR-5
     - A walk meets a single-bit error at an address that the node loader
       rewrites before the write-back lands. The old word is restored in
       one engine only, and verdicts then depend on the engine.
     - serious
     - Corrected words are not written back, so nothing can land after a
       node write and restore the old word in one engine. A stored error
       stays until the next node write of the word (final revision
       sections 5.1 and 6.1, interface section 10.2).
     - Final-revision test that injects an error and then rewrites the same
       address.
     - open, final revision not built
   * - DR-6
     - After an odd number of completed ring commands, a ring reset alone
       clears the request toggle, and the core executes a cleared command
       (an all-zero node write). A core reset alone repeats or loses a
       command.
     - serious
     - Each domain's reset state crosses to the other, both ends of the
       handshake are cleared while either is in reset, and NOT_READY comes
       from that state. The core side also stays cleared until an echo of
       the ring side's view shows the core up. In the RTL since d2b6b9a.
     - ``+test=core_reset`` and ``+test=ring_reset``, each reset alone in
       mid-command after odd and even command counts.
       ``+test=reset_edges``, an access in the first cycle after each reset.
     - implemented, passed at D = 14, pending at D = 16
   * - DR-7
     - Ring bytes sent just after ``ring_rst_n`` rises are lost without
       notice, and ``desc_ready`` stays high for two cycles after
       ``rst_n`` falls.
     - serious
     - ``ring_in_ready`` is added, low until all ring stops have left reset
       together. Reset entry is at the synchronized edge, where every ready
       falls, and earlier descriptors are dropped as work in flight. In the
       RTL since d2b6b9a.
     - ``+test=reset_edges`` with a descriptor and a ring frame offered in
       every cycle around each reset, ending with a core reset of one
       ``clk`` period on each phase of ``desc_ready``.
     - implemented, passed at D = 14, pending at D = 16
   * - DR-8
     - A saturated record takes a double-bit error, restarts at one and
       triggers a second verdict three packets later.
     - minor
     - A double-bit error marks the record failed, with no verdict until
       the slot's next start bit. In the RTL since d2b6b9a.
     - ``+test=record_errors`` with double-bit errors in a saturated record and
       in a record at count two.
     - implemented, passed at D = 14, pending at D = 16
   * - DR-9
     - Leaf bits 25:23 were marked reserved while the weights used 23:0, so
       RTL and model could disagree on class 7.
     - minor
     - A leaf has bits 25:24 reserved and the weights in 23:0. In the RTL
       since d2b6b9a.
     - ``+test=workload``, whose ensemble holds a leaf with a class-7 weight
       of 7 that decides a verdict.
     - implemented, passed at D = 14, pending at D = 16
   * - DR-10
     - Counted over the core less the macros, 54% gives about 142 by 71 um,
       while 14 SRAMs need about 157 um of row. The channels would be 2 um
       wide for 158 pins and their hold buffers.
     - serious
     - Utilization is counted with the macros, as the floorplan and the
       sign-off figure count it. The outline comes from the final
       revision's area with channels between mirrored SRAM pairs. The flow
       used 165.78 by 83.16 um with 4.74 um channels at D = 14,
       176.418 by 88.56 um with 3.11 um channels at D = 16, and, once a
       synthesized decoder put the final revision at +660 um2 (te-e1),
       181.98 by 90.99 um with 3.47 um channels.
     - Floorplan run at the chosen depth, with the utilization, the channel
       widths and a global route without overflow.
     - routed at D = 16 with no violation on the frozen RTL, the base
       at 50.0% and the final revision at 54.0% by the te-e1 estimate
       (te-f1); with the compares mapped for delay the base starts at
       51.2% and the final revision is estimated at 55.3% (te-f2), and
       its decode-first build measured 56% after the tree (te-e3)
   * - DR-11
     - The IR budget used 1.5 mW for each 256x34 SRAM while the power check
       takes 2.82 mW from the Liberty and adds ``macro_mw`` to it. TT was
       named as the power corner while the targets are at SS.
     - serious
     - The grids are sized for 2.82 mW. The top adds 0.2 mW to each 2048x39
       SRAM to reach 3 mW. Power and IR are taken at SS.
     - Power and IR runs of the partition and the top at SS on the sustained
       workload.
     - partition: 49.75 mW and 0.37% / 0.40% drop at SS on the
       workload (te-f2); top: 6.6% and 7.5% on the first grid (fc-f1),
       1.54% and 1.48% estimated at placement on the grid built from
       that run (specification section 8.1); sign-off read 1.56% and
       1.50% on that grid (ms-1, fc-eco3)
   * - DR-12
     - The data pins of a 256x34 SRAM lie 0 to 17 um up its pin edge and the
       address pins 36 to 40 um, so the stage wire is 40 to 80 um, not 20 to
       30 um.
     - minor
     - The stage budget carries 60 ps of wire and one buffer (670 ps in
       all), and the stage logic sits at the mouth of the pin channel. The
       compare is a log-depth tree since commit 51b56be.
     - Placement timing of the stage paths at SS in the first run through
       placement.
     - met with 56.2 ps at D = 14 (te-04), 23.1 ps after the clock tree
       at D = 16 (te-09). Synthesis had mapped the tree compare into a
       chain again (554 ps for compare and select). With the compare
       mapped for delay in a pass of its own and the SRAMs clocked from
       the taps, so that no hold buffer sits on the address segment, the
       routed partition meets it with 165.0 ps (te-f2)
   * - DR-13
     - The partition's timing views carry no slew limit at their pins, and
       their scalar checks and arcs are taken at the top for every path
       across the boundary. A 390 um scan link reached engine 3 at 584 ps
       and read 229 ps worse in flat timing than on the views (ms-1).
     - serious
     - The top's constraints set the kit's 320 ps limit on the whole
       design, so that it binds at the partition pins (specification
       section 5.6, commit 18a9fd9), and the top's ECO repairs what
       routing leaves over it on sign-off's own extraction.
     - Sign-off of the top and ``make flat-timing``, which compares flat
       timing with the views within 25 ps.
     - the link reaches the pin at 116 ps at global route (fc-f3); flat
       timing still read a scan link into engine 3 41 ps worse than the
       views at 32 ps of slew, and hold out of the partitions 28.8 ps
       worse (fc-f3, ms-2). The views now carry arcs measured with the
       partition's derates, with setup and hold as tables over the input
       transition, and flat timing takes the top's reference registers
       for its port budgets: on ms-2's databases the two agree within
       14.3 ps and flat timing passes (vw-1). The top built on these
       views agrees with flat timing within 18.6 ps (ms-3), and both read
       the same miss, the scan link into ``u_engine3/scan_in[0]`` at
       -22.5 and -18.8 ps. The top's ECO on sign-off's extraction closed
       it to +22.1 ps, and flat timing passes with setup +25.3 ps
       (fc-eco3)

2. Second review
================

A second reading of the plan against the statement of work found the cases
below. Each was given a directed test or a trial, run on the design as it
then stood (the RTL of commit 4f07bc1), and fixed at its cause where it
failed. The bench runs named are those of ``tb/test_plan.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 26 22 10

   * - Item
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
     - State
   * - SR-1
     - Final revision: with every issue cycle used (2,048 records at count
       three, fourth packets every two cycles) and a stuck bit in a level-1
       node of tree 0, replays find no free cycle, the replay store fills,
       ``vector_ready`` falls and round-robin dispatch holds error-free
       vectors of all four engines past the bound.
     - serious
     - The replay path is removed from the plan. Each stage corrects its
       node word inline, ahead of the compare, in the same cycle
       (specification section 10). The trial te-e2 missed the stage path
       by 25.6 ps at placement with the present compare, so a faster
       compare or select is needed before the revision is built.
     - ``tb/test_plan.rst`` section 2; trial placement te-e2
     - open, final revision not built
   * - SR-2
     - A ring reset cleared the request toggle and raised the reset flag
       together, so a toggle that crossed a cycle early would read as a new
       request. A core reset shorter than a ``ring_clk`` period was not seen
       by the ring side, which kept its toggle and command while the core
       cleared its copies, so the command ran again and the cleared reply
       toggle could answer a later command.
     - serious
     - The first part held in the RTL, where the flag led the toggle by a
       ``ring_clk`` edge. The second failed. Each side's reset state is now
       held towards the other until echoed, both ends clear their toggles
       once the other side has acknowledged, and both are released by the
       same handshake (specification section 5.3).
     - ``+test=crossing``, with six 5 ns ``rst_n`` pulses and ring resets
       after odd and even command counts: failed on 4f07bc1 (the old node
       flip write ran again after each pulse), passes since 2f767a7
     - fixed
   * - SR-3
     - Final revision: a replay entering behind a walk that ended at a leaf
       shares its pipeline slot, and two sets of weights for two vectors
       reach the accumulator in one cycle.
     - serious
     - Removed with the replay path by the inline correction of SR-1.
     - ``tb/test_plan.rst`` section 2
     - open, final revision not built
   * - SR-4
     - A broadcast node write that meets a busy loader in engine 0 and free
       loaders in engines 1 to 3 could see its BUSY status replaced by the
       later engines' replies, and the host would not resend it.
     - serious
     - None needed. A stop writes its status only when its code is greater
       than the code already in the frame, so engine 0's BUSY stands until
       it has taken the write.
     - ``+test=ring_burst``, 17 rounds that move the frame one ``ring_clk``
       cycle against the burst, and a probe whose frames carry a set
       status: passes on 4f07bc1 and later
     - already handled
   * - SR-5
     - After a ring reset in mid-frame, a valid/ready master sends the held
       byte 4 when ``ring_in_ready`` rises, and every stop takes it as a
       frame header.
     - serious
     - The interface left the master's behaviour open. It now states that a
       fall of ``ring_in_ready`` abandons the frame and the master restarts
       at byte 0 (interface section 8.2, integration notes section 4.1).
       The stops already took the first byte after the reset as byte 0.
     - ``+test=crossing``, ring resets after bytes 0 to 1, 0 to 2, 0 to 3
       and 0 to 4: passes on 4f07bc1 and later
     - settled in the specification
   * - SR-6
     - After a core reset in mid-flow, packets 3 to 6 of a flow arrive
       without start, open the swept record and give a verdict from a
       window the ensemble was not trained on.
     - serious
     - Only a descriptor with ``start`` opens a record. A descriptor without
       it leaves an invalid record invalid and gives no verdict
       (interface section 3.2); the model follows.
     - ``+test=start_bit`` and six model tests: failed on 4f07bc1, pass
       since 2f767a7
     - fixed

3. Review of the final revision
===============================

The final revision's specification changes the tree engine's architecture,
so it was reviewed in the same way against the statement of work. The
review read only the statement of work, the final revision's specification
and the base's specification and interface, and worked the cases below
through them step by step. The Hamming positions, generator masks,
syndromes, stored words and paths of final revision sections 2, 3, 5 and 9
were recomputed by a short script from the rules of section 2.2. The claim
that the node code is the record code cut to 33 positions was checked
against the record encoder of ``model/secded.py`` on 20,000 random field
words. The utilization, saturation and stage-path figures were recomputed
from the tables that they come from. Facts that rest on the ensemble file
itself, such as which tree reaches which word, were not checked. Section
numbers without a document name are those of the final revision.

The findings are listed below, those that change the specification first.
A case that the specification already handles is listed as confirmed when
it still needs a test. FR-18 follows run te-f3 and records the change of
the stage's form that the run led to. FR-19 reviews the return to the
decode-first form with SLVT cells for release 1.1 (run ar-3). That review
read the statement of work, the changed sections 3.3, 3.5 and 7.3, the
two commits of the change and the run's reports, and recounted the SLVT
share, leakage and hold cells on ar-3's databases. The tests named are runs or cases
of the final revision's testbench, which is still to be written.

.. list-table::
   :header-rows: 1
   :widths: 6 19 19 22 18 16

   * - Item
     - Case
     - What the specification says
     - Finding
     - Fix proposed
     - Covering test or run
   * - FR-1
     - The root of worked case 2 (threshold bit 7 stored in error) is read
       by a protocol-6 probe in the stage form that missed by 25.6 ps,
       which specification section 10 names as comparing on the raw word
       with the index corrected late.
     - Every field that the stage uses comes from the decoded word (3.2).
       The best form of run te-e2 missed the stage path by 25.6 ps at
       placement, and the revision is built only with a form that meets
       it (3.3). Section 7.3 sizes a serial and a parallel form without
       defining them.
     - Defect, serious. As named, that form compares 6 with the raw
       threshold of 5 and sends the walk to word 1 of level 1 instead of
       word 0, so it breaks section 3.2 and the single-bit rule of the
       statement of work. The form that decodes first missed by 68.4 ps.
       The base lost 41.9 ps between placement and global route (53.0
       to 11.1 ps, specification section 9.1), so that form would miss
       by about 110 ps at global route (estimate). No form, budget or
       measure in the document closes the path.
     - Name the form that is built, with the threshold, index, pointer and
       leaf bit taken from the decoded word. Restate the stage budget of
       specification section 9.1 with rows for the syndrome and the
       correction, and name the measures that recover about 110 ps (hold
       delay moved off the shared address segment, a compare that
       synthesis keeps as a tree).
     - Trial of the chosen form through global route with the stage path
       at 0 ps or more at SS. ``+test=node_errors`` case 2 with a
       protocol-6 probe.
   * - FR-2
     - The single-bit cases of ``node_errors`` on the root of worked case
       1 (threshold 133), probed by a protocol-6 vector as in case 1.
     - A case passes when its verdicts, counters and ``NODE_FLIP``
       read-back match the model (8.1, ``node_case_misses``).
     - Defect, serious. The counters move whether the fields are corrected
       or not, and the verdict changes only when the uncorrected word
       sends the walk elsewhere. With protocol 6 only threshold bit 7 of
       the 16 gives a raw threshold (5) that changes the branch, so an RTL
       that corrected no other threshold bit passes every case. Check
       bits, bit 33 and the reserved bits of a leaf cannot show a path
       change, as intended.
     - For each single-bit case in a field bit that the walk uses, section
       8.1 requires a probe whose verdict from the uncorrected word, as
       the model computes it, differs from the clean verdict. Probes with
       the feature at the clean threshold and one below it separate every
       threshold bit. The run prints the number of such cases as a figure
       whose goal is every used field bit of both words.
     - ``+test=node_errors`` with the separating probes and the new
       figure.
   * - FR-3
     - A testbench for the final revision written from the interface, as
       the statement of work requires, meets the stored word of worked
       case 2 (0x0B0000280) and reads engine address 0x0013.
     - The final revision's node word, unknown rule and register map stand
       only in its own specification. Interface sections 5.1, 5.4, 6.3
       and 6.4 still give bit 27 as parity, bits 33:28 as spare and
       unchecked, and leave 0x0013 unlisted.
     - Defect, serious. Bits 27:0 of that word have even parity, so the
       interface predicts a clean read and the walk of the raw threshold
       of 5, and an ERROR answer at 0x0013. The statement of work puts
       what is seen at the ports and registers in the interface, fully
       enough to verify from.
     - Give the final revision's node word, unknown rule, counters and
       register rows in the interface, marked by revision, and refer to
       them from the final revision.
     - ``+test=registers`` on the final revision (both IDs at revision 2,
       0x0011 and 0x0013 read and cleared) and ``+test=node_errors``
       case 2.
   * - FR-4
     - DR-3, in which tree 0 meets an error at level D - 1 while the next
       vector of the same engine already waits in its input register.
     - Section 8.2 covers DR-3 with ``node_errors`` and a stored
       single-bit error at level D - 1 of tree 0 on a probe flow. Section
       5.3 sends each probe after the verdict of the last earlier trigger.
     - Defect, minor. Round-robin dispatch gives the same engine its next
       vector only four triggers later, so a lone probe never has a vector
       behind it in that engine, and the named case cannot show DR-3. It
       also needs a tree 0 path that reads level D - 1, which the document
       does not name.
     - Section 8.2 names a burst of at least eight triggers two cycles
       apart whose tree 0 walks read the same word of level D - 1, after a
       broadcast single-bit error in it, with a double-bit error in another
       walk of one of the vectors.
     - ``+test=node_errors``, burst case at level D - 1, with every
       verdict, tag and counter against the model.
   * - FR-5
     - Start utilization of the final revision in the partition core of
       16,460 um2, for the serial form (479 um2) and the parallel form
       (831 um2).
     - Section 7.3 gives 53.7% and 55.9%, counted from 2,343 um2 for the
       base (cells and tap cells at placement). Specification section 7.1
       gives the base at 50.0% from 2,236 um2 and the final revision at
       54.1%.
     - Ambiguity, minor. On the basis of section 7.3 the base starts at
       50.7%, and the forms stand 3.0 and 5.2 points above it. On the
       basis of specification section 7.1 the forms start at 53.1% and
       55.2%. No utilization goal is given for the final configuration,
       so neither form can be checked against the 54% of the statement of
       work and its base about four points lower.
     - Count both revisions on the basis that the floorplan and sign-off
       use (specification section 7.1), give the figure of the form chosen
       under FR-1, and state the final configuration's utilization goal.
     - Floorplan run of the final revision with its start utilization
       against that goal.
   * - FR-6
     - ``NODE_FLIP`` is armed in engine 0 and its NODE_WRITE is held BUSY
       by a burst. A ring reset follows, and the master sends the
       NODE_WRITE again. The same with a core reset in place of the ring
       reset.
     - Section 5.1 covers only a NODE_WRITE answered ERROR. Interface
       section 8.2 carries out a held write later and executes a new
       command after it, and section 6.1 clears ``NODE_FLIP`` at a core
       reset.
     - Ambiguity, minor. After the ring reset the held write stores the
       error, and the resent write runs again without the mask and stores
       the clean word. If the stop had dropped the command, the resent
       write stores the error. After a core reset the resent write stores
       the clean word. The document gives none of these outcomes, so a
       test cannot predict whether its probes are counted.
     - Section 5.1 states these outcomes. After a ring reset a read of
       ``NODE_FLIP`` decides, because it is answered BUSY until any held
       write has landed. A value of 0 means that the masked write landed
       and is not sent again, and the mask means that it was dropped.
       After a core reset the mask is written again.
     - ``+test=ring_reset`` and ``+test=core_reset``, each with an armed
       NODE_WRITE held by a burst, the read-back, and probes counted as
       predicted.
   * - FR-7
     - An upset in a leaf that no vector reaches for a long time, then a
       second upset in the same word, then the first vector that reaches
       it.
     - The host reloads an engine when one of its counters is nonzero
       (6.2). A reload also removes upsets that no vector has read (6.4).
     - Ambiguity, minor. An unread word is never counted, so nothing
       starts a reload, and the first vector that reaches the word gets
       an unknown verdict although each upset alone was correctable. The
       document sets no bound on this exposure.
     - Section 6.2 adds a reload of each engine at a fixed interval
       whatever the counters hold, or section 6.4 states the exposure as a
       limitation.
     - None at block level, because the interval is the host's.
       ``+test=node_errors`` keeps a double-bit case in a leaf that earlier
       probes do not reach.
   * - FR-8
     - A double error in bit 33 and a field bit, for example mask
       0x0200000001 (bits 33 and 0, s = 3) or 0x0204000000 (bits 26 and
       33, s = 33).
     - A double error whose syndrome names a field bit (418 of the 561
       pairs) inverts a third bit (3.1). Double-bit examples with s of 3 or
       6 also invert field bit 0 or 2 (5.2).
     - Ambiguity, minor. The count of 418 recomputes, but in the 27 pairs
       that include bit 33 the syndrome names the other bit in error. The
       inversion restores it, and the walk uses the clean fields while the
       verdict is still unknown. The outcome table of section 3.1 gives
       the right rule, and only the text is wrong.
     - Sections 3.1 and 5.2 say that when bit 33 is one of the two bits,
       the bit named is the other bit in error, which is restored.
     - ``+test=node_errors``, the double case of bits 33 and 0, with the
       path of the clean word and an unknown verdict.
   * - FR-9
     - Check bits 0 and 5 in error together (mask 0x0108000000, s = 33,
       p = 0) in the root of worked case 1 and in the leaf of worked case 6.
     - The rule of section 3.1 inverts the field bit at position s. The
       double-bit cases of ``node_errors`` pair neighbouring bits only
       (8.1).
     - Confirmed, not covered. The root reads as a leaf (fields 0x4004280)
       and its walk ends at level 0. The leaf reads as an interior node
       (fields 0x000604A, feature 0, threshold 192, pointer 74), its walk
       reads deeper levels, and at level D - 1 it also counts in
       ``FORMAT_ERRORS``. This is the only double error that changes the
       decoded leaf bit, and no neighbouring pair gives s = 33.
     - None to the rule. Section 8.1 adds this mask to the double-bit
       cases.
     - ``+test=node_errors`` with this mask in the root, in the leaf of
       worked case 6 and in a leaf at level D - 1, with ``FORMAT_ERRORS``
       checked.
   * - FR-10
     - The code of sections 2.1 and 2.2, the masks of section 5.2 and
       worked cases 1 to 13.
     - Tables of positions, generator masks and outcomes, and the stored
       words, syndromes, fields and paths of section 9.
     - Confirmed. Positions, masks and field lists, the stored words
       0x0B0004280, 0x37C00604A and 0x2E0802801, every syndrome and every
       path recompute as printed. The code equals the record code on the
       27 low bits, and the outcome table covers every pair of p and s.
       Worked cases 8, 9 and 10 are not among the cases of section 8.1.
     - Section 8.1 lists worked cases 1 to 13 among the cases of
       ``node_errors``.
     - ``+test=node_errors``, worked cases 1 to 13 against the model.
   * - FR-11
     - One vector meets the corrected root of worked case 2 in tree 0 and
       a double-bit error in tree 3 (worked case 10).
     - The vector is counted only in ``NODE_UNCORRECTABLE``, and its
       verdict is unknown (3.4, 4.2).
     - Confirmed. This agrees with the register table and with the record
       store's rule of interface section 3.3.
     - None.
     - ``+test=node_errors``, worked case 10.
   * - FR-12
     - A walk ends at a leaf at level L while the word that its leaf bits
       would address at level L + 1 holds a double-bit error, and the walk
       one slot ahead in stage L + 1, of the previous vector, has just read
       a double-bit error there.
     - Only a read for the walk sets a flag, and a walk that ended at a
       leaf reads no deeper level (3.2).
     - Confirmed. The SRAM output still holds the previous read, and the
       flags are qualified by the walk's own read, so the later vector
       stays clean and uncounted.
     - None.
     - ``+test=node_errors``, ended-walk case with both vectors in one
       engine, the later verdict clean and one count.
   * - FR-13
     - A clean rewrite of the root, which holds the stored error of worked
       case 2, is sent during a burst.
     - The write waits for an issue cycle without a vector, and the walks
       of one vector read a level all before it or all after it (6.3,
       interface section 7.2).
     - Confirmed. Vectors taken before that cycle count in
       ``NODE_CORRECTED``, vectors taken at its end or later do not, and
       no verdict changes.
     - None.
     - ``+test=ring_burst`` with this write, BUSY until the burst pauses,
       and the count equal to the vectors taken before it.
   * - FR-14
     - A stored error in the root of tree 0 is read by every vector of a
       burst at one trigger every two cycles, as a single-bit error and as
       a double-bit error.
     - No walk leaves its slot, the latency stays 17 + D within 18 + D, the
       rate stays 500 verdicts per 1,000 cycles, and a reload waits until
       the burst pauses (3.3, 5.3, 6.2).
     - Confirmed. Correction adds no cycle. A full-rate burst holds at
       most 2,048 triggers, because each trigger needs its record at count
       three and the burst leaves no descriptor to advance another, so a
       reload after a double error waits about 4,100 cycles at most. The
       document does not give this bound, and ``workload`` stores
       single-bit errors only.
     - Section 6.2 gives the bound. Section 8.1 adds a second burst to
       ``workload`` with a double-bit error in the root.
     - ``+test=workload``, second burst with every verdict unknown,
       ``NODE_UNCORRECTABLE`` equal to the triggers, and the rate and
       latency figures unchanged.
   * - FR-15
     - ``NODE_CORRECTED`` of engine 0 after 65,536 vectors that read a
       stored single-bit error, then a clear in the cycle of a counted
       vector.
     - The counters saturate at 0xFFFF, in about 0.52 ms at one vector
       every eight cycles, and a clear in the cycle of a count leaves 0
       and loses the event (4.2).
     - Confirmed. 65,535 x 8 ns is 0.524 ms. A lost count does no harm,
       because nothing is written back and the next vector that reads the
       word counts again. Section 8.1 has no saturation or clear case.
     - Section 8.1 adds the case.
     - ``+test=registers`` with the error stored in engine 0 alone and
       65,536 vectors in that engine (about 262,000 triggers), then a
       clear swept across the counting edge.
   * - FR-16
     - A stored single-bit error in the root during traffic, then a core
       reset alone, and separately a ring reset alone, with a register
       access in the first cycle after each reset ends.
     - A core reset keeps the node memories and their upsets and clears
       the counters and ``NODE_FLIP``, and a ring reset changes nothing
       in the core (6.1).
     - Confirmed. This agrees with interface sections 7.5, 8.1 and 8.2.
       After a core reset the first vector after the sweep counts once in
       a cleared counter, and a ring reset leaves the counts running.
     - None.
     - ``+test=core_reset`` and ``+test=ring_reset`` with this error, and
       ``+test=reset_edges`` reading ``NODE_CORRECTED`` and ``NODE_FLIP``
       in the first cycle after each reset.
   * - FR-17
     - Addressed REG_WRITEs of ``NODE_FLIP`` with bits 14, 24, 0 and 33 in
       engines 0 to 3, then one broadcast NODE_WRITE of the root (8.1),
       and a broadcast mask with one broadcast NODE_WRITE.
     - Each engine has its own ``NODE_FLIP``, used by its next NODE_WRITE
       (5.1).
     - Confirmed. Each engine stores a different word with the same
       decoded fields (s of 20, 30, 3 and 0, each with p = 1), so no
       verdict depends on the engine, as round-robin dispatch requires.
     - None.
     - ``+test=workload`` as in section 8.1, and ``+test=node_errors`` for
       the broadcast masks.
   * - FR-18
     - The decode-first stage of section 3.3 built in the base outline
       (run te-f3), with the stage path from one node SRAM's clock to the
       next SRAM's address at SS after route.
     - The compares and the select work on the corrected word, and a
       miss is first answered by mapping the decoder for delay in a pass
       of its own (3.3, 3.5).
     - Defect, serious. The path misses by 49.2 ps after route (te-f3),
       as the clock tree run foresaw (-41.1 ps, te-e3). The decoder mapped
       for delay gains 2.5 ps for about 790 um2 (te-e3), so the measure
       of section 3.5 does not close the path. The syndrome and the flip
       decode stand about 294 ps ahead of the compare.
     - The stage takes the syndrome-select form (3.3). The branch of every
       single inversion of a threshold or feature-index bit is formed from
       the raw word beside the syndrome, and the syndrome picks one. The
       outputs equal those of the decode-first form for every word and
       feature vector, so sections 3.1, 3.2 and 3.4 do not change. The
       trial of this form met the path after the clock tree with 11.1 ps
       (te-e3). Built, it meets with 10.2 ps at placement and starts at
       57.1% with 657 um2 more cells than the decode-first form (te-e4).
     - Formal equivalence of the stage's logic against the decode-first
       stage for both values of ``LAST_LEVEL``
       (``tb/final/unit/stage_equivalence.sh``), the final revision's
       bench, and the stage path at SS through global route.
   * - FR-19
     - The decode-first stage built with SLVT, LVT and RVT cells for
       release 1.1 (run ar-3), against the 35% SLVT limit, hold at FF,
       leakage, the clock tree and the stage budget.
     - The stage is built in the decode-first form and draws on SLVT so
       that the stage path meets 1.0 GHz; LVT is named first for the flops
       and the clock tree (3.3, 3.5).
     - Minor. The form equals the released stage (the proof is not
       vacuous: a mutant with the raw feature index fails it) and starts
       at 53.1% by the measure of 7.3. But SLVT is 28.7% of the standard
       cells at global route by the targets check's count, not the 25.0%
       first reported, because synthesis places 30.2% before any repair.
       The standard cells leak 427 uW at SS against 164 uW. The tree
       builder hung 142 SLVT dummy loads on leaf nets. Hold repair after
       the tree inserted 735 cells against 414 and stopped short of its
       margin. The budget table of 3.5 did not add up (a wire counted
       twice, the address mux inside the select, the capture insertion
       left out). The top's ECO hold margin of 14 ps takes 309 endpoints
       of the final top into hold repair against 7 at 8 ps, without a
       setup margin on that repair.
     - 3.3 states the SLVT share, the dummy loads and the leakage; 3.5
       is restated at cell boundaries with the capture side; the records
       give the share by the check's count. SLVT is not taken out of
       synthesis in this release, because ar-3 is the timing that was
       measured. The top's ECO is judged by its sign-off.
     - ``make tree_engine-targets REVISION=final`` (SLVT line), the
       partition's sign-off (hold at FF, power at SS) and the top's
       sign-off in run ms-8.

The findings that change the specification are settled in the final
revision's documents as listed below. The tests named for every finding
are in ``tb/test_plan.rst`` section 4, and all stay open until the final
revision is built.

=======  ==============================================================
Item     State
=======  ==============================================================
FR-1     The decode-first form is named (final revision section 3.3),
         and the stage budget is restated with the decoder (section
         3.5). The margin is an estimate until measured on the built RTL.
FR-2     Separating probes and the figure ``node_separating_cases``
         (final revision section 8.1).
FR-3     Node word, code, unknown rule, counters and ``NODE_FLIP`` of
         revision 2 in interface section 10.
FR-4     Burst of at least eight triggers at level D - 1 (final revision
         section 8.2).
FR-5     53.1% on the basis of specification section 7.1, measured by
         the final revision's build against 54% (final revision section
         7.3).
FR-6     Outcomes after a ring or core reset stated (final revision
         section 5.1, interface section 10.5).
FR-7     Stated as a limitation, with the host's own reload interval and
         the reload bound of FR-14 (final revision sections 6.2, 6.4).
FR-8     Text of final revision sections 3.1 and 5.2 corrected.
FR-18    The syndrome-select form was named for release 1.0 and proved
         equal to the decode-first form, and it met the stage path in
         sign-off but started at 57.1%. Release 1.1 goes back to the
         decode-first form with SLVT cells (FR-19, final revision section
         3.3), which the same proof holds equal to the syndrome-select
         stage.
FR-19    SLVT share, dummy loads and leakage stated in final revision
         section 3.3, and the stage budget restated in section 3.5. Hold,
         power and the top's ECO are judged by runs ms-8 and ms-9,
         SIGNOFF PASS at both levels; the leakage and dummy loads stay
         open in release 1.1. The ECO's hold repair keeps 25 ps of setup
         from release 1.1.1 on (final revision section 7.7; 351
         endpoints, 23 delay cells in run ms-11).
=======  ==============================================================
