#!/usr/bin/env python3
import math
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
TARGET = ROOT / "rtl/solver/solver_sine.v"


def entries():
    return [round(2**33 * math.sin(2 * math.pi * (k + 0.5) / 4096)) for k in range(1024)]


def render():
    lines = [
        "// Quarter-wave sine table of the fine rotation, full scale 2^33.",
        "module solver_sine (",
        "    input             clk,",
        "    input      [9:0]  addr,",
        "    output reg [32:0] data",
        ");",
        "",
        "    always @(posedge clk) begin",
        "        case (addr)",
    ]
    for k, value in enumerate(entries()):
        lines.append(f"            10'd{k}: data <= 33'd{value};")
    lines += ["            default: data <= 33'd0;", "        endcase", "    end", "", "endmodule", ""]
    return "\n".join(lines)


def check():
    text = TARGET.read_text()
    found = {int(a): int(v) for a, v in re.findall(r"10'd(\d+): data <= 33'd(\d+);", text)}
    expected = dict(enumerate(entries()))
    if found != expected:
        bad = sorted(k for k in expected if found.get(k) != expected[k])
        sys.exit(f"sine_table: {len(bad)} entries differ, first at {bad[:1] if bad else 'count'}")
    print("sine_table: 1024 entries match")


if __name__ == "__main__":
    if sys.argv[1:] == ["--write"]:
        TARGET.write_text(render())
    else:
        check()
