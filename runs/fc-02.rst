.. ======================================================================
.. fc-02.rst    Top netlist around the blackboxed partitions
.. ======================================================================

===============================================
fc-01, fc-02: top netlist around the partitions
===============================================

1. Cause
========

The top is synthesized with ``tree_engine`` as a blackbox, since the
partition is hardened and read by its abstract. The front end still
elaborates the partition's body, and fc-01 stopped there, because the
node SRAM was unknown at the top::

  rtl/node_ram.sv:14:3: error: unknown module 'fakeram7_256x34'

With the 256x34 Liberty view added to the top's libraries, fc-02
synthesized the top (9,936 cells with the four partitions and four
SRAMs), but every partition instance carried a parameter that the front
end had attached to the blackbox, and OpenSTA could not read the netlist::

  tree_engine #(
    .level(32'b00000000000000000000000000001101)
  ) u_engine0 (
  [ERROR STA-0171] .../1_2_yosys.v line 52289, syntax error

2. Fix
======

The top's synthesis script runs the stock one and then removes the
parameter from every ``tree_engine`` cell (``setparam -unset level``)
before writing the netlist again. The 256x34 view stays in the top's
libraries for the front end. No cell of the top uses it.

3. Figures
==========

The table below compares the runs.

======  ==================  ========================================
Run     Top cells           Stage reached
======  ==================  ========================================
fc-01   none                synthesis, failed in elaboration
fc-02   9,936               netlist read, failed (STA-0171)
fc-03   9,936               floorplan, failed in the power grid
======  ==================  ========================================
