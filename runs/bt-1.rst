.. ======================================================================
.. bt-1.rst    Bench time of both revisions on an otherwise idle machine
.. ======================================================================

==========================================================
bt-1: bench time of both revisions, machine otherwise idle
==========================================================

1. Run
======

Run bt-1 ran the top's design and bench checks of both revisions, one
after the other, from a checkout of d69328d, on the machine's 15 cores
with nothing else running (load average 0.00 before the first run)::

   signoff run signoff/flow_classifier.toml --only design,bench --out OUT/base
   signoff run signoff/flow_classifier_final.toml --only design,bench --out OUT/final

The RTL, the bench and ``signoff/`` of d69328d are those of base-1.2
(d624c6a) and 1.2 (e9ba2f3); only ``tb/test_plan.rst`` differs.

2. Results
==========

The bench time is the ``seconds`` of the bench check in each run's
``report.json``; the wall time is that of the whole command.

==========  ==============  ============  ===========
Revision    bench items     bench time    wall time
==========  ==============  ============  ===========
base        16 of 16 pass   18.4 s        19.0 s
final       16 of 16 pass   28.8 s        29.4 s
==========  ==============  ============  ===========

Both are within the bench guideline of 40 s. Excerpt of the base's
output::

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 18 s
   figures: bench_verdicts_per_1000_cycles=500 bench_trigger_latency_cycles=33 bench_tree_depth=16

and of the final revision's (its figures line shortened)::

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 29 s
   figures: bench_verdicts_per_1000_cycles=500 bench_trigger_latency_cycles=33 bench_tree_depth=16 ...
   bench_changed_verdicts=0 bench_unknown_verdicts=0 ... bench_node_case_misses=0

Both runs end ``SIGNOFF PARTIAL``, as a run of some checks only does.

3. Earlier figures
==================

The bench times given before, 56.7 s (base, ms-21) and 108.2 s (final,
ms-22), were read in ``make signoff`` with other runs beside it on the
same cores, and the 45 to 77 s of earlier final runs likewise on a loaded
machine. They show the machine's load, not the bench's length.
