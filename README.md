# Clingfish-FTC

Clingfish-FTC is the flow classifier of a traffic-analysis ASIC, built in
ASAP7 at a 1.0 GHz core clock. Packet descriptors update a record per flow,
and at a flow's fourth packet the top forms eight 16-bit features and sends
them to one of four identical tree engines. Each engine walks an eight-tree
ensemble through a pipeline with one 256x34 SRAM per tree level and returns
the winning class and its margin. The top merges the four result streams
into one verdict stream. A register ring on its own 100 MHz clock loads the
node memories and reads the counters. The design has two levels, the
hardened partition `tree_engine`, placed four times, and the top
`flow_classifier`. The final revision protects the node words with a
SEC-DED code in the base's outlines, pins and macros.

<img src="doc/images/flow_classifier_final_routed.png" width="360" alt="flow_classifier, final revision, routed">

The final revision's top after its ECO, release 1.2 (built in run ms-18,
judged in run ms-22): the four partitions in the east, the record SRAMs in
two columns in the west, and the ports on the west, south and east edges,
each with its buffer at the pin. The white crosses between the SRAM
columns are the router's unresolved faults of the ECO's route (Open).

## Status

| Release | Revision | Commit | Judged by | Verdicts | Open |
|---|---|---|---|---|---|
| `base-1.0` | base, parity node words | ae954c5 | `make signoff`, runs ms-4 and ms-7 | SIGNOFF PASS at both levels, every own check passes | one-period ring reset |
| `1.0` | final, SEC-DED node words | ad2c4f3 | `make signoff REVISION=final`, run ms-7f | SIGNOFF PASS at both levels, own checks pass but the partition's targets | start utilization 57.1% against 54% +- 1.5, so not signed off in the statement of work's sense |
| `1.0.1` | both, hand-off of 1.0 | not kept (tag on 4e41845 of another branch); its files are those of ad2c4f3 and, for the hand-off, 0027747 | `make handoff`, `handoff-model-check` and `handoff-sdc-check` of both revisions on the builds of ms-7 and ms-7f (runs ho-1, ho-2) | the top's LEF and Liberty at three corners and the standalone SDCs built; model within 22.0 ps, SDCs equal to the project's | as 1.0 |
| `1.1` | final, area recovered | 84e54f0 (checks at 3603147) | `make signoff REVISION=final`, run ms-9; `make handoff` of both revisions | SIGNOFF PASS at both levels, every own check of `make signoff` passes; partition starts at 53.2%; hand-off views built, the base's checks pass | the final top's Liberty misses its model check at SS by 0.8 ps at two ports; the FR-19 findings (`doc/release.rst` section 4.4) |
| `1.1.1` | final, ports at their pins | 6235fb4 | `make signoff REVISION=final` and hand-off from a clean checkout, run ms-17 (earlier runs ms-10 to ms-16 at fa91ee3 to 965c16b) | SIGNOFF PASS at both levels, every own check, hand-off, model and SDC checks exit 0; on the same databases ms-15 read top setup +7.5 ps at SS, the scan link into `u_engine3` +12.1 ps, hold +7.2 ps at FF, ports within 1.58 um and 0.31 fF, model within 5.4 ps at SS, TT and FF | `desc_ready` rises inside a core reset of one `clk` period |
| `base-1.1` | base, ring-reset ECO on base-1.0's routed top | 264493b | `make signoff REVISION=base_eco` from a clean checkout, run mb-2 (exit 0, 2,575 s on a build holding base-1.0's levels); run eco-b1 | SIGNOFF PASS of the ECO's top (30 items; frozen: 2 cells added, 1 removed, 5 nets), every own check passes, the one-period ring reset passes; hand-off, model and SDC checks pass | `desc_ready` rises inside a core reset of one `clk` period |
| `base-1.2` | base, `desc_ready` through a one-period core reset, new top layout with base-1.0's pins | d624c6a | `make signoff` and hand-off from a clean checkout, run ms-21 (earlier ms-18 to ms-20) | SIGNOFF PASS at both levels (27 and 28 items), every own check passes; top setup +18.9 ps at SS, hold +4.2 ps at FF, `desc_ready` +79.5 ps of its 350 ps budget; hand-off, model (within 24.7 ps) and SDC checks exit 0 | none of its own |
| `1.2` | final, `desc_ready` through a one-period core reset, new top layout | e9ba2f3 | `make signoff REVISION=final` and hand-off from a clean checkout, run ms-22 (layout of ms-18) | SIGNOFF PASS at both levels (28 and 29 items, `[frozen]` 0 changes against base-1.2), every own check passes; top setup +18.6 ps at SS, hold +4.3 ps at FF, `desc_ready` +104.3 ps; hand-off, model (within 4.3 ps) and SDC checks exit 0 | the router's faults of the top's ECO route (Open) |

