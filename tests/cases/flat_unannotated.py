#!/usr/bin/env python3
"""Writes the bad case of flat timing's parasitics check: the late-slices top with an unloaded half adder, and
SPEF files of both levels in which only the top's out[3] has no wire."""

HEAD = """*SPEF "IEEE 1481-1998"
*DESIGN "{design}"
*DATE "none"
*VENDOR "none"
*PROGRAM "tests/cases/flat_unannotated.py"
*VERSION "1"
*DESIGN_FLOW "NETLIST_TYPE_VERILOG"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

"""


def net(name, driver, loads):
    pins = [driver] + loads
    lines = [f"*D_NET {name} {0.5 * len(pins):.1f}", "*CONN"]
    lines += [f"*{kind} {pin} {direction}" for kind, pin, direction in pins]
    lines.append("*CAP")
    lines += [f"{index} {pin} 0.5" for index, (_, pin, _) in enumerate(pins, 1)]
    lines.append("*RES")
    lines += [f"{index} {driver[1]} {pin} 10" for index, (_, pin, _) in enumerate(pins[1:], 1)]
    lines.append("*END")
    return "\n".join(lines) + "\n\n"


top = open("tests/cases/flat_late_slices_top.v").read()
top = top.replace(" DFFHQNx1_ASAP7_75t_R out_0",
                  " HAxp5_ASAP7_75t_R spare_adder (.A(in[0]), .B(in[1]));\n DFFHQNx1_ASAP7_75t_R out_0", 1)
open("tests/cases/flat_unannotated_top.v", "w").write(top)

text = HEAD.format(design="mmu_top")
clock_loads = [("I", f"u_slice{i}:clk", "I") for i in range(4)] + [("I", f"out_{i}:CLK", "I") for i in range(4)]
text += net("clk", ("P", "clk", "I"), clock_loads)
for i in range(4):
    loads = [("I", f"u_slice{i}:d", "I")]
    if i < 2:
        loads.append(("I", "spare_adder:" + "AB"[i], "I"))
    text += net(f"in[{i}]", ("P", f"in[{i}]", "I"), loads)
    text += net(f"slice_q[{i}]", ("I", f"u_slice{i}:q", "O"), [("I", f"out_{i}:D", "I")])
    if i != 3:
        text += net(f"out[{i}]", ("I", f"out_{i}:QN", "O"), [("P", f"out[{i}]", "O")])
open("tests/cases/flat_unannotated_top.spef", "w").write(text)

text = HEAD.format(design="mmu_slice")
text += net("clk", ("P", "clk", "I"), [("I", "clock_delay_0:A", "I")])
for i in range(9):
    load = ("I", f"clock_delay_{i + 1}:A", "I") if i < 8 else ("I", "stage:CLK", "I")
    text += net(f"late[{i}]", ("I", f"clock_delay_{i}:Y", "O"), [load])
text += net("d", ("P", "d", "I"), [("I", "stage:D", "I")])
text += net("q", ("I", "stage:QN", "O"), [("P", "q", "O")])
open("tests/cases/flat_unannotated_slice.spef", "w").write(text)
