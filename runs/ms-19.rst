.. ======================================================================
.. ms-19.rst    Release runs ms-19 and ms-20, stopped
.. ======================================================================

=====================================
ms-19, ms-20: release runs, stopped
=====================================

Both runs ran ``make release NUM_CORES=7 SIGNOFF_FLAGS=--record`` in a
clean clone, on a build seeded with the level folders of the run before,
and were stopped.

ms-19 (6f148c6, build of ms-18, start 02:05 UTC): the base top was laid
out again from placement with base-1.0's pins. It was stopped at 02:42
UTC in the base top's ECO, because the new own check
``flow_classifier-desc-ready`` looked for the reset synchronizer's
register under the name ``stage2``, which synthesis names
``rst_sync_n``, and would have failed at both tops (fixed in 01f3228,
where the check reads +104.3 ps into ``desc_ready`` on ms-18's final
top).

ms-20 (01f3228, build of ms-19, start 02:42 UTC): the base top's first
ECO pass read, after repair, hold +3.8 ps; the second pass read hold
+3.9 ps in sign-off's extraction of the first pass, put two delay cells
that did not raise it, and its incremental global route of 69 nets
stopped on congestion (``GRT-0116``), so the ECO step failed after
1,419 s. The final revision's sign-off waits for the base's ECO and
would not have run; the run was stopped at 03:14 UTC. The second pass
now acts only on a hold miss (d624c6a).
