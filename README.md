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

STATUS_TEXT

## Targets and results

RESULTS_TABLE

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
