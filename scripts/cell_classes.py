#!/usr/bin/env python3
"""Placed cells of a final layout by class, with their area and, from sign-off's power file, their power.

Usage: cell_classes.py FINAL.def CELL.lef... [--power instances.tsv]

Classes: flops, clock tree (gates, tree buffers, leaf and SRAM clock buffers), hold buffers (the repair's
hold* cells and any hold cell), other repair buffers (the router's buffers and resized port buffers),
taps, and logic (the synthesized cells). Fill is left out. The macros' power is not summed, because sign-off
counts them at the specification's estimates rather than at their views' figures.
"""
import re
import sys
from collections import defaultdict

arguments = sys.argv[1:]
power_file = None
if "--power" in arguments:
    index = arguments.index("--power")
    power_file = arguments[index + 1]
    del arguments[index:index + 2]
def_file, lef_files = arguments[0], arguments[1:]

areas = {}
for lef in lef_files:
    for macro, width, height in re.findall(r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S | re.M):
        areas[macro] = float(width) * float(height)

def cell_class(name, master):
    if master.startswith(("FILLER", "DECAP")):
        return None
    if master.startswith("TAPCELL"):
        return "taps"
    if master.startswith(("SDF", "DFF")):
        return "flops"
    if master.startswith("fakeram"):
        return "macros"
    if name.startswith("hold") or master.startswith("HB"):
        return "hold buffers"
    if master.startswith("ICG") or name.startswith(("clkbuf", "clkload", "clock_", "clknet")):
        return "clock tree"
    if re.match(r"\\?_\d+_$", name) or name.startswith(("u_", "\\u_", "scan_")):
        return "logic"
    return "other repair buffers"

text = open(def_file).read()
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
classes = {}
counts = defaultdict(int)
area = defaultdict(float)
for name, master in re.findall(r"^\s*- (\S+) (\S+)", components, re.M):
    kind = cell_class(name, master)
    if kind is None:
        continue
    if master not in areas:
        sys.exit(f"cell classes: no LEF size for {master}")
    classes[name.replace("\\", "")] = kind
    counts[kind] += 1
    area[kind] += areas[master]

power = defaultdict(float)
if power_file:
    with open(power_file) as handle:
        next(handle)
        for line in handle:
            instance, master, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            kind = classes.get(instance.replace("\\", ""))
            if kind is None and not master.startswith(("FILLER", "DECAP")):
                sys.exit(f"cell classes: {instance} of the power file is not in the layout")
            if kind:
                power[kind] += float(total) * 1e3

order = ["logic", "flops", "clock tree", "hold buffers", "other repair buffers", "taps", "macros"]
print(f"{'class':22} {'cells':>7} {'area (um2)':>11}" + (f" {'power (mW)':>11}" if power_file else ""))
for kind in order:
    line = f"{kind:22} {counts[kind]:7d} {area[kind]:11.1f}"
    if power_file and kind != "macros":
        line += f" {power[kind]:11.3f}"
    print(line)
standard = [kind for kind in order if kind != "macros"]
line = f"{'standard cells':22} {sum(counts[k] for k in standard):7d} {sum(area[k] for k in standard):11.1f}"
if power_file:
    line += f" {sum(power[k] for k in standard):11.3f}"
print(line)
