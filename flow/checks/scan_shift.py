#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_shift.py    Shift simulation through every scan chain
# ----------------------------------------------------------------------

import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
SRAM_MODELS = ROOT / "tb/models"

# Flop outputs switch 10 ps after the edge, so that a flop behind a clock
# gate, whose edge comes a few delta cycles late, still takes the old value
# of the flop ahead of it.
OUTPUT_DELAY = "0.01"
PERIOD = 10

# Flop states are read at eight successive edges, so that two flops
# swapped in the netlist or the listing agree by chance only once in 256
SNAPSHOTS = 8


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True,
                        help="stitched netlist, then the partition's at the top")
    parser.add_argument("--chains", required=True, help="chain listing")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True, help="folder under build/")
    parser.add_argument("--seed", type=int, default=1)
    return parser.parse_args()


# ======================================================================
# Cell models
# ======================================================================

def kit_modules():
    modules = {}
    primitives = []
    for path in sorted(CELL_MODELS.glob("*.v")):
        # dff.v repeats the flops without their timing checks
        if path.name == "dff.v":
            continue
        text = path.read_text()
        for match in re.finditer(r"^\s*primitive\s+(\w+).*?endprimitive", text, re.M | re.S):
            primitives.append((match.group(1), match.group(0)))
        for match in re.finditer(r"^\s*module\s+(\w+).*?endmodule", text, re.M | re.S):
            modules.setdefault(match.group(1), match.group(0))
    unique = {}
    for name, body in primitives:
        unique.setdefault(name, body)
    return modules, list(unique.values())


def cell_library(masters, output):
    modules, primitives = kit_modules()
    pieces = ["`timescale 1ns/10ps"] + primitives
    missing = []
    for master in sorted(masters):
        match = re.match(r"(\w+_ASAP7_75t_)(R|L|SL|SRAM)$", master)
        if not match:
            continue
        source = match.group(1) + "R"
        if source not in modules:
            missing.append(master)
            continue
        body = re.sub(r"module\s+" + source + r"\b", "module " + master, modules[source], count=1)
        if "altos_dff" in body:
            body = re.sub(r"\bbuf\s*\(", "buf #(" + OUTPUT_DELAY + ") (", body)
        pieces.append(body)
    if missing:
        sys.exit("scan_shift: no kit model for " + ", ".join(missing))
    output.write_text("\n\n".join(pieces) + "\n")


