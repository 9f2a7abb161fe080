.. ======================================================================
.. fc-07.rst    Top placed at depth 16 with buffered chain links
.. ======================================================================

===================================================
fc-07: top placed at depth 16, chain links buffered
===================================================

1. Run
======

fc-07 took ``flow_classifier`` through synthesis, floorplan, placement
and scan stitching on 7 threads, with the views of te-09 and the top's
placement hook, which buffers each partition pin that drives a top
output before the repair. Timing is at placement with an ideal top
clock, against partition views that carry their own tree.

The hook first stood in ``flow/scripts``, where the placement stamp of
the partition listed it too. Once it moved to ``flow/flow_classifier``,
the partition's place, tree and abstract stamps were brought up to date
by hand, because the partition reads neither location. Its databases and
views are those of te-09, and te-10 rebuilt its placement from an empty
folder with the final scripts.

2. Results
==========

The figures at placement are listed below, beside those of fc-06.

======================================  ===============  ===============
Figure                                  fc-06            fc-07
======================================  ===============  ===============
setup WNS, TNS (SS)                     -126.9, -246.3   0.0, 0.0 ps
worst setup slack                       -126.9 ps        +46.3 ps
worst hold (FF, ideal clock)            -17.8 ps         -17.8 ps
``u_engine3/scan_out[0]`` to port       -126.9 ps        +46.3 ps
descriptor input to its register        +232.1 ps        +232.1 ps
``desc_ready`` output                   +136.0 ps        +136.0 ps
``verdict_valid`` output                +158.3 ps        +158.3 ps
dispatch to partition vector pins       +428.2 ps        +428.2 ps
partition ``vector_ready`` to dispatch  +173.2 ps        +173.2 ps
unconstrained endpoints                 0                0
design area, cells and macros           78,059 um2       78,059 um2
SLVT share                              0%               0%
======================================  ===============  ===============

The placement is the same as fc-06 apart from the nine new buffers, one
at each partition scan output. The worst setup path is now::

  Startpoint: u_engine3 (rising edge-triggered flip-flop clocked by clk)
  Endpoint: scan_out[6] (output port clocked by clk)
                              46.3   slack (MET)

The descriptor path is one wire and the input register
(``desc_data[1]`` to ``u_descriptor_input.in_descriptor[1]``), and
``desc_ready`` is the synchronized reset through one NOR2 and the port
buffer (181 ps of 320). The worst vector path runs from
``u_engine_dispatch.vector_valid[0]`` through an inverter and a BUFx2
to ``u_engine0/vector_valid`` (306 ps of 734).

The check script (``make flow_classifier-check CHECK_CI=1``) passed
every item, with 0 unconstrained endpoints and every flop on a chain.

3. Not checked
==============

The top has no tree yet. Its hold figure (-17.8 ps, ``u_engine1`` to
the verdict queue) is against an ideal clock, under which the views'
clock to output loses the partitions' insertion delay, so top hold and
the balance of the top's tree against the views' 204 to 291 ps wait for
that step.
