"""Each planted fault in the pin table, LPF or top level must be rejected."""

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CHECKER = ROOT / "tools" / "check_pins.py"
GENERATOR = ROOT / "tools" / "gen_lpf.py"
PINS = ROOT / "constraints" / "pins.csv"
TOP = ROOT / "rtl" / "top" / "mirabilite_top.v"


def run_checker(pins, top, lpf, iodb=None):
    command = [sys.executable, str(CHECKER), "--pins", str(pins), "--top", str(top), "--lpf", str(lpf)]
    if iodb is not None:
        command += ["--iodb", str(iodb)]
    return subprocess.run(command, capture_output=True, text=True)


def build_case(tmp_path, edit_pins=None, edit_top=None, regenerate=True):
    """Copy the committed inputs, apply one fault and write a matching LPF."""
    pins = tmp_path / "pins.csv"
    top = tmp_path / "mirabilite_top.v"
    lpf = tmp_path / "mirabilite.lpf"
    pin_text = PINS.read_text()
    top_text = TOP.read_text()
    if edit_pins:
        changed = edit_pins(pin_text)
        assert changed != pin_text, "fault was not planted"
        pin_text = changed
    if edit_top:
        changed = edit_top(top_text)
        assert changed != top_text, "fault was not planted"
        top_text = changed
    pins.write_text(pin_text)
    top.write_text(top_text)
    if regenerate:
        subprocess.run([sys.executable, str(GENERATOR), "--pins", str(pins), "--output", str(lpf)], check=True)
    else:
        lpf.write_text((ROOT / "constraints" / "mirabilite.lpf").read_text())
    return pins, top, lpf


def test_committed_plan_passes():
    result = subprocess.run([sys.executable, str(CHECKER)], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
    assert "PASS 140 pins" in result.stdout


FAULTS = {
    "duplicate ball": (lambda t: t.replace("din,1,B4,", "din,1,A3,"), None, "already used"),
    "lvds on b pin": (lambda t: t.replace("aout0_clk,,D2,", "aout0_clk,,E1,").replace("aout0_clk,,E1,7,LVDS,out,SIDE=N", "aout0_clk,,D2,7,LVDS,out,SIDE=N"), None, "not an A pin"),
    "wrong n side": (lambda t: t.replace("ain_d,0,J1,", "ain_d,0,L3,"), None, "N side of K2"),
    "3.3 V in a 2.5 V bank": (lambda t: t.replace("aout0_hb,,E3,7,LVCMOS25", "aout0_hb,,E3,7,LVCMOS33"), None, "needs 3.3 V"),
    "wrong bank column": (lambda t: t.replace("pps,,A17,1,", "pps,,A17,0,"), None, "bank column"),
    "oscillator off the pll input": (lambda t: t.replace("clk25,,A2,", "clk25,,XX,").replace("din,0,A3,", "din,0,A2,").replace("clk25,,XX,", "clk25,,A3,"), None, "dedicated input"),
    "rxc off a clock pin": (lambda t: t.replace("eth_rxc,,E13,", "eth_rxc,,XX,").replace("eth_rx_ctl,,E14,", "eth_rx_ctl,,E13,").replace("eth_rxc,,XX,", "eth_rxc,,E14,"), None, "PCLKT1_"),
    "pin in the unused bottom bank": (lambda t: t.replace("din,2,A4,0,", "din,2,AA22,4,"), None, "not planned"),
    "unknown attribute": (lambda t: t.replace("din,3,D5,0,LVCMOS33,in,PULLMODE=UP", "din,3,D5,0,LVCMOS33,in,PULLMODE=KEEPER"), None, "not recognised"),
    "port bit missing": (lambda t: t.replace("dout,31,D25,2,LVCMOS33,out,DRIVE=8\n", ""), None, "dout[31] has no pin"),
    "port not in the top level": (None, lambda t: t.replace("    input  wire        pps,\n", "    input  wire        pps,\n    input  wire        spare,\n"), "spare has no pin"),
    "unparsed port line": (None, lambda t: t.replace("input  wire        pps,", "input  wire        pps, /* timing */"), "cannot parse"),
}


@pytest.mark.parametrize("name", sorted(FAULTS))
def test_fault_is_rejected(tmp_path, name):
    edit_pins, edit_top, message = FAULTS[name]
    pins, top, lpf = build_case(tmp_path, edit_pins, edit_top)
    result = run_checker(pins, top, lpf)
    assert result.returncode != 0, result.stdout
    assert message in result.stdout, result.stdout


def test_stale_lpf_is_rejected(tmp_path):
    pins, top, lpf = build_case(tmp_path, lambda t: t.replace("DRIVE=8", "DRIVE=12", 1), regenerate=False)
    result = run_checker(pins, top, lpf)
    assert result.returncode != 0
    assert "differs from what tools/gen_lpf.py writes" in result.stdout


def test_missing_database_fails(tmp_path):
    pins, top, lpf = build_case(tmp_path)
    result = run_checker(pins, top, lpf, iodb=tmp_path / "absent.json")
    assert result.returncode != 0
    assert "could not run" in result.stdout
