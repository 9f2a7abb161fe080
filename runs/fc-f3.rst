.. ======================================================================
.. fc-f3.rst    Top with the slew limit at the partition pins
.. ======================================================================

====================================================
fc-f3: top with the slew limit at the partition pins
====================================================

1. Run
======

In run ms-1 the scan links from the south edge into engine 3 reached the
partition pin at 584 ps of slew and missed setup by 54.5 ps. The
partition's view carries no slew limit, so neither placement nor route
repaired the link. Commit 18a9fd9 sets the kit's 320 ps limit on the
whole design in the top's constraints of both modes (specification
section 5.6), and fc-f3 built the top again from its floorplan on the
routed partition of te-f2 with ``make flow_classifier-final NUM_CORES=8``
and ran ``signoff run signoff/flow_classifier.toml``.

The stages took 1 hour 33 minutes, 63 minutes of them in detailed route.
At global route the links met (``u_engine3/scan_in[0]`` +66.1 ps with 116
ps of slew at the pin, ``u_engine3/scan_in[1]`` +9.4 ps), with no slew
violation left and no overflow. The tree and global route took 1,391 hold
cells (1,323 in ms-1).

2. Results
==========

Sign-off was stopped in its DRC run to free memory for the ECO below. By
then every check but drc, levels, goals, faults and the record had run,
and all passed except electrical and slack:

.. code-block:: text

   fail slew/func/SS: 4 pins over; worst ring_out_data[5] 0.38 ns (at most
        0.32), u_engine3/vector_features[46] 0.3366 ns (at most 0.32)
   fail setup/func/SS: -0.0304 ns (at least 0), u_engine3/vector_ready to
        u_engine_dispatch.g_entry[3].u_entry_gate.u_icg/ENA; 5 of 6158
        endpoints miss, by 0.09991 ns in all
   fail hold/func/FF: -0.015057 ns (at least 0), u_record_store.write_word[53]
        to u_record_store.g_ram[1].u_ram.u_macro/wd_in[14]; 11 of 6150
        endpoints miss

Sign-off now judges the design-wide limit at the partition pins. The
slews over it come from routes longer than global route had them, and
the setup and hold misses are new paths of this placement, none of them
on the scan links. The project's checks gave the results below.

* ``make flow_classifier-scan``: all nine chains shift.
* ``make flow_classifier-targets``: passed.
* ``make flat-timing``: fails, as listed below.

.. code-block:: text

   group                 corner  check     flat ps  views ps   diff ps
   partition_registers   slow    setup        -9.2                      MISS
   out_of_partitions     slow    hold         54.1      82.9     -28.8  differs beyond the margin
   top_registers         fast    hold        -15.1     -15.1      +0.0  MISS

The setup miss is the scan link into ``u_engine3/scan_in[1]``, which the
views time at +31.9 ps with only 32 ps of slew at the pin, so the 41 ps
between flat timing and the views does not come from the edge. The hold
difference is the minimum clock-to-output of ``result_margin[1]`` of
engine 1, 362.0 ps on the view against 335.1 ps through the partition's
netlist. Both show the views' scalar arcs off by more than the 25 ps of
specification section 5.6 on some pins, and the views are not yet
corrected.

==========================================  ==============  ==============
Figure                                      ms-1            fc-f3
==========================================  ==============  ==============
setup slack, SS, func, sign-off             -54.5 ps        -30.4 ps
hold slack, FF, sign-off                    +0.8 ps         -15.1 ps
slew at u_engine3/scan_in[0], SS            584 ps          116 ps (GRT)
slew over 320 ps, SS                        1 pin           4 pins
flat timing, setup into partitions          -282.8 ps       -9.2 ps
hold cells, tree and global route           1,323           1,391
detailed routing                            about 55 min    63 min
==========================================  ==============  ==============

3. Next
=======

What is left is small and spread, so it is taken by the ECO stage
(``make flow_classifier-eco``, run fc-eco2).
