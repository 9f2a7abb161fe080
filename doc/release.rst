.. ======================================================================
.. release.rst    Releases of Clingfish-FTC
.. ======================================================================

========================
Clingfish-FTC releases
========================

1. Base revision, base-1.0
==========================

1.1 What is released
--------------------

The base revision (parity on the node words) at both levels,
``tree_engine`` and ``flow_classifier``, as built from ``rtl/`` by
``make signoff``. Its RTL is the frozen RTL of commit e6b8a63.

1.2 Run
-------

Run ms-4 (``runs/ms-4.rst``) cloned commit 4f26538 into an empty folder,
with ``build/`` on an empty folder, and ran ``make signoff NUM_CORES=6
SIGNOFF_FLAGS=--record`` whole: both levels from their sources to GDS, the
partition's views, the top's ECO, ``signoff run`` at each level and the
project's own checks. Its wall time was about 4 h 55 min.

======================  =========================================================
Level                   Verdict of ``signoff run`` in ms-4
======================  =========================================================
``tree_engine``         SIGNOFF PASS, 27 items passed; setup +12.1 ps at SS, hold
                        +6.1 ps at FF
``flow_classifier``     SIGNOFF PASS, 28 items passed; setup +22.1 ps at SS, hold
                        +4.4 ps at FF
======================  =========================================================

The project's own checks of that run: scan shift through the partition's
three chains and the top's nine on the final netlists, the clock reports at
SS, TT and FF, the floorplan, scan and Vt targets of both levels, the
four-state run, and flat timing of both levels together
(setup +25.3 ps at SS, hold +20.0 ps at SS and +4.4 ps at FF, flat and
views within 18.6 ps in every group). All of them passed, and ``make
signoff`` ended with exit status 0.

``make handoff`` on ms-4's build then wrote the hand-off views of both
levels (integration notes section 9): GDS, netlist, SPEF and both SDCs of
each level, and the partition's LEF and Liberty at SS, TT and FF.

The runs of ``signoff run --record`` wrote no change to
``runs/signoff.csv``: both levels repeated the recorded figures of runs
te-f2 and fc-eco3 exactly.

1.3 Commit
----------

The release is tagged ``base-1.0``. The tagged commit holds the record of
this release on top of commit 4f26538, and its changes after 4f26538 leave
the base's flow inputs as ms-4 read them: the documents and run records,
the floorplan check's judgement of the final revision (for the base only
the wording of its utilization line changed), and the four-state run's and
scan shift's file list and work folder by revision (for the base the same
files and folders as before). The flow repeats exactly at a fixed thread
count, as ms-4 repeated the figures of runs te-f2 and fc-eco3, so ``make
signoff NUM_CORES=6`` on the tag is expected to give the databases of
ms-4; it has not been run on the tag itself.

After the tag, ``flow/scripts/eco_route.tcl``, which the ECO stage of
both revisions reads, changed twice. Commit 089cd75 gave it a second
route that runs only when detailed routing stops with DRT-1231; commit
d89f236 takes the clock tree's non-default rule off before the ECO's
route (``runs/ms-5.rst`` section 2). The second change acts on every ECO,
so the base's top was judged again: run ms-5 resumed ``make signoff
NUM_CORES=6 SIGNOFF_FLAGS=--record`` in ms-4's checkout at d89f236, on
ms-4's levels to GDS, and the top after its ECO gave SIGNOFF PASS with 28
items again:

=============================  ===============  ===============
Figure                         ms-4             ms-5
=============================  ===============  ===============
setup at SS                    +22.1 ps         +22.3 ps
hold at SS, FF                 +20.0, +4.4 ps   +19.9, +4.4 ps
flat timing, setup at SS       +25.3 ps         +25.8 ps
wire length                    159,732 um       159,725 um
=============================  ===============  ===============

The partition's sign-off repeated ms-4's figures, and the project's own
checks passed at both levels. ``runs/signoff.csv`` holds ms-5's figures
of the top from then on. The base as built from tag ``1.0`` is the base of
ms-5; the tag ``base-1.0`` keeps the ECO route of ms-4.

Run ms-7 (``runs/ms-7.rst``) then ran ``make signoff NUM_CORES=6
SIGNOFF_FLAGS=--record`` whole in a clean checkout of tag ``1.0``, in
4 h 21 min. Both levels gave SIGNOFF PASS with ms-5's figures, every own
check passed, and ``make`` ended with exit status 0. Its netlists and
SPEF files of both levels equal those of ms-4 with the ECO of ms-5, apart
from the date line of each SPEF.

1.4 Open at the release
-----------------------

* A ring reset of exactly one ``ring_clk`` period, which interface section
  8 allows, leaves ``ring_in_ready`` high for one cycle while the ring
  stops are in reset, and every later frame is then read one byte late
  (``make base-short-ring-reset``). The base's integration notes ask for a
  ring reset of at least two periods (``doc/integration.rst`` section 5);
  the final revision fixes it.
