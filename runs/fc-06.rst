.. ======================================================================
.. fc-06.rst    Top chain links left unbuffered by repair
.. ======================================================================

========================================
fc-06: top chain links left unbuffered
========================================

1. Run
======

fc-06 repeated fc-05 with the views of te-09 and with the new placement
hook of the top, which runs scan stitching and then ``repair_design``
and a detailed placement.

2. Results
==========

The hook inserted 42 buffers in 22 nets, none of them on the chain
links, and the two scan outputs failed as before.

====================================  ===============  ===============
Figure                                fc-05            fc-06
====================================  ===============  ===============
setup WNS, TNS (SS)                   -115.6, -231.0   -126.9, -246.3
worst hold (FF, ideal clock)          -16.4 ps         -17.8 ps
descriptor input to its register      +231.9 ps        +232.1 ps
``desc_ready`` output                 +139.0 ps        +136.0 ps
``verdict_valid`` output              +365.8 ps        +158.3 ps
====================================  ===============  ===============

3. Diagnosis
============

``report_check_types -max_slew -violators`` lists nothing on a net with
1,339 ps of slew::

     333.5  333.5 ^ u_engine3/scan_out[0] (tree_engine)
     363.4  696.9 ^ scan_out[6] (out)     slew 1339.1, 67.8 fF
    -126.9   slack (VIOLATED)

The net is driven by the partition's abstract, whose output pins have no
``max_transition``, and it ends on a port. repair_design therefore sees
no limit to repair. In a scratch session on the fc-06 database, a BUFx4
at each partition pin that drives a top output took ``scan_out[6]`` to
+46.3 ps, and repair_design then had nothing left to do.

4. Fix
======

The top's placement hook (now ``flow/flow_classifier/place_post.tcl``)
puts a BUFx4 at every partition pin that drives a top output before the
repair. fc-07 follows.

5. Not checked
==============

The hold figure is against an ideal top clock, under which the views'
clock to output loses the partition's own insertion delay (-7.7 ps at
FF from ``u_engine1/clk`` to ``result_tag[12]``). It is not a hold
figure of the design until the top's tree is built.
