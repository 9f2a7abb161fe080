.. ======================================================================
.. ar-2.rst    Area mapping of the final partition
.. ======================================================================

=====================================================
ar-2: area mapping of the final partition
=====================================================

1. Run
======

ar-2 was the second attempt at the final partition's start utilization.
It mapped the logic for area where the stage does not need speed. Run
ar-0 puts 290 um2 in the logic off the stage path, so the attempt first
bounded what area mapping can give by mapping the whole partition for
area, with only the compares mapped for delay in their own pass as
before. A second trial kept the flow's delay-driven script and left out
only its buffer pass, because ar-0 found 136 um2 of synthesis buffers on
the branches.

Both trials ran in scratch clones of commits 4e6b60f and 398e3ba, whose
flow inputs are the same, with ``make
REVISION=final tree_engine-place NUM_CORES=4`` and a run-time copy of the
flow's scripts folder (``SCRIPTS_DIR``), whose ``abc_area.script`` was
replaced for the trial. No project file was changed.

.. code-block:: text

   area:              strash; dch; map -a; topo; stime -c
   delay, no buffers: strash; dch; map -B 0.9; topo; stime -c; upsize -c; dnsize -c

2. Results
==========

The figures are listed below against the released syndrome-select
partition (run ms-7f), at SS with placement parasitics.

==========================================  ========  ========  ==========
Figure                                      ms-7f     area      delay, no
                                                                buffers
==========================================  ========  ========  ==========
index and threshold branches, pick, um2     592.6     569.1     593.8
stage walk state, address, um2              241.8     229.3     240.4
accumulator and class select, um2           118.6     103.0     118.1
buffers, um2                                169.4     0.2       0.2
cells after scan replacement, um2           3,390.0   3,167.8   3,220.3
start utilization                           57.1%     55.7%     56.0%
design area after placement, um2            9,395     9,346     9,393
stage path at placement                     +18.8 ps  -34.6 ps  +26.5 ps
==========================================  ========  ========  ==========

The area mapping took 1,922 resizes in the floorplan's repair:

.. code-block:: text

   [INFO RSZ-0051] Resized 1922 instances: 525 up, 0 up match, 0 down, 1397 VT

3. Diagnosis
============

Area mapping of the whole partition started at 55.7%, short of the
55.5% that the attempt had to reach, and missed the stage path by
34.6 ps. Its worst path ran from the raw index through the feature
select and a chain of four AO21 cells to the pick, with RVT cells in six
of its 13 places, where the released path is mostly LVT.

Of the 222 um2 that area mapping saved, 169 um2 were buffers and 24 um2
the branches, both on the stage path, and about 28 um2 the logic off the
path (walk state, accumulator, class select). Mapping only the logic off
the path for area therefore gives about 28 um2, or 0.2 points.

Leaving out the buffer pass alone started at 56.0% and met the stage
path with 26.5 ps, but the placement's repair put back what synthesis
had left out, and the placed design came to 9,393 um2 against 9,395 um2.
That trial lowers the measured start without recovering any area, so it
was not taken either.

The clock tree, global route and sign-off were not run.