* The locked limits' cell counts are twice the statement of work's
  estimates; nothing fails on them.
* The statement of work's SRAMs have typical-only abstract models, so
  every figure that rests on SRAM timing or power is an estimate.

2. Final revision, 1.0
======================

2.1 What is released
--------------------

The final revision (SEC-DED node words, ``doc/final_revision.rst``) at
both levels, ``tree_engine`` and ``flow_classifier``, in the base's
outlines, ports, pins, pin order and macros, as built by ``make signoff
REVISION=final``, together with the base as in section 1.3. The final
revision's RTL is that of ``rtl/final/`` over ``rtl/``, unchanged since
commit d50bd9a.

2.2 Runs
--------

Run ms-4f cloned commit 4f26538 into an empty folder beside ms-4 and ran
``make signoff REVISION=final NUM_CORES=6 SIGNOFF_FLAGS=--record``. It
built both levels from the RTL to GDS and signed off the partition; the
top's ECO stopped there with DRT-1231 (``runs/ms-4.rst`` section 5). Run
ms-5f resumed the same command in the same checkout, moved to commit
d89f236, on ms-4f's build: the stages to GDS and the partition's views
were reused by their content stamps, and the partition's sign-off, the
top's ECO, the top's sign-off and the own checks of both levels ran
(``runs/ms-5.rst``). The final revision's ``[frozen]`` check read the
base's routed levels of ms-4 and ms-5.

======================  =========================================================
Level                   Verdict of ``signoff run``
======================  =========================================================
``tree_engine``         SIGNOFF PASS, 28 items, in ms-4f and again in ms-5f;
                        setup +37.6 ps at SS, hold +4.8 ps at FF; frozen ports,
                        pins, pin order and outline unchanged
``flow_classifier``     SIGNOFF PASS, 29 items, in ms-5f; setup +28.8 ps at SS,
                        hold +1.8 ps at FF; frozen ports, pins, pin order and
                        outline unchanged
======================  =========================================================

The project's own checks of ms-5f: scan shift of the partition's three
chains and the top's nine, the clock reports at SS, TT and FF of both
levels, the four-state run on the final revision's RTL, the top's
targets, and flat timing of both levels together (setup +31.2 ps at SS,
hold +18.5 ps at SS and +1.8 ps at FF, flat and views within 14.8 ps in
every group) passed. The partition's targets check failed on the start
utilization, as listed in section 2.4.

``make handoff REVISION=final`` on ms-5f's build, and ``make handoff`` on
ms-5's, wrote the hand-off views of both revisions (integration notes
section 9).

Run ms-7f (``runs/ms-7.rst``) then ran ``make signoff REVISION=final
NUM_CORES=6 SIGNOFF_FLAGS=--record`` whole in a clean checkout of tag
``1.0``, beside ms-7, with nothing resumed or run by hand. It took 4 h 39
min and repeated the figures above at both levels, including ``frozen``
and flat timing. The project's own checks all passed except the
partition's targets check, which failed on the start utilization alone,
so ``make`` ended with a failed step. ``make handoff REVISION=final`` and
``make handoff`` built both revisions' views again from ms-7f's and ms-7's
builds. Release 1.0 therefore rests on ms-7f and ms-7, and ms-4f and
ms-5f are its earlier record.

2.3 Commit
----------

The release is tagged ``1.0``. The tagged commit holds the records of
runs ms-5 and ms-5f on top of commit d89f236; its changes after d89f236
are the documents, run records, the pictures and the name of the final
revision's pictures in ``make images``. None of them is a flow input.

2.4 Open at the release
-----------------------

* The final partition starts at 57.1% utilization against the 54% +- 1.5
  for which the outline was sized (``doc/final_revision.rst`` section
  7.3). ``make tree_engine-targets REVISION=final`` fails on it, so
  ``make signoff REVISION=final`` ends with a failed step. The partition
  routes and signs off at 58.6% after route. Of the three forms of
  inline correction built in this outline, only the decode-first form
  meets the target (53.1%), and its stage path misses 1.0 GHz by
  49.2 ps. The miss stands in ``signoff/pending``, so the final revision
  is not signed off in the sense of the statement of work.
* The final top's hold margin at FF is +1.8 ps.
* The final revision's bench takes 77 s on a loaded machine, against the
  bench guideline of 40 s.
* The statement of work's SRAMs have typical-only abstract models, so
  every figure that rests on SRAM timing or power is an estimate.
* The locked limits' cell counts are twice the statement of work's
  estimates; nothing fails on them.

3. Hand-off, 1.0.1
==================

3.1 What is released
--------------------

