.. ======================================================================
.. ho-2.rst    Standalone hand-off SDC and its check
.. ======================================================================

==================================================
ho-2: standalone hand-off SDC and its check
==================================================

1. Run
======

The hand-off copied each level's project SDC, which sources the sign-off
command's own ``sdc.tcl`` and calls the project's procedures, so chip
integration could not read it. ho-2 wrote standalone SDCs of both levels,
both modes and both revisions with ``make handoff-sdc`` and checked them
with ``make handoff-sdc-check`` (``flow/handoff_sdc.mk``, commit 8bc3abb),
on copies of the routed databases of runs ms-7 (base) and ms-7f (final),
the top's being its ECO database. Each revision ran with two jobs, beside
the other:

* ``make -j2 handoff-sdc handoff-sdc-check HANDOFF_RUN=ms-7``, 502 s;
* ``make -j2 handoff-sdc handoff-sdc-check REVISION=final HANDOFF_RUN=ms-7f``, 619 s.

No stage of the layout ran again. Every content stamp of both builds
matched its inputs before the run, and the largest session took 1.3 GB.
The tools were OpenROAD 26Q2 and OpenSTA 3.1.0.

2. Writing
==========

``flow/scripts/handoff_sdc.tcl`` reads the routed database in OpenROAD
with SS and FF loaded together, as the flow loads them, reads the
parasitics, sources the project SDC with the tree declared built, and
writes the constraints with ``write_sdc``. The port budgets keep their
reference to the clock arrival through ``-reference_pin``, naming the
register that ``at_mean_arrival`` chose for each clock. The file begins
with ``set_units -time ps -capacitance fF`` and a header that gives each
clock's mean arrival and the reference register's arrival at both
corners. Duplicate SRAM derates, written once for each corner's copy of
the same library, are dropped. The written files hold only the commands
below, with no ``source``, procedure or variable:

.. code-block:: text

   create_clock  current_design  set_case_analysis  set_clock_uncertainty
   set_driving_cell  set_false_path  set_input_delay  set_load
   set_max_delay  set_max_transition  set_output_delay
   set_propagated_clock  set_timing_derate  set_units

The header of the final top's shift SDC reads:

.. code-block:: text

   #   clock     corner      mean  reference  register
   #   clk       slow      412.55     418.56  u_verdict_merge.pointer[1]$_SDFFE_PN0P_/CLK
   #   clk       fast      246.18     249.32  u_verdict_merge.pointer[1]$_SDFFE_PN0P_/CLK
   #   ring_clk  slow      354.35     354.35  u_ring_stop.command_address[2]$_SDFFE_PP0P_/CLK
   #   ring_clk  fast      235.11     235.13  u_ring_stop.command_address[2]$_SDFFE_PP0P_/CLK

A bare ``sta`` read the base top's func SDC with the top's netlist, the
cell Liberty at SS and the partition's ``tree_engine_slow.lib`` alone,
without parasitics, with no message, and ``check_setup -verbose``
reported nothing.

3. Check
========

For each level and mode, ``flow/scripts/handoff_sdc_check.tcl`` reports
the worst setup and hold slack of every port group, of the paths between
registers, SRAMs, partitions and clock gates (``registers``), and of the
whole design (``all``), in five sessions on the same routed database
and parasitics:

* the project SDC in OpenROAD with SS and FF loaded together;
* the project SDC in OpenROAD at SS alone and at FF alone, as sign-off
  reads it;
* the written SDC in a bare ``sta`` at SS and at FF, with the netlist,
  the Liberty files and the parasitics only.

Inputs and outputs are grouped by interface, as the SDCs group them. The
check stops when a port falls in no group or in two.
``flow/scripts/handoff_sdc_compare.py`` then judges the figures. The
written SDC must give exactly the slacks of the project SDC read with
both corners, to within 0.005 ps, half the reported digit. Against a
corner read alone, each port group may differ by the shift between the
two reference registers of its own clocks at that corner, from their
early and late arrivals, plus 0.005 ps. The ``registers`` group must
agree exactly. A missing log line, a line not understood, a session that
did not end, or any message while an SDC is read fails the check.

4. Results
==========

Every check passed. The worst slacks of both readings at both corners are
listed below in ps, the project SDC with both corners loaded against the
written SDC in a bare ``sta``. Every pair is equal to the last reported
digit (0.001 ps in the summaries). Hold from the reset pins has no path,
since their hold checks are false paths.

The base revision (ms-7) gave the slacks below.

====================================  ========  ========  ========  ========  ========  ========  ========  ========
                                      SS setup            SS hold             FF setup            FF hold
