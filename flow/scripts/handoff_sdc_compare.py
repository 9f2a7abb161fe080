# ----------------------------------------------------------------------
# handoff_sdc_compare.py    Hand-off SDC slacks against the project SDC
# ----------------------------------------------------------------------

import argparse
import re
import sys

CORNERS = ("slow", "fast")
KINDS = ("max", "min")
KIND_NAMES = {"max": "setup", "min": "hold"}

# Half the reported 0.01 ps digit
EXACT_PS = 0.005

# Clocks of each group's port delays; the other groups take both
GROUP_CLOCKS = {
    "descriptor_in": ("clk",), "descriptor_out": ("clk",), "verdict_out": ("clk",),
    "vector_in": ("clk",), "vector_out": ("clk",), "result_out": ("clk",),
    "ring_in": ("ring_clk",), "ring_out": ("ring_clk",),
    "registers": (),
}

SLACK = re.compile(r"^check: slack (\S+) (max|min) (\S+) (\S+)$")
REFERENCE = re.compile(r"^check: reference (\S+) (project|handoff) (\S+) (\S+) (\S+) (.+)$")


def read_log(path, corners, references):
    slacks = {}
    shifts = {}
    lines = open(path).read().splitlines()
    checks = [line for line in lines if line.startswith("check:")]
    if not checks or checks[-1] != "check: end":
        sys.exit(f"{path}: no 'check: end', the session did not finish")
    inside = False
    for line in lines:
        if line == "check: sdc begin":
            inside = True
        elif line == "check: sdc end":
            inside = False
        elif inside and re.match(r"^(Warning|Error)", line):
            sys.exit(f"{path}: the SDC read with a message: {line}")
    for line in checks[:-1]:
        if line in ("check: sdc begin", "check: sdc end"):
            continue
        match = SLACK.match(line)
        if match:
            corner, kind, group, value = match.groups()
            slacks[(corner, kind, group)] = None if value == "none" else float(value)
            continue
        match = REFERENCE.match(line)
        if match:
            corner, side, clock, early, late, pin = match.groups()
            shifts.setdefault((corner, clock), {})[side] = (float(early), float(late), pin)
            continue
        sys.exit(f"{path}: line not understood: {line}")
    found = {corner for corner, _, _ in slacks}
    if found != set(corners):
        sys.exit(f"{path}: corners {sorted(found)}, expected {list(corners)}")
    return slacks, shifts


def group_names(slacks):
    names = []
    for _, _, group in slacks:
        if group not in names:
            names.append(group)
    return names


def differ(project, handoff, allowed):
    if project is None or handoff is None:
        return project is not handoff, None
    difference = handoff - project
    return abs(difference) > allowed, difference


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--joint", required=True, help="project SDC, SS and FF in one session")
    parser.add_argument("--slow", required=True, help="project SDC, SS alone")
    parser.add_argument("--fast", required=True, help="project SDC, FF alone")
    parser.add_argument("--handoff-slow", required=True)
    parser.add_argument("--handoff-fast", required=True)
    arguments = parser.parse_args()

    joint, _ = read_log(arguments.joint, CORNERS, False)
    single = {}
    shift = {}
    for corner in CORNERS:
        slacks, references = read_log(getattr(arguments, corner), (corner,), True)
        single.update(slacks)
        for (at, clock), sides in references.items():
            if set(sides) != {"project", "handoff"}:
                sys.exit(f"{arguments.name}: {corner} names no {clock} register on both sides")
            project, handoff = sides["project"], sides["handoff"]
            shift[corner, clock] = max(abs(handoff[0] - project[0]), abs(handoff[1] - project[1]))
        if {clock for at, clock in references} != {"clk", "ring_clk"}:
            sys.exit(f"{arguments.name}: {corner} reports no reference register of each clock")
    handoff = {}
    for corner in CORNERS:
        slacks, _ = read_log(getattr(arguments, f"handoff_{corner}"), (corner,), False)
        handoff.update(slacks)

    # The same groups everywhere
    keys = set(joint)
    for name, slacks in (("single-corner", single), ("hand-off", handoff)):
        if set(slacks) != keys:
            sys.exit(f"{arguments.name}: {name} groups differ from the joint session's")

    failed = 0
    largest = {(corner, reading): 0.0 for corner in CORNERS for reading in ("joint", "single")}
    print(f"{arguments.name}: slack in ps, hand-off SDC in a bare sta against the project SDC")
    print(f"{arguments.name}: reference shift at one corner alone: "
          + ", ".join(f"{clock} {corner} {shift[corner, clock]:.3f}"
                      for corner in CORNERS for clock in ("clk", "ring_clk")))
    print(f"{'group':<16}{'check':<7}{'corner':<7}{'project':>10}{'hand-off':>10}{'diff':>8}"
          f"{'one corner':>12}{'diff':>8}{'allowed':>9}")
    format_value = lambda value: "none" if value is None else f"{value:.2f}"
    format_diff = lambda value: "" if value is None else f"{value:+.2f}"
    for corner in CORNERS:
        for kind in KINDS:
            for group in group_names(joint):
                key = (corner, kind, group)
                clocks = GROUP_CLOCKS.get(group, ("clk", "ring_clk"))
                allowed = max([shift[corner, clock] for clock in clocks], default=0.0) + EXACT_PS
                bad_joint, difference = differ(joint[key], handoff[key], EXACT_PS)
                bad_single, single_difference = differ(single[key], handoff[key], allowed)
                for reading, value in (("joint", difference), ("single", single_difference)):
                    if value is not None:
                        largest[corner, reading] = max(largest[corner, reading], abs(value))
                mark = "  FAIL" if bad_joint or bad_single else ""
                failed += bad_joint or bad_single
                print(f"{group:<16}{KIND_NAMES[kind]:<7}{corner:<7}{format_value(joint[key]):>10}"
                      f"{format_value(handoff[key]):>10}{format_diff(difference):>8}"
                      f"{format_value(single[key]):>12}{format_diff(single_difference):>8}"
                      f"{allowed:>9.3f}{mark}")
    for corner in CORNERS:
        print(f"{arguments.name}: largest difference at {corner}: {largest[corner, 'joint']:.3f} ps "
              f"against both corners read together, {largest[corner, 'single']:.3f} ps against {corner} alone")
    if failed:
        print(f"{arguments.name}: FAIL, {failed} figures beyond the allowed difference")
        return 1
    print(f"{arguments.name}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