Release 1.0.1 is the layout of release 1.0, both revisions unchanged,
with the hand-off that chip integration needs to place the top four
times (integration notes section 9): the top's LEF and its Liberty at SS,
TT and FF, a standalone SDC of each level and mode, and ``make release``,
which judges both revisions from a clean checkout (section 5).

3.2 Commit
----------

The release was tagged ``1.0.1`` on commit 4e41845 of the branch
``release-1.0.1``. That commit was not kept: only the branch main is
kept, and the tag and its commit are not in the repository. The tagged
commit was tag ``1.0`` with the hand-off's targets and scripts
(``flow/handoff.mk``, ``flow/handoff_sdc.mk`` and the scripts that they
call), ``make release``, the integration notes and the records of runs
ho-1 and ho-2, as main held them at commit 0027747, which recorded the
release. None of them is an input of a layout stage, so every stage's
content stamp equals its value in release 1.0.

No commit on main holds exactly the same files, because main took the
decode-first partition (8c8b22b) before the hand-off's last change
(2bf92de). The release's files are those of commit ad2c4f3 (tag ``1.0``)
for every layout stage and of commit 0027747 for the hand-off, both on
main.

3.3 Runs
--------

In a clean checkout of the tagged commit, with ``build/`` on a copy of
the routed databases and sign-off folders of runs ms-7 and ms-7f, the
commands below ran with no layout stage rerun and ended with exit status
0 for both revisions::

   make handoff HANDOFF_RUN=ms-7 && make handoff-model-check && make handoff-sdc-check
   make handoff REVISION=final HANDOFF_RUN=ms-7f && make handoff-model-check REVISION=final \
     && make handoff-sdc-check REVISION=final

The model check times a wrapper around the top's Liberty view at each
corner against the routed top, port by port, with a tolerance of 25 ps
(run ho-1). The largest judged differences are listed below.

========  ===================================  ===================================
Corner    Base                                 Final revision 1.0
========  ===================================  ===================================
SS        +22.0 ps, ``scan_in[2]`` hold        +16.5 ps, ``ring_in_data[5]`` hold
TT        +14.2 ps, ``scan_in[2]`` hold        +12.4 ps, ``ring_in_data[5]`` hold
FF        +9.8 ps, ``scan_in[2]`` hold         +9.0 ps, ``ring_in_data[5]`` hold
========  ===================================  ===================================

Output hold at SS and TT and output setup at FF rest on the other
arrival of each output's table and are shown but not judged (up to
203.1 ps at ``ring_in_ready`` in the final revision's SS view).

The SDC check reads each standalone SDC in a bare ``sta`` and compares
the worst setup and hold slack of every port group, of the register paths
and of the whole level with the project's SDC read with SS and FF
together (run ho-2). Every figure of both levels, modes and revisions
was equal to the reported 0.01 ps. Against sign-off's reading of one
corner at a time, the figures move by the reference register's shift
alone, at most 3.30 ps in the base (the top's ``shift`` mode at FF) and
6.29 ps in the final revision (the same place).

3.4 Open at the release
-----------------------

As for release 1.0 (section 2.4), and the following:

* The top's Liberty carries one delay table per output, the late
  arrival at SS and TT and the early one at FF, so chip integration must
  judge output hold on the FF view (integration notes section 9.4).
* The power in the top's Liberty reads 3.5% (base) and 5.4% (final
  revision) below sign-off's at SS, mostly in switching power. The cause
  was not found, and a chip budget takes sign-off's figure.
* The top has no Liberty view of the ``shift`` mode, and its LEF was read
  back into OpenROAD but not compared with the GDS.

4. Final revision, 1.1
======================

4.1 What is released
--------------------

Release 1.1 is the final revision with its partition built in the
decode-first form with SLVT cells on its stage path (``doc/final_revision.rst``
section 3.3, run ar-3), which starts at 53.2% utilization by the measure
of final revision section 7.3, within the 54% +- 1.5 of the statement of
work, and the final top's ECO with a hold margin of 14 ps. The base is
unchanged from release 1.0.1.

4.2 Commit
----------

The release is tagged ``1.1``. The tagged commit differs from commit
3603147, at which run ms-9 ran its checks, in documents and run records
only. Commit 3603147 differs from b64646e, the commit of run ms-8, in
the flat-timing check (``flow/scripts/flat_timing.tcl``,
``flat_summary.py``), its tests and specification section 5.6, and from
8c8b22b, the commit of the partition's stage form, in none of the layout
stages' inputs.

4.3 Runs
--------

Run ms-8 (``runs/ms-8.rst``) judged release 1.1 with ``make release
NUM_CORES=6 SIGNOFF_FLAGS=--record`` from a clean checkout of b64646e. Both
final levels gave SIGNOFF PASS, but flat timing failed its agreement
check: hold into the partitions at SS read 119.8 ps flat and 85.7 ps on
the views. On the views, a path launched inside a partition starts at
the view's clock pin, so the group taken through the partitions' input
pins also held the paths out of them; the fix leaves the clock pins out
of that group (specification section 5.6).