------------------------------------  ------------------  ------------------  ------------------  ------------------
Level, mode, group                         SDC   written       SDC   written       SDC   written       SDC   written
====================================  ========  ========  ========  ========  ========  ========  ========  ========
tree_engine func vector_in               11.40     11.40     82.53     82.53    201.68    201.68     11.26     11.26
tree_engine func vector_out             232.84    232.84    107.00    107.00    297.57    297.57     54.23     54.23
tree_engine func result_out             201.37    201.37     98.83     98.83    288.00    288.00     46.96     46.96
tree_engine func ring_in               3207.75   3207.75     52.33     52.33   3596.41   3596.41     18.72     18.72
tree_engine func ring_out              3747.83   3747.83    136.72    136.72   3865.25   3865.25     63.07     63.07
tree_engine func reset_in               155.42    155.42     71.64     71.64    270.09    270.09     19.57     19.57
tree_engine func test_in                108.38    108.38     40.19     40.19    250.37    250.37     16.56     16.56
tree_engine func test_out               117.76    117.76    163.26    163.26    225.80    225.80     77.53     77.53
tree_engine func registers              165.01    165.01     22.84     22.84    378.93    378.93      6.06      6.06
tree_engine func all                     11.40     11.40     22.84     22.84    201.68    201.68      6.06      6.06
tree_engine shift vector_in            3632.01   3632.01    101.53    101.53   3804.41   3804.41     35.93     35.93
tree_engine shift vector_out           3821.81   3821.81    112.99    112.99   3894.83   3894.83     54.55     54.55
tree_engine shift result_out           3790.34   3790.34    104.82    104.82   3885.26   3885.26     47.28     47.28
tree_engine shift ring_in              3207.75   3207.75     52.33     52.33   3596.41   3596.41     18.72     18.72
tree_engine shift ring_out             3747.83   3747.83    136.72    136.72   3865.25   3865.25     63.07     63.07
tree_engine shift reset_in             3766.45   3766.45     65.64     65.64   3872.83   3872.83     19.25     19.25
tree_engine shift test_in              3778.81   3778.81    101.28    101.28   3878.95   3878.95     39.79     39.79
tree_engine shift test_out             3706.73   3706.73    163.26    163.26   3823.07   3823.07     77.53     77.53
tree_engine shift registers             269.73    269.73     29.77     29.77    650.32    650.32      9.03      9.03
tree_engine shift all                   269.73    269.73     29.77     29.77    650.32    650.32      9.03      9.03
flow_classifier func descriptor_in       54.28     54.28     49.91     49.91    193.63    193.63      9.73      9.73
flow_classifier func descriptor_out      74.17     74.17    204.44    204.44    198.43    198.43     94.28     94.28
flow_classifier func verdict_out        343.67    343.67     93.69     93.69    436.97    436.97     41.49     41.49
flow_classifier func ring_in           5686.68   5686.68     60.33     60.33   5797.99   5797.99     25.16     25.16
flow_classifier func ring_out          5424.69   5424.69    135.70    135.70   5651.92   5651.92     68.18     68.18
flow_classifier func reset_in            76.54     76.54      none      none    291.14    291.14      none      none
flow_classifier func test_in             22.42     22.42     87.10     87.10    239.83    239.83     10.92     10.92
flow_classifier func test_out           164.04    164.04    178.39    178.39    353.21    353.21     85.57     85.57
flow_classifier func registers           59.26     59.26     19.93     19.93    479.92    479.92      4.38      4.38
flow_classifier func all                 22.42     22.42     19.93     19.93    193.63    193.63      4.38      4.38
flow_classifier shift descriptor_in    5711.53   5711.53     49.31     49.31   5848.41   5848.41      8.19      8.19
flow_classifier shift descriptor_out   5716.92   5716.92    205.04    205.04   5843.66   5843.66     95.82     95.82
flow_classifier shift verdict_out      5786.42   5786.42    150.88    150.88   5882.20   5882.20     68.95     68.95
flow_classifier shift ring_in          5686.68   5686.68     60.33     60.33   5797.99   5797.99     25.16     25.16
flow_classifier shift ring_out         5424.69   5424.69    135.70    135.70   5651.92   5651.92     68.18     68.18
flow_classifier shift reset_in          916.41    916.41      none      none    959.48    959.48      none      none
flow_classifier shift test_in          5429.67   5429.67     86.49     86.49   5644.60   5644.60      9.38      9.38
flow_classifier shift test_out         5628.89   5628.89    178.39    178.39   5783.82   5783.82     85.57     85.57
flow_classifier shift registers         211.03    211.03     29.79     29.79    609.90    609.90      8.80      8.80
flow_classifier shift all               211.03    211.03     29.79     29.79    609.90    609.90      8.19      8.19
====================================  ========  ========  ========  ========  ========  ========  ========  ========

