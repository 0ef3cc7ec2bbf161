#!/usr/bin/env python3
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser(description="LVT and SLVT simulation models of the ASAP7 cells, made from the kit's RVT models")
parser.add_argument("output")
parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell"))
parser.add_argument("--clock-to-output", default="0.01", help="ns on every flop output")
arguments = parser.parse_args()

# dff.v redefines the UDP flops for another simulator, so it is left out
sources = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
           "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
           "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]

primitive_pattern = re.compile(r"^primitive\s+(\w+).*?^endprimitive", re.S | re.M)
module_pattern = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", re.S | re.M)
flop_output_pattern = re.compile(r"^(\s*)buf \((QN?), ", re.M)

primitives = {}
modules = {}
for name in sources:
    path = os.path.join(arguments.kit, name)
    if not os.path.isfile(path):
        sys.exit(f"cell models: {path} is missing")
    text = open(path).read()
    for match in primitive_pattern.finditer(text):
        primitives.setdefault(match.group(1), match.group(0))
    for match in module_pattern.finditer(text):
        modules[match.group(1)] = match.group(0)

if len(modules) < 200 or "SDFHx1" not in modules or "ICGx2" not in modules:
    sys.exit(f"cell models: only {len(modules)} cells read from {arguments.kit}")

# The clock tree runs in zero delay, so a flop output that changed in the same time step as a later leaf's
# edge would be taken by that leaf. A small clock-to-output delay on every flop keeps the shift ordered.
flops = 0
lines = ["// written by scripts/cell_models.py from the kit's RVT models", "`timescale 1ns/10ps", ""]
lines += primitives.values()
for cell, text in sorted(modules.items()):
    if re.search(r"\baltos_dff", text):
        text = flop_output_pattern.sub(rf"\1buf #({arguments.clock_to_output}) (\2, ", text)
        flops += 1
    for flavor in ("L", "SL"):
        lines.append(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavor}", 1))

with open(arguments.output, "w") as output:
    output.write("\n".join(lines) + "\n")
print(f"cell models: {len(modules)} cells ({flops} flops) in LVT and SLVT, {len(primitives)} primitives")