Run ms-9 (``runs/ms-9.rst``) then ran ``make signoff REVISION=final
NUM_CORES=6 SIGNOFF_FLAGS=--record`` from a clean clone, with ``build/``
on an empty folder, in 4 h 9 min on 12 cores. The clone was of bdea760
and was fast-forwarded to 3603147 while the final top's ECO ran, before
either level's ``signoff run`` or own checks started; no stage input
changed, and the steps from then on ran at 3603147. Every step ended with exit status 0, and so did
the command (read from its log; ``runs/ms-9.rst`` section 3).

======================  =========================================================
Level                   Verdict of ``signoff run`` in ms-9
======================  =========================================================
``tree_engine``         SIGNOFF PASS, 28 items; setup +47.8 ps at SS, hold
                        +6.3 ps at FF; frozen unchanged; start 53.2%, SLVT 28.5%
``flow_classifier``     SIGNOFF PASS, 29 items; setup +27.5 ps at SS, hold
                        +7.7 ps at FF (+11.1 ps at SS); frozen unchanged
======================  =========================================================

The partition's targets, scan shift (3 chains), clock reports and
four-state run passed, and so did the top's targets, scan shift (9
chains), clock reports and flat timing (setup +30.6 ps at SS, hold
+6.3 ps at FF, flat and views within 13.9 ps in every compared group).
The figures equal those of ms-8 at both levels.

The base's routed levels, built in the same run, repeated ms-7's ECO
lines, and its flat timing with the fixed grouping passed on them.

In the same checkout and build, the commands below were run; the base's
ended with exit status 0, the final revision's at its model check with
exit status 2. For the base, sign-off's power check was first run alone at
both levels (``--only power``), since the run had not signed off the
base and ``make handoff`` reads the workload's activity from its sign-off
folder::

   make handoff HANDOFF_RUN=ms-9 NUM_CORES=3 && make handoff-model-check && make handoff-sdc-check
   make handoff REVISION=final HANDOFF_RUN=ms-9 NUM_CORES=3 && make handoff-model-check REVISION=final \
     && make handoff-sdc-check REVISION=final

The base's hand-off repeated release 1.0.1's checks: its model check's
largest judged differences are +22.0 ps at SS, +14.2 ps at TT and +9.8 ps
at FF, all at ``scan_in[2]`` hold, and its standalone SDCs passed their
check at both levels and modes. The final revision's views were built,
but its model check failed at SS (``runs/ms-9.rst`` section 6):

========  ==========================================  ========
Corner    Largest judged difference, final top        Result
========  ==========================================  ========
SS        -25.8 ps, ``ring_in_data[5]`` setup, and    FAIL
          +25.8 ps, ``scan_in[3]`` hold
TT        +16.8 ps, ``ring_in_data[5]`` hold          PASS
FF        +12.2 ps, ``ring_in_data[5]`` hold          PASS
========  ==========================================  ========