The final revision (ms-7f) gave the slacks below.

====================================  ========  ========  ========  ========  ========  ========  ========  ========
                                      SS setup            SS hold             FF setup            FF hold
------------------------------------  ------------------  ------------------  ------------------  ------------------
Level, mode, group                         SDC   written       SDC   written       SDC   written       SDC   written
====================================  ========  ========  ========  ========  ========  ========  ========  ========
tree_engine func vector_in               35.73     35.73     72.78     72.78    216.20    216.20     11.53     11.53
tree_engine func vector_out             233.33    233.33    105.50    105.50    296.66    296.66     53.72     53.72
tree_engine func result_out             200.93    200.93    104.27    104.27    282.61    282.61     52.55     52.55
tree_engine func ring_in               3060.91   3060.91     60.58     60.58   3522.62   3522.62     24.14     24.14
tree_engine func ring_out              3736.68   3736.68    156.51    156.51   3861.90   3861.90     74.47     74.47
tree_engine func reset_in               158.63    158.63     70.48     70.48    272.68    272.68     17.45     17.45
tree_engine func test_in                168.56    168.56     42.42     42.42    257.15    257.15     10.26     10.26
tree_engine func test_out               128.08    128.08    172.46    172.46    242.57    242.57     97.97     97.97
tree_engine func registers               49.10     49.10     26.69     26.69    298.78    298.78      4.78      4.78
tree_engine func all                     35.73     35.73     26.69     26.69    216.20    216.20      4.78      4.78
tree_engine shift vector_in            3655.11   3655.11    110.94    110.94   3815.41   3815.41     41.69     41.69
tree_engine shift vector_out           3834.38   3834.38    103.81    103.81   3900.44   3900.44     50.27     50.27
tree_engine shift result_out           3801.99   3801.99    102.58    102.58   3886.39   3886.39     49.10     49.10
tree_engine shift ring_in              3060.91   3060.91     60.58     60.58   3522.62   3522.62     24.14     24.14
tree_engine shift ring_out             3736.68   3736.68    156.51    156.51   3861.90   3861.90     74.47     74.47
tree_engine shift reset_in             3757.58   3757.58     72.17     72.17   3868.90   3868.90     20.89     20.89
tree_engine shift test_in              3831.91   3831.91     53.90     53.90   3899.80   3899.80     19.33     19.33
tree_engine shift test_out             3675.78   3675.78    235.83    235.83   3820.86   3820.86    123.56    123.56
tree_engine shift registers             302.64    302.64     31.24     31.24    653.57    653.57      7.94      7.94
tree_engine shift all                   302.64    302.64     31.24     31.24    653.57    653.57      7.94      7.94
flow_classifier func descriptor_in       51.26     51.26     47.72     47.72    187.15    187.15      9.00      9.00
flow_classifier func descriptor_out     116.14    116.14    150.52    150.52    220.38    220.38     68.88     68.88
flow_classifier func verdict_out        362.96    362.96    100.65    100.65    443.13    443.13     46.66     46.66
flow_classifier func ring_in           5612.10   5612.10     38.89     38.89   5792.03   5792.03      8.53      8.53
flow_classifier func ring_out          5358.19   5358.19    203.04    203.04   5625.45   5625.45    113.84    113.84
flow_classifier func reset_in            83.50     83.50      none      none    300.76    300.76      none      none
flow_classifier func test_in             28.34     28.34     69.55     69.55    246.04    246.04     14.64     14.64
flow_classifier func test_out           183.62    183.62    137.45    137.45    331.82    331.82     66.13     66.13
flow_classifier func registers           83.11     83.11     18.54     18.54    475.85    475.85      1.81      1.81
flow_classifier func all                 28.34     28.34     18.54     18.54    187.15    187.15      1.81      1.81
flow_classifier shift descriptor_in    5701.19   5701.19     52.21     52.21   5837.00   5837.00     11.32     11.32
flow_classifier shift descriptor_out   5766.22   5766.22    146.03    146.03   5870.53   5870.53     66.56     66.56
flow_classifier shift verdict_out      5813.04   5813.04    127.19    127.19   5893.28   5893.28     58.91     58.91
flow_classifier shift ring_in          5612.10   5612.10     38.89     38.89   5792.03   5792.03      8.53      8.53
flow_classifier shift ring_out         5358.19   5358.19    203.04    203.04   5625.45   5625.45    113.84    113.84
flow_classifier shift reset_in          916.40    916.40      none      none    959.52    959.52      none      none
flow_classifier shift test_in          5428.27   5428.27     69.55     69.55   5645.89   5645.89     14.64     14.64
flow_classifier shift test_out         5811.35   5811.35    137.45    137.45   5888.68   5888.68     66.13     66.13
flow_classifier shift registers         301.81    301.81     31.75     31.75    624.34    624.34      8.47      8.47
flow_classifier shift all               301.81    301.81     31.75     31.75    624.34    624.34      8.47      8.47
====================================  ========  ========  ========  ========  ========  ========  ========  ========

