#!/usr/bin/env python3
# ----------------------------------------------------------------------
# view_arcs.py    Writes the derated arcs into a partition's timing view
# ----------------------------------------------------------------------
#
# write_timing_model (abstract.tcl) writes one table an arc from the
# underated late analysis, and scalar constraints. The top derates a view's
# delay arcs again, early and late, and leaves its check arcs as they are.
# This script takes the arcs that abstract.tcl measured with the
# partition's own derates (NAME_CORNER.arcs.tsv) and writes them into the
# view:
#
#   setup_rising, hold_rising   a table of the measured constraint over
#                               the transition at the pin, rise and fall
#   rising_edge                 each table shifted so that, at the load
#                               of the measurement, the top's derate gives
#                               the measured arrival: the late one at SS
#                               and TT, where setup binds, and the early
#                               one at FF, where hold binds
#
# Ports named by --keep keep write_timing_model's arcs. Every other arc of
# the view must have its measurements, and every measurement an arc;
# anything else stops the script.

import argparse
import re
import sys

VALUES = re.compile(r'^(\s*values\(")([^"]*)("\);.*)$')
TEMPLATE = "view_constraint"


def fail(message):
    sys.exit(f"view_arcs: {message}")


def read_arcs(path, slews):
    """{(pin, clock, arc): {slew: (rise, fall)}}, slew "-" for outputs"""
    arcs = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["pin", "clock", "arc", "slew", "rise", "fall"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: unparsed line {line!r}")
            pin, clock, arc, slew, rise, fall = fields
            if "none" in (rise, fall):
                fail(f"{path}:{number}: no path for {arc} at {pin} ({rise}, {fall})")
            slew = slew if slew == "-" else float(slew)
            arcs.setdefault((pin, clock, arc), {})[slew] = (float(rise), float(fall))
    for key, rows in arcs.items():
        if key[2] in ("setup", "hold") and sorted(rows) != sorted(slews):
            fail(f"{key}: measured at {sorted(rows)}, not at {slews}")
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True, choices=["slow", "typical", "fast"])
    parser.add_argument("--keep", default="",
                        help="ports whose arcs stay as write_timing_model wrote them")
    parser.add_argument("--slews", required=True, help="input transitions of the tables, ps")
    parser.add_argument("--raw", required=True)
    parser.add_argument("--arcs", required=True)
    parser.add_argument("--load", required=True, type=float)
    parser.add_argument("--early-derate", required=True, type=float)
    parser.add_argument("--late-derate", required=True, type=float)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    slews = [float(value) for value in args.slews.split(",")]
    if slews != sorted(slews) or len(slews) < 2:
        fail(f"transitions {slews} must rise and be at least two")
    arcs = read_arcs(args.arcs, slews)
    keep = set(name for name in args.keep.split(",") if name)
    delay_arc, derate = ("early", args.early_derate) if args.corner == "fast" \
        else ("late", args.late_derate)
    slew_index = ", ".join(f"{value:.5f}" for value in slews)

    used = set()
    kept = set()
    out = []
    pin = related = kind = group = None
    index = None
    templated = False
    shifts = []
    changes = []
    with open(args.raw) as lib:
        lines = lib.readlines()
    for line in lines:
        if re.match(r"^\s*lu_table_template\(template_1\)", line) and not templated:
            out.append(f"  lu_table_template({TEMPLATE}) {{\n"
                       f"    variable_1 : constrained_pin_transition;\n"
                       f"    index_1(\"{slew_index}\");\n  }}\n")
            templated = True
        match = re.match(r'^\s*pin\("([^"]+)"\)', line)
        if match:
            pin, related, kind = match.group(1), None, None
        match = re.search(r'related_pin : "([^"]+)"', line)
        if match:
            related = match.group(1)
        match = re.search(r"timing_type : (\w+);", line)
        if match:
            kind = match.group(1)
        match = re.match(r"^(\s*)(cell_rise|cell_fall|rise_constraint|fall_constraint|"
                         r"rise_transition|fall_transition)\((\w+)\)", line)
        if match:
            group = match.group(2)
            if group.endswith("_constraint") and kind in ("setup_rising", "hold_rising") \
                    and pin not in keep:
                if match.group(3) != "scalar":
                    fail(f"{pin} {group}: constraint is not scalar")
                out.append(f"{match.group(1)}{group}({TEMPLATE}) {{\n")
                out.append(f"{match.group(1)}  index_1(\"{slew_index}\");\n")
                continue
        match = re.match(r'^\s*index_1\("([^"]*)"\)', line)
        if match:
            index = [float(value) for value in match.group(1).split(",")]
        match = VALUES.match(line)
        if match and kind in ("setup_rising", "hold_rising", "rising_edge") \
                and group not in ("rise_transition", "fall_transition"):
            arc = {"setup_rising": "setup", "hold_rising": "hold"}.get(kind, delay_arc)
            if pin in keep:
                kept.add(pin)
                out.append(line)
                continue
            key = (pin, related, arc)
            if key not in arcs:
                fail(f"no measured {arc} arc for {pin} against {related}")
            used.add(key)
            rise = group in ("cell_rise", "rise_constraint")
            old = [float(value) for value in match.group(2).split(",")]
            if kind == "rising_edge":
                if index is None or len(index) != len(old):
                    fail(f"{pin} {group}: table without its index")
                points = [position for position, load in enumerate(index)
                          if abs(load - args.load) < 1e-6]
                if len(points) != 1:
                    fail(f"{pin} {group}: {args.load} fF is not a load point of {index}")
                measured = arcs[key]["-"][0 if rise else 1] / derate
                shift = measured - old[points[0]]
                new = [value + shift for value in old]
                shifts.append(shift)
                changes.append(f"{pin}\t{related}\t{group}\t{old[points[0]]:.2f}\t{measured:.2f}")
            else:
                if len(old) != 1:
                    fail(f"{pin} {group}: constraint is not scalar")
                new = [arcs[key][slew][0 if rise else 1] for slew in slews]
                changes.append(f"{pin}\t{related}\t{group}\t{old[0]:.2f}\t"
                               + " ".join(f"{value:.2f}" for value in new))
            line = match.group(1) + ",".join(f"{value:.5f}" for value in new) + match.group(3) + "\n"
        out.append(line)

    if not templated:
        fail("the view has no template_1 to add the constraint template beside")
    unused = sorted(key for key in set(arcs) - used if key[2] in ("setup", "hold", delay_arc))
    if unused:
        fail(f"measured arcs without a view arc: {unused[:5]}")
    if not changes:
        fail("no arc written")
    with open(args.out, "w") as lib:
        lib.writelines(out)
    with open(args.out + ".changes", "w") as log:
        log.write("pin\tclock\tgroup\tview\tmeasured\n")
        log.write("\n".join(changes) + "\n")
    print(f"view_arcs: {args.out}: {len(changes)} arcs from {args.arcs}, constraints over "
          f"{args.slews} ps of transition; {delay_arc} delay tables shifted by "
          f"{min(shifts):+.1f} to {max(shifts):+.1f} ps")
    if kept:
        print(f"view_arcs: kept as written for {', '.join(sorted(kept))}")


if __name__ == "__main__":
    main()