The final revision's SDC check, run alone after the model check stopped
the chain, passed at both levels and modes: every figure equal to the
project's SDC read with both corners, and at most 3.93 ps from sign-off's
one-corner reading (the top's ``shift`` mode at FF).

4.4 Open at the release
-----------------------

As for release 1.0.1 (section 3.4), and the following:

* The final top's Liberty view misses the model check's 25 ps at SS by
  0.8 ps at two ports: it reads ``scan_in[3]``'s hold 25.8 ps better and
  ``ring_in_data[5]``'s setup 25.8 ps worse than the routed top. Chip
  integration should allow 26 ps at these ports at SS until the view is
  rebuilt. Both port nets carry about 28 fF to their first cells in the
  final top, against under 0.3 fF in the base's, which fits the lumped
  load of the check's wrapper (run ho-1); the cause was not traced
  further (``runs/ms-9.rst`` section 6).
* The final revision's bench takes 45 to 77 s against the guideline of
  40 s, set by its ring frames.
* The findings of design review FR-19 on the decode-first stage with
  SLVT cells stand as listed in ``doc/design_review.rst``: the standard
  cells leak about 2.6 times as much at SS, the tree builder hangs SLVT
  dummy loads on leaf nets, and the top's ECO hold margin of 14 ps takes
  309 endpoints into hold repair without a setup margin on that repair.
* Rows of final revision section 7.5 marked "not read" were not read in
  ms-9.
* ms-9's exit status was read from its log and step times, not captured
  (``runs/ms-9.rst`` section 3).

5. Judging a release
====================

A release is judged from a clean checkout of its commit, with ``build/``
on an empty folder, by one command::

   make release NUM_CORES=6

It runs ``make signoff`` of the base and ``make signoff REVISION=final``
side by side, each on ``NUM_CORES`` threads, so it keeps 12 cores busy
at 6. The final revision's sign-off reads the base's routed partition
and top in its ``[frozen]`` check, so each of its two ``signoff run``
steps waits until the base's ECO has written ``build/flow/levels.status``
with exit status 0, and fails if that status is an error or has not
come after ten hours. Its own levels are built meanwhile. ``make release``
ends with exit status 0 only if both revisions do, and prints each
step's wall time and exit status from ``build/signoff/times.txt`` and
``times_final.txt``. The views of each revision are then built with
``make handoff`` and ``make handoff REVISION=final``.

``make signoff REVISION=final`` run alone in a clean checkout builds the
base's routed levels itself, beside its own, before its sign-off steps.
``make signoff`` of the base needs nothing of the final revision.

6. Checks that sign-off does not apply
======================================

``signoff run`` reports some checks as not applicable, and the verdict
SIGNOFF PASS counts them neither as passed nor as failed. They are
listed below with the command's reason, as it gave them in runs ms-7 and
ms-7f, so that they are not read as passes.

===========  ======================  ===============================================
Check        Levels                  Reason given by the command
===========  ======================  ===============================================
antenna      all four                the kit has no antenna rules
rebuilt      all four                no ``[[rebuilt]]`` view is listed
faults       all four                no ``[[fault]]`` is listed for the run
levels       both partitions         no macro is a hardened block with a GDS and no
                                     netlist (the partition holds only SRAMs)
frozen       both base levels        the configuration freezes nothing (only the
                                     final revision holds pins and outline to the
                                     base)
lock         all four, in a clone    no lock folder stands beside a clone outside
             outside the working     the working checkout, so nothing was compared;
             checkout                the lock is compared in CI and in the working
                                     checkout
record       all four, with          the figures were written to
             ``--record``            ``runs/signoff.csv`` and not compared; a run
                                     without ``--record`` compares them and counts
                                     one more passed item at each level
===========  ======================  ===============================================

The four levels are ``tree_engine`` and ``flow_classifier`` of the base
and ``tree_engine_final`` and ``flow_classifier_final`` of the final
revision.

7. Build history
================

7.1 Closed items
----------------

The items below were closed on the way to release 1.0, each with the run
that closed it. Release 1.1 changed the final partition's stage form
(section 4).

* specification, interface, integration notes, review tables of both
  reviews (``doc/``), and the test plan (``tb/test_plan.rst``)
* reference model, generated cases, self-checking bench with twelve runs
  (27.9 s of simulation, against 42.5 s before)
* RTL of both levels, frozen; scan ports, clock gates, synchronizers and
  the reset handshake of the ring crossing
* constraints for ``func`` and ``shift`` at both levels
* the partition from RTL to GDS with SIGNOFF PASS (te-f2): a clock trunk
  with a tap at each SRAM pair (``flow/tree_engine/clock_tree.tcl``), the
  threshold compares mapped for delay in a synthesis pass of their own
  (stage path +165.0 ps at SS after route), 741 hold cells against 1,490,
  IR drop 0.37% and 0.40%, and the project's checks (scan shift of all
  three chains, clock reports at SS, TT and FF, floorplan and Vt targets,
  four-state run)
* the top's clock distribution (``flow/flow_classifier/clock_tree.tcl``):
  trunks to a hub beside the partitions, a branch of its own to each
  partition's clock pin, leaf nets balanced against the partition's
  insertion; hold repair on every path in both modes
* the top's grid: M7 straps over the partitions, M8 and M9 every 10 um,
  bumps on two M9 straps; IR drop 1.56% and 1.50% at sign-off, DRC clean
  (ms-1)
* the top's scan chains: each engine's chain first, then the top's
  segment, so the partitions' scan inputs match the RTL
* a gap of 1.34 um between the stacked record SRAMs; the top routes with
  no violation (fc-f2, ms-1, ms-2)
* the kit's 320 ps slew limit on the whole top, binding at the partition
  pins: the scan link into engine 3 reaches its pin at 116 ps against
  584 ps (fc-f3)
* the top's ECO stage (``make flow_classifier-eco``, part of ``make
  signoff``): repair on sign-off's own extraction, routed again with the
  nets beside every changed cell, with no violation and no DRT-1231
  (ms-2)
* the partition's timing views: arcs measured with the partition's
  derates in the session that writes each view, setup and hold as tables
  over the input transition, delay tables for the late arrival at SS and
  TT and the early one at FF (``flow/scripts/view_arcs.py``, vw-1)
* flat timing with the top's own reference registers for the port budgets
  (vw-1)
* the top's ECO buffers each net over 90% of the slew limit by sign-off's
  extraction, half way along its route (ms-3)
* the top's ECO reads sign-off's extraction before the constraints and
  repairs setup with a 50 ps margin, which closed the scan link into
  engine 3 (fc-eco3); the base top's SIGNOFF PASS with flat timing,
  scan shift, clock reports and targets passing (fc-eco3)
