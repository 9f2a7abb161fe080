.. ======================================================================
.. te-02.rst    Scan replacement and the constraints it named
.. ======================================================================

==========================================
te-01, te-02: scan replacement in the flow
==========================================

1. Cause
========

Every flop maps to DFFHQNx1, whose scan twin SDFHx1 has the same QN output
and two more pins. The first run swapped the master in place after the
floorplan, and OpenDB refused every flop::

  [WARNING ODB-0045] Failed(termSize) to swap: DFFHQNx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_L core_reset_n$_DFF_P_
  Error: floorplan.tcl, 157 invalid command name "NULL"

The second run created each scan flop anew under the old name and moved
its D, CLK and QN nets over. The floorplan passed, but OpenSTA had dropped
the destroyed flops from the ring stop's crossing exceptions, and the
floorplan's SDC came out with empty ``-from`` lists, which the macro step
could not read::

  set_max_delay -ignore_clock_latency\
      -from \
      -to [get_clocks {clk}] 1000.0000
  [ERROR STA-0562] get_clocks -to is not a known keyword or flag.

2. Fix
======

The replacement keeps every flop's name, so the SDC written at synthesis
still matches the new netlist. After the replacement the hook reads that
SDC again and has the floorplan stage keep it, in place of the one
OpenSTA would write. SE is tied to ``scan_en`` and SI to the flop's own QN
until the chains are stitched, which costs no cells.

3. Figures
==========

The table below compares the runs at depth 14.

======  =====================  ===============  =================
Run     Flops replaced         Floorplan area   Stage reached
======  =====================  ===============  =================
te-01   0 of 3,025             7,038 um2        floorplan, failed
te-02   3,025 of 3,025         7,259 um2        macro placement, failed
te-03   3,025 of 3,025         7,259 um2        placement
======  =====================  ===============  =================

Scan replacement added 221 um2 (3%) to the partition, or 1.6 points of
utilization. No flop was left without a scan twin, and the check script
confirms that every flop in the placed database is an SDFH.

4. Not checked
==============

The exceptions were compared by reading the kept SDC against the new
netlist (no warning, no empty list). The SI tie is not timed in shift mode
as a chain would be, so shift timing is judged only after stitching.