Sign-off reads the project SDC one corner at a time, and at a corner
alone ``at_mean_arrival`` can choose another register than with both
corners loaded. The written SDC then differs from that reading by the
shift between the two registers' arrivals, as listed below in ps (the
largest difference of any figure, and the reference shift of clk). The
shift of ``ring_clk`` is at most 0.222 ps.

========  ===============  =====  =============  =============  ==================
Revision  Level            Mode   SS difference  FF difference  clk shift, SS / FF
========  ===============  =====  =============  =============  ==================
base      tree_engine      func   0.686          0.438          0.686 / 0.437
base      tree_engine      shift  0.000          0.396          0.000 / 0.394
base      flow_classifier  func   0.164          0.161          0.163 / 0.161
base      flow_classifier  shift  0.111          3.301          0.000 / 3.301
final     tree_engine      func   1.882          1.667          1.882 / 1.667
final     tree_engine      shift  0.341          0.426          0.341 / 0.425
final     flow_classifier  func   0.559          0.141          0.559 / 0.141
final     flow_classifier  shift  0.000          6.292          0.000 / 6.292
========  ===============  =====  =============  =============  ==================

The largest is in the final top's shift mode at FF. There no register of
``clk`` lies near its mean at SS (the nearest is 6.0 ps from it), and the
register chosen for both corners is the one chosen at SS alone. Read at
FF alone, the project SDC takes ``in_descriptor[15]``, whose early
arrival is 6.3 ps earlier, so the written SDC reads the descriptor
inputs' hold at FF as +11.32 ps where that reading gives +5.03 ps:

.. code-block:: text

   group           check  corner    project  hand-off    diff  one corner    diff  allowed
   descriptor_in   hold   fast        11.32     11.32   +0.00        5.03   +6.29    6.297
   all             hold   fast         8.47      8.47   +0.00        5.03   +3.44    6.297

In the final partition's func mode the written SDC is 1.88 ps
pessimistic at SS (vector inputs +35.73 ps, against +37.62 ps at SS
alone, which is sign-off's +37.6 ps of ms-7f). One register cannot match both
single-corner readings, so the hand-off states the chosen register and
its arrival at each corner in its header.

5. Bad input
============

The check was run twice on an altered copy of the base partition's func
SDC, each time with the written file put back afterwards. With the
setup budget of ``vector_features[33]``, the worst vector input, raised
from 600.0 to 600.5 ps in one line, it failed:

.. code-block:: text

   vector_in       setup  slow        11.40     10.90   -0.50       12.09   -1.19    0.691  FAIL
   all             setup  slow        11.40     10.90   -0.50       12.09   -1.19    0.691  FAIL
   tree_engine_func: FAIL, 2 figures beyond the allowed difference
   make: *** [flow/handoff_sdc.mk:82: handoff-sdc-check-tree_engine-func] Error 1

With one register of a ``set_max_delay -from`` list misnamed
(``core_reply_datum[0]``), the bare session read the rest and the slacks
alone would not have shown it. The check failed on the message:

.. code-block:: text

   tree_engine_func_handoff_slow.check.log: the SDC read with a message:
   Warning 349: tree_engine_func.sdc line 474, instance
   'u_ring_stop.core_reply_datum[0]$_SDFFE_PP0P_' not found.

6. Not checked
==============

* Both sides read the flow's extraction (``final.spef``, the hand-off's
  parasitics) and the kit's Liberty files, not sign-off's own extraction
  and its amended sequential libraries, so the figures above are close
  to sign-off's but not its own.
* Only setup and hold (clock gating checks included) were compared, at SS
  and FF. The TT corner, pulse width, slew, capacitance and fanout were
  not.
* Flat timing across both levels was not run with the written SDCs. It
  keeps the project SDC and its own reference registers.
* The written SDCs were read only by OpenSTA. Another reader, and a
  session whose first library is not in ps and fF, were not tried.
* ``make handoff`` still copies the project SDCs to the same file names,
  and it was not run here.
