.. ======================================================================
.. ar-3.rst    Decode-first stage with SLVT cells
.. ======================================================================

=====================================================
ar-3: decode-first stage with SLVT cells
=====================================================

1. Run
======

ar-3 was the third attempt at the final partition's start utilization.
The decode-first stage adds 497 um2 to the base against the
syndrome-select stage's 1,154 um2, and started at 53.1% in run te-e4,
but it missed the stage path by 49.2 ps after route with LVT and RVT
cells (run te-f3). Its path is cell delay for the most part (syndrome,
flip decode, correction, compare and select, about 640 ps at SS after
the tree in run te-e3). The
SLVT cells of the kit are about 17% faster than the LVT cells at SS
(AO22x1, XOR2x2, first point of the rise table), and the specification
allows 35% of the cells to be SLVT (section 9.4). The attempt offered
the SLVT library to synthesis and repair beside LVT and RVT, with LVT
first so that the flops and the clock tree stay LVT.

It ran in a scratch clone of commit 398e3ba, with the decode-first stage
and decoder of ``tb/final/unit/`` (te-f3's RTL) in ``rtl/final/``::

   make REVISION=final NUM_CORES=4 ASAP7_USE_VT='LVT RVT SLVT' tree_engine-place
   make REVISION=final NUM_CORES=6 ASAP7_USE_VT='LVT RVT SLVT' tree_engine-route

The stage path at placement was timed at SS before and after the flow's
setup repair (``repair_timing -setup -setup_margin 40``, run on the
placed database in a session of its own), because this flow repairs
setup only from the clock tree on. The released syndrome-select
partition (run ms-7f) was timed in the same way. The route was stopped in
detailed routing after global route had been read, because the release
run ms-8 builds the same partition to GDS from the committed settings.

2. Results
==========

The figures are listed below at SS (placement parasitics at placement,
global-route parasitics and propagated clocks at global route).

============================================  ============  ============
Figure                                        ms-7f         ar-3
============================================  ============  ============
cells after scan replacement, um2             3,390.0       2,739.4
start utilization                             57.1%         53.1%
stage path at placement, before repair        +18.8 ps      -13.0 ps
stage path at placement, after setup repair   +40.2 ps      +40.1 ps
design area after the repair, um2             9,396         8,926
SLVT share after the repair                    0%            29.7%
SLVT share at global route                    0%            28.7%
worst setup slack after the tree              +2.2 ps       +21.1 ps
worst hold slack after the tree               +10.0 ps      +6.0 ps
design area after global route, um2           9,644         9,229
stage path at global route                    +30.6 ps      +37.8 ps
global route overflow                         0             0
============================================  ============  ============

The groups of run ar-0 for ar-3 are: raw compares 720.5 um2, syndrome,
correction, compare select and next address 262.5 um2, walk state
208.4 um2, buffers 26.3 um2, flops and scan 1,244.4 um2, the rest as in
the base. The tool's lines after the tree and at global route:

.. code-block:: text

   [INFO RSZ-0051] Resized 596 instances: 158 up, 0 up match, 0 down, 438 VT
   [INFO RSZ-0032] Inserted 735 hold buffers.
   worst slack max 21.1
   worst slack min 6.0
   Startpoint: g_stage[7].u_stage.u_node_ram.u_macro
   Endpoint: g_stage[8].u_stage.u_node_ram.u_macro
                                    37.81   slack (MET)

3. Diagnosis
============

The decode-first stage with SLVT cells starts at 53.1%, within 54% +-
1.5, and meets the stage path at global route with 37.8 ps, 7.2 ps more
than the released syndrome-select partition. At the same stage it is
415 um2 smaller after global route, so the area saved at the start
stays saved through placement and repair. Of the 22 cells of the worst
stage path at global route, 14 are SLVT. The SLVT shares above count
the standard cells as the targets check does, without taps, fill and
SRAMs (6,056 of 20,384 after the repair, 6,504 of 22,668 at global
route); synthesis already placed 30.2% before any repair. The worst setup path at global
route (+7.7 ps) is a scan-enable path into a synchronizer's first stage,
which only the flow's constraints time.

The form is taken for release 1.1 (final revision section 3.3). Detailed
route, sign-off, the top and the own checks of this partition are judged
in run ms-8. The design review of the change (FR-19) measured the rest
on ar-3's global-route database: the standard cells leak 427 uW at SS
against 164 uW in ms-7f, the clock-tree builder placed 142 SLVT dummy
loads, and hold repair after the tree inserted 735 cells against 414 and
stopped short of its 10 ps margin (RSZ-0064).
