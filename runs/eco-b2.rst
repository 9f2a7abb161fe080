.. ======================================================================
.. eco-b2.rst    Hold of the base top's ECO after run ms-18
.. ======================================================================

=================================================
eco-b2, eco-b3: hold of the base top's ECO
=================================================

Both runs worked on a copy of run ms-18's base levels (scratch clone
``fix-b``), on 7 and 4 threads, to find a fix for the base top's hold
miss at FF (-3.3 ps, ``runs/ms-18.rst``).

eco-b2 (commit 77421b1): the ECO again from the routed top, with hold
repair aiming 20 ps above zero in place of 8. It ended in 1,428 s; its
own reading after repair was hold +17.2 ps, and it routed 9,077 nets
again. ``signoff run signoff/flow_classifier.toml --only slack`` then
read hold at FF -0.1 ps (-0.087 ps) at one endpoint,
``u_record_store.g_ram[1]``'s ``wd_in[21]``. A larger margin gives more
delay cells and more nets routed again, each of which may be laid beside
a clock wire, so it was not taken further.

eco-b3 (``flow/flow_classifier/eco_hold.tcl`` of 6f148c6): a second
pass on eco-b2's routed top, reading sign-off's extraction of it from
the slack run, repairing hold alone with 8 ps: 3 delay cells, 31 nets
routed again. ``signoff run --only slack`` on its database passed all 36
items: hold at FF +8.9 ps (``wd_in[24]`` of ``g_ram[1]``), setup
+27.8 ps at SS (the scan link into ``u_engine3``), output hold +49.0 ps.
The pass reads the three scan-enable paths into the ring synchronizers'
first stages as flow.sdc leaves them, -13.7 ps of setup, which sign-off
does not time since it holds ``scan_en`` and ``test_mode`` constant; the
repair was not held back by them.

The second pass with the base's 8 ps, after a first pass with 8 ps, is
the base top's ECO from 6f148c6 on (run ms-19).
