# ----------------------------------------------------------------------
# test_port_cells.py    The check of each port's first cell
# ----------------------------------------------------------------------

import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parent.parent / "flow" / "checks" / "port_cells.py"

SPEF_HEAD = """*SPEF "IEEE 1481-1998"
*DESIGN "flow_classifier"
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 clk
*2 desc_data\\[0\\]
*3 verdict_valid
*4 desc_data\\[100\\]
*5 verdict_data\\[28\\]

"""

GOOD = {
    "clk":              "INPUT clk 0.04 209.96 clk_root_buffer|A|BUFx16f_ASAP7_75t_L|2.05",
    "desc_data[0]":     "INPUT desc_data[0] 0.04 190.57 input1|A|BUFx2_ASAP7_75t_R|0.80",
    "verdict_valid":    "OUTPUT verdict_valid 294.80 100.00 output208|Y|BUFx2_ASAP7_75t_R|1.20",
    "desc_data[100]":   "INPUT desc_data[100] 0.04 402.83",
    "verdict_data[28]": "OUTPUT verdict_data[28] 294.80 103.98 tie_low|L|TIELOx1_ASAP7_75t_L|0.07",
}

LOADS = {"1": 0.5, "2": 0.0004, "3": 0.0006, "5": 0.0001}


def run(tmp_path, changes=None, loads=None, unread=r"desc_data\[1[01][0-9]\]"):
    """port_cells.py over a listing of GOOD with changes and a SPEF of
    LOADS (pF) with changes"""
    ports = dict(GOOD, **(changes or {}))
    listing = tmp_path / "ports.list"
    listing.write_text("".join(f"port {name} {line}\n" for name, line in ports.items()))
    spef = tmp_path / "top.spef"
    spef.write_text(SPEF_HEAD + "".join(f"*D_NET *{index} {value}\n*CONN\n*END\n\n"
                                        for index, value in dict(LOADS, **(loads or {})).items()
                                        if value is not None))
    command = [sys.executable, str(SCRIPT), str(listing), str(spef),
               "--max-distance", "5", "--max-cap", "2"]
    if unread:
        command += ["--unread", unread]
    return subprocess.run(command, capture_output=True, text=True)


def test_ports_at_their_pins_pass(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.splitlines()[-1] == "ports: PASS"
    assert "3 judged, 0 missed" in result.stdout


def test_distant_buffer_fails(tmp_path):
    result = run(tmp_path, {"desc_data[0]": "INPUT desc_data[0] 0.04 190.57 input1|A|BUFx2_ASAP7_75t_R|120.38"})
    assert result.returncode == 1
    assert "miss: far" in result.stdout
    assert "ports: FAIL desc_data[0]" in result.stdout


def test_second_cell_on_port_net_fails(tmp_path):
    line = ("OUTPUT verdict_valid 294.80 100.00 output208|Y|BUFx2_ASAP7_75t_R|0.23 "
            "wire2620|A|BUFx6f_ASAP7_75t_R|0.50")
    result = run(tmp_path, {"verdict_valid": line})
    assert result.returncode == 1
    assert "miss: 2 cells" in result.stdout


def test_hold_cell_at_pin_fails(tmp_path):
    result = run(tmp_path, {"desc_data[0]": "INPUT desc_data[0] 0.04 190.57 hold2880|A|HB4xp67_ASAP7_75t_R|0.92"})
    assert result.returncode == 1
    assert "miss: not a buffer" in result.stdout


def test_port_net_load_fails(tmp_path):
    result = run(tmp_path, loads={"2": 0.02843})
    assert result.returncode == 1
    assert "miss: load" in result.stdout
    assert "largest port net 28.43 fF" in result.stdout


def test_unread_input_needs_its_pattern(tmp_path):
    result = run(tmp_path, unread="")
    assert result.returncode == 1
    assert "ports: FAIL desc_data[100]" in result.stdout


def test_port_without_extraction_fails(tmp_path):
    result = run(tmp_path, loads={"3": None})
    assert result.returncode == 1
    assert "no SPEF net" in result.stdout


def test_unparsed_cell_stops_the_check(tmp_path):
    result = run(tmp_path, {"desc_data[0]": "INPUT desc_data[0] 0.04 190.57 input1|A|0.80"})
    assert result.returncode != 0
    assert "unparsed cell" in result.stderr
