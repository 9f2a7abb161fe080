.. ======================================================================
.. fc-08.rst    Top placed with the chain-link buffers renamed
.. ======================================================================

=====================================================
fc-08: top placed with the chain-link buffers renamed
=====================================================

1. Cause
========

The top's netlist written from fc-07 could not be read by Icarus, so the
top's scan shift simulation could not run::

  flow_classifier.v:46142: error: 'scan_out_0_link' has already been declared in this scope.

The placement hook had given each chain-link buffer and its new net the
same name, and had moved the ``scan_out`` port onto that net. The old net
from the partition pin kept the name ``scan_out[0]``, which the netlist
writer then wrote as the port itself.

2. Fix
======

The hook now puts the partition pin on a new net ``scan_out_N_link``, which
drives the buffer ``scan_out_N_buffer``, and the buffer drives the port's
own net. fc-08 took the top from synthesis (RTL of d15f7ec, whose change
from fc-07's is in assertions that synthesis removes) through placement on
6 threads with the views of te-09.

3. Results
==========

The figures at placement are listed below, beside those of fc-07.

======================================  ===============  ===============
Figure                                  fc-07            fc-08
======================================  ===============  ===============
setup WNS, TNS (SS)                     0.0, 0.0 ps      0.0, 0.0 ps
worst setup slack                       +46.3 ps         +33.6 ps
worst hold (FF, ideal clock)            -17.8 ps         -17.2 ps
descriptor input to its register        +232.1 ps        +232.8 ps
``desc_ready`` output                   +136.0 ps        +99.0 ps
``verdict_valid`` output                +158.3 ps        +309.5 ps
dispatch to partition vector pins       +428.2 ps        +363.8 ps
partition ``vector_ready`` to dispatch  +173.2 ps        +176.1 ps
cells without taps                      10,310           not counted
======================================  ===============  ===============

``make flow_classifier-check`` passed every item: the column of four R0
partitions with channels of 10.22 to 10.27 um, the facing record SRAMs,
190 pins on their sides, signals up to M7, the grid up to M9, and all
2,656 flops of the top on a chain. The worst hold path ends at a record
SRAM's ``wd_in`` against an ideal top clock and waits for the top's tree.
