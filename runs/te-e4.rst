.. ======================================================================
.. te-e4.rst    Syndrome-select stage placed beside the decode-first
.. ======================================================================

=====================================================
te-e4: syndrome-select stage of the final revision
=====================================================

1. Run
======

The decode-first stage missed the stage path by 49.2 ps after route (run
te-f3), and mapping its decoder for delay gained 2.5 ps (run te-e3). The
stage was therefore rebuilt in the syndrome-select form of
``doc/final_revision.rst`` section 3.3, commit f1f3299, and proved equal
to the decode-first stage by ``tb/final/unit/stage_equivalence.sh``.

te-e4 synthesized and placed the final revision's partition with
``make REVISION=final tree_engine-place NUM_CORES=3`` and timed it with
``make REVISION=final tree_engine-timing TIMING_STAGE=3_place``. The
decode-first stage of commit 18a9fd9 was synthesized, placed and timed
beside it by the same ORFS stages and settings on 3 threads, with only its
two files changed in ``VERILOG_FILES``.

2. Results
==========

The synthesis pass of ``flow/tree_engine/canonicalize.tcl`` found the 128
``threshold_compare`` instances (8 in each of the 16 stages) in both forms
and gave each its 56-cell netlist mapped for delay. All 7,168 of those
cells stand in the synthesized netlist of the new form. The stage path at
placement of the new form reads as follows.

.. code-block:: text

   Startpoint: g_stage[7].u_stage.u_node_ram.u_macro
   Endpoint: g_stage[8].u_stage.u_node_ram.u_macro
     7   13.0   12.5  239.8  239.8 v g_stage[7].u_stage.u_node_ram.u_macro/rd_out[25]
    20   12.5  156.8   91.6  358.6 ^ _16469_/Y (AND3x1_ASAP7_75t_L)
                             904.8   data arrival time
                             915.0   data required time
                              10.2   slack (MET)

The figures of both forms are listed below (SS, ideal clocks, placement
parasitics).

==========================================  ==============  ===============
Figure                                      Decode first    Syndrome select
==========================================  ==============  ===============
synthesized cells                           19,638          27,775
synthesized area with the SRAMs             8,326 um2       9,130 um2
start utilization after scan replacement    53.1%           57.1%
design area after placement                 8,993 um2       9,393 um2
stage path at placement                     -160.8 ps       +10.2 ps
worst setup slack at placement              -160.8 ps       +7.1 ps
worst path through the syndrome             -               +44.3 ps
worst path through the raw compares         -               +75.6 ps
==========================================  ==============  ===============

The final revision's bench passed all 12 runs on the new form (``signoff
run signoff/flow_classifier_final.toml --only lock,design,bench``, whose
lock check had nothing to compare), with every goal figure of section 8.1
of the final revision met. The unit test of the node code passed 118,148
checks.

3. Diagnosis
============

The new form meets at placement, on the feature select of the raw index
and the compare with one threshold bit inverted rather than on the
syndrome. The index decode drives 20 loads at a slew of 157 ps. The
margin of 10.2 ps is less than the 42 ps that the base lost between
placement and global route (te-g1), so the form is carried to the clock
tree and global route next. The form adds 657 um2 of cells and starts
3.1 points above the 54% for which the outline was sized.

The floorplan check of the base (``flow/checks/check_floorplan.tcl``)
still adds an estimated 660 um2 to the base to judge the final revision's
start. The two forms measured here are 497 um2 and 1,154 um2 above the
base, so that estimate no longer stands for the built revision.

No clock tree, global route or sign-off was run on either form. The
decode-first placement was a comparison only and is not kept.
