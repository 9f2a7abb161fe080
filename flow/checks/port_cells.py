#!/usr/bin/env python3
# ----------------------------------------------------------------------
# port_cells.py    First cell and net load of each port
# ----------------------------------------------------------------------
"""Judge the listing of port_cells.tcl against a level's SPEF.

Each port but the clocks must meet exactly one cell within the distance
limit of its pin, and its net's capacitance must stay within the load
limit. An input's cell is a buffer, and an output's a buffer, a flop or, for a
constant output, a tie cell.
Input ports that the design leaves unread may have no cell.
"""

import argparse
import re
import sys

PORT_CELLS = {"INPUT": re.compile(r"BUF"), "OUTPUT": re.compile(r"BUF|DFF|SDF|TIE")}


def read_ports(path):
    ports = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if not fields or fields[0] != "port":
                continue
            if len(fields) < 6:
                raise SystemExit(f"{path}:{number}: unparsed line: {line.strip()}")
            cells = []
            for item in fields[6:]:
                parts = item.split("|")
                if len(parts) != 4:
                    raise SystemExit(f"{path}:{number}: unparsed cell: {item}")
                cells.append({"instance": parts[0], "pin": parts[1], "master": parts[2],
                              "distance": float(parts[3])})
            ports.append({"name": fields[1], "direction": fields[2], "net": fields[3],
                          "cells": cells})
    if not ports:
        raise SystemExit(f"{path}: no port lines")
    return ports


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    """Total capacitance in fF of each net, by plain name."""
    scale = None
    names = {}
    caps = {}
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1000.0, "FF": 1.0, "NF": 1e6}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                section = None
                fields = line.split()
                net = names.get(fields[1], fields[1])
                caps[plain(net)] = float(fields[2])
            elif section == "names" and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
                elif line.startswith("*PORTS") or line.startswith("*D_NET"):
                    section = None
    if scale is None:
        raise SystemExit(f"{path}: no *C_UNIT line")
    if not caps:
        raise SystemExit(f"{path}: no *D_NET sections")
    return {net: cap * scale for net, cap in caps.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("listing")
    parser.add_argument("spef")
    parser.add_argument("--clocks", default="clk,ring_clk")
    parser.add_argument("--unread", default="", help="regular expression of input ports left unread")
    parser.add_argument("--max-distance", type=float, required=True, help="um")
    parser.add_argument("--max-cap", type=float, required=True, help="fF")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=LISTING",
                        help="listing of an earlier stage, oldest first, to name where each cell joined")
    args = parser.parse_args()

    stages = []
    for item in args.stage:
        stage, _, path = item.partition("=")
        if not path:
            raise SystemExit(f"--stage {item}: NAME=LISTING wanted")
        stages.append((stage, {port["name"]: port["cells"] for port in read_ports(path)}))

    ports = read_ports(args.listing)
    caps = read_spef(args.spef)
    clocks = set(args.clocks.split(","))
    unread = re.compile(args.unread) if args.unread else None

    misses = []
    largest_distance = 0.0
    largest_cap = 0.0
    judged = 0
    header = f"{'port':<20} {'dir':<6} {'cell':<32} {'master':<22} {'um':>7} {'fF':>7}"
    print(header + (f"  {'joined':<18}" if stages else "") + "  verdict")
    for port in sorted(ports, key=lambda item: item["name"]):
        name = port["name"]
        cells = port["cells"]
        cap = caps.get(plain(port["net"]))
        problems = []
        if name in clocks:
            verdict = "clock"
        elif not cells and port["direction"] == "INPUT" and unread and unread.fullmatch(name):
            verdict = "unread"
        else:
            judged += 1
            if len(cells) != 1:
                problems.append(f"{len(cells)} cells")
            elif not PORT_CELLS[port["direction"]].match(cells[0]["master"]):
                problems.append("not a buffer")
            if any(cell["distance"] > args.max_distance for cell in cells):
                problems.append("far")
            if cap is None:
                problems.append("no SPEF net")
            elif cap > args.max_cap:
                problems.append("load")
            if cells:
                largest_distance = max(largest_distance, max(cell["distance"] for cell in cells))
            if cap is not None:
                largest_cap = max(largest_cap, cap)
            verdict = "miss: " + ", ".join(problems) if problems else "ok"
            if problems:
                misses.append(name)
        shown = cells or [{"instance": "-", "master": "-", "distance": float("nan")}]
        for index, cell in enumerate(shown):
            cap_text = f"{cap:7.2f}" if cap is not None and index == 0 else " " * 7
            joined = ""
            if stages:
                joined = next((f"{stage} {other['distance']:.1f}" for stage, listing in stages
                               for other in listing.get(name, [])
                               if other["instance"] == cell["instance"]), "-")
                joined = f"  {joined:<18}"
            print(f"{name if index == 0 else '':<20} {port['direction'] if index == 0 else '':<6} "
                  f"{cell['instance']:<32} {cell['master']:<22} {cell['distance']:7.2f} {cap_text}"
                  f"{joined}  {verdict if index == 0 else ''}")

    print(f"ports: {judged} judged, {len(misses)} missed, farthest cell {largest_distance:.2f} um "
          f"(limit {args.max_distance}), largest port net {largest_cap:.2f} fF (limit {args.max_cap})")
    if misses:
        print("ports: FAIL " + " ".join(misses))
        return 1
    print("ports: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
