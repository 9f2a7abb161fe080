.. ======================================================================
.. fc-03.rst    Top power grid beside the partitions
.. ======================================================================

===========================
fc-03: top power grid on M6
===========================

1. Cause
========

The first top grid repeated the partition's M5 and M6 straps below an M8
and M9 mesh, joined M6 to M9, and joined the partitions' M6 supply pins to
M9 through a macro grid. The partitions' abstracts block M1 to M6, so
every top M6 strap was cut at the column, and pdngen could not rejoin the
pieces west of it::

  [WARNING PDN-0178] Remaining channel (0.0000, 16.9530) - (98.7160, 28.0410) on M6 for nets: VDD, VSS
  ...
  [ERROR PDN-0179] Unable to repair all channels.

2. Fix
======

M6 is left to the partitions. The top grid has M1 and M2 rails, M5 straps
as in the partitions, and the M8 and M9 mesh. M5 joins M8 through a via
stack with a cut pitch of 0.34 by 0.08 um, so that the V6 cuts keep their
spacing, and M8 joins M9 at a cut pitch of 0.114 um. The partitions' M6
pins are reached from M9 as before.

A second fault was found in the same run: the top's bottom rail lay on the
die edge, and pdngen removed its vias::

  [WARNING PDN-0195] Removing 7740 via(s) between M1 and M2 at (139.3200 um, 0.0010 um) for VSS

The top's core was moved up by one row, as in the partition (te-03).

3. Figures
==========

The table below compares the grids.

======  ====================  ========================================
Run     Grid layers           Result
======  ====================  ========================================
fc-03   M1 M2 M5 M6 M8 M9     PDN-0179, floorplan failed
fc-04   M1 M2 M5 M8 M9        grid built, see runs.csv
======  ====================  ========================================

No IR drop analysis was run. The strap widths and pitches of M8 and M9
(1.6 um, 20 um) are a first choice and not yet sized from the top's drop.
