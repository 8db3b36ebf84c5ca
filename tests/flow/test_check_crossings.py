import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TOOL = ROOT / "tools" / "check_crossings.py"

CLOCKS = "clk_a  clk_a$  100\nclk_b  clk_b$  75\n"


def register(cells, netnames, cell, bit, hdlname, source, synchronizer=True):
    cells[cell] = {"type": "TRELLIS_FF", "connections": {"Q": [bit]}, "attributes": {}}
    attributes = {"hdlname": hdlname, "src": source}
    if synchronizer:
        attributes["async_reg"] = "00000000000000000000000000000001"
    netnames["%s_%d" % (hdlname.replace(" ", "."), bit)] = {"bits": [bit], "attributes": attributes}


def arc(driver, event, endpoint, endpoint_event, delay, port="M"):
    return {"driver": driver, "port": "Q", "net": driver + "_q", "event": event,
            "endpoints": [{"cell": endpoint, "port": port, "event": endpoint_event, "delay": [delay - 0.1, delay]}]}


def design(pointer_delays=(1.0, 1.2), extra_arc=None, drop_section=None):
    cells, netnames = {}, {}
    arcs = []
    fifo = "rtl/common/cdc_async_fifo.v:40.5-52.8"
    for index, delay in enumerate(pointer_delays):
        register(cells, netnames, "fifo.meta_%d" % index, 10 + index, "fifo wr_gray_meta", fifo)
        arcs.append(arc("fifo.gray_%d" % index, "posedge clk_a", "fifo.meta_%d" % index, "posedge clk_b", delay))
    register(cells, netnames, "fifo.rd_reset.stage", 20, "fifo rd_reset stage", "rtl/common/reset_sync.v:14.5-18.8")
    arcs.append(arc("domain_reset", "posedge clk_a", "fifo.rd_reset.stage", "posedge clk_b", 9.0, port="LSR"))
    if extra_arc:
        register(cells, netnames, "unit.capture", 30, "unit capture", "rtl/solver/unit.v:8.5-9.8", False)
        arcs.append(arc("unit.source", "posedge clk_a", "unit.capture", "posedge clk_b", 2.0))
    netlist = {"modules": {"top": {"attributes": {"top": "1"}, "cells": cells, "netnames": netnames}}}
    report = {"critical_paths": [{"path": [{"type": "clk-to-q", "delay": 0.5}, {"type": "setup", "delay": 0.4}]}],
              "detailed_net_timings": arcs}
    if drop_section:
        del report[drop_section]
    return netlist, report


LISTED = "fifo  gray  clk_a  clk_b\nfifo.rd_reset  reset  clk_a  clk_b\n"


def run(tmp_path, netlist, report, listed=LISTED):
    (tmp_path / "clocks.txt").write_text(CLOCKS)
    (tmp_path / "crossings.txt").write_text(listed)
    (tmp_path / "netlist.json").write_text(json.dumps(netlist))
    (tmp_path / "report.json").write_text(json.dumps(report))
    result = subprocess.run([sys.executable, str(TOOL)] + [str(tmp_path / name) for name in
                            ("clocks.txt", "crossings.txt", "netlist.json", "report.json")],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_listed_crossings_pass(tmp_path):
    code, output = run(tmp_path, *design())
    assert code == 0, output
    assert "crossings PASS" in output


def test_pointer_over_destination_period_fails(tmp_path):
    code, output = run(tmp_path, *design(pointer_delays=(1.0, 13.0)))
    assert code != 0
    assert "fifo gray clk_a -> clk_b" in output


def test_crossing_outside_a_synchronizer_fails(tmp_path):
    code, output = run(tmp_path, *design(extra_arc=True))
    assert code != 0
    assert "not a synchronizer input" in output


def test_unlisted_crossing_fails(tmp_path):
    code, output = run(tmp_path, *design(), listed="fifo  gray  clk_a  clk_b\n")
    assert code != 0
    assert "is not listed" in output


def test_listed_crossing_without_arcs_fails(tmp_path):
    code, output = run(tmp_path, *design(), listed=LISTED + "other  bit  clk_b  clk_a\n")
    assert code != 0
    assert "has no arc" in output


def test_missing_detailed_section_fails(tmp_path):
    code, output = run(tmp_path, *design(drop_section="detailed_net_timings"))
    assert code != 0
    assert "no detailed_net_timings section" in output


def test_unparsed_list_line_fails(tmp_path):
    code, output = run(tmp_path, *design(), listed=LISTED + "fifo gray clk_a\n")
    assert code != 0
    assert "cannot parse" in output
