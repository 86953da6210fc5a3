#!/usr/bin/env python3
# ============================================================================
# cell_models.py : ASAP7 standard cell models from the SS Liberty
# ============================================================================
"""Write behavioural Verilog for every ASAP7 standard cell of the SS corner.

Yosys reads the Liberty without -lib, so each cell gets its function. The
integrated clock gates carry a statetable that Yosys cannot read, so they are
written here as a latch on CLK low followed by an AND.
"""

import argparse
import glob
import os
import re
import subprocess
import sys

FLAVOURS = ("LVT", "RVT", "SLVT")

ICG_MODEL = """
module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def liberty_files(flow_home):
    folder = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    files = []
    for path in sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_SS_*.lib*"))):
        name = os.path.basename(path)
        if "FAKE" in name:
            continue
        if any("_%s_" % flavour in name for flavour in FLAVOURS):
            files.append(path)
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    args = parser.parse_args()

    files = liberty_files(args.flow_home)
    if len(files) != 3 * len(FLAVOURS) + 2 * len(FLAVOURS):
        sys.exit("cell_models: expected 15 SS Liberty files, found %d" % len(files))

    # Clock gates: names from the sequential Liberty
    gates = set()
    for path in files:
        if "_SEQ_" not in path:
            continue
        with open(path) as handle:
            gates.update(re.findall(r"cell\s*\(\s*(ICG\w+)\s*\)", handle.read()))
    if not gates:
        sys.exit("cell_models: no clock gate found in the Liberty")

    script = "read_liberty -ignore_redef -ignore_miss_func %s; write_verilog -noattr %s" % (
        " ".join(files), args.output)
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        sys.exit("cell_models: yosys failed")

    with open(args.output) as handle:
        text = handle.read()
    for name in sorted(gates):
        if re.search(r"^module %s\b" % name, text, re.M):
            sys.exit("cell_models: yosys wrote a model for %s" % name)
    with open(args.output, "a") as handle:
        handle.write("\n// Clock gates, written by cell_models.py\n")
        for name in sorted(gates):
            handle.write(ICG_MODEL.format(name=name))

    count = len(re.findall(r"^module ", text, re.M)) + len(gates)
    print("cell_models: %d cells from %d Liberty files, %d clock gates" % (count, len(files), len(gates)))


if __name__ == "__main__":
    main()
