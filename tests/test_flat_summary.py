# ----------------------------------------------------------------------
# test_flat_summary.py    The agreement check of flat timing and views
# ----------------------------------------------------------------------

import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parent.parent / "flow" / "scripts" / "flat_summary.py"

GROUPS = ["all", "into_partitions", "out_of_partitions", "top_registers",
          "partition_registers"]


def figures(view, corner, changes=None):
    """Every group of one run at one corner at 50 ps, the partition's
    registers in the flat run only, then the changes"""
    table = {}
    for kind in ("max", "min"):
        for group in GROUPS:
            value = "50.0"
            if group == "partition_registers" and view == "views":
                continue
            table[(kind, group)] = value
    table.update(changes or {})
    return "".join(f"flat: {view} {corner} {kind} {group} {value}\n"
                   for (kind, group), value in table.items())


def run(tmp_path, changes=None, extra=""):
    """flat_summary.py over four logs; changes maps (view, corner) to the
    figures to set in that log"""
    changes = changes or {}
    paths = []
    for name in ("flat_slow", "views_slow", "flat_fast", "views_fast"):
        view, corner = name.split("_")
        path = tmp_path / f"{name}.log"
        path.write_text("reference: clk at u_reg/CLK\n"
                        + figures(view, corner, changes.get((view, corner)))
                        + (extra if name == "views_slow" else ""))
        paths.append(str(path))
    return subprocess.run([sys.executable, str(SCRIPT), *paths], capture_output=True, text=True)


def test_agreement_passes(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "flat timing: PASS" in result.stdout


def test_difference_beyond_margin_fails(tmp_path):
    # ms-8's reading: hold into the partitions at SS, 119.8 flat, 85.7 views
    result = run(tmp_path, {("flat", "slow"): {("min", "into_partitions"): "119.8"},
                            ("views", "slow"): {("min", "into_partitions"): "85.7"}})
    assert result.returncode == 1
    assert "+34.1  differs beyond the margin" in result.stdout
    assert "flat timing: FAIL" in result.stdout


def test_difference_within_margin_passes(tmp_path):
    result = run(tmp_path, {("flat", "slow"): {("min", "out_of_partitions"): "74.0"}})
    assert result.returncode == 0, result.stdout


def test_negative_slack_fails(tmp_path):
    result = run(tmp_path, {("flat", "fast"): {("min", "top_registers"): "-0.4"},
                            ("views", "fast"): {("min", "top_registers"): "-0.4"}})
    assert result.returncode == 1
    assert "MISS" in result.stdout


def test_missing_views_figure_fails(tmp_path):
    result = run(tmp_path, {("views", "slow"): {("min", "into_partitions"): None}})
    # a None figure is written as the text "None", which the parser refuses
    assert result.returncode != 0
    assert "unparsed line" in result.stderr


def test_views_log_without_a_group_fails(tmp_path):
    run(tmp_path)
    lines = (tmp_path / "views_fast.log").read_text().splitlines()
    (tmp_path / "views_fast.log").write_text(
        "\n".join(line for line in lines if "out_of_partitions" not in line) + "\n")
    paths = [str(tmp_path / f"{name}.log")
             for name in ("flat_slow", "views_slow", "flat_fast", "views_fast")]
    result = subprocess.run([sys.executable, str(SCRIPT), *paths], capture_output=True, text=True)
    assert result.returncode != 0
    assert "no fast min figure for out_of_partitions in the views run" in result.stderr


def test_error_in_log_fails(tmp_path):
    result = run(tmp_path, extra="Error: flat_timing.tcl, 12 cannot read\n")
    assert result.returncode != 0
    assert "reports an error" in result.stderr