* the ECO route takes the clock tree's non-default rule off before it
  routes, which cleared the clock nets' spacing markers against the rails
  and the DRT-1231 stop of the final top's ECO (ms-5, ms-5f)
* the final revision: specified and reviewed (``doc/final_revision.rst``,
  ``doc/design_review.rst`` section 3); RTL, model and bench; the stage in
  the syndrome-select form, proved equal to the decode-first form
  (``tb/final/unit/stage_equivalence.sh``); both levels signed off in the
  base's outlines and pins (ms-4f, ms-5f), with flat timing, scan shift,
  clock reports and the top's targets passing
* hand-off views of both revisions (``make handoff``, ``make handoff
  REVISION=final``; integration notes section 9)
* CI: model tests, lock, design, bench, coverage, mutants, ``--early`` at
  both levels, the partition's flow through placement with its check,
  the final revision's bench and saturation run

7.2 Flow of each run
--------------------

The RTL of both levels is the frozen RTL of e6b8a63, and the final
revision's RTL that of ``rtl/final/``. Run te-f2 used the flow of
cc41734, ms-1 that of 1b4354c, ms-2 that of 18a9fd9 with the ECO stage of
c2b52f4, ms-3 that of caeec1a, fc-eco3 the top of ms-3 with the ECO stage
of 7f0baec, te-f3 the final revision's RTL of 0d44661, te-f5 its
syndrome-select RTL with the flow of 06775eb, ms-4 and ms-4f both
revisions from clean checkouts of 4f26538, and ms-5 and ms-5f the tops'
ECO, sign-off and own checks of both revisions at d89f236 on the builds
of ms-4 and ms-4f. Runs ms-7 and ms-7f ran ``make signoff`` of both
revisions whole from clean checkouts of tag ``1.0``. Figures at
placement or after the clock tree use estimated parasitics, and sign-off
figures are extracted and judged by ``signoff``.

7.3 Pictures
------------

The routed partition of the base (run te-f2) holds the sixteen node SRAMs
along the south edge in level order, mirrored in pairs around their pin
channels, with the stage logic in the band above them.

.. image:: images/tree_engine_routed.png

The partition's clock spine has a tap at each SRAM pair (te-f2). The
top's trunk runs from the west pin to the hub beside the partitions, with
its branches to each partition pin and through a channel to the east
band (ms-1).

.. image:: images/tree_engine_clocks.png
.. image:: images/flow_classifier_clocks.png

8. Final revision, 1.1.1
========================

8.1 What is released
--------------------

Release 1.1.1 is release 1.1 with the final top's ports fixed at their
cause. Each port of the final top except the clocks meets exactly one
buffer (or, for a constant output, its tie cell) beside its pin, locked
there with its port net kept from repair, so that the Liberty view states
the load that a chip driver sees (final revision section 7.6, run po-1).
The top's ECO keeps 25 ps of setup on the paths that its hold repair
delays, and its setup repair aims at zero without removing buffers
(final revision section 7.7). The final partition of release 1.1 and
the base are unchanged, and so are their stage stamps.

8.2 Runs
--------

Each run cloned its commit into a new folder and ran the commands below
in that checkout, which stayed unchanged for the whole run (``git
status`` empty before and after). Each command's exit status and wall
time were written to a file beside the clone as it ended::

   make signoff REVISION=final NUM_CORES=6
   make handoff REVISION=final
   make handoff-model-check REVISION=final
   make handoff-sdc-check REVISION=final

The clone's ``build/`` was a new folder holding copies of the level
folders of an earlier run, and make reran every stage whose inputs'
content had changed. The final partition and the base's levels therefore
stood as built in run ms-9 (release 1.1), and the partition's sign-off
and own checks ran again on them. The machine has 15 cores.

=====  =======  ===============  ==============================================
Run    Commit   Build seeded by  Result
=====  =======  ===============  ==============================================
ms-10  fa91ee3  ms-9             top built from placement; its ECO stopped at
                                 ``GRT-0703`` after its setup repair removed
                                 buffers; exit 2 (``runs/ms-10.rst``)
ms-11  8d1a4b8  ms-10            ECO without buffer removal; top SIGNOFF FAIL
                                 at one endpoint, setup -13.7 ps at SS on the
                                 scan link into ``u_engine3``
                                 (``runs/ms-11.rst``)
ms-12  bae28f4  ms-11            ECO with setup repair aimed at zero; top
                                 SIGNOFF FAIL at the same endpoint, setup
                                 -14.2 ps at SS (``runs/ms-12.rst``)
ms-13  a43c00f  ms-12            ECO keeping wires of near nets; stopped in
                                 its route, since the link's wires had not
                                 been routed again (``runs/ms-13.rst``)
