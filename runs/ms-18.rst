.. ======================================================================
.. ms-18.rst    New layouts of both revisions with the desc_ready mend
.. ======================================================================

=================================================================
ms-18: make release of both revisions at cc767a0, new layouts
=================================================================

1. Run
======

Run ms-18 cloned commit cc767a0 (``desc_ready`` mended in both
revisions, and the base's ``ring_in_ready`` fix of base-1.1 taken into
its RTL) into a new folder with an empty ``build/`` and ran, on the
machine's 15 cores::

   make release NUM_CORES=7 SIGNOFF_FLAGS=--record
   make handoff, handoff-model-check and handoff-sdc-check, REVISION=base and final

``git status`` was empty before the run; after it, only
``runs/signoff.csv`` had changed, by ``--record``. Start 23:30 UTC, end
of ``make release`` 01:50 UTC (8,391 s), exit status 2.

======================================  ======  ========
Step (``times.txt``, ``times_final.txt``)  Status  Time (s)
======================================  ======  ========
base: ``tree_engine`` to GDS            0       1,423
base: ``tree_engine`` views             0       241
base: ``signoff`` of ``tree_engine``    0       255
base: ``tree_engine`` own checks        0       107
base: ``flow_classifier`` to GDS        0       2,142
base: ``flow_classifier`` ECO           0       1,018
base: ``signoff`` of ``flow_classifier``  1     1,450
base: ``flow_classifier`` own checks    2       1,516
final: ``tree_engine`` to GDS           0       1,762
final: ``tree_engine`` views            0       228
final: ``flow_classifier`` to GDS       0       2,201
final: ``signoff`` of ``tree_engine``, with its wait  0  3,604
final: ``tree_engine`` own checks       0       354
final: ``flow_classifier`` ECO          0       2,786
final: ``signoff`` of ``flow_classifier``  1    1,231
final: ``flow_classifier`` own checks   0       1,414
======================================  ======  ========

2. Result
=========

Both partitions gave SIGNOFF PASS with the figures of their last
releases: the base partition setup +12.1 ps and hold +6.1 ps, the final
partition setup +47.8 ps, hold +6.3 ps, start 53.2% and SLVT 28.5%. The
bench's ``reset_edges`` run, with its one-period core reset, passed at
both tops on the RTL (``bench``) and on the synthesized and routed
netlists (``gatesim``, ``synth/test=reset_edges`` and
``final/test=reset_edges``).

Base top, SIGNOFF FAIL on ``slack`` alone (27 items passed): hold at FF
-3.3 ps at four ``wd_in`` pins of ``u_record_store.g_ram[1]``, from
``u_record_store.write_word[40]``; setup +47.9 ps at SS, 212.6 mW. Flat
timing failed on the same hold miss; the other own checks passed. The
ECO had read that path at +8.9 ps and left it. Its data arrival agreed
with sign-off within 0.1 ps, but sign-off had the capture clock at the
SRAM 12.1 ps later: a net that the ECO's setup repair added
(``wire4174`` to ``u_engine3/vector_features[30]``) was routed beside
the clock net ``clk_record2_repeat2`` and added 8.6 fF of coupling to it
(8.8 fF of the net before the ECO, 15.4 fF after, in sign-off's FF
extraction). Runs eco-b2 and eco-b3 tried the fix (``runs/eco-b2.rst``).

Final top, SIGNOFF FAIL on ``frozen`` alone (28 items passed): 163 pins
and the order of 159 differ from the base's routed top of this run. ORFS
places the base top's pins by its own placement within the pin regions,
so the new base layout moved them; the final top holds base-1.0's
places from ``flow/flow_classifier/pin_places.txt``. Every other item
passed: setup +18.6 ps at SS (the scan link into ``u_engine3``), hold
+4.3 ps at FF, the worst output setup into ``desc_ready`` +104.3 ps at
SS from ``u_core_reset_sync.rst_sync_n``, 221.3 mW, IR drop 1.63%, DRC
and LVS clean. Own checks passed: flat timing (setup +24.9 ps, hold
+4.3 ps at FF), ports (176, farthest 1.58 um, largest net 0.27 fF),
targets, scan shift, clocks. The ECO put three repeaters on long nets of
near paths and, after DRT-1231 in its detailed route, routed every net
again from the guides.

The hand-off of both revisions and its checks ended with exit status 0:
the final top's Liberty within 4.3 ps of the routed top at SS, 2.6 ps
at TT and 1.6 ps at FF, the base's within 14.7, 9.5 and 6.9 ps, the
SDC checks PASS.

The base top's pins are now placed from the same places file (6f148c6),
and its ECO gains a second pass for hold on sign-off's extraction of the
first (run ms-19).
