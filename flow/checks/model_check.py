#!/usr/bin/env python3
# ----------------------------------------------------------------------
# model_check.py    Top's Liberty view against the routed top
# ----------------------------------------------------------------------

import argparse
import re
import sys

WRAPPER = "flow_classifier_model"


def fail(message):
    sys.exit(f"model_check: {message}")


def lib_ports(path):
    """[(name, direction, width or None)] of the view's cell, supplies left out"""
    with open(path) as lib:
        text = lib.read()
    widths = {name: int(width) for name, width in
              re.findall(r'type \("(\w+)"\) \{[^}]*?bit_width : (\d+);', text)}
    ports = []
    depth = 0
    bus = None
    for line in text.splitlines():
        match = re.match(r'^\s*(pin|bus|pg_pin)\("([^"]+)"\)', line)
        if match and depth == 2:
            kind, name = match.groups()
            if kind == "bus":
                bus = name
            elif kind == "pin" and name not in ("VDD", "VSS"):
                ports.append([name, None, None])
        if bus and depth == 3:
            match = re.search(r"direction : (\w+);", line)
            if match:
                if bus not in widths:
                    fail(f"{path}: bus {bus} without a type")
                ports.append([bus, match.group(1), widths[bus]])
                bus = None
        elif ports and ports[-1][1] is None and depth == 3:
            match = re.search(r"direction : (\w+);", line)
            if match:
                ports[-1][1] = match.group(1)
        depth += line.count("{") - line.count("}")
    if not ports or any(port[1] is None for port in ports):
        fail(f"{path}: ports without a direction")
    return ports


def write_wrapper(args):
    ports = lib_ports(args.view)
    lines = [f"module {WRAPPER} ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, width in ports:
        size = f"[{width - 1}:0] " if width else ""
        lines.append(f"  {direction} {size}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name, _, _ in ports)
    lines.append(f"  flow_classifier u_top (\n    {connections}\n  );")
    lines.append("endmodule")
    with open(args.out, "w") as verilog:
        verilog.write("\n".join(lines) + "\n")
    print(f"model_check: {args.out}: {len(ports)} ports")


def read_slacks(path):
    """{(port, check): (direction, slack or None, clock)}"""
    slacks = {}
    with open(path) as table:
        if table.readline().rstrip("\n").split("\t") != ["port", "direction", "check", "slack", "clock"]:
            fail(f"{path}: unexpected header")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                fail(f"{path}:{number}: unparsed line {line!r}")
            port, direction, check, slack, clock = fields
            slacks[(port, check)] = (direction, None if slack == "none" else float(slack), clock)
    if not slacks:
        fail(f"{path}: no port")
    return slacks


def read_insertion(path):
    """{clock: (early, late)} from the view's clock tree paths, ps"""
    insertion = {}
    pin = kind = None
    with open(path) as lib:
        for line in lib:
            match = re.match(r'^\s*pin\("([^"]+)"\)', line)
            if match:
                pin = match.group(1)
            match = re.search(r"timing_type : (min|max)_clock_tree_path;", line)
            if match:
                kind = match.group(1)
            match = re.match(r'^\s*values\("([^",]+)"\)', line)
            if match and kind:
                early, late = insertion.get(pin, (None, None))
                value = float(match.group(1))
                # cell_rise comes first in each group
                if kind == "min" and early is None:
                    early = value
                elif kind == "max" and late is None:
                    late = value
                insertion[pin] = (early, late)
                kind = None
    return insertion


def compare(args):
    routed = read_slacks(args.routed)
    view = read_slacks(args.view_slacks)
    insertion = read_insertion(args.view)
    arrival = {}
    for (pin, check), (direction, value, clock) in list(view.items()):
        if direction == "clock":
            arrival.setdefault(clock, {})[check] = value
            del view[(pin, check)]
    asynchronous = set(args.asynchronous.split(","))
    if set(routed) != set(view):
        fail(f"the two runs time different ports: {sorted(set(routed) ^ set(view))[:5]}")

    failed = False
    rows = []
    shown = []
    for (port, check), (direction, routed_slack, clock) in sorted(routed.items()):
        _, view_slack, view_clock = view[(port, check)]
        name = port.split("[")[0]
        if view_slack is None:
            if routed_slack is not None and name not in asynchronous:
                print(f"model_check: {port} {check}: {routed_slack:+.1f} ps routed, no arc in the view")
                failed = True
            continue
        if routed_slack is None:
            print(f"model_check: {port} {check}: {view_slack:+.1f} ps by the view, untimed when routed")
            failed = True
            continue
        if clock != view_clock:
            print(f"model_check: {port} {check}: clock {clock} routed, {view_clock} by the view")
            failed = True
            continue
        if clock not in insertion or None in insertion[clock]:
            fail(f"{args.view}: no insertion of {clock}")
        if sorted(arrival.get(clock, {})) != ["early", "late"]:
            fail(f"{args.view_slacks}: no arrival of {clock} at the view's pin")
        # The budgets count from the reference register's clock, that is the
        # arrival at the view's clock pin and the view's insertion behind it.
        # OpenSTA takes its late arrival for setup and the early one for hold.
        early = insertion[clock][0] + arrival[clock]["early"]
        late = insertion[clock][1] + arrival[clock]["late"]
        if direction == "input":
            shift = -late if check == "setup" else early
        else:
            shift = late if check == "setup" else -early
        model = view_slack + shift
        # A view carries one delay table an output, the late arrival at SS
        # and TT and the early one at FF, so the other check at an output
        # rests on the top's derate of that table and is shown, not judged
        judged = direction == "input" or check == ("hold" if args.delay == "early" else "setup")
        (rows if judged else shown).append((abs(model - routed_slack), port, check, routed_slack, model))

    if not rows:
        fail("no port timed by both runs")
    rows.sort(reverse=True)
    print(f"{'port':<20}{'check':<7}{'routed ps':>11}{'view ps':>10}{'diff ps':>10}")
    for difference, port, check, routed_slack, model in rows[:args.show]:
        flag = "  beyond the tolerance" if difference > args.tolerance else ""
        print(f"{port:<20}{check:<7}{routed_slack:>11.1f}{model:>10.1f}{model - routed_slack:>+10.1f}{flag}")
    worst = rows[0]
    beyond = [row for row in rows if row[0] > args.tolerance]
    if beyond:
        failed = True
    print(f"model_check: {args.corner}: {len(rows)} port checks, largest difference "
          f"{worst[4] - worst[3]:+.1f} ps at {worst[1]} {worst[2]}, {len(beyond)} beyond "
          f"{args.tolerance:.1f} ps")
    if shown:
        shown.sort(reverse=True)
        other = shown[0]
        print(f"model_check: {args.corner}: {len(shown)} output checks on the other arrival, not "
              f"judged, largest difference {other[4] - other[3]:+.1f} ps at {other[1]} {other[2]}")
    print(f"model check {args.corner}: " + ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--view", required=True)
    wrapper.add_argument("--out", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--corner", required=True)
    check.add_argument("--routed", required=True)
    check.add_argument("--view-slacks", required=True)
    check.add_argument("--view", required=True)
    check.add_argument("--asynchronous", default="rst_n,ring_rst_n")
    check.add_argument("--tolerance", type=float, required=True)
    check.add_argument("--delay", required=True, choices=["late", "early"],
                       help="arrival that the view's delay tables carry")
    check.add_argument("--show", type=int, default=12)
    args = parser.parse_args()
    if args.command == "wrapper":
        write_wrapper(args)
    else:
        compare(args)


if __name__ == "__main__":
    main()