ms-14  fafeec4  ms-12            two repeaters on the link, routed on M3;
                                 setup -10.4 ps at SS; stopped
                                 (``runs/ms-14.rst``)
ms-15  7e65cfe  ms-12            repeaters' nets lifted to M5; every timing
                                 item met (link +12.1 ps), own checks,
                                 model and SDC checks pass; exit 2 on the
                                 stale pending row (``runs/ms-15.rst``)
ms-16  965c16b  ms-15            row removed; exit 2 on ``levels`` and
                                 ``record``, the top's sign-off having
                                 started beside the partition's
                                 (``runs/ms-16.rst``)
ms-17  6235fb4  ms-16            top's sign-off after the partition's;
                                 exit 0, SIGNOFF PASS at both levels, every
                                 own check, hand-off, model and SDC checks
                                 exit 0 (``runs/ms-17.rst``)
=====  =======  ===============  ==============================================

Release 1.1.1 is released at commit 6235fb4, judged by run ms-17 on 12
cores: ``make signoff REVISION=final`` ended with exit status 0 in
2,301 s with SIGNOFF PASS of ``tree_engine_final`` (29 items) and
``flow_classifier_final`` (30 items), and ``make handoff``,
``handoff-model-check`` and ``handoff-sdc-check`` ended with exit status
0. No layout stage ran in ms-16 or ms-17, whose stamps held, so they
judged the routed databases of ms-15: every port of the routed top meets
one buffer within 1.58 um of its pin, with at most 0.31 fF on its net,
the Liberty view passes the model check at SS, TT and FF within 5.4 ps
(25.8 ps at SS in release 1.1), and the scan link from ``scan_in[6]``
into ``u_engine3`` meets setup at SS by +12.1 ps, as ms-15 read them.
The reports of ms-17 itself were not read before its build folder was
lost, so those figures are ms-15's (``runs/ms-17.rst``).

9. Base revision, base-1.1
==========================

Release base-1.1 is base-1.0's routed top with its ring-reset erratum
fixed by a functional ECO on the database, in the form that the statement
of work gives an ECO (run eco-b1). ``ring_in_ready`` also takes the
``ring_reset_n`` register, the final revision's one term, as a patch in
``eco/`` that make applies to a copy of the base's RTL. The ECO puts a
NOR3 in the place of the NOR2 that drove the port's buffer and a BUFx2
on the new branch, both in former fill cells, and routes five nets again.
The partition, the pins, the outline, the clock tree and every other
cell stay as in base-1.0, whose RTL, scripts and stage stamps are
unchanged. In a checkout of 264493b, ``make signoff REVISION=base_eco``
builds base-1.0's routed top if it is not built, applies the ECO and
signs it off. From release base-1.2 on, the base's RTL holds the fix and
its layout is built with it, so later Makefiles no longer include
``flow/base_eco.mk``, which stays in the tree with ``flow/base_eco/``,
``eco/`` and ``signoff/flow_classifier_base_eco.toml`` (section 10).

Run eco-b1 ran the ECO, ``signoff run signoff/flow_classifier_base_eco.toml``,
the own checks and the hand-off one at a time in one build. Sign-off gave
SIGNOFF PASS with 29 items, setup +22.7 ps at SS and hold +4.4 ps at FF,
and its ``[frozen]`` table read 2 cells added, 1 removed, none resized or
moved and 5 nets rerouted, the goals set before the run. The bench's
``ring_reset`` run, patched to add four one-period ring resets, fails on
base-1.0's top and passes on the patched RTL and on the ECO's netlist.
Flat timing, scan shift, four-state, clock reports, targets and the
hand-off's model and SDC checks passed (``runs/eco-b1.rst``).

The release is judged by ``make signoff REVISION=base_eco`` and its
hand-off from a clean checkout. Run mb-1 (commit bb0359b) failed because
the top's sign-off started before the patched bench was written
(``runs/mb-1.rst``), and run mb-2 (commit 264493b, which writes the
patched sources first) ended with exit status 0 in 2,575 s: SIGNOFF PASS
of the ECO's top with 30 items and every own check passing, with
the figures of eco-b1 (``runs/mb-2.rst``). Base-1.1 is released at
commit 264493b on main, judged by run mb-2. In that run ``make handoff``
and ``make handoff-model-check`` ended with exit status 0, the model
within 22.6 ps at SS, 14.3 ps at TT and 9.7 ps at FF (``scan_in[2]``
hold). Its SDC check ended with exit status 0 too, and the checkout stayed
unchanged for the whole run.

10. Releases base-1.2 and 1.2
=============================

10.1 What is released
---------------------

