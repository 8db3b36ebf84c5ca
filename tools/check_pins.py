#!/usr/bin/env python3
"""Check the pin table and the LPF against the top level and the device database."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_lpf  # noqa: E402

ROOT = gen_lpf.ROOT
IODB = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
PACKAGE = "CABGA554"
TOTAL_PINS = 140

COLUMNS = ["port", "bit", "ball", "bank", "io_type", "direction", "extra"]
BANK_VCCIO = {0: 3.3, 1: 3.3, 2: 3.3, 3: 3.3, 6: 2.5, 7: 2.5}
IO_VCCIO = {"LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVDS": 2.5}
LEFT_BANKS = {6, 7}
DIRECTIONS = {"input": "in", "output": "out", "inout": "inout"}
ATTRIBUTES = {
    "DRIVE": {"4", "8", "12", "16"},
    "PULLMODE": {"UP", "DOWN", "NONE"},
    "SLEWRATE": {"FAST", "SLOW"},
    "DIFFRESISTOR": {"100"},
    "SIDE": {"P", "N"},
}

# Fixed placements that the clock plan depends on.
PLL_INPUT = ("clk25", "ULC_GPLL", "T_IN")
PCLK_INPUTS = {"eth_rxc": "PCLKT1_", "ain_clk": "PCLKT6_1"}

PORT_RE = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*,?\s*(//.*)?$")


def top_ports(path):
    """Ports of the ANSI header, as name -> (direction, width)."""
    text = Path(path).read_text()
    match = re.search(r"\bmodule\s+mirabilite_top\s*\((.*?)\);", text, re.S)
    if not match:
        raise ValueError(f"{path}: no mirabilite_top port list")
    ports = {}
    for line in match.group(1).splitlines():
        stripped = line.strip()
        if not stripped or stripped.startswith("//"):
            continue
        found = PORT_RE.match(line)
        if not found:
            raise ValueError(f"{path}: cannot parse port line '{stripped}'")
        direction, msb, lsb, name, _ = found.groups()
        width = 1 if msb is None else abs(int(msb) - int(lsb)) + 1
        if name in ports:
            raise ValueError(f"{path}: port {name} declared twice")
        ports[name] = (direction, width)
    return ports


def check(pins_path, top_path, lpf_path, iodb_path):
    errors = []

    database = json.loads(Path(iodb_path).read_text())
    package = database["packages"][PACKAGE]
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}

    def site(ball):
        pad = package[ball]
        return pad, metadata[(pad["row"], pad["col"], pad["pio"])]

    ports = top_ports(top_path)

    with open(pins_path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != COLUMNS:
            return [f"{pins_path}: header is {header}, expected {COLUMNS}"]
        rows = []
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(COLUMNS):
                errors.append(f"line {number}: {len(fields)} fields")
                continue
            row = dict(zip(COLUMNS, fields))
            row["line"] = number
            rows.append(row)

    if len(rows) != TOTAL_PINS:
        errors.append(f"{len(rows)} pins in the table, expected {TOTAL_PINS}")

    # BALLS AND BANKS
    seen_balls = {}
    bank_voltage = {}
    for row in rows:
        where = f"line {row['line']} ({row['port']}{'[' + row['bit'] + ']' if row['bit'] else ''})"
        row["attributes"] = {}
        for item in row["extra"].split():
            key, _, value = item.partition("=")
            if key not in ATTRIBUTES or value not in ATTRIBUTES[key]:
                errors.append(f"{where}: attribute '{item}' not recognised")
            row["attributes"][key] = value

        ball = row["ball"]
        if ball in seen_balls:
            errors.append(f"{where}: ball {ball} already used on line {seen_balls[ball]}")
        seen_balls[ball] = row["line"]
        if ball not in package:
            errors.append(f"{where}: ball {ball} is not a user I/O of {PACKAGE}")
            continue
        pad, meta = site(ball)
        row["pad"], row["meta"] = pad, meta
        if str(meta["bank"]) != row["bank"]:
            errors.append(f"{where}: bank column {row['bank']} but {ball} is in bank {meta['bank']}")
        bank = meta["bank"]
        if bank not in BANK_VCCIO:
            errors.append(f"{where}: bank {bank} is not planned for user I/O")
            continue
        io_type = row["io_type"]
        if io_type not in IO_VCCIO:
            errors.append(f"{where}: I/O standard '{io_type}' not allowed")
            continue
        if IO_VCCIO[io_type] != BANK_VCCIO[bank]:
            errors.append(f"{where}: {io_type} needs {IO_VCCIO[io_type]} V but bank {bank} is {BANK_VCCIO[bank]} V")
        bank_voltage.setdefault(bank, set()).add(IO_VCCIO[io_type])
        if row["direction"] not in ("in", "out", "inout"):
            errors.append(f"{where}: direction '{row['direction']}'")

    for bank, voltages in sorted(bank_voltage.items()):
        if len(voltages) > 1:
            errors.append(f"bank {bank} mixes VCCIO {sorted(voltages)}")

    # PORTS
    placed = {}
    for row in rows:
        side = row.get("attributes", {}).get("SIDE")
        if side == "N":
            continue
        key = (row["port"], row["bit"])
        if key in placed:
            errors.append(f"line {row['line']}: {row['port']} bit '{row['bit']}' placed twice")
        placed[key] = row
        if row["port"] not in ports:
            errors.append(f"line {row['line']}: {row['port']} is not a port of the top level")
            continue
        direction, width = ports[row["port"]]
        if DIRECTIONS[direction] != row["direction"]:
            errors.append(f"line {row['line']}: {row['port']} is {direction} in the top level")
        if width == 1 and row["bit"] != "":
            errors.append(f"line {row['line']}: {row['port']} is one bit wide, bit column must be empty")
        if width > 1 and not (row["bit"].isdigit() and int(row["bit"]) < width):
            errors.append(f"line {row['line']}: {row['port']} bit '{row['bit']}' outside [{width - 1}:0]")
    for name, (_, width) in sorted(ports.items()):
        bits = [""] if width == 1 else [str(i) for i in range(width)]
        for bit in bits:
            if (name, bit) not in placed:
                errors.append(f"port {name}{'[' + bit + ']' if bit else ''} has no pin")

    # DIFFERENTIAL PAIRS
    for row in rows:
        if "meta" not in row:
            continue
        attributes = row["attributes"]
        is_lvds = row["io_type"] == "LVDS"
        side = attributes.get("SIDE")
        if is_lvds != (side is not None):
            errors.append(f"line {row['line']}: SIDE must be given exactly for LVDS pins")
            continue
        if "DIFFRESISTOR" in attributes and not (is_lvds and row["direction"] == "in" and side == "P"):
            errors.append(f"line {row['line']}: DIFFRESISTOR only on the P side of an LVDS input")
        if side != "P":
            continue
        pad, meta = row["pad"], row["meta"]
        if pad["pio"] != "A" or meta["bank"] not in LEFT_BANKS:
            errors.append(f"line {row['line']}: LVDS P side {row['ball']} is not an A pin of a left-edge bank")
        partner = [r for r in rows if r.get("attributes", {}).get("SIDE") == "N"
                   and r["port"] == row["port"] and r["bit"] == row["bit"]]
        if len(partner) != 1:
            errors.append(f"line {row['line']}: LVDS pair {row['port']} needs exactly one N row")
            continue
        negative = partner[0]
        expected = [b for b, p in package.items()
                    if (p["row"], p["col"], p["pio"]) == (pad["row"], pad["col"], "B")]
        if [negative["ball"]] != expected:
            errors.append(f"line {negative['line']}: N side of {row['ball']} must be {expected}, not {negative['ball']}")
        if negative["direction"] != row["direction"]:
            errors.append(f"line {negative['line']}: N side direction differs from P side")

    # CLOCK PINS
    by_port = {row["port"]: row for row in rows
               if row["bit"] == "" and row.get("attributes", {}).get("SIDE") != "N"}
    port, prefix, suffix = PLL_INPUT
    function = by_port.get(port, {}).get("meta", {}).get("function", "")
    if not (function.startswith(prefix) and function.endswith(suffix)):
        errors.append(f"{port} is not on a dedicated input of the upper-left PLL (function '{function}')")
    for port, prefix in PCLK_INPUTS.items():
        function = by_port.get(port, {}).get("meta", {}).get("function", "")
        if not function.startswith(prefix):
            errors.append(f"{port} is not on a {prefix} clock pin (function '{function}')")

    # LPF
    try:
        expected_lpf = gen_lpf.render(gen_lpf.read_pins(pins_path))
    except (KeyError, ValueError) as problem:
        errors.append(f"cannot render LPF: {problem}")
    else:
        if not Path(lpf_path).is_file():
            errors.append(f"{lpf_path} not found")
        elif Path(lpf_path).read_text() != expected_lpf:
            errors.append(f"{lpf_path} differs from what tools/gen_lpf.py writes, run it again")

    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pins", default=str(gen_lpf.PIN_TABLE))
    parser.add_argument("--top", default=str(ROOT / "rtl" / "top" / "mirabilite_top.v"))
    parser.add_argument("--lpf", default=str(gen_lpf.LPF_FILE))
    parser.add_argument("--iodb", default=str(IODB))
    args = parser.parse_args()

    try:
        errors = check(args.pins, args.top, args.lpf, args.iodb)
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as problem:
        errors = [f"check could not run: {problem}"]

    for error in errors:
        print(f"FAIL {error}")
    if errors:
        print(f"FAIL {len(errors)} pin plan violation(s)")
        return 1
    print(f"PASS {TOTAL_PINS} pins checked against {PACKAGE}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
