#!/usr/bin/env python3
# ============================================================================
# measure_late_partition_clock.py : rob_top netlist with u_slice2 clocked late
# ============================================================================
# Usage: measure_late_partition_clock.py NETLIST BAD_NETLIST
# Puts four BUFx2 cells in front of u_slice2's core_clk pin, so that its pin
# arrives well after the other partitions'. flat_timing must fail on the
# spread of the partition pins.
import re
import sys

source, target = sys.argv[1:3]
with open(source) as stream:
    text = stream.read()

block = re.search(r"^ rob_slice u_slice2 \(.*?\);\n", text, re.S | re.M)
if not block:
    sys.exit("u_slice2 is not in the netlist")
pin = re.search(r"\.core_clk\((.*?)\)", block.group(0))
if not pin:
    sys.exit("u_slice2 has no core_clk connection")
clock = pin.group(1).strip()

# Buffer chain
chain = []
wires = []
previous = clock
for stage in range(4):
    net = f"measure_late_clk_{stage}"
    wires.append(f" wire {net};\n")
    chain.append(f" BUFx2_ASAP7_75t_R measure_late_buffer_{stage} (.A({previous} ), .Y({net}));\n")
    previous = net

changed = block.group(0).replace(pin.group(0), f".core_clk({previous})", 1)
text = text[:block.start()] + "".join(chain) + changed + text[block.end():]
module_end = text.rindex("endmodule")
header_end = text.index(";\n", text.index("module rob_top")) + 2
text = text[:header_end] + "".join(wires) + text[header_end:module_end] + text[module_end:]

with open(target, "w") as stream:
    stream.write(text)