Both revisions with ``desc_ready`` held low through a core reset of one
``clk`` period (interface section 8.1), in new layouts of their tops.
``ready_q`` in ``rtl/descriptor_input.sv``, shared by both revisions, also
takes the core reset synchronizer's output, so it is low in every cycle
where the distributed reset is, and ``desc_ready`` keeps its form
``ready_q & rst_sync_n``: no path from the distributed reset register
reaches the port. The base's RTL also holds the ``ring_in_ready`` term of
base-1.1's ECO (``eco/ring_in_ready.patch``), so base-1.2 keeps that fix
in a new layout, and ``make base-short-ring-reset`` passes and runs in CI.

The partitions are unchanged: their RTL and stage stamps are those of
base-1.0 and release 1.1, and both were built again from the RTL with the
same figures. The base top places its pins from
``flow/flow_classifier/pin_places.txt``, base-1.0's places, as the final
top does, so the final revision's ``[frozen]`` check holds against the
new base layout. The base top's ECO has a second pass
(``flow/flow_classifier/eco_hold.tcl``) that repairs hold on sign-off's
extraction of the first pass's routed top where a miss is found there;
in the released top it found none (+3.9 ps) and left the first pass's
database as it was.

base-1.1's ECO (``flow/base_eco.mk``, ``flow/base_eco/``, ``eco/`` and
``signoff/flow_classifier_base_eco.toml``) is no longer in the build and
runs from a checkout of 264493b (section 9).

10.2 Runs
---------

======  =======  ==================================================
Run     Commit   Result
======  =======  ==================================================
ms-18   cc767a0  ``make release`` from an empty build: partitions
                 SIGNOFF PASS; base top failed hold at FF (-3.3 ps);
                 final top failed ``[frozen]`` alone, the new base
                 top's pins having moved (``runs/ms-18.rst``)
eco-b2  77421b1  base ECO of ms-18's top with a 20 ps hold margin:
                 -0.1 ps left (``runs/eco-b2.rst``)
eco-b3  6f148c6  second pass on eco-b2 with sign-off's extraction:
                 every slack item passed (``runs/eco-b2.rst``)
ms-19   6f148c6  stopped, the new ``desc_ready`` own check named the
                 synchronizer register wrongly (``runs/ms-19.rst``)
ms-20   01f3228  stopped, the base ECO's second pass stopped on
                 global route congestion (``runs/ms-19.rst``)
eco-f1  d624c6a  router faults of the final top's ECO route, and a
                 route repair trial left out of the flow
                 (``runs/eco-f1.rst``)
ms-21   d624c6a  base-1.2 (``runs/ms-21.rst``)
ms-22   e9ba2f3  1.2 (``runs/ms-21.rst``)
======  =======  ==================================================

Runs ms-21 and ms-22 each cloned their commit into a new folder and ran
there, with ``git status`` empty before, ``make signoff`` of their
revision with ``NUM_CORES=7 SIGNOFF_FLAGS=--record``, then ``make
handoff``, ``handoff-model-check`` and ``handoff-sdc-check``. The build of
ms-21 held copies of ms-20's base levels, in which every stage up to the
top's routed database stood, so the top's ECO and everything after it
ran. The build of ms-22 held copies of the final levels of ms-18 (carried
through ms-19 and ms-20, with no stage run again) and of ms-21's base
levels, so only sign-off, the own checks and the hand-off ran. The only
file that changed in either checkout was ``runs/signoff.csv``, written by
``--record``; the two files were merged into the committed one.

Release base-1.2 is released at d624c6a, judged by run ms-21: ``make
signoff`` exit 0 in 3,096 s, SIGNOFF PASS of ``tree_engine`` (27 items)
and ``flow_classifier`` (28 items), every own check passing. Release 1.2
is released at e9ba2f3, judged by run ms-22: ``make signoff
REVISION=final`` exit 0 in 1,913 s, SIGNOFF PASS of
``tree_engine_final`` (28 items) and ``flow_classifier_final`` (29
items, ``[frozen]`` 0 changes of ports, pins, pin order and outline
against base-1.2), every own check passing. The base's stage stamps are
the same at both commits. In both runs ``make handoff``,
``handoff-model-check`` and ``handoff-sdc-check`` ended with exit status
0: the base top's Liberty within 24.7 ps of the routed top at SS, the
final top's within 4.3 ps, and the SDC checks PASS (``runs/ms-21.rst``).

10.3 Open at the release
------------------------

* The final top's ECO route ended with 303 faults in the router's own
  count after it had routed every net again on ``DRT-1231``; sign-off's
  routing and DRC checks pass the top, and ``drt::check_drc`` reads 136
  faults on it (``runs/eco-f1.rst``). Whether those are real faults was
  not found.
* ``eco_route.tcl`` checks that every net is routed but not the router's
  final fault count.
* The final partition's main route ended with 2 faults in the router's
  count, in release 1.1 as in 1.2 (same partition); sign-off passes it.
* The base top's ECO second pass reads the three scan-enable paths into
  the ring synchronizers at -25.6 ps of setup, as flow.sdc leaves them;
  sign-off holds those ports constant and does not time them.
