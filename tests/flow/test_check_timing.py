import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TOOL = ROOT / "tools" / "check_timing.py"

CLOCKS = "clk_a  clk_a$  100\nclk_b  clk_b$  75\n"


def log(a=("120.00", "PASS"), routed=True, hold=False, extra_clock=False):
    lines = ["Info: Max frequency for clock '$glbnet$clk_a': 90.00 MHz (FAIL at 100.00 MHz)",
             "Info: Max frequency for clock '$glbnet$clk_b': 70.00 MHz (FAIL at 75.00 MHz)"]
    if routed:
        lines.append("Info: Routing complete.")
    lines += ["Info: Max frequency for clock '$glbnet$clk_a': %s MHz (%s at 100.00 MHz)" % a,
              "Info: Max frequency for clock '$glbnet$clk_b': 80.00 MHz (PASS at 75.00 MHz)",
              "Info: Max delay posedge $glbnet$clk_a -> posedge $glbnet$clk_b: 3.10 ns",
              "Info: Critical path report for clock '$glbnet$clk_a' (posedge -> posedge):",
              "Info: Critical path report for clock '$glbnet$clk_b' (posedge -> posedge):"]
    if extra_clock:
        lines.append("Info: Max frequency for clock '$glbnet$clk_c': 80.00 MHz (PASS at 50.00 MHz)")
    if hold:
        lines += ["Info: 1 Hold/min time violations (showing 10 worst paths):",
                  "ERROR: Hold/min time violation for clock '$glbnet$clk_b':"]
    return "\n".join(lines) + "\n"


def run(tmp_path, text):
    (tmp_path / "clocks.txt").write_text(CLOCKS)
    (tmp_path / "pnr.log").write_text(text)
    result = subprocess.run([sys.executable, str(TOOL), str(tmp_path / "clocks.txt"), str(tmp_path / "pnr.log")],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_routed_clocks_pass(tmp_path):
    code, output = run(tmp_path, log())
    assert code == 0, output
    assert "timing PASS" in output


def test_failed_clock_fails(tmp_path):
    code, output = run(tmp_path, log(a=("95.00", "FAIL")))
    assert code != 0
    assert "clk_a: FAIL at 95.00 MHz" in output


def test_hold_violation_fails(tmp_path):
    code, output = run(tmp_path, log(hold=True))
    assert code != 0
    assert "clk_b        1 violations" in output


def test_unrouted_log_fails(tmp_path):
    code, output = run(tmp_path, log(routed=False))
    assert code != 0
    assert "no routed hold analysis" in output


def test_unlisted_clock_fails(tmp_path):
    code, output = run(tmp_path, log(extra_clock=True))
    assert code != 0
    assert "unlisted clock" in output


def test_log_without_frequencies_fails(tmp_path):
    code, output = run(tmp_path, "Info: nothing here\n")
    assert code != 0
