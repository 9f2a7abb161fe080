.. ======================================================================
.. ar-1.rst    Shared decoder parities and threshold complement
.. ======================================================================

========================================================
ar-1: shared decoder parities and threshold complement
========================================================

1. Run
======

ar-1 was the first of three attempts at the final partition's start
utilization (``signoff/pending``, 57.1% against 54% +- 1.5). It kept the
syndrome-select stage and shared logic that run ar-0 found built twice:

* The decoder formed its six check bits and the overall parity from the
  parities of aligned blocks of Hamming positions (pairs, quads, octets),
  so that the 34-input parity reused the check bits' trees. A Yosys SAT
  miter proved the new decoder equal to the old one and failed on a
  mutant with one pair swapped.
* Each stage inverted the raw threshold once and gave the complement to
  its eight compares, whose netlists, mapped alone, each inverted the
  same bits again. The compare took the complement as a port
  (``raw_compare``), mapped for delay by the same script as before.

The partition was synthesized and placed with ``make REVISION=final
tree_engine-place NUM_CORES=4`` in a scratch clone of commit 4e6b60f
with these changes. The stage path was timed at SS on the placed
database with placement parasitics. None of it is kept.

2. Results
==========

The figures are listed below against the released syndrome-select
partition (run ms-7f), placed by the same flow.

==========================================  ============  ============
Figure                                      ms-7f         ar-1
==========================================  ============  ============
raw compares, um2                           715.2         824.0
syndrome and correction, um2                149.1         137.9
index and threshold branches, pick, um2     592.6         586.5
buffers, um2                                169.4         171.9
cells after scan replacement, um2           3,390.0       3,470.7
start utilization                           57.1%         57.5%
design area after placement, um2            9,395         9,482
stage path at placement, SS                 +18.8 ps      -14.2 ps
path through the syndrome                   +27.1 ps      +4.1 ps
path through the raw compares               +69.4 ps      +68.9 ps
==========================================  ============  ============

The compare mapped alone changed as follows (``raw_compare.v`` against
``threshold_compare.v``):

.. code-block:: text

   threshold_compare: 17 INVx1 6 OR2x2 5 AO22x1 4 AOI21x1 3 OAI21x1 3 OA211x2 ...
   raw_compare:        7 OAI21x1 6 XNOR2x2 5 AND2x2 4 XOR2x2 4 INVx1 ...

3. Diagnosis
============

With the complement at hand, ABC built the equal flags of the compare
from XOR and XNOR cells in place of inverters and AND-OR cells. The row
of the 120 compares, with the shared inverters in it, grew by 109 um2. The shared block parities saved only
11 um2, because synthesis had already shared part of the check bits'
trees. The attempt started 0.4 points higher and missed the stage path
at placement, so it was not carried further.

The clock tree, global route and sign-off were not run.
