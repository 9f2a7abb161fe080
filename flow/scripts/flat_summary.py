#!/usr/bin/env python3
# ----------------------------------------------------------------------
# flat_summary.py    Flat against top-alone slack, by path group
# ----------------------------------------------------------------------

import re
import sys

LINE = re.compile(r"^flat: (flat|views) (slow|fast) (max|min) (\w+) (-?\d+\.\d+|none)$")
GROUPS = ["all", "into_partitions", "out_of_partitions", "top_registers", "partition_registers"]
CHECKS = [("slow", "max"), ("slow", "min"), ("fast", "min")]
# Flat timing and the top's timing on the partition's views must agree
# within this margin (specification section 5.6) on the paths that both
# see. The group of all paths is shown only, since flat timing also holds
# the partitions' internal paths.
MARGIN_PS = 25.0
COMPARED = ["into_partitions", "out_of_partitions", "top_registers"]


def read(paths):
    slack = {}
    for path in paths:
        with open(path) as log:
            text = log.read()
        if "Error" in text or "error:" in text:
            sys.exit(f"flat_summary: {path} reports an error")
        for line in text.splitlines():
            if line.startswith("flat:"):
                match = LINE.match(line.strip())
                if not match:
                    sys.exit(f"flat_summary: unparsed line in {path}: {line}")
                view, corner, kind, group, value = match.groups()
                slack[(view, corner, kind, group)] = None if value == "none" else float(value)
    return slack


def main():
    slack = read(sys.argv[1:])
    failed = False
    print(f"{'group':<22}{'corner':<8}{'check':<7}{'flat ps':>10}{'views ps':>10}{'diff ps':>10}")
    for corner, kind in CHECKS:
        for group in GROUPS:
            flat_key = ("flat", corner, kind, group)
            view_key = ("views", corner, kind, group)
            if flat_key not in slack:
                sys.exit(f"flat_summary: no {corner} {kind} figure for {group} in the flat run")
            # The views run holds no partition register
            if group == "partition_registers":
                view = None
            elif view_key not in slack:
                sys.exit(f"flat_summary: no {corner} {kind} figure for {group} in the views run")
            else:
                view = slack[view_key]
            flat = slack[flat_key]
            if flat is None:
                if group == "all":
                    sys.exit(f"flat_summary: no {corner} {kind} paths at all")
                continue
            check = "setup" if kind == "max" else "hold"
            difference = "" if view is None else f"{flat - view:+.1f}"
            flag = ""
            if view is not None and abs(flat - view) > MARGIN_PS:
                flag = "  differs"
                if group in COMPARED:
                    flag += " beyond the margin"
                    failed = True
            if flat < 0:
                flag += "  MISS"
                failed = True
            view_text = "" if view is None else f"{view:.1f}"
            print(f"{group:<22}{corner:<8}{check:<7}{flat:>10.1f}{view_text:>10}{difference:>10}{flag}")
    print("flat timing: " + ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
