#!/usr/bin/env python3
"""Placed cells of a final layout by class, with their area and, from sign-off's power file, their power.

Usage: cell_classes.py FINAL.def CELL.lef... [--power instances.tsv]

Classes: spares (every cell of the spare clusters, flops and tie cells included), flops, clock tree (gates, tree buffers, leaf and SRAM clock buffers), hold buffers (the repair's
hold* cells and any hold cell), other repair buffers (the router's buffers and resized port buffers),
taps, and logic (the synthesized cells). Fill is left out. The standard cells are counted with and without
the spares, and the power of each class is split into internal, switching and leakage power. The macros' power is not summed, because sign-off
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
    if name.startswith("spare_"):
        return "spares"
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

power = defaultdict(lambda: [0.0, 0.0, 0.0])
if power_file:
    with open(power_file) as handle:
        next(handle)
        for line in handle:
            instance, master, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            kind = classes.get(instance.replace("\\", ""))
            if kind is None and not master.startswith(("FILLER", "DECAP")):
                sys.exit(f"cell classes: {instance} of the power file is not in the layout")
            if kind:
                for part, value in enumerate((internal, switching, leakage)):
                    power[kind][part] += float(value) * 1e3

order = ["logic", "flops", "clock tree", "hold buffers", "other repair buffers", "taps", "spares", "macros"]
columns = f"{'class':22} {'cells':>7} {'area (um2)':>11}"
if power_file:
    columns += f" {'power (mW)':>11} {'internal':>9} {'switching':>9} {'leakage':>9}"
print(columns)

def row(label, kinds):
    line = f"{label:22} {sum(counts[k] for k in kinds):7d} {sum(area[k] for k in kinds):11.1f}"
    if power_file and "macros" not in kinds:
        parts = [sum(power[k][part] for k in kinds) for part in range(3)]
        line += f" {sum(parts):11.3f}" + "".join(f" {part:9.3f}" for part in parts)
    print(line)

for kind in order:
    row(kind, [kind])
standard = [kind for kind in order if kind != "macros"]
row("standard cells", standard)
row("without spares", [kind for kind in standard if kind != "spares"])
