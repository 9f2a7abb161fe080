# Clingfish-FTC

Clingfish-FTC is the flow classifier of a traffic-analysis ASIC, built in
ASAP7 at a 1.0 GHz core clock. Packet descriptors update a record per flow,
and at a flow's fourth packet the top forms eight 16-bit features and sends
them to one of four identical tree engines. Each engine walks an eight-tree
ensemble through a pipeline with one 256x34 SRAM per tree level and returns
the winning class and its margin. The top merges the four result streams
into one verdict stream. A register ring on its own 100 MHz clock loads the
node memories and reads the counters.

The design has two levels: the hardened partition `tree_engine`, placed
four times, and the top `flow_classifier` with the record store, dispatch,
verdict merge and ring.

![tree_engine routed](doc/images/tree_engine_routed.png)

The picture shows the routed partition (run te-f2): the sixteen node SRAMs
along the south edge in level order, mirrored in pairs around their pin
channels, and the stage logic in the band above them. The clock pictures
below show the partition's spine with a tap at each SRAM pair (te-f2) and
the top's trunk from the west pin to the hub beside the partitions, with
its branches to each partition pin and through a channel to the east
band (ms-1).

![tree_engine clock](doc/images/tree_engine_clocks.png)
![flow_classifier clock](doc/images/flow_classifier_clocks.png)

The final revision's top after its ECO (run ms-5f): the four partitions
in the east, the record SRAMs in two columns in the west, and the top's
logic between them, in the base's outline and pins.

![flow_classifier final routed](doc/images/flow_classifier_final_routed.png)

## Status

The RTL is frozen at commit e6b8a63. Later RTL changes need a reason from
a report, a review or a failing test. The die sizes that join the limits
as a goal are derived in `doc/specification.rst` sections 7.1 and 7.4:

| Level | Die | Area |
|---|---|---|
| `tree_engine` | 181.98 x 90.99 um | 16,558 um2 |
| `flow_classifier` | 294.84 x 403.65 um | 119,012 um2 |

The base revision is released as `base-1.0` (`doc/release.rst`
section 1). One `make signoff` from a clean checkout of commit 4f26538
(run ms-4, `runs/ms-4.rst`, 4 h 55 min on 6 threads) built both levels
from the RTL and gave SIGNOFF PASS at both: the partition with 27 items
(setup +12.1 ps at SS, hold +6.1 ps at FF) and the top with 28 (setup
+22.1 ps at SS, hold +4.4 ps at FF). Scan shift of all chains, the clock
reports, the targets, the four-state run and flat timing passed in the
same run. The base has one known functional miss, listed under Open: a
ring reset of exactly one `ring_clk` period.

The final revision is released as `1.0` (`doc/release.rst` section 2).
One uninterrupted `make signoff REVISION=final NUM_CORES=6` from a clean
checkout of the tag (run ms-7f, `runs/ms-7.rst`, 4 h 39 min on 6
threads) gave SIGNOFF PASS at both levels: the partition with 28 items
(setup +37.6 ps at SS, hold +4.8 ps at FF) and the top with 29 (setup
+28.8 ps at SS, hold +1.8 ps at FF), with the base's ports, pins, pin
order and outline unchanged at both. Scan shift, the clock reports, the
four-state run, the top's targets and flat timing passed in the same run.
The partition's targets check failed on the final revision's start
utilization (57.1% against 54% +- 1.5), which stands in `signoff/pending`,
so the final revision is not signed off in the sense of the statement of
work. Beside it, run ms-7 repeated `make signoff` of the base from the
same tag (4 h 21 min): SIGNOFF PASS at both levels with every own check
passing and exit status 0. Both runs repeated the figures of the earlier
resumed runs ms-4f, ms-5f and ms-5 exactly. Every open item stands in
`signoff/pending` or below.

Closed:
- specification, interface, integration notes, review tables of both
  reviews (`doc/`), and the test plan (`tb/test_plan.rst`)
- reference model, generated cases, self-checking bench with twelve runs
  (27.9 s of simulation, against 42.5 s before)
- RTL of both levels, frozen; scan ports, clock gates, synchronizers and
  the reset handshake of the ring crossing
