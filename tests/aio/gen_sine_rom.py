#!/usr/bin/env python3
import math
import sys

ENTRIES = 1024
AMPLITUDE = 131071


def table():
    return [round(AMPLITUDE * math.sin(2 * math.pi * (k + 0.5) / 4096)) for k in range(ENTRIES)]


def verilog():
    lines = [
        "// Sine and cosine of a 12-bit phase from a quarter-wave table, two cycles late.",
        "module io_sine_rom (",
        "    input  wire               clk,",
        "    input  wire [11:0]        phase_a,",
        "    input  wire [11:0]        phase_b,",
        "    output reg  signed [17:0] sine_a,",
        "    output reg  signed [17:0] sine_b",
        ");",
        "",
        "    // QUARTER-WAVE TABLE",
        "    reg [16:0] table_data [0:1023];",
        "    initial begin",
    ]
    for k, value in enumerate(table()):
        lines.append("        table_data[%d] = 17'd%d;" % (k, value))
    lines += [
        "    end",
        "",
        "    // FOLD AND READ",
        "    wire [9:0] index_a = phase_a[10] ? ~phase_a[9:0] : phase_a[9:0];",
        "    wire [9:0] index_b = phase_b[10] ? ~phase_b[9:0] : phase_b[9:0];",
        "",
        "    reg [16:0] magnitude_a, magnitude_b;",
        "    reg        negative_a, negative_b;",
        "",
        "    always @(posedge clk) begin",
        "        magnitude_a <= table_data[index_a];",
        "        magnitude_b <= table_data[index_b];",
        "        negative_a  <= phase_a[11];",
        "        negative_b  <= phase_b[11];",
        "        sine_a <= negative_a ? -$signed({1'b0, magnitude_a}) : $signed({1'b0, magnitude_a});",
        "        sine_b <= negative_b ? -$signed({1'b0, magnitude_b}) : $signed({1'b0, magnitude_b});",
        "    end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    text = verilog()
    if len(sys.argv) > 2 and sys.argv[1] == "--check":
        with open(sys.argv[2]) as handle:
            if handle.read() != text:
                sys.exit("io_sine_rom.v differs from the table rule")
        sys.exit(0)
    sys.stdout.write(text)
