# ----------------------------------------------------------------------
# test_view_arcs.py    The writer of the partition views' measured arcs
# ----------------------------------------------------------------------

import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parent.parent / "flow" / "scripts" / "view_arcs.py"

# A view as write_timing_model writes it: one input with setup and hold,
# one output with a delay table over the load
RAW = """library (block) {
  time_unit                      : "1ps";
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.44000,  5.76000");
  }
  cell ("block") {
    pin("d") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("10.00000");
        }
        fall_constraint(scalar) {
          values("12.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-20.00000");
        }
        fall_constraint(scalar) {
          values("-22.00000");
        }
      }
    }
    pin("q") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.44000,  5.76000");
          values("300.00000,310.00000");
        }
        rise_transition(template_1) {
          index_1("1.44000,  5.76000");
          values("20.00000,30.00000");
        }
        cell_fall(template_1) {
          index_1("1.44000,  5.76000");
          values("290.00000,300.00000");
        }
        fall_transition(template_1) {
          index_1("1.44000,  5.76000");
          values("20.00000,30.00000");
        }
      }
    }
  }
}
"""

ARCS = """pin\tclock\tarc\tslew\trise\tfall
q\tclk\tlate\t-\t420.0000\t399.0000
q\tclk\tearly\t-\t285.0000\t266.0000
d\tclk\tsetup\t5\t-5.0000\t-6.0000
d\tclk\thold\t5\t30.0000\t31.0000
d\tclk\tsetup\t100\t15.0000\t16.0000
d\tclk\thold\t100\t20.0000\t21.0000
"""


def run(tmp_path, corner, arcs=ARCS):
    raw = tmp_path / "raw.lib"
    raw.write_text(RAW)
    table = tmp_path / "arcs.tsv"
    table.write_text(arcs)
    out = tmp_path / "view.lib"
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "--corner", corner, "--slews", "5,100",
         "--raw", str(raw), "--arcs", str(table), "--load", "5.76",
         "--early-derate", "0.95", "--late-derate", "1.05", "--out", str(out)],
        capture_output=True, text=True)
    return result, out


def values_after(text, pin, group):
    """The values of the first group of that name in the pin's block"""
    block = text[text.index(f'pin("{pin}")'):]
    block = block[block.index(f"{group}("):]
    line = block[block.index("values(") + 8:]
    return [float(value) for value in line[:line.index('"')].split(",")]


def test_slow_view_takes_late_arcs_and_constraint_tables(tmp_path):
    result, out = run(tmp_path, "slow")
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    assert "variable_1 : constrained_pin_transition;" in text
    # the hold group comes first in the pin, then setup
    assert values_after(text, "d", "rise_constraint") == [30.0, 20.0]
    assert values_after(text, "d", "fall_constraint") == [31.0, 21.0]
    setup = text[text.index("timing_type : setup_rising"):]
    assert setup.index('values("-5.00000,15.00000")') < setup.index('values("-6.00000,16.00000")')
    assert setup.index('values("-6.00000,16.00000")') < setup.index('pin("q")')
    # late arrival 420 / 1.05 = 400 at 5.76 fF: the rise table moves by +90
    assert values_after(text, "q", "cell_rise") == [390.0, 400.0]
    assert values_after(text, "q", "cell_fall") == [370.0, 380.0]
    # transitions stay as written
    assert values_after(text, "q", "rise_transition") == [20.0, 30.0]


def test_fast_view_takes_early_arcs(tmp_path):
    result, out = run(tmp_path, "fast")
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    # early arrival 285 / 0.95 = 300 at 5.76 fF: the rise table moves by -10
    assert values_after(text, "q", "cell_rise") == [290.0, 300.0]
    assert values_after(text, "q", "cell_fall") == [270.0, 280.0]


def test_missing_measurement_stops(tmp_path):
    arcs = "\n".join(line for line in ARCS.splitlines() if "\thold\t100\t" not in line) + "\n"
    result, out = run(tmp_path, "slow", arcs)
    assert result.returncode != 0
    assert "measured at" in result.stderr
    assert not out.exists()


def test_unmeasured_path_stops(tmp_path):
    arcs = ARCS.replace("q\tclk\tlate\t-\t420.0000", "q\tclk\tlate\t-\tnone")
    result, out = run(tmp_path, "slow", arcs)
    assert result.returncode != 0
    assert "no path" in result.stderr


def test_arc_without_measurement_stops(tmp_path):
    arcs = ARCS.replace("q\tclk\tlate", "q\tring_clk\tlate")
    result, out = run(tmp_path, "slow", arcs)
    assert result.returncode != 0
    assert "no measured late arc for q against clk" in result.stderr
