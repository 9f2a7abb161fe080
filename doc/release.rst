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
