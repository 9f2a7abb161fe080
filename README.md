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

![tree_engine placed](doc/images/tree_engine_placed.png)

## Status

The full-size RTL at a tree depth of 16 passes its bench, coverage and
mutants at both levels. Both levels are placed on their designed
floorplans with no setup miss at SS, and the partition has its clock tree
and timing views. The design is not signed
off. Nothing is routed yet, so every layout, timing, equivalence and deck
check of a whole `signoff run` is open, and each stands in
`signoff/pending` with its reason.

Closed:
- specification, interface, integration notes and review table (`doc/`)
- reference model, generated cases, self-checking bench with ten runs
- RTL of both levels, scan ports, clock gates, synchronizers
- constraints for `func` and `shift` at both levels
- synthesis, scan replacement and stitching, floorplans, power grids and
  placement of both levels; the partition's clock tree and abstract
- CI: model tests, lock, design, bench, coverage, mutants, `--early` at
  both levels, the partition's flow through placement with its check

Open:
- the partition outline: the final revision's estimate from a synthesized
  SEC-DED decoder (te-e1) gives 57% in the present outline, so the outline
  is to be resized to about 181.3 by 90.7 um before it is frozen
- gate-level simulation of the final netlists (the synthesized netlists
  pass from random starts)
- the top's clock tree, routing, fill and GDS at both levels
- power and static IR drop, DRC and LVS
- flat timing across the hierarchy, `make signoff`, and the RTL freeze
- the final revision (SEC-DED node words)

## Targets and results

The table gives each target of the statement of work against the latest
measured figure, with the run or commit that produced it. Figures at
placement use estimated parasitics and are not sign-off figures. Runs
te-09 and te-g1 used the partition's RTL and flow as committed in d7afd2e,
fc-08 the flow of c19c4cf with the RTL of d15f7ec, and the bench, coverage,
mutant and gate-level figures the bench of 1112995 on the same RTL; the
commits after those change no RTL.

| Target | Specified | Measured | Source |
|---|---|---|---|
| core clock at SS, partition | 1.0 GHz | WNS 0 ps placed (worst +53 ps), +4 ps after tree and repair | te-09 |
| core clock at SS, top | 1.0 GHz | WNS 0 ps placed (worst +34 ps) | fc-08 |
| hold at FF, partition | 0 ps | +10 ps after tree and repair | te-09 |
| descriptor input, `desc_ready` | 650 ps each | +233 ps, +99 ps slack placed | fc-08 |
| verdict output | 450 ps | +310 ps slack placed | fc-08 |
| trigger latency | at most 18 + D = 34 cycles | 33 cycles | bench, CI at d7afd2e |
| throughput | one verdict every two cycles | 500 per 1,000 cycles | bench, CI at d7afd2e |
| tree depth | 12 to 16 | 16 | `runs/cell_count.rst` |
| cells | about 102,000 | 77,646 (4 x 16,834 partition after tree, 10,310 top placed) | te-09, fc-07 |
| SRAM macros | 4 per level plus 4 | 68 at depth 16 | `runs/cell_count.rst` |
| partition outline | 2:1 at 54% for the final revision | 176.4 x 88.6 um, 52.9% base; final revision 57.0% by a synthesized-decoder estimate (54% needs about 181.3 x 90.7 um) | te-09, te-e1 |
| channels between partitions | at most 12 um | 10.22 to 10.27 um | fc-08 |
| SLVT share | at most 35% | 0% at both levels | te-09, fc-08 |
| full scan | every flop | every flop on a chain, 3 chains per partition, 9 at the top; shift simulation passes every chain of both levels at depth 16 | te-09, fc-08, `runs/scan.rst` |
| layers | M1 to M6, top M1 to M7 | set in the flow; nothing routed | |
| static IR drop | 3% per rail | not run | |
| coverage | 90% of lines and branches | 97.2% and 95.8% | signoff, bench of 1112995 |
| mutants, top | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | signoff, bench of 1112995 |
| mutants, partition | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | signoff, bench of 1112995 |
| gate-level runs, synthesized netlists | every run, random and all-ones starts | 10 of 10 at each level | signoff, bench of 1112995 |

Run records are in `runs/`, with their table in `runs/runs.csv`.

## Use

The test command, which CI runs, is:

    make ci

It runs the model's tests, `signoff run --only lock,design,bench,coverage,mutants`
at the top, `signoff run --early` at both levels, and the partition's flow
through global placement with the floorplan and scan check. Other targets:

| Target | Result |
|---|---|
| `make tree_engine-place`, `make flow_classifier-place` | placed database of a level under `build/flow/LEVEL/` |
| `make tree_engine-cts`, `make tree_engine-abstract` | the partition's clock tree and its LEF and Liberty views |
| `make LEVEL-check` | the floorplan and scan check on a placed level |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` from the model |

`build/` holds every result and is never committed. It can be a link to a
folder outside the checkout.

## Tools

The project needs the installed `signoff` command (the sign-off checks),
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`,
Yosys with `read_slang`, Verilator 5, Icarus Verilog and Python 3. CI
installs pytest from PyPI.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench and SRAM simulation models |
| `model/` | Python reference model and the test-case generator |
| `tests/` | model tests and generated cases (`tests/cases/`) |
| `flow/` | flow settings by level, Tcl hooks, constraints and checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and records of the runs that decided something |
