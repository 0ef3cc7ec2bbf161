#!/usr/bin/env python3
"""Design description of a speed grade: the block's, with the core clock's period and target changed.

grade_design.py DESIGN PERIOD_NS SDC OUT   writes OUT from DESIGN with clk at PERIOD_NS and, where DESIGN names the
                                           flow's constraints, SDC as its functional constraints; every path stays
                                           relative to the project root
"""
import json
import pathlib
import sys


def main():
    design_path, period, sdc, out = sys.argv[1], float(sys.argv[2]), sys.argv[3], pathlib.Path(sys.argv[4])
    design = json.loads(pathlib.Path(design_path).read_text())
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1 or design["clocks"][0]["port"] != "clk":
        sys.exit(f"grade_design: {design_path} does not give clk as its first clock")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    if not pathlib.Path(sdc).is_file():
        sys.exit(f"grade_design: no constraints {sdc}")
    if design.get("flow"):
        design["flow"]["sdc"] = [sdc]
    out.write_text(json.dumps(design, indent=2) + "\n")


main()
