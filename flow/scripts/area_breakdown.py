# ----------------------------------------------------------------------
# area_breakdown.py    Cell area of a level's floorplan by function
# ----------------------------------------------------------------------
#
# Run as: openroad -python -exit area_breakdown.py ODB [ODB ...]
# with AREA_BREAKDOWN_OUT set to the CSV to write.
#
# Reads each database (the floorplan after scan replacement, 2_floorplan.odb,
# which the targets check measures the start utilization on) and sums the
# LEF footprint of every standard cell into one function group. Flops,
# clock gates, buffers and ties group by their master. Every other cell
# groups by its own name where synthesis kept one (the threshold compares
# are mapped in a pass of their own and keep their instance names), else by
# the nearest named net or register that it drives: its own output net if
# that has a source name, or else the first named nets found breadth-first
# through its fan-out, with the area split evenly between the groups found
# at that depth. A cell that reaches no named net fails the run, as does a
# named net that no rule below classifies.

import collections
import csv
import os
import re
import sys

import odb

# Groups, in the order of the table
GROUPS = [
    "raw compares",
    "branches and pick",
    "syndrome and correction",
    "stage walk state and address",
    "encoder and loader",
    "counters and registers",
    "ring stop",
    "accumulator and class select",
    "walk issue",
    "flops and scan",
    "clock gates",
    "buffers",
    "ties",
]

# Name rules for named nets and cells, first match wins
RULES = [
    (r"\.g_compare\[\d+\]\.u_compare\.|u_stage\.raw_threshold_n", "raw compares"),
    (r"u_stage\.(u_decode\.|syndrome|fields|node_corrected|node_uncorrectable)",
     "syndrome and correction"),
    (r"u_stage\.(index_select|pair_branch|index_branch|pair_feature|selected_feature"
     r"|bit_equal|bit_greater|bit_greater_inverted|nibble_greater|nibble_equal"
     r"|inverted_greater|inverted_equal|above_greater|above_equal|below_at_least"
     r"|threshold_branch|pick|pick_raw|candidate|candidate_group|compare|branch"
     r"|feature_index|threshold)\b", "branches and pick"),
    (r"u_stage\.(out_|in_|walk_|ram_|u_node_ram\.|u_copy_gate\.|node_read|node_leaf|node\b|features|tag|copy_clk|write_)",
     "stage walk state and address"),
    (r"u_(node_loader|encode|node_encode)\b", "encoder and loader"),
    (r"u_registers\b|u_counter", "counters and registers"),
    (r"u_ring_stop\b", "ring stop"),
    (r"u_(accumulator|class_select)\b|^sums_", "accumulator and class select"),
    (r"u_walk_issue\b", "walk issue"),
]

# Partition ports, by prefix, grouped where their logic belongs
PORT_RULES = [
    (r"^(ring_|scan_)", "ring stop"),
    (r"^vector_", "walk issue"),
    (r"^result_", "accumulator and class select"),
]

# Synthesis's own nets, and the nets that the floorplan's tie and buffer
# cells add (netN)
ANONYMOUS = re.compile(r"^(_\d+_|net\d*)$")


def classify(name):
    clean = name.replace("\\", "")
    for pattern, group in RULES:
        if re.search(pattern, clean):
            return group
    return None


def master_group(master):
    name = master.getName()
    if name.startswith("ICG"):
        return "clock gates"
    if master.isSequential() or re.match(r"^(DFF|SDF|DHL|DLL|ASYNC)", name):
        return "flops and scan"
    if re.match(r"^(BUF|HB)", name):
        return "buffers"
    if name.startswith("TIE"):
        return "ties"
    return None


def output_nets(inst):
    nets = []
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            nets.append(iterm.getNet())
    return nets


def net_group(net, regs):
    """Group of a named net, or None for an anonymous one."""
    name = net.getName()
    if ANONYMOUS.match(name):
        return None
    group = classify(name)
    if group is None:
        for bterm in net.getBTerms():
            for pattern, port_group in PORT_RULES:
                if re.search(pattern, bterm.getName()):
                    return port_group
        raise SystemExit(f"area_breakdown: named net {name} matches no group")
    return group


def downstream_groups(inst):
    """Groups of the nearest named nets or registers in the fan-out."""
    seen = {inst.getId()}
    frontier = [inst]
    while frontier:
        found = set()
        following = []
        for cell in frontier:
            for net in output_nets(cell):
                group = net_group(net, None)
                if group is not None:
                    found.add(group)
                    continue
                for bterm in net.getBTerms():
                    for pattern, port_group in PORT_RULES:
                        if re.search(pattern, bterm.getName()):
                            found.add(port_group)
                for iterm in net.getITerms():
                    if not iterm.isInputSignal():
                        continue
                    sink = iterm.getInst()
                    if sink.getId() in seen:
                        continue
                    seen.add(sink.getId())
                    sink_group = classify(sink.getName())
                    if sink.getMaster().isSequential() or sink_group is not None:
                        if sink_group is None:
                            raise SystemExit(f"area_breakdown: register {sink.getName()} matches no group")
                        found.add(sink_group)
                    else:
                        following.append(sink)
        if found:
            return sorted(found)
        frontier = following
    return []


def breakdown(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    areas = collections.OrderedDict((group, 0.0) for group in GROUPS)
    counts = collections.OrderedDict((group, 0) for group in GROUPS)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() != "CORE":
            continue
        area = master.getWidth() * master.getHeight() / float(dbu * dbu)
        group = master_group(master) or classify(inst.getName())
        if group is not None:
            shares = [group]
        else:
            shares = []
            for net in output_nets(inst):
                net_grp = net_group(net, None)
                if net_grp is not None:
                    shares.append(net_grp)
            if not shares:
                shares = downstream_groups(inst)
            if not shares:
                raise SystemExit(f"area_breakdown: {inst.getName()} ({master.getName()}) drives no named net")
        for share in set(shares):
            areas[share] += area / len(set(shares))
            counts[share] += 1
    total = sum(areas.values())
    core = block.getCoreArea()
    macros = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() / float(dbu * dbu)
                 for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK")
    start = 100.0 * (total + macros) / (core.dx() * core.dy() / float(dbu * dbu))
    return areas, counts, total, start


def main():
    paths = sys.argv[1:]
    if not paths or "AREA_BREAKDOWN_OUT" not in os.environ:
        raise SystemExit("usage: AREA_BREAKDOWN_OUT=CSV openroad -python -exit area_breakdown.py ODB...")
    results = [breakdown(path) for path in paths]
    with open(os.environ["AREA_BREAKDOWN_OUT"], "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["group"] + [f"{os.path.basename(os.path.dirname(p))}:{i} um2" for i, p in enumerate(paths)]
                        + [f"{i} cells" for i in range(len(paths))])
        for group in GROUPS:
            writer.writerow([group] + [f"{r[0][group]:.1f}" for r in results] + [r[1][group] for r in results])
        writer.writerow(["total"] + [f"{r[2]:.1f}" for r in results] + [sum(r[1].values()) for r in results])
        writer.writerow(["start utilization %"] + [f"{r[3]:.1f}" for r in results] + ["" for r in results])
    for path, (areas, counts, total, start) in zip(paths, results):
        print(f"area_breakdown: {path}")
        for group in GROUPS:
            print(f"  {group:40s} {areas[group]:9.1f} um2 {counts[group]:7d}")
        print(f"  {'total':40s} {total:9.1f} um2")
        print(f"  {'start utilization':40s} {start:9.1f} %")


main()
