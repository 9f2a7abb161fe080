.. ======================================================================
.. vw-1.rst    The partition's timing views against flat timing
.. ======================================================================

===========================================================
vw-1: The partition's timing views against flat timing
===========================================================

1. Question
===========

Run ms-2 left flat timing (``make flat-timing``) failing across the
partition boundary at SS: setup into the partitions read -9.9 ps flat
against +16.8 ps on the views, and hold across the boundary differed by
26.0 ps into and 28.8 ps out of the partitions, beyond the 25 ps of
specification section 5.6. This run found the causes on ms-2's routed
databases (``/var/cache`` copies of that run, commit c2b52f4) and checked
each fix there before any layout was run again. Every figure below is at
SS unless named otherwise.

2. Findings
===========

2.1 The views' arcs
-------------------

``write_timing_model`` writes one table an arc. A stand-alone timing
session of the routed partition (``sta``, both SPEFs of the run) gave for
engine 1's ``result_margin[1]`` a clock to output of 373.6 ps late and
354.2 ps early without derates, 392.3 ps late and 336.5 ps early with the
partition's derates of 0.95 and 1.05. The view holds about 381 ps at 3 fF
in its one table, and the view written after ``unset_timing_derate`` was
identical to the one written with derates: the tables come from the
underated late analysis. The top then derates the table again, so its
early arrival (0.95 x 381 = 362 ps) lay 29 ps after flat timing's
(333 ps). Setup and hold at the inputs are scalars.

Pin by pin (a script that reports the worst slack through each of the
764 timed partition pins, flat and on the views), the views read:

======================  ==================================  ========================
Pins                    flat minus views, SS                flat minus views, FF
======================  ==================================  ========================
inputs, setup           -112.3 to -32.3 ps, median -59.7    -86.4 to -18.1 ps
inputs, hold            -19.2 to +57.2 ps, median +8.1      -10.4 to +48.9 ps
outputs, setup          +6.7 to +18.3 ps                    -0.5 to +8.7 ps
outputs, hold           -33.7 to +18.8 ps, median -28.3     -17.9 to +19.1 ps
======================  ==================================  ========================

So the views were optimistic for setup into the partitions by up to
112 ps, and for hold out of them by up to 34 ps.

2.2 The input transition
------------------------

With the constraints measured from a sharp edge, engine 3's ``scan_in[0]``
still read 44 to 49 ps better on the views than flat. In flat timing the
edge reaches the first delay cell inside (``hold2306``, HB4xp67) at
150.9 ps of slew and that cell takes 135.5 ps; from a sharp edge it takes
82.4 ps, and with ``set_input_transition 150`` in the stand-alone session,
135.3 ps. A scalar constraint cannot hold that.

2.3 The port budgets in flat timing
-----------------------------------

The top's SDC counts its port budgets from the register nearest the mean
clock arrival (``at_mean_arrival`` of the sign-off tool's ``sdc.tcl``).
Over both netlists that mean takes in the partitions' own registers: the
budget of ``scan_in[7]`` began at 892.2 ps flat and 870.6 ps on the views,
so every input budget was 21.6 ps later in flat timing. That alone made
setup into the partitions worse and hold into them better in flat timing.

3. Fixes
========

* ``flow/scripts/abstract.tcl`` measures, in the session that writes the
  view, every arc with the partition's derates, from a port delay of 0
  against the ideal clock edge and with no uncertainty: setup and hold of
  each input at 5, 40, 80, 160 and 320 ps of input transition, and the
  late and early clock to output at 5.76 fF. ``flow/scripts/view_arcs.py``
  writes them into the view: constraint tables over the constrained pin's
  transition, and delay tables shifted so that the top's derate gives the
  late arrival in the SS and TT views and the early arrival in the FF
  view. ``scan_en`` and ``test_mode`` keep their arcs, since sign-off
  holds them by case analysis. ``tests/test_view_arcs.py`` checks the
  writer, and that it stops on a missing or unmatched measurement.
* ``flow/scripts/flat_timing.tcl`` lets the run on the views record the
  reference registers that ``at_mean_arrival`` chose, and the flat run
  takes the same ones (``top_clock_reference`` in the top's SDC, unset
  in sign-off).

A measurement behind a BUFx4 driver in place of the transition tables
was tried first and left engine 3's ``scan_in[1]`` 25 to 29 ps
pessimistic and ``scan_in[0]`` 44 to 49 ps optimistic, since the top's
own drivers differ from pin to pin.

4. Result
=========

Flat timing on ms-2's routed databases, with the new views of the same
partition and the reference registers of the run on the views:

.. code-block:: text

   group                 corner  check     flat ps  views ps   diff ps
   into_partitions       slow    setup        11.7       5.9      +5.8
   out_of_partitions     slow    setup        27.7      32.8      -5.1
   top_registers         slow    setup        15.8      15.8      +0.0
   into_partitions       slow    hold         77.7      69.0      +8.7
   out_of_partitions     slow    hold         54.7      69.0     -14.3
   top_registers         slow    hold         20.2      20.2      +0.0
   into_partitions       fast    hold          6.2       8.7      -2.5
   out_of_partitions     fast    hold         38.0      36.8      +1.2
   top_registers         fast    hold          5.6       5.6      +0.0
   flat timing: PASS

==============================================  ==========  ==========
Figure                                          before      after
==============================================  ==========  ==========
setup into partitions, flat, SS                 -9.9 ps     +11.7 ps
largest flat-to-views difference                28.8 ps     14.3 ps
views' hold out of partitions, optimism, SS     28.8 ps     14.3 ps
==============================================  ==========  ==========

The remaining 14.3 ps is the SS view's hold out of the partitions: its
delay tables carry the late arrival, where setup binds, so the top's
early derate on them lands above the early arrival. The FF view carries
the early arrival and agrees within 1.2 ps.

The top itself has to be built again on these views, since its repair
now sees paths into the partitions as flat timing does; run ms-3 does
that.