- constraints for `func` and `shift` at both levels
- the partition from RTL to GDS with SIGNOFF PASS (te-f2): a clock trunk
  with a tap at each SRAM pair (`flow/tree_engine/clock_tree.tcl`), the
  threshold compares mapped for delay in a synthesis pass of their own
  (stage path +165.0 ps at SS after route), 741 hold cells against 1,490,
  IR drop 0.37% and 0.40%, and the project's checks (scan shift of all
  three chains, clock reports at SS, TT and FF, floorplan and Vt targets,
  four-state run)
- the top's clock distribution (`flow/flow_classifier/clock_tree.tcl`):
  trunks to a hub beside the partitions, a branch of its own to each
  partition's clock pin, leaf nets balanced against the partition's
  insertion; hold repair on every path in both modes
- the top's grid: M7 straps over the partitions, M8 and M9 every 10 um,
  bumps on two M9 straps; IR drop 1.56% and 1.50% at sign-off, DRC clean
  (ms-1)
- the top's scan chains: each engine's chain first, then the top's
  segment, so the partitions' scan inputs match the RTL
- a gap of 1.34 um between the stacked record SRAMs; the top routes with
  no violation (fc-f2, ms-1, ms-2)
- the kit's 320 ps slew limit on the whole top, binding at the partition
  pins: the scan link into engine 3 reaches its pin at 116 ps against
  584 ps (fc-f3)