Release 1.1 builds the final partition in the decode-first form with SLVT
cells on its stage path (`doc/final_revision.rst` section 3.3). It starts
at 53.2%, within the 54% +- 1.5 of the statement of work, and signs off
with setup +47.8 ps (run ms-9). Run ms-8 had failed only flat timing's
agreement check, whose group of paths into the partitions also held the
paths out of them on the views; the check now leaves the partitions'
clock pins out of that group (specification section 5.6).
The release record is `doc/release.rst`, which also lists the checks that
sign-off reports as not applicable and the history of closed items.

## Targets and results

Figures are from run ms-21 (base-1.2, `make signoff` from a clean
checkout of d624c6a) and run ms-22 (release 1.2, `make signoff
REVISION=final` from a clean checkout of e9ba2f3), both on 7 threads,
unless another run is named. The partitions are those of base-1.0 and
release 1.1, rebuilt with the same figures. Sign-off figures are
extracted and judged by `signoff`.

| Target | Specified | Base | Final revision |
|---|---|---|---|
| core clock, partition | 1.0 GHz at SS | setup +12.1 ps, stage path +165.0 ps (te-f2) | setup +47.8 ps |
| core clock, top | 1.0 GHz at SS | setup +18.9 ps | setup +18.6 ps |
| hold | 0 ps at SS and FF | partition +6.1 ps, top +4.2 ps at FF | partition +6.3 ps, top +4.3 ps at FF |
| flat timing | both levels | setup +22.0 ps, hold +4.2 ps at FF | setup +24.9 ps, hold +4.3 ps at FF |
| trigger latency | at most 34 cycles at depth 16 | 33 | 33 |
| throughput | 500 verdicts per 1,000 cycles | 500 | 500 |
| partition start utilization | 54% +- 1.5 for the final revision | 51.2% | 53.2% (57.1% in 1.0) |
| channels between partitions | at most 12 um | 10.24 to 10.29 um | unchanged |
| SLVT share | at most 35% | 0% | 28.5% in the partition, 0% at the top |
| static IR drop | 1% partition, 2% top | 0.37% and 0.40%; 1.56% and 1.50% | worst supply 0.41% and 1.63% |
| power at SS, workload | none | 212.6 mW | 221.3 mW |
| full scan | every flop | 3 + 9 chains shift through | 3 + 9 chains shift through |
| coverage | 90% of lines and branches | 99.3% and 99.1%, 97.3% and 95.9% | 100% and 100%, 97.3% and 96.0% |
| mutants | 26 of 30, 14 of 20 | partition 28 of 30, 17 of 20; top 26 of 30, 19 of 20 | partition 27 of 30, 18 of 20; top 26 of 30, 19 of 20 |
| single-bit errors | corrected, verdict unchanged | none | every position, 0 changed verdicts |
| double-bit errors | verdict unknown, counted | none | 71 cases and an 80-vector burst, all unknown and counted |
| bench time | 40 s | 18.4 s at the top in run bt-1 of d69328d, machine otherwise idle | 28.8 s at the top in run bt-1 of d69328d, machine otherwise idle |

Run records are in `runs/`, with their table in `runs/runs.csv`.

## Build, test and release

