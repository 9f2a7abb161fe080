#!/usr/bin/env python3
# ----------------------------------------------------------------------
# top_view.py    Insertion, power and supply pins of the top's views
# ----------------------------------------------------------------------

import argparse
import re
import sys

CLOCKS = ("clk", "ring_clk")


def fail(message):
    sys.exit(f"top_view: {message}")


def read_table(path, key_fields):
    """Rows of a tab-separated file with a header, keyed by the named fields"""
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        missing = [field for field in key_fields if field not in header]
        if missing:
            fail(f"{path}: no column {missing}")
        rows = {}
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: unparsed line {line!r}")
            row = dict(zip(header, fields))
            rows[tuple(row[field] for field in key_fields)] = row
    return rows


def block_power(path, corner):
    """Leakage and the rest of the whole block's power at one corner, mW"""
    rows = read_table(path, ["corner", "level"])
    levels = [rows.get((corner, level)) for level in ("top", "engines")]
    if None in levels:
        fail(f"{path}: no top and engines rows at {corner}")
    leakage = sum(float(row["leakage_mw"]) for row in levels)
    total = sum(float(row["total_mw"]) for row in levels)
    if leakage <= 0 or total <= leakage:
        fail(f"{path}: leakage {leakage} mW against a total of {total} mW")
    return leakage, total - leakage


def write_lib(args):
    insertion = read_table(args.insertion, ["clock"])
    leakage_mw, dynamic_mw = block_power(args.power, args.corner)
    with open(args.timed) as lib:
        lines = lib.readlines()

    # The clock-tree values of each clock pin become the reference register's
    # early and late arrival, and the clock pin takes the dynamic energy
    out = []
    pin = kind = None
    written = set()
    cell_seen = False
    supply = None
    voltage = None
    for line in lines:
        match = re.match(r"^\s*nom_voltage\s*:\s*([0-9.]+);", line)
        if match:
            voltage = float(match.group(1))
            out.append(line)
            out.append(f"  voltage_map(VDD, {voltage});\n  voltage_map(VSS, 0.0);\n")
            continue
        # The supplies are written as plain inputs, and become supply pins
        match = re.match(r'^(\s*)pin\("(VDD|VSS)"\)', line)
        if match:
            supply = match.group(2)
            kind_name = "primary_power" if supply == "VDD" else "primary_ground"
            out.append(f'{match.group(1)}pg_pin("{supply}") {{\n'
                       f"{match.group(1)}  voltage_name : {supply};\n"
                       f"{match.group(1)}  pg_type : {kind_name};\n")
            written.add((supply, "pg_pin"))
            continue
        if supply:
            if line.strip() == "}":
                out.append(line)
                supply = None
            continue
        match = re.match(r"^(\s*)area : [0-9.]+", line)
        if match and cell_seen:
            out.append(f"{match.group(1)}area : {args.area:.3f};\n")
            written.add(("cell", "area"))
            continue
        if re.match(r'^\s*cell\s*\("flow_classifier"\)', line):
            if cell_seen:
                fail("two cells flow_classifier")
            cell_seen = True
            out.append(line)
            out.append(f"    cell_leakage_power : {leakage_mw * 1e9:.1f};\n")
            continue
        if "cell_leakage_power" in line:
            fail("the timed view already has a leakage figure")
        match = re.match(r'^(\s*)pin\("([^"]+)"\)', line)
        if match:
            pin, kind = match.group(2), None
            out.append(line)
            if pin == "clk":
                indent = match.group(1) + "  "
                # One clock edge carries the energy of a cycle
                energy_fj = dynamic_mw * 1e-3 / args.clock_hz * 1e15
                out.append(f"{indent}internal_power() {{\n"
                           f"{indent}  rise_power(scalar) {{\n"
                           f"{indent}    values(\"{energy_fj:.1f}\");\n"
                           f"{indent}  }}\n"
                           f"{indent}  fall_power(scalar) {{\n"
                           f"{indent}    values(\"0.0\");\n"
                           f"{indent}  }}\n"
                           f"{indent}}}\n")
                written.add(("clk", "power"))
            continue
        match = re.search(r"timing_type : (\w+);", line)
        if match:
            kind = match.group(1)
        match = re.match(r'^(\s*values\(")([^"]*)("\);.*)$', line)
        if match and pin in CLOCKS and kind in ("min_clock_tree_path", "max_clock_tree_path"):
            if (pin,) not in insertion:
                fail(f"{args.insertion}: no insertion of {pin}")
            side = "early" if kind.startswith("min") else "late"
            value = float(insertion[(pin,)][side])
            line = f'{match.group(1)}{value:.5f}{match.group(3)}\n'
            written.add((pin, side))
        out.append(line)

    needed = {(clock, side) for clock in CLOCKS for side in ("early", "late")} | \
        {("clk", "power"), ("VDD", "pg_pin"), ("VSS", "pg_pin"), ("cell", "area")}
    if voltage is None or not cell_seen or written < needed:
        fail(f"not written: {sorted(needed - written)}")
    with open(args.out, "w") as lib:
        lib.writelines(out)
    print(f"top_view: {args.out}: leakage {leakage_mw:.3f} mW, {dynamic_mw:.2f} mW more on "
          f"the sustained workload, insertion " + ", ".join(
              f"{clock} {float(insertion[(clock,)]['early']):.1f} to "
              f"{float(insertion[(clock,)]['late']):.1f} ps" for clock in CLOCKS))


def write_lef(args):
    # Supply pins keep their M8 and M9 straps, on which the chip's bumps
    # land; the rails below stay covered by the obstructions
    with open(args.raw) as lef:
        lines = lef.readlines()
    out = []
    supply = None
    layer = None
    kept = {}
    for line in lines:
        match = re.match(r"^\s*PIN (\S+)", line)
        if match:
            supply = match.group(1) if match.group(1) in args.supplies.split(",") else None
            layer = None
        if supply:
            if re.match(rf"^\s*END {re.escape(supply)}\b", line):
                supply = None
            else:
                match = re.match(r"^\s*LAYER (\S+) ;", line)
                if match:
                    layer = match.group(1)
                if layer and layer not in ("M8", "M9") and \
                        (match or re.match(r"^\s*RECT ", line)):
                    continue
                if layer and re.match(r"^\s*RECT ", line):
                    kept[(supply, layer)] = kept.get((supply, layer), 0) + 1
        out.append(line)
    for name in args.supplies.split(","):
        for strap_layer in ("M8", "M9"):
            if not kept.get((name, strap_layer)):
                fail(f"{args.raw}: no {strap_layer} shape of {name}")
    with open(args.out, "w") as lef:
        lef.writelines(out)
    print("top_view: " + args.out + ": supply pins " + ", ".join(
        f"{name} {kept[(name, 'M9')]} M9 and {kept[(name, 'M8')]} M8 shapes"
        for name in args.supplies.split(",")))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    lib = commands.add_parser("lib")
    lib.add_argument("--corner", required=True, choices=["slow", "typical", "fast"])
    lib.add_argument("--timed", required=True)
    lib.add_argument("--insertion", required=True)
    lib.add_argument("--power", required=True)
    lib.add_argument("--area", type=float, required=True, help="die area, um2")
    lib.add_argument("--clock-hz", type=float, default=1e9)
    lib.add_argument("--out", required=True)
    lef = commands.add_parser("lef")
    lef.add_argument("--raw", required=True)
    lef.add_argument("--supplies", default="VDD,VSS")
    lef.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "lib":
        write_lib(args)
    else:
        write_lef(args)


if __name__ == "__main__":
    main()