- the top's ECO stage (`make flow_classifier-eco`, part of `make
  signoff`): repair on sign-off's own extraction, routed again with the
  nets beside every changed cell, with no violation and no DRT-1231
  (ms-2)
- the partition's timing views: arcs measured with the partition's
  derates in the session that writes each view, setup and hold as tables
  over the input transition, delay tables for the late arrival at SS and
  TT and the early one at FF (`flow/scripts/view_arcs.py`, vw-1)
- flat timing with the top's own reference registers for the port budgets
  (vw-1)
- the top's ECO buffers each net over 90% of the slew limit by sign-off's
  extraction, half way along its route (ms-3)
- the top's ECO reads sign-off's extraction before the constraints and
  repairs setup with a 50 ps margin, which closed the scan link into
  engine 3 (fc-eco3); the base top's SIGNOFF PASS with flat timing,
  scan shift, clock reports and targets passing (fc-eco3)
- the ECO route takes the clock tree's non-default rule off before it
  routes, which cleared the clock nets' spacing markers against the rails
  and the DRT-1231 stop of the final top's ECO (ms-5, ms-5f)
- the final revision: specified and reviewed (`doc/final_revision.rst`,
  `doc/design_review.rst` section 3); RTL, model and bench; the stage in
  the syndrome-select form, proved equal to the decode-first form
  (`tb/final/unit/stage_equivalence.sh`); both levels signed off in the
  base's outlines and pins (ms-4f, ms-5f), with flat timing, scan shift,
  clock reports and the top's targets passing
- hand-off views of both revisions (`make handoff`, `make handoff
  REVISION=final`; integration notes section 9)
- the top's LEF and Liberty at SS, TT and FF for the chip's four
  instances, checked port by port against the routed top within 25 ps
  (`make handoff-model-check`, integration notes section 9, run ho-1)
- CI: model tests, lock, design, bench, coverage, mutants, `--early` at
  both levels, the partition's flow through placement with its check,
  the final revision's bench and saturation run

Open:
- the base's ring reset of exactly one `ring_clk` period, which interface
  section 8 allows, leaves `ring_in_ready` high for one cycle while the
  stops are in reset, and every later frame is read one byte late. `make
  base-short-ring-reset` shows it (657 errors) and stays out of CI as a
  listed miss. The base's integration notes ask for a ring reset of at
  least two periods (`doc/integration.rst` section 5). The final
  revision's top fixes it (`doc/final_revision.rst` section 7.2), and `make
  final-short-ring-reset` passes in CI
- the final partition starts at 57.1% utilization against the 54% +- 1.5
  for which the outline was sized, and `make tree_engine-targets
  REVISION=final` fails on it, so `make signoff REVISION=final` ends with
  a failed step (`runs/ms-4.rst` section 5.1, `runs/ms-5.rst` section 4).
  Three forms of inline correction were built in the base's outline, and
  only the decode-first form (53.1%) meets the target, with a stage path
  49.2 ps short of 1.0 GHz (te-e2, te-e4, te-f3). The miss stands in
  `signoff/pending` with its figure. The final revision is therefore not
  signed off in the sense of the statement of work, although both of its
  levels give SIGNOFF PASS, and it is released with this miss
- the final top's hold margin at FF is +1.8 ps after its ECO (ms-5f), the
  smallest of any level; it passes, with no margin left for a change
- the final revision's bench simulates 1,100 us in twelve runs (77 s on a
  loaded machine in ms-4f, 57 to 66 s in three later runs beside two
  sign-off runs), over the bench guideline of 40 s. Ring frames set the
  floor: `node_errors` spends 415 of its 461 us on 4,148 frames of 100 ns,
  each a node write or a read that a case checks. Streaming the ring
  commands and overlapping independent steps was tried and cut the
  simulated time by 3.9% only (1,057 us), within the spread of the wall
  time, so the bench stays as released
- the final top's mutants reach 27 of 30 and 19 of 20 with the nibble
  cases of `node_errors`. The three survivors cannot change an output and
  are listed in `tb/test_plan.rst` section 4
- counter saturation (FR-15) in CI starts from counters deposited near
  0xFFFF, because 65,535 vectors in one engine take about 2.1 ms of
  simulated time. `make final-saturation-from-zero` counts the engine
  counters from zero in about 90 s outside CI, and the record counters
  are only deposited

## Targets and results

The table gives each target of the statement of work against the latest
measured figure, with the run that produced it. The RTL is the frozen RTL
of e6b8a63. te-f2 used the flow of cc41734, ms-1 that of 1b4354c, ms-2
that of 18a9fd9 with the ECO stage of c2b52f4, ms-3 that of caeec1a,
fc-eco3 the top of ms-3 with the ECO stage of 7f0baec, te-f3 the final
revision's RTL of 0d44661, te-f5 its syndrome-select RTL with the
flow of 06775eb, ms-4 and ms-4f both revisions from clean checkouts
of 4f26538, and ms-5 and ms-5f the tops' ECO, sign-off and own checks of
both revisions at d89f236 on the builds of ms-4 and ms-4f. Runs ms-7 and
ms-7f, whole `make signoff` runs of both revisions from clean checkouts of
tag `1.0`, repeated every sign-off and own-check figure of ms-4, ms-5,
ms-4f and ms-5f below exactly (`runs/ms-7.rst`). Sign-off
figures are extracted and judged by `signoff`; figures at placement or
after the tree use estimated parasitics.

| Target | Specified | Measured | Source |
|---|---|---|---|
| core clock at SS, partition | 1.0 GHz | SIGNOFF PASS, setup +12.1 ps (a vector input), stage path +165.0 ps | ms-4, te-f2 |
| hold, partition | 0 ps at SS and FF | +22.8 ps at SS, +6.1 ps at FF | ms-4 |
| core clock at SS, top | 1.0 GHz | SIGNOFF PASS, setup +22.3 ps at SS (the scan link into engine 3); +22.1 ps in ms-4 | ms-5 |
| hold, top | 0 ps at SS and FF | +19.9 ps at SS, +4.4 ps at FF, scan inputs included | ms-5 |
| flat timing | both levels together | passes: setup +25.8 ps at SS, hold +19.9 ps at SS and +4.4 ps at FF; views and netlists within 18.7 ps in every group | ms-5 |
| trigger latency | at most 18 + D = 34 cycles | 33 cycles | bench |
| throughput | one verdict every two cycles | 500 per 1,000 cycles | bench |
| tree depth | 12 to 16 | 16 | `runs/cell_count.rst` |
| SRAM macros | 60 planned | 68 at depth 16 | `runs/cell_count.rst` |
| partition outline | 2:1 at 54% for the final revision | 181.98 x 90.99 um; base 51.2% at its start; final revision 57.1% at its start with the syndrome-select stage, a miss of 3.1 points | te-f2, te-e4 |
| channels between partitions | at most 12 um | 10.24 to 10.29 um | ms-1, ms-4 |
| SLVT share | at most 35% | 0% at both levels | te-f2, fc-f2 |
| static IR drop | 1% partition, 2% top | partition 0.37% and 0.40%; top 1.56% and 1.50% | ms-4 |
| power at SS, workload | none | partition 49.75 mW; top 212.6 mW, partitions included | ms-4 |
| clock slew at TT | 60 ps | partition 24.5 ps; top 42.6 ps | ms-4 |
| port-register skew | 50 ps | partition 30.7 ps; top 36.3 ps (sign-off's port skew) | ms-4 |
| full scan | every flop | every flop on a chain; shift simulation passes the partition's three chains and the top's nine on the final netlists | ms-4 |
| coverage | 90% of lines and branches | 99.3% and 99.1% (partition), 97.3% and 95.9% (top) | te-f2, bench |
| mutants | 26 of 30, 14 of 20 | partition 28 of 30, 16 of 20; top 26 of 30, 19 of 20 | ms-4 |
| bench time | 40 s | 27.9 s | bench |
| final revision, single-bit errors | corrected, verdict unchanged | every position of both word kinds, 0 changed verdicts | final bench |
| final revision, double-bit errors | verdict unknown, counted | 71 cases and an 80-vector burst, all unknown and counted | final bench |
| final revision, error counters | saturate at 0xFFFF | five counters held at 0xFFFF for 16 vectors or 3 record errors past the limit, counted up from a deposit | saturation run |
| final revision, mutants | 26 of 30, 14 of 20 | partition 27 of 30, 18 of 20; top 27 of 30, 19 of 20 | final bench |
| final revision, bench time | 40 s | 77 s on a loaded machine, `node_errors` 461 us of the 1,100 us simulated; a miss | final bench |
| final revision, stage path | 1.0 GHz | partition SIGNOFF PASS: setup +37.6 ps at SS (a vector input), hold +4.8 ps at FF (syndrome select, repair aimed at 40 ps); decode first missed by 49.2 ps after route | ms-4f, te-f3 |
| final revision, top | 1.0 GHz in the base's outline and pins | SIGNOFF PASS, 29 items: setup +28.8 ps at SS, hold +18.5 ps at SS and +1.8 ps at FF, frozen pins and outline unchanged, IR drop 1.62% and 1.55%, 219.8 mW; flat timing passes (setup +31.2 ps, hold +1.8 ps at FF) | ms-5f |

Run records are in `runs/`, with their table in `runs/runs.csv`.

## Revisions

The repository holds two revisions of the partition. The base revision
(parity on the node words) is built from `rtl/` by every target as given.
The final revision (SEC-DED node words, `doc/final_revision.rst`) takes the
modules of `rtl/final/` in place of the base's files of the same name and
is built with `REVISION=final` under `build/flow_final/`. It is judged by
`signoff/tree_engine_final.toml` and `signoff/flow_classifier_final.toml`,
which include the same locked limits and setup files as the base, add the
final revision's goals, and hold ports, pins, pin order and outline to
the base's routed databases in `[frozen]`, so the base must be built
first. Its pins are placed from `flow/LEVEL/pin_places.txt`, the base's
routed pin places (`doc/final_revision.rst` section 7.4). `make signoff
REVISION=final` runs the final revision's sign-off.

## Releases

| Release | Revision | Commit | Judged by | Verdicts | Open |
|---|---|---|---|---|---|
| `base-1.0` | base (parity node words) | tag `base-1.0`, flow inputs of 4f26538 | `make signoff` from a clean checkout of 4f26538 (run ms-4); the top's ECO again at d89f236 (run ms-5) | SIGNOFF PASS `tree_engine` (27 items) and `flow_classifier` (28 items) in both; scan shift, clock reports, targets, four-state and flat timing pass | one-period ring reset (integration notes section 5) |
| `1.0` | final (SEC-DED node words) and base | tag `1.0` | `make signoff REVISION=final` and `make signoff`, each uninterrupted from a clean checkout of the tag (runs ms-7f and ms-7); earlier ms-4f resumed as ms-5f | SIGNOFF PASS `tree_engine_final` (28 items) and `flow_classifier_final` (29 items); scan shift, clock reports, the top's targets, four-state and flat timing pass; the base passes every step | partition start utilization 57.1% against 54% +- 1.5 (targets check fails, in `signoff/pending`), so the final revision is not signed off in the statement of work's sense; final bench 77 s against 40 s |

The release record is `doc/release.rst`. To build a release, check out
its tag and run `make signoff NUM_CORES=6`, then `make handoff` for its
views.

## Use

The test command, which CI runs, is:

    make ci

It runs the model's tests, `signoff run --only lock,design,bench,coverage,mutants`
at the top and `--only lock,design` at the partition, `signoff run --early`
at both levels, and the partition's flow through placement with its
floorplan and scan check, and the final revision's bench and its
saturation run. It took about 17 minutes from a clean clone with an
empty HOME on an otherwise idle machine (commit e4f6a0e, 1,026 s; the
commit after it changes this line only).
Other targets:

| Target | Result |
|---|---|
| `make signoff` | both levels from sources to GDS, `signoff run` at each level, then every own check below; wall time of each step in `build/signoff/times.txt` |
| `make LEVEL-place`, `LEVEL-cts`, `LEVEL-route`, `LEVEL-final` | the level's database after that stage under `build/flow/LEVEL/`; `final.odb`, `final.gds`, `final.v` and `final.spef` after the last |
| `make tree_engine-abstract`, `make tree_engine-views` | the partition's LEF and Liberty at three corners, from its clock tree (`early/`) and from the routed database |
| `make LEVEL-clocks` | skew and insertion delay at SS, TT and FF (`reports/.../clock_6_final_CORNER.rpt`) |
| `make flat-timing` | both levels' final netlists and parasitics in `sta`, against the top with the partition's views (`build/flow/flat/summary.txt`) |
| `make LEVEL-scan` | shift simulation through every chain of the final netlist |
| `make LEVEL-targets` | outline, utilization, channels, macros, pins, layers, chains and SLVT share of the final database |
| `make final-saturation` | the final revision's bench in a wrapper that deposits counter values near 0xFFFF, run `saturation` (`build/final_saturation/run.log`) |
| `make final-saturation-from-zero` | the same run with the engine counters counted from zero to the limit, about 90 s (`run_from_zero.log`) |
| `make four-state` | short Icarus run on the revision's RTL in which no control output may be unknown after reset (`build/four_state/`, or `build/four_state_final/` with `REVISION=final`) |
| `make LEVEL-pin-places` | the signal pins of the base's routed level (`build/flow/LEVEL/final.odb`) into the committed `flow/LEVEL/pin_places.txt`, from which the final revision places its pins |
| `make LEVEL-pin-check REVISION=final` | layer and box of every signal pin of the final revision's placed level, or of its routed level with `PIN_CHECK_STAGE=final`, against the base's routed level |
| `make flow_classifier-power-sources` | the bump feed points of `signoff/flow_classifier.power.toml` from the top's M9 straps |
| `make images` | the routed pictures in `doc/images/` |
| `make handoff` | GDS, netlist, SPEF and SDCs of both levels and the partition's LEF and Liberty at three corners, in `build/handoff/REVISION/` |
| `make ... REVISION=final` | the same targets for the final revision, whose modules in `rtl/final/` replace the base's, under `build/flow_final/` |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the model |

`build/` holds every result and is never committed. It can be a link to a
folder outside the checkout.

## Tools

The project needs the installed `signoff` command (the sign-off checks),
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`,
Yosys with `read_slang`, OpenSTA (`sta`), Verilator 5, Icarus Verilog,
ImageMagick (`make images`) and Python 3. CI installs pytest from PyPI.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/final/` holds the final revision's modules |
| `tb/` | self-checking testbench and SRAM simulation models; `tb/final/` the final revision's bench, its saturation wrapper and the decoder's unit test |
| `designs/` | file lists of the partition for sign-off, by revision |
| `model/` | Python reference model and the test-case generator |
| `tests/` | model tests and generated cases (`tests/cases/`) |
| `flow/` | flow settings by level, Tcl hooks, constraints and checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and records of the runs that decided something |