def masters_of(netlists):
    masters = set()
    defined = set()
    for path in netlists:
        text = Path(path).read_text()
        defined.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
        masters.update(re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", text, re.M))
    return masters - defined - {"module", "assign", "input", "output", "wire"}


# ======================================================================
# Chains and ports
# ======================================================================

def read_chains(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        chain, position, polarity, name = line.split()
        chains.setdefault(int(chain), []).append((int(position), polarity == "inverted", name))
    for chain, flops in chains.items():
        if [position for position, _, _ in flops] != list(range(len(flops))):
            sys.exit(f"scan_shift: chain {chain} positions are not 0 to {len(flops) - 1}")
    return chains


def top_ports(netlist, top):
    text = Path(netlist).read_text()
    body = re.search(r"^module\s+" + top + r"\b.*?endmodule", text, re.M | re.S)
    if not body:
        sys.exit(f"scan_shift: no module {top} in {netlist}")
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body.group(0), re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports[name] = (direction, width)
    return ports


def reference(path):
    parts = []
    for part in path.split("/"):
        parts.append(part if re.fullmatch(r"[A-Za-z_]\w*", part) else "\\" + part + " ")
    return "dut." + ".".join(parts)


# ======================================================================
# Testbench
# ======================================================================

def testbench(top, ports, chains, length, work):
    count = len(chains)
    lines = [
        "`timescale 1ns/10ps",
        "module scan_shift_tb;",
        f"  reg  [{count - 1}:0] scan_in;",
        f"  wire [{count - 1}:0] scan_out;",
        "  reg clock = 0;",
        f"  reg [{count - 1}:0] pattern [0:{2 * length - 1}];",
        "  integer cycle;",
        "  integer samples;",
        "  integer states;",
        "",
        f"  {top} dut (",
    ]
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name in ("clk", "ring_clk"):
            connections.append(f"    .{name}(clock)")
        elif name in ("scan_en", "test_mode"):
            connections.append(f"    .{name}(1'b1)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            connections.append(f"    .{name}({width}'d0)")
        else:
            connections.append(f"    .{name}()")
    lines.append(",\n".join(connections))
    lines += [
        "  );",
        "",
        f"  always #{PERIOD // 2} clock = ~clock;",
        "",
        "  initial begin",
        f"    $readmemb(\"{work}/pattern.mem\", pattern);",
        f"    samples = $fopen(\"{work}/scan_out.txt\", \"w\");",
        f"    states = $fopen(\"{work}/states.txt\", \"w\");",
        f"    for (cycle = 0; cycle < {2 * length}; cycle = cycle + 1) begin",
        "      scan_in = pattern[cycle];",
        "      #1;",
        "      $fdisplay(samples, \"%b\", scan_out);",
        f"      if (cycle >= {length} && cycle < {length + SNAPSHOTS}) begin",
    ]
    for chain in sorted(chains):
        for position, _, name in chains[chain]:
            lines.append(f"        $fdisplay(states, \"%0d {chain} {position} %b\", cycle, {reference(name)}.QN);")
    lines += [
        "      end",
        f"      #{PERIOD - 1};",
        "    end",
        "    $fclose(samples);",
        "    $fclose(states);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


# ======================================================================
# Checks
# ======================================================================

def check(chains, pattern, length, work):
    samples = (work / "scan_out.txt").read_text().split()
    states = {}
    for line in (work / "states.txt").read_text().splitlines():
        edges, chain, position, value = line.split()
        states[(int(edges), int(chain), int(position))] = value
    count = len(chains)
    passed = failed = 0
    for chain in sorted(chains):
        flops = chains[chain]
        size = len(flops)
        column = count - 1 - chain
        bits = [int(word[column]) for word in pattern]
        errors = []

        # After n edges, flop p holds the bit entered at edge n-p
        for edges in range(length, length + SNAPSHOTS):
            for position, inverted, name in flops:
                expected = 1 ^ bits[edges - 1 - position] ^ inverted
                value = states.get((edges, chain, position), "x")
                if value != str(expected):
                    errors.append(f"after {edges} edges, position {position} {name}: "
                                  f"{value}, expected {expected}")

        # scan_out is the last flop's QN, so the pattern returns after size edges
        last_inverted = flops[-1][1]
        for edges in range(size, 2 * length):
            expected = 1 ^ bits[edges - size] ^ last_inverted
            value = samples[edges][column]
            if value != str(expected):
                errors.append(f"scan_out after {edges} edges: {value}, expected {expected}")

        status = "FAIL" if errors else "PASS"
        print(f"chain {chain}  {size:6d} flops  {status}")
        for error in errors[:5]:
            print(f"    {error}")
        if len(errors) > 5:
            print(f"    and {len(errors) - 5} more")
        passed += not errors
        failed += bool(errors)
    return passed, failed


def main():
    options = arguments()
    work = Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()

    chains = read_chains(options.chains)
    ports = top_ports(options.netlist[0], options.top)
    count = ports["scan_in"][1]
    if sorted(chains) != list(range(count)):
        sys.exit(f"scan_shift: listing has chains {sorted(chains)}, the netlist {count}")
    length = max(len(flops) for flops in chains.values())

    # Random pattern, two chain lengths long
    generator = random.Random(options.seed)
    pattern = ["".join(generator.choice("01") for _ in range(count)) for _ in range(2 * length)]
    (work / "pattern.mem").write_text("\n".join(pattern) + "\n")

    cell_library(masters_of(options.netlist), work / "cells.v")
    (work / "scan_shift_tb.v").write_text(testbench(options.top, ports, chains, length, work))

    sources = [str(work / "scan_shift_tb.v"), str(work / "cells.v")]
    sources += [str(Path(path).resolve()) for path in options.netlist]
    sources += [str(path) for path in sorted(SRAM_MODELS.glob("fakeram7_*.sv"))]
    compile_command = ["iverilog", "-g2012", "-o", str(work / "scan_shift.vvp"),
                       "-s", "scan_shift_tb"] + sources
    result = subprocess.run(compile_command, capture_output=True, text=True)
    if result.returncode:
        print(result.stdout + result.stderr)
        sys.exit("scan_shift: compilation failed")
    compiled = time.time()

    result = subprocess.run(["vvp", "-n", str(work / "scan_shift.vvp")],
                            capture_output=True, text=True, cwd=work)
    (work / "vvp.log").write_text(result.stdout + result.stderr)
    if result.returncode:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        sys.exit("scan_shift: simulation failed")
    finished = time.time()

    passed, failed = check(chains, pattern, length, work)
    print(f"{2 * length} shift cycles, compile {compiled - started:.0f} s, "
          f"simulation {finished - compiled:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
