.. ======================================================================
.. ms-11.rst    Second release run of 1.1.1, one setup miss
.. ======================================================================

=================================================
ms-11: second release run of 1.1.1, one setup miss
=================================================

1. Run
======

Run ms-11 cloned commit 8d1a4b8 into a new folder and ran the commands
of run ms-10 in that checkout, which stayed unchanged. Its ``build/`` held
copies of the level folders of run ms-10, so only the final top's ECO and
everything after it ran again, and the partition's sign-off and own
checks ran on the partition of release 1.1. The start was 02:20 UTC, on
the machine's 15 cores, beside other work.

2. ECO
======

The ECO's setup repair now kept every buffer. It began from the routed
top in sign-off's own extraction, which read setup +8.0 ps and hold
-12.9 ps::

   eco: before: setup 8.0 ps, hold -12.9 ps, setup TNS 0.0 ps
   [INFO RSZ-0051] Resized 12 instances: 2 up, 0 up match, 0 down, 10 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   eco: hold repair keeps 25 ps of setup
   [INFO RSZ-0046] Found 351 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 23 hold buffers.
   eco: after repair: setup 12.8 ps, hold 14.0 ps, setup TNS 0.0 ps

The setup repair aims 50 ps above zero in base-1.0's ECO script. Its
third resize moved the worst endpoint to the scan link into
``u_engine3`` (``scan_in[6]`` to ``u_engine3/scan_in[0]``), from +28.2 ps
to +12.8 ps by the ECO's reading, and nine more resizes left it there.
The hold repair took 351 endpoints under its 14 ps margin with 23 delay
cells (ms-9: 347 endpoints, 49 cells, with no setup margin). The ECO
rerouted 3,969 nets and ended in 3,943 s.

3. Sign-off
===========

Sign-off of the top failed at one endpoint, the scan link that the ECO
had read at +12.8 ps::

   FAIL  slack        35 of 36 items passed, 101 s
           fail setup/func/SS: -0.013713 ns (at least 0), scan_in[6] to u_engine3/scan_in[0]; 1 of 6158 endpoints miss, by 0.01371 ns in all

Every other check that had ended when this record was written passed,
among them ``electrical``, ``frozen``, ``equiv``, ``bench``,
``gatesim``, ``power``, ``routing``, ``lvs`` and ``ir``. The ECO's
reading of the link was 26.5 ps better than sign-off's, the error that
base-1.0's ECO script meets with its 50 ps margin (run ms-3). Here the
margin itself set the repair going on a top whose worst path, in
sign-off's own extraction, already stood at +8.0 ps.

4. Hand-off
===========

``make handoff REVISION=final`` ended with exit status 0 in 1,157 s, and
``make handoff-model-check REVISION=final`` with exit status 0. With one
buffer at each pin, the Liberty view now agrees with the routed top
within 3.9 ps at every corner, against 25.8 ps at SS in run ms-9::

   model_check: slow: 287 port checks, largest difference +3.9 ps at ring_in_data[0] hold, 0 beyond 25.0 ps
   model_check: typical: 287 port checks, largest difference +2.6 ps at ring_in_data[3] hold, 0 beyond 25.0 ps
   model_check: fast: 287 port checks, largest difference +1.8 ps at ring_in_data[5] hold, 0 beyond 25.0 ps

The output checks on the other arrival, shown and not judged, are
largest at ``ring_in_ready`` as before (+195.6 ps at SS). The top of this
run is not signed off, so its views are not released.

5. Fix
======

The ECO's setup repair aims at zero (commit bae28f4), so that it acts
only on a path that sign-off's extraction reads below zero, and leaves
the cells of a top that meets setup unresized. Run ms-12 repeated the
release run at that commit.
