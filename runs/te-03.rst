.. ======================================================================
.. te-03.rst    Unconnected rail stubs in the pin channels
.. ======================================================================

=====================================
te-03: rail stubs in the pin channels
=====================================

1. Cause
========

te-03 was the first partition run to reach placement. Its timing was
clean at the SS corner, but the supply check of the CI flow failed on
VSS. Every pin channel's bottom row had its VSS rail on the die edge, and
no via joined that rail to an M5 strap::

  [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_0_2_Left_159/VSS at location (10.530um, 0.000um).
  [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_0_2_Right_319/VSS at location (13.122um, 0.000um).
  ...
  [ERROR PSM-0069] Check connectivity failed on VSS.

The SRAMs sit on the core's south edge, so in the bottom row only the
2.7 um rail pieces between the macros remain. A via on the edge rail
would reach outside the die, and pdngen leaves it out. Elsewhere the rail
rows run between macros or across the band, and reach a strap.

2. Fix
======

The core was moved up by one row inside the die: the die is now 165.78 by
83.16 um and the core 165.78 by 82.89 um from y = 0.27 um. The core, and
with it the utilization and the channel widths, is unchanged. The die's
aspect ratio is 1.99.

A floorplan of the fix in a scratch variant was checked with
``check_power_grid`` before the flow was run again. Only cells that were
not yet placed were reported there.

3. Figures
==========

The table below compares the supply check before and after the fix.

======  ==================  =============================
Run     Die                 check_power_grid
======  ==================  =============================
te-03   165.78 x 82.89 um   VDD connected, VSS 14 end caps
te-04   165.78 x 83.16 um   see runs.csv
======  ==================  =============================
