.. ======================================================================
.. checks.rst    Own checks seen to fail on bad inputs
.. ======================================================================

=====================================
Own checks seen to fail on bad inputs
=====================================

1. Checks
=========

Each of the project's own checks was run once on a deliberately damaged
input, in a scratch copy under ``build/``, and failed as intended. None of
the damaged inputs is committed. The runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Check
     - Damaged input
     - Result
   * - ``flow/checks/check_floorplan.tcl``
     - placed partition (depth 14) with the level-5 SRAM turned R180 and
       ``vector_valid`` moved to the east edge
     - four FAIL lines, among them "level 5 R180 ... R0 ... wanted" and
       "vector_valid on east, west wanted", exit status 2
   * - ``flow/checks/scan_shift.py``
     - partition netlist with the SI pins of chain 0 positions 100 and 200
       swapped
     - chain 0 FAIL, flops 100 to 199 read unknown, "2 passed, 1 failed",
       exit status 1
   * - ``flow/checks/scan_shift.py``
     - chain listing with positions 300 and 301 of chain 0 swapped
     - chain 0 FAIL, exit status 1 (the check reads every flop at eight
       successive edges, so a swap escapes once in 256 patterns)
   * - ``flow/checks/scan_shift.py``
     - top listing with engines 1 and 2 swapped in the ring chain
     - chain 8 FAIL, "8 passed, 1 failed", exit status 1
   * - testbench, ``tb/flow_classifier_tb.sv``
     - expectations altered one at a time: a verdict's class, the latency
       bound two cycles lower, the rate bound at 501, the ``DESCRIPTORS``
       value, the ring hop byte, one verdict missing, the sweep length, the
       ``ring_in_ready`` and ``desc_ready`` reset edges, and a corrupted
       ``tests/cases/workload_verdicts.hex``
     - each run ended with ``BENCH FAIL``; the altered lines were then
       removed
   * - ``tests/test_model.py``
     - model copies with a wrong SEC-DED correction, a wrong class-select
       tie rule, a wrong ``min_gap`` update and a wrong hop count
     - failing tests in each case
   * - ``tb/four_state/four_state_tb.sv`` (``make four-state``)
     - the same run with ``+skip_reset``, which leaves both resets
       released from time zero
     - "4680 unknown", ``four_state: FAIL``, against 0 unknown and PASS
       with the resets applied (RTL of commit e6e3b05, 1 min 50 s each)

The checks that ``make ci`` runs on the final revision, and the CI mode
of the floorplan check on it, were seen to fail on the damaged inputs
below, on 2 or 3 threads: the first on a copy of the final partition
placed by ``make REVISION=final ci-early`` in a working checkout of
84e70b6's files, the others each in a scratch clone of 22a2870 with
84e70b6's ``Makefile`` (the RTL of cc767a0 in both).

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Check
     - Damaged input
     - Result
   * - ``flow/checks/check_floorplan.tcl`` with ``CHECK_REVISION=final``
       and ``CHECK_CI=1``, as ``make ci`` runs it
     - the final partition's placed database with each of its 18,726 LVT
       and RVT cells swapped to its SLVT twin
     - "FAIL  vt  20406 of 20406 cells SLVT (100.0%, at most 35%)", every
       other item passing, exit status 2
   * - ``make REVISION=final ci-flow`` (the final job of ``make ci``)
     - ``rtl/final/tree_engine.sv`` with its ring stop instance renamed
       from ``u_ring_stop`` to ``u_stop``, which the partition's SDC names
     - the partition's floorplan stopped at the SDC read, "no register
       matches u_ring_stop[./]u_(ring_rst|echo|request)_sync[./]stage1",
       exit status 2, so the early run had no placed database
   * - ``signoff run signoff/flow_classifier_final.toml --early`` on the
       final top's netlist (the final job of ``make ci``)
     - ``rtl/final/flow_classifier.sv`` with ``u_core_reset_sync``
       renamed to ``u_core_rst_sync``, which the top's SDC names
     - SIGNOFF FAIL, "failed: sdc, constrained, exceptions", each on "no
       register matches u_core_reset_sync[./]stage1", exit status 1
   * - ``signoff run signoff/flow_classifier_final.toml --only coverage``
       (part of ``ci-signoff``)
     - ``rtl/final/engine_registers.sv`` with 64 read addresses added
       that no run of the bench reads
     - SIGNOFF FAIL, lines 87.3% and branches 74.7% against 90%, exit
       status 1

The mutants check of the final top, also new in ``make ci``, was not run
on a damaged input.

2. Not yet demonstrated
=======================

The CI mode of the floorplan check (unconstrained endpoints, unmatched
constraints, illegal macros, unconnected supplies) was seen to fail on the
top's two unconstrained reset synchronizer inputs at depth 14 (run fc-04),
which was a real fault, and not on a planted one.
