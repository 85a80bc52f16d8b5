#!/usr/bin/env python3
"""Stand-in netlist for floorplan work"""

import re
import sys

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
INSTANCES = (
    ["u_intake.u_i0.u_macro", "u_intake.u_i1.u_macro",
     "u_engine.u_twiddle.u_t0.u_macro", "u_engine.u_twiddle.u_t1.u_macro"]
    + [f"u_engine.g_bank[{k}].u_bank.u_sram.u_macro" for k in range(8)]
)


def read_ports(path):
    text = open(path).read()
    header = re.search(r"module\s+bonnethead_par\b.*?\)\s*\(\s*(.*?)\)\s*;", text, re.S).group(1)
    header = re.sub(r"//[^\n]*", "", header)
    ports = []
    for item in header.split(","):
        words = item.split()
        if not words:
            continue
        direction = words[0]
        width = re.search(r"\[(\d+):(\d+)\]", item)
        name = words[-1]
        ports.append((direction, width.group(0) if width else "", name))
    return ports


def main():
    rtl, out = sys.argv[1], sys.argv[2]
    ports = read_ports(rtl)
    lines = ["// Stand-in for floorplan work: ports and macros only", "",
             "module bonnethead_par ("]
    lines.append(",\n".join(f"    {name}" for _, _, name in ports))
    lines.append(");")
    for direction, width, name in ports:
        lines.append("    " + " ".join(word for word in (direction, width, name) if word) + ";")
    lines.append("")
    for name in INSTANCES:
        lines.append(f"    {MACRO} \\{name} (.clk0(clk), .clk1(clk));")
    lines.append("endmodule")
    open(out, "w").write("\n".join(lines) + "\n")
    print(f"standin: {len(ports)} ports, {len(INSTANCES)} macros -> {out}")


if __name__ == "__main__":
    main()