The project needs the installed `signoff` command (the sign-off checks),
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, Yosys with `read_slang`, OpenSTA, Verilator 5, Icarus
Verilog, ImageMagick and Python 3. `build/` holds every result and can be
a link to a folder outside the checkout.

The test command, which CI runs, is `make ci`. For both revisions alike
it runs `signoff run --only lock,design,bench,coverage,mutants` at the
top and `--only lock,design` at the partition, the partition's flow
through global placement with the floorplan, scan, Vt, constraint and
supply check of `flow/checks/check_floorplan.tcl` (utilization, keep-outs,
pin sides, macro orientation, chains, routing layers and the SLVT share),
and `signoff run --early` on the placed partition and on the top's
netlist. It also runs the model's tests, the final revision's saturation
run and the one-period ring reset on both tops. Three jobs run side by
side, each flow on `CI_CORES` (4) threads. It passed in 514 s from a
clean clone of 3a538f6 with an empty HOME, the machine otherwise idle.

| Command | Result |
|---|---|
| `make signoff` | the base from sources to GDS, `signoff run` at each level and every own check |
| `make signoff REVISION=final` | the same for the final revision, building the base's routed levels beside it for its `[frozen]` check |
| `make release NUM_CORES=6` | both revisions side by side from a clean checkout, 12 cores (`doc/release.rst` section 5) |
| `make handoff`, `make handoff REVISION=final` | GDS, netlist, SPEF, standalone SDCs, and LEF and Liberty at SS, TT and FF of both levels in `build/handoff/REVISION/` |
| `make handoff-model-check`, `make handoff-sdc-check` | the top's Liberty against the routed top, and the standalone SDCs against the project's |

Other targets are listed and explained in the `Makefile`.

## Open

- The final top's ECO route (release 1.2) ended with 303 faults in the
  router's own count, after it had routed every net again on
  `DRT-1231`. Sign-off's routing and DRC checks pass the top;
  `drt::check_drc` reads 136 faults on it (end-of-line keep-out,
  spacing, minimum width, no short). A route repair of the named nets
  ended with none in the router's count and 91 in check_drc's, so it
  was left out of the flow; which check is right is open
  (`runs/eco-f1.rst`). `eco_route.tcl` does not fail on the router's
  final fault count, and the final partition's route ends with 2 faults
  in that count (since release 1.1).
- Releases up to 1.1.1 and base-1.1 let `desc_ready` rise in the cycle
  ending at E1 + 3 of a core reset of one `clk` period; base-1.2 and 1.2
  do not (`reset_edges` passes on the RTL and on both netlists).
- base-1.1 (run mb-2) fixes base-1.0's ring-reset erratum by an ECO;
  its hand-off, model check (within 22.6 ps) and SDC check pass. In base-1.0 a
  ring reset of exactly one `ring_clk` period leaves `ring_in_ready` high
  for a cycle while the stops are in reset. The base's RTL holds the fix
  from base-1.2 on, and `make base-short-ring-reset`, which shows it,
  runs in CI. base-1.1's ECO runs from a checkout of 264493b.
- Release 1.1 keeps the findings of design review FR-19 on the SLVT
  cells (leakage at SS about 2.6 times, SLVT dummy clock loads). The
  top's hold repair has a setup margin of 25 ps from release 1.1.1 on.
- The final top's hold at FF is +1.8 ps in release 1.0 (+7.7 ps in 1.1).
- The final top's mutants leave five survivors in run ms-22: three that
  cannot change an output and two not analysed (`tb/test_plan.rst`
  section 4). The final top's mutants check was not shown failing on a
  damaged input (`runs/checks.rst`). Counter saturation in CI starts
  from deposited values.
- The top's Liberty carries one delay table per output, so output hold
  at SS and TT and output setup at FF are read from the other arrival
  (integration notes section 9.3), and its power reads 3.5% to 5.4% below
  sign-off's at SS.
- The locked cell limits are twice the statement of work's estimates.

## Documents

The specification, interface, integration notes, final revision and
design review are in `doc/`, the test plan in `tb/test_plan.rst`, and the
release record with its history in `doc/release.rst`.
