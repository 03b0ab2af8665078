#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# make_bad_inputs.py  Inputs on which each own check must fail
# ------------------------------------------------------------------------------

import os
import sys

folder = sys.argv[1] if len(sys.argv) > 1 else os.path.dirname(os.path.abspath(__file__))


def write(name, lines):
    with open(os.path.join(folder, name), "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Latency: one element of 150 reaches the ring a cycle late
lines, writes = [], {0: [], 1: []}
for index in range(150):
    cycle = 100 + 2 * index
    layers = (1, 2, 3)[index % 3]
    lines.append(f"CAPTURE {index} {cycle} {layers}")
    delay = 11 if index == 77 else 10
    if layers & 1:
        writes[0].append(cycle + delay)
    if layers & 2:
        writes[1].append(cycle + delay + (1 if layers == 3 else 0))
lines += [f"WRITE {trp} {cycle}" for trp in (0, 1) for cycle in writes[trp]]
lines.append(f"PROBE END 150 captures 500 writes {len(writes[0])} {len(writes[1])}")
write("bad_latency.log", lines)

# Reset: llr0_valid unknown in one cycle
lines = []
for cycle in range(320):
    valid = "x" if cycle == 250 else "0"
    lines.append(f"CLK {cycle} smp_ready=1 tbl_ready=1 llr0_valid={valid} llr0_last=0 "
                 f"llr1_valid=0 llr1_last=0 rst_n=1")
lines += [f"CFG {cycle} cfg_ack=0 cfg_rst_n=1" for cycle in range(64)]
lines.append("PROBE END clk 320 cfg 64")
write("bad_reset_x.log", lines)

# Fanout: one register drives 20 gates
lines = ["module sdm (clk, d, y);", "  input clk;", "  input d;", "  output [19:0] y;", "  wire q;",
         "  DFFHQNx1_ASAP7_75t_L \\u_detector.in_qm[0]$_DFF_P_  (", "    .QN(q),", "    .CLK(clk),", "    .D(d)", "  );"]
for index in range(20):
    lines += [f"  NAND2xp5_ASAP7_75t_L g{index} (", "    .A(q),", "    .B(d),", f"    .Y(y[{index}])", "  );"]
lines.append("endmodule")
write("bad_fanout.v", lines)

# Vt mix: 4 SLVT cells of 10
lines = ["module sdm (a, y);", "  input a;", "  output y;"]
for index in range(10):
    flavor = "SL" if index < 4 else "L"
    lines.append(f"  INVx1_ASAP7_75t_{flavor} g{index} (.A(a), .Y(y));")
lines.append("endmodule")
write("bad_vt_mix.v", lines)
