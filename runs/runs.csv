run,level,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
te-01,tree_engine,uncommitted,floorplan,,,,,,7038,scan swap refused by OpenDB (ODB-0045)
te-02,tree_engine,uncommitted,floorplan,,,,,,7259,recreated flops left empty SDC exceptions (STA-0562)
te-03,tree_engine,uncommitted,place,0.000,0.000,-0.010,,,7364,setup slack +0.004 ns; VSS rail stubs in the pin channels (PSM-0069)
te-04,tree_engine,uncommitted,place,0.000,0.000,-0.008,,,7365,stage path +0.056 ns; hold before the tree; supply and constraint checks pass
fc-01,flow_classifier,uncommitted,synth,,,,,,,front end could not elaborate the blackboxed partition without the 256x34 view
fc-02,flow_classifier,uncommitted,synth,,,,,,,parameter on the blackboxed partition rejected by OpenSTA (STA-0171)
fc-03,flow_classifier,uncommitted,floorplan,,,,,,,top M6 straps split by the partitions (PDN-0179)
fc-04,flow_classifier,uncommitted,place,-1.103,-516.7,-0.930,,,70736,partition abstract from the placed database carries ~1 ns of unbuffered clock; ports meet; 2 unconstrained reset synchronizer inputs
te-05,tree_engine,uncommitted,place,0.000,0.000,-0.008,,,7365,make ci-flow on 6 threads from the final scripts; same figures and picture as te-04; all checks pass
te-06,tree_engine,uncommitted,place,-0.055,-23.003,-0.010,,,8354,depth 16; all misses scan_en to SE (flow-only requirement); stage path +0.056 ns
te-07,tree_engine,uncommitted,cts,0.000,0.000,0.010,,,8484,tree and repair at depth 16; worst setup +0.022 ns (stage 0 to 1 through 3 hold buffers); placed +0.070 ns; 1449 hold buffers; abstract from 4_cts
fc-05,flow_classifier,uncommitted,place,-0.116,-0.231,-0.016,,,78058,depth 16 on the te-07 abstract; only 2 scan_out chain links unbuffered after stitching; interfaces meet; 0 unconstrained endpoints
te-08,tree_engine,uncommitted,cts,0.000,0.000,0.010,,,8484,identical to te-07: the multicycle on scan_en never reached the run because ORFS copies flow.sdc at synthesis and the stamp put it in the floorplan
te-09,tree_engine,uncommitted,cts,0.000,0.000,0.010,,,8485,scan controls on 10-cycle multicycles in the flow SDC; placed +0.053 ns (stage 13-14); after tree +0.004 ns (scan_en into ring synchronizer SE) and stage 0-1 +0.023 ns; 1490 hold buffers; views rewritten
fc-06,flow_classifier,uncommitted,place,-0.127,-0.246,-0.018,,,78059,views of te-09; repair_design after stitching left the chain links alone (abstract pins have no slew limit); 2 scan_out misses
fc-07,flow_classifier,uncommitted,place,0.000,0.000,-0.018,,,78059,views of te-09; BUFx4 at each partition pin driving a top output; worst setup +0.046 ns (scan_out[6]); hold against ideal top clock; 0 unconstrained endpoints
te-10,tree_engine,uncommitted,place,,,,,,,make ci-flow from an empty build folder on 8 threads: 8 min 41 s; 14643 cells at 52.9% as in te-09; all checks pass; timing not read
te-g1,tree_engine,uncommitted,global route,-0.010,,,0,,,copy of the te-09 tree database; 0 overflow on M2 to M6; worst path scan_en to SE (flow only); stage path +0.011 ns
te-e1,tree_engine,uncommitted,synth,,,,,,17.6,"one (34,27) SEC-DED decoder stage alone: 145 cells; final revision estimated at +660 um2 (30%), 57.0% in the present outline"
fc-08,flow_classifier,431afa5,place,0.000,0.000,-0.017,,,,chain-link buffers renamed (buffer drives the port's own net); worst setup +0.034 ns; desc_ready +0.099 ns; check passes
te-e2,tree_engine,uncommitted,place,-0.026,-0.200,-0.010,,,9175,trial of inline SEC-DED correction in the stage (parallel form) on the 181.98 x 90.99 outline; stage path -0.026 ns against +0.048 ns for the base placed the same way; -0.001 ns after setup repair; +831 um2 of cells; serial form -0.068 ns and +479 um2
te-p1,tree_engine,4f07bc1,final,0.027,0.000,0.002,1,0,8494,"first pass to GDS in 181.98 x 90.99 um; one M6 overflow at global route beside level 0 (continued with -allow_congestion); sign-off: setup +27.3 ps SS, hold +2.4 ps FF, IR 0.37%, 0 DRC; misses: test_mode unread, scan_out without buffers, clock slew 80 ps at TT"
te-f1,tree_engine,e6b8a63,final,0.024,0.000,-0.000,0,0,8510,"frozen RTL, flow of 30770af; no overflow; sign-off: setup +24.4 ps SS, hold +10.9 ps SS and -0.06 ps FF on one SRAM input, 0 routing and DRC violations, IR 0.35%, 49.0 mW; 17 clock pins at 80 ps at TT"
te-eco1,tree_engine,uncommitted,eco,0.023,0.000,0.008,,,,"ECO on a copy of te-f1: leaf buffers cloned for the 17 slow clock pins, 43 hold buffers; figures from the ECO session's own timing; detailed route unfinished at the time of recording"
fc-p1,flow_classifier,4f07bc1,global route,,,,0,,,"views of te-p1; clock tree trials (stock builder stopped at RSZ-0060; partitions tapping the tree, 60 um buffer distance: -96.7 ps setup, -34.5 ps hold after the tree); detailed route stopped in its first pass with 3,846 violations"
fc-f1,flow_classifier,e6b8a63,final,-0.156,,-0.171,0,2,,"frozen RTL, flow of ef9e499; sign-off: setup -156 ps SS, desc_ready -124 ps, hold -171 ps SS and -160 ps FF on scan inputs, port skew 118 ps, IR 6.6% and 7.5%, 2 M4 spacing markers; flat timing fails"
te-f2,tree_engine,cc41734,final,0.012,0.000,0.006,0,0,2723,"own clock trunk with a tap per SRAM pair, compares mapped for delay, delay cells for hold; SIGNOFF PASS; stage path +165.0 ps SS; flops 251-314 ps SS; clock slew 24.5 ps TT; 741 hold cells; IR 0.37% / 0.40%; 49.75 mW"
fc-f2,flow_classifier,8bfa420,final,0.039,0.000,0.004,0,0,1923,"own clock distribution, M7-M9 grid, scan order, SRAM gap; slack, clocks, routing, DRC, levels pass; netlist readers refused buffers named like their nets (equiv, gatesim, power, IR not run); vector bus slew 412 ps"
te-f3,tree_engine,0d44661,final,-0.049,-0.368,0.005,0,0,3194,"final revision (decode-first SEC-DED) in the base outline; stage path -49.2 ps SS; pins moved against the base ([frozen] fails); 56.5% utilization; all other checks pass"
ms-1,flow_classifier,1b4354c,final,-0.054,-0.072,0.001,0,0,1938,"first whole make signoff from a clean checkout (8f6a5f6, top fixes to 1b4354c pulled before the top); partition SIGNOFF PASS; top fails setup on two scan links into engine 3 and one slew of 323.7 ps; IR 1.56% / 1.50%; DRC clean; flat timing fails setup on the same links"
fc-eco1,flow_classifier,5623c38,eco,,,,,,,"top ECO on ms-1: scan link into engine 3 met at +19.6 ps in its own timing (304 buffers, 13 hold cells); detailed route stopped with DRT-1231 on an untouched flop's SE pin; no database written"
te-e4,tree_engine,f1f3299,place,0.000,0.000,-0.023,,,9393,"final revision, syndrome-select stage: stage path +10.2 ps SS at placement (decode-first -160.8 ps placed the same way); worst setup +7.1 ps; 27,775 synthesized cells against 19,638; start utilization 57.1% against 53.1%; hold before the tree"
fc-f3,flow_classifier,18a9fd9,final,-0.030,-0.100,-0.015,0,,,"top with the 320 ps design-wide slew limit (binds at the partition pins); scan links met (u_engine3/scan_in[0] 116 ps of slew at GRT); sign-off stopped in DRC: 4 slews over 320 ps, setup -30.4 ps at dispatch clock-gate enables, hold -15.1 ps at FF on record SRAM write data; flat timing -9.2 ps setup into engine 3, hold out of partitions 28.8 ps apart"
te-f4,tree_engine,8538ce2,grt,-0.0002,,,0,,,"final revision, syndrome-select stage with base pin places: stage path +1.6 ps after the tree, -0.2 ps at global route with repair aimed at 0 ps; weak drivers on the path (AOI22x1 into an SRAM address at 145 ps)"
te-f5,tree_engine,06775eb,grt,0.034,,,0,,,"final revision, repair aimed at 40 ps (SETUP_SLACK_MARGIN for the final partition): stage path +34.3 ps at SS at global route; detailed route not finished in this run"
fc-eco2,flow_classifier,456f586,eco,,,,,0,,"top ECO on fc-f3 with sign-off's extraction: 22 slew buffers, 1 hold cell, clock-gate enables met; routed with no violation and no DRT-1231; stopped before writing its database because eco.tcl was edited during the run"
ms-2,flow_classifier,c2b52f4,eco,0.016,0.000,0.006,0,0,1981,"second whole make signoff from a clean checkout (18a9fd9, ECO stage to c2b52f4, recipe fixes ca4a77f); partition SIGNOFF PASS with te-f2 figures; top after ECO: setup +15.8 ps, hold +5.6 ps, DRC, LVS, IR pass; SIGNOFF FAIL on electrical only (ring_out_data[5] 380 ps, ring_out_data[1] 326.5 ps); flat timing fails across the boundary (-9.9 ps setup, 26.0 and 28.8 ps apart on hold)"
te-f5,tree_engine,caeec1a,final,0.039,0.000,0.002,0,0,3529,"final revision te-f5 to GDS and signed off: stage path met +39.5 ps at SS, hold +2.3 ps, frozen ports and pins pass; SIGNOFF FAIL on electrical (no buffer at scan_in[1]) and mutants (19 of 30)"
vw-1,flow_classifier,caeec1a,views,0.012,,0.006,,,,"views with derated, slew-indexed arcs and the top's reference registers in flat timing, on ms-2's databases: flat timing passes, setup into partitions +11.7 ps flat, largest flat-to-views difference 14.3 ps (was 28.8)"
ms-3,flow_classifier,caeec1a,eco,-0.023,-0.023,0.004,0,0,1971,"make signoff in the working checkout on the views of vw-1; partition SIGNOFF PASS (te-f2 figures); top rebuilt and ECO'd: electrical passes (three ring outputs buffered by the extraction), SIGNOFF FAIL on slack only: scan link scan_in[6] to u_engine3/scan_in[0] -22.5 ps at SS; flat timing fails on the same link (-18.8 ps), views within 18.6 ps of flat"
ms-3f,flow_classifier,caeec1a,eco,0.001,0.000,0.008,0,0,1972,"make signoff REVISION=final beside ms-3: final partition SIGNOFF OPEN (electrical pending: no buffer at scan_in[1]; mutants 27 of 30); final top after ECO passes slack, electrical, frozen, routing, LVS, IR; DRC passes; setup +1.0 ps, hold +7.5 ps; SIGNOFF FAIL on mutants 25 of 30 and the missing record row, partition level open; flat timing not finished at the record"
fc-eco3,flow_classifier,7f0baec,eco,0.022,0.000,0.004,0,0,1972,"top ECO on ms-3's routed top: extraction read before the SDC, scan_en paths into the ring synchronizers given ten cycles, setup margin 50 ps; the scan link into engine 3 from -22.5 to +22.1 ps (four BUFx12f); SIGNOFF PASS with --record (checkout b9828dd); flat timing passes, setup +25.3 ps flat"
te-eco2,tree_engine,7f0baec,eco,,,,,,,"final revision: ECO that buffered scan_in[1] on te-f5's routed partition; detailed route stopped with DRT-1231 on an untouched scan pin; withdrawn, the buffer moved to the stitch (scan_inputs.tcl)"
te-f6,tree_engine,d50bd9a,final,0.011,,,,,,"final partition from synthesis with the ring fix and a buffer at each chain input (scan_inputs.tcl): flow report +10.85 ps, 57% at placement; sign-off had passed 25 items when the machine was replaced, verdict lost; built again in ms-4f"
ms-4,flow_classifier,4f26538,signoff,0.022,0.000,0.004,0,0,1972,"make signoff from a clean checkout, both levels from RTL, 6 threads, 4 h 55 min: SIGNOFF PASS tree_engine (27 items, te-f2 figures) and flow_classifier (28 items, fc-eco3 figures), own checks and flat timing pass; releases the base (base-1.0)"
ms-4f,flow_classifier,4f26538,eco,,,,,,,"make signoff REVISION=final from a clean checkout beside ms-4: final partition SIGNOFF PASS (28 items, setup +37.6 ps, hold +4.8 ps, first record rows); its targets fail on the listed 57.1% start utilization; final top to GDS, its ECO stopped with DRT-1231 on an untouched scan pin; not signed off"
ms-5,flow_classifier,d89f236,signoff,0.022,0.000,0.004,0,0,1972,"make signoff resumed in ms-4's checkout at d89f236, stages to GDS reused: the ECO route with the clock tree's non-default rule taken off (markers 2,895; 63; 13; 0); SIGNOFF PASS tree_engine (27 items, unchanged) and flow_classifier (28 items, setup +22.3 ps, hold +4.4 ps), own checks and flat timing pass"
ms-5f,flow_classifier,d89f236,signoff,0.029,0.000,0.002,0,0,1980,"make signoff REVISION=final resumed in ms-4f's checkout at d89f236: final top ECO with no DRT-1231 (markers 2,596; 26; 14; 0); SIGNOFF PASS tree_engine_final (28 items, unchanged) and flow_classifier_final (29 items, setup +28.8 ps, hold +1.8 ps, frozen); scan shift, clocks, top targets and flat timing pass; partition targets fail on the listed 57.1% start utilization; releases 1.0"
ms-7,flow_classifier,ad2c4f3,signoff,0.022,0.000,0.004,0,0,1972,"make signoff from a clean checkout of tag 1.0, uninterrupted, 6 threads, 4 h 21 min: SIGNOFF PASS tree_engine (27 items) and flow_classifier (28 items, setup +22.3 ps, hold +4.4 ps); own checks and flat timing pass; exit 0; figures, netlists and SPEF equal to ms-4 and ms-5"
ms-7f,flow_classifier,ad2c4f3,signoff,0.029,0.000,0.002,0,0,1980,"make signoff REVISION=final from a clean checkout of tag 1.0, uninterrupted, 6 threads, 4 h 39 min: SIGNOFF PASS tree_engine_final (28 items) and flow_classifier_final (29 items, setup +28.8 ps, hold +1.8 ps, frozen pass); scan shift, clocks, four-state, top targets and flat timing pass; only the partition's targets check fails (start utilization 57.1%); figures equal to ms-4f and ms-5f"
ar-0,tree_engine,5ab450d,floorplan,,,,,,,"cell area of the released partitions by function (area_breakdown.py on ms-7 and ms-7f floorplans): base 2,433 um2 (51.2%), final 3,390 um2 (57.1%); branches and pick 593, syndrome and correction 149, buffers +147"
ar-1,tree_engine,4e6b60f,place,-0.014,,,,,9482,"attempt 1, not kept: decoder check bits from shared block parities and one threshold complement for the eight compares; compares grew by 109 um2, start 57.5%, stage path -14.2 ps at placement"
ar-2,tree_engine,398e3ba,place,-0.035,,,,,9346,"attempt 2, not kept: partition mapped for area (start 55.7%, stage path -34.6 ps) and the delay mapping without its buffer pass (start 56.0%, +26.5 ps, placed area 9,393 against 9,395, the buffers return at placement); logic off the stage path holds about 28 um2 of area mapping"
ar-3,tree_engine,398e3ba,global route,0.038,,0.006,0,,9229,"attempt 3, taken: decode-first stage with SLVT, LVT and RVT cells; start 53.1%; stage path +40.1 ps after setup repair at placement, +37.8 ps at global route; 415 um2 below the syndrome-select form at global route; SLVT 28.7% of the standard cells at global route"
ho-1,flow_classifier,3800564,handoff,,,,,,,"top's LEF and Liberty at SS, TT and FF of both revisions from the routed databases of ms-7/ms-7f (after ECO); make handoff-model-check against the routed top, 25 ps: base +22.0 SS (scan_in[2] hold), +14.2 TT, +9.8 FF; final +16.5 SS (ring_in_data[5] hold), +12.4 TT, +9.0 FF; output checks on the other arrival shown, not judged (up to 203.1 ps, ring_in_ready hold at SS, final); fails on a view with desc_valid setup +40 ps (-38.8 ps); measured power 3.5% (base) and 5.4% (final) under sign-off at SS, cause not found"
ho-2,flow_classifier,8bc3abb,handoff,,,,,,,"make handoff-sdc and handoff-sdc-check of both revisions on the routed databases of ms-7 and ms-7f: the standalone SDCs of both levels and modes, read by a bare sta with netlist, Liberty and SPEF, give every port group's, the register paths' and the whole level's setup and hold slack at SS and FF equal to the project SDC read with both corners (0.000 ps at 0.001 ps); against sign-off's one-corner reading they differ only by the reference register's shift, at most 6.29 ps (final top, shift, FF hold at the descriptor inputs); the check fails on one input delay raised by 0.5 ps and on a misnamed register"
ms-8,flow_classifier,b64646e,signoff,0.027,,0.008,,0,,"make release NUM_CORES=6 from a clean checkout, 17,818 s on 12 cores: base as ms-7, exit 0; final partition decode-first with SLVT SIGNOFF PASS (start 53.2%, SLVT 28.5%, setup +47.8 ps, hold +6.3 ps), final top SIGNOFF PASS (setup +27.5 ps, hold +7.7 ps at FF); flat timing of the final revision FAIL on agreement (into_partitions hold at SS flat 119.8 ps, views 85.7 ps, +34.1 ps beyond the margin), so the final exit 2; 1.1 not tagged"
ms-9,flow_classifier,3603147,signoff,0.027,,0.008,,0,,"make signoff REVISION=final NUM_CORES=6 SIGNOFF_FLAGS=--record from a clean clone (bdea760, fast-forwarded to 3603147 during the top's ECO, no stage input changed), about 14,900 s on 12 cores, every step exit 0: partition SIGNOFF PASS (start 53.2%, SLVT 28.5%, setup +47.8 ps, hold +6.3 ps), top SIGNOFF PASS (setup +27.5 ps, hold +7.7 ps at FF), figures equal to ms-8; flat timing PASS with the partitions' clock pins out of the group into them (hold into the partitions at SS flat 119.8 ps, views 125.0 ps; every compared group within 13.9 ps); make handoff with model and SDC checks of both revisions on this build exit 0; release 1.1"
eco-b1,flow_classifier,f6fd1c5,eco,0.023,,0.004,,0,1971.9,"ring-reset ECO on base-1.0's routed top (base-1.1): NOR3 eco_ring_in_ready in place of NOR2 _12404_ with buffer eco_ring_reset_buffer on the ring_reset_n branch, both in fill cells; 5 nets routed again, router passes of 26 min on 4 threads; SIGNOFF PASS 29 items (frozen 2 added, 1 removed, 0 resized, 0 moved, 5 nets rerouted); new path +5657.0 ps setup at SS, +117.2 ps hold at FF; flat timing, scan, four-state, clocks, targets, hand-off model and SDC checks pass"
po-1,flow_classifier,8d1a4b8,handoff,,,,,,,"First cells of every port of both routed tops of ms-9 after their ECOs: the final top misses one buffer beside each pin at 121 of 176 ports (103 with a hold cell of the tree stage or ECO at the pin, 9 scan_out nets also feeding functional loads, 8 port buffers left far by global placement up to 143.9 um), largest port net 28.43 fF at scan_in[3]; the base's at 124 ports, 35.37 fF at ring_out_data[6]; fix in the final top's place hook"
ms-10,flow_classifier,fa91ee3,eco,,,,,,,"make signoff REVISION=final NUM_CORES=6 from a clean clone, build seeded with ms-9's level folders, exit 2 after 8,467 s: partition SIGNOFF PASS as ms-9; final top rebuilt from placement with every port cell at its pin (farthest 1.58 um, largest port net 0.31 fF); the ECO's setup repair removed five buffers and global route stopped (GRT-0703); sign-off of the top before its ECO FAIL (hold -12.9 ps at FF, slew); fix: ECO setup repair without buffer removal"
ms-11,flow_classifier,8d1a4b8,signoff,-0.014,-0.014,,,,,"make signoff REVISION=final NUM_CORES=6 from a clean clone on ms-10's build: ECO without buffer removal, its setup repair at 50 ps resized 12 cells and left the scan link into u_engine3 at +12.8 ps by its reading; hold repair 351 endpoints, 23 delay cells with 25 ps of setup kept; top SIGNOFF FAIL at one endpoint, setup -13.7 ps at SS (scan_in[6] to u_engine3/scan_in[0]); partition SIGNOFF PASS as ms-9; fix: setup repair aimed at zero"
ms-12,flow_classifier,bae28f4,signoff,-0.014,-0.014,,,,,"make signoff REVISION=final NUM_CORES=6 from a clean clone on ms-11's build: ECO setup repair at zero found nothing (+8.0 ps), hold repair 351 endpoints, 23 delay cells, 3,951 nets routed again; partition SIGNOFF PASS as ms-9; top SIGNOFF FAIL at one endpoint, setup -14.2 ps at SS on the scan link scan_in[6] to u_engine3/scan_in[0] (+27.7 ps before the ECO, its last net rerouted 9.4 fF longer); 1.1.1 not released"
mb-1,flow_classifier,bb0359b,signoff,0.023,,0.004,,0,1971.9,"make signoff REVISION=base_eco NUM_CORES=4 from a clean clone, build seeded with ms-9's base levels, exit 2 after 7,453 s: ECO and every own check pass (ring_reset BENCH PASS, flat timing PASS), but the top's sign-off started before the own checks had written the patched bench (no file build/base_eco/tb/flow_classifier_tb.sv), so design, bench, gatesim, coverage, mutants, power and goals failed; fix: the patched sources first"
mb-2,flow_classifier,264493b,signoff,0.023,,0.004,,0,1971.9,"make signoff REVISION=base_eco NUM_CORES=6 from a clean clone, build seeded with mb-1's base levels and ECO'd top (stamps held), exit 0 in 2,575 s: SIGNOFF PASS of the ECO's top (30 items; frozen 2 added, 1 removed, 0 resized, 0 moved, 5 nets), partition base-1.0 SIGNOFF PASS, every own check passes (ring_reset BENCH PASS, flat timing PASS)"
ms-13,flow_classifier,a43c00f,eco,,,,,,,"make signoff REVISION=final NUM_CORES=10 from a clean clone on ms-12's build, stopped in the ECO's detailed route: the ECO kept the wires of 5 of 34 nets on paths under 50 ps, but the scan link's last net had never been routed again; its ms-12 miss came from 9.9 fF of coupling to three slew-repair nets; replaced by repeaters (fafeec4)"
ms-14,flow_classifier,fafeec4,signoff,-0.010,-0.010,,,0,,"make signoff REVISION=final NUM_CORES=10 from a clean clone on ms-12's build, stopped after the top's sign-off: ECO with two repeaters on the scan link (2,345 s, route clean); partition SIGNOFF PASS; top: every item that ended passed but slack, setup -10.4 ps at SS on scan_in[6] to u_engine3/scan_in[0] (pin setup time 74.6 to 43.6 ps, but the repeaters' nets routed on M3 in place of M5); fix: lift their guides to M5"
ms-15,flow_classifier,7e65cfe,signoff,0.0075,0,0.0072,,0,,"make signoff REVISION=final NUM_CORES=12 from a clean clone on ms-12's build, exit 2 in 4,002 s: ECO with two repeaters and their nets lifted to M5 (2,119 s, route clean); partition SIGNOFF PASS; top met every timing item (setup +7.5 ps at SS, scan link +12.1 ps, hold +7.2 ps at FF) but failed on the pending row left over the link; own checks pass (flat +7.1/+6.3 ps, ports 1.58 um, 0.31 fF); handoff, model check (+5.4/+2.9/+1.7 ps) and SDC check exit 0"
ms-16,flow_classifier,965c16b,signoff,,,,,0,,"make signoff REVISION=final NUM_CORES=12 from a clean clone on ms-15's build (every stage built), exit 2 in 2,307 s: partition SIGNOFF PASS, every own check passes, handoff, model and SDC checks exit 0; top SIGNOFF FAIL on levels and record, since its sign-off started beside the partition's and found no report of it (power 13.6 mW without the partitions); fix: the top waits for the partition's run"
ms-17,flow_classifier,6235fb4,signoff,0.0075,0,0.0072,0,0,,"make signoff REVISION=final NUM_CORES=12 from a clean clone on ms-16's build (every stage built, no layout stage ran), exit 0 in 2,301 s: SIGNOFF PASS of tree_engine_final (29 items) and flow_classifier_final (30 items), every own check exit 0; make handoff, handoff-model-check and handoff-sdc-check exit 0; release 1.1.1. Its reports were lost with its build before they were read: the figures are those ms-15 read on the same databases, cell area not read"
ms-18,flow_classifier,cc767a0,signoff,0.0479,0,-0.0033,0,0,1972.9,"make release NUM_CORES=7 SIGNOFF_FLAGS=--record from a clean clone and an empty build, exit 2 in 8,391 s: new layouts of both revisions with the desc_ready mend; both partitions SIGNOFF PASS with their release figures; reset_edges passed on RTL and both netlists at both tops; base top SIGNOFF FAIL on slack alone (hold -3.3 ps at FF into g_ram[1] wd_in, capture clock 12.1 ps later in sign-off than in the ECO after an ECO net ran beside clk_record2_repeat2, 8.6 fF of coupling); final top SIGNOFF FAIL on frozen alone (163 base pins moved by the new base layout), setup +18.6 ps, hold +4.3 ps, desc_ready output setup +104.3 ps; hand-off and its checks exit 0"
eco-b2,flow_classifier,77421b1,eco,,,-0.0001,,,,"base top ECO of ms-18 again with a hold margin of 20 ps: 9,077 nets routed again, signoff --only slack hold -0.087 ps at FF (g_ram[1] wd_in[21])"
eco-b3,flow_classifier,6f148c6,eco,0.0278,,0.0089,,,,"second ECO pass on eco-b2 (eco_hold.tcl: sign-off extraction, hold alone with 8 ps): 3 delay cells, 31 nets routed again; signoff --only slack all 36 items pass, hold +8.9 ps at FF, setup +27.8 ps at SS"
ms-19,flow_classifier,6f148c6,eco,,,,,,,"make release NUM_CORES=7 on ms-18's build: base top from placement with base-1.0's pins; stopped in the base ECO since the new desc_ready own check named the synchronizer register stage2 (rst_sync_n after synthesis)"
ms-20,flow_classifier,01f3228,eco,,,,,,,"make release NUM_CORES=7 on ms-19's build: base ECO failed after 1,419 s, its second pass's incremental global route stopped on congestion (GRT-0116) after two delay cells that did not raise hold (+3.9 ps in sign-off's extraction); stopped"
eco-f1,flow_classifier,d624c6a,eco,,,,,303,,"final top of ms-18: its ECO route ended with 303 router faults after DRT-1231 and a route of every net from the guides; sign-off routing and DRC pass; drt::check_drc 136 faults (no short); route_fix.tcl rerouted the 51 named nets, router 0 faults, check_drc 91; open, script out of the flow (e9ba2f3)"
ms-21,flow_classifier,d624c6a,signoff,0.0189,0,0.0042,0,0,1974.9,"make signoff NUM_CORES=7 SIGNOFF_FLAGS=--record from a clean clone on ms-20's base levels, exit 0 in 3,096 s: SIGNOFF PASS tree_engine (27 items) and flow_classifier (28 items); top setup +18.9 ps at SS, hold +4.2 ps at FF, desc_ready output setup +79.5 ps; ECO second pass found no miss (+3.9 ps); every own check exit 0 (flat +22.0/+4.2 ps); handoff, model (24.7 ps) and SDC checks exit 0; release base-1.2"
ms-22,flow_classifier,e9ba2f3,signoff,0.0186,0,0.0043,,303,2008.0,"make signoff REVISION=final NUM_CORES=7 SIGNOFF_FLAGS=--record from a clean clone on ms-18's final levels and ms-21's base levels, exit 0 in 1,913 s: SIGNOFF PASS tree_engine_final (28) and flow_classifier_final (29, frozen 0 changes); top setup +18.6 ps, hold +4.3 ps, desc_ready +104.3 ps; own checks exit 0 (flat +24.9/+4.3 ps, ports 1.58 um 0.27 fF); handoff, model (4.3 ps) and SDC checks exit 0; release 1.2; drc column: router faults left by the ECO route (sign-off DRC passes), eco-f1"
bt-1,flow_classifier,d69328d,bench,,,,,,,"signoff run --only design,bench of flow_classifier.toml and flow_classifier_final.toml, one after the other, machine otherwise idle: bench 16 of 16 pass in 18.4 s (base) and 28.8 s (final)"
