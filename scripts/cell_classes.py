#!/usr/bin/env python3
"""Placed cells of a final layout by class, with their area and, from sign-off's power file, their power.

Usage: cell_classes.py FINAL.def CELL.lef... [--power instances.tsv] [--changed-pins changed_pins.txt]

Classes: spares (every cell of the spare clusters, flops and tie cells included), flops, clock tree (gates, tree buffers, leaf and SRAM clock buffers), hold buffers (the repair's
hold* cells and any hold cell), other repair buffers (the router's buffers and resized port buffers),
taps, and logic (the synthesized cells). Fill is left out. The standard cells are counted with and without
the spares, and the power of each class is split into internal, switching and leakage power. The macros' power is not summed, because sign-off
counts them at the specification's estimates rather than at their views' figures.

With the changed_pins.txt of a metal-only ECO, the spares that its patch put to use count by type, the flops
as flops and every other spare as logic, and the rest stay spares. A spare is in use when the patch connected
one of its pins to a net other than a tie net, or when its output net gained or lost a pin and is not a tie net.
A tie cell is in use when its net has a load outside the spares. The layout must hold every connection of the
file, so the DEF must be the ECO's own.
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
changed_pins_file = None
if "--changed-pins" in arguments:
    index = arguments.index("--changed-pins")
    changed_pins_file = arguments[index + 1]
    del arguments[index:index + 2]
def_file, lef_files = arguments[0], arguments[1:]

areas = {}
outputs = defaultdict(set)
for lef in lef_files:
    lef_text = open(lef).read()
    for macro, width, height in re.findall(r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", lef_text, re.S | re.M):
        areas[macro] = float(width) * float(height)
    macro = pin = None
    for line in lef_text.splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro, pin = words[1], None
        elif words[:1] == ["PIN"] and macro:
            pin = words[1]
        elif words[:2] == ["DIRECTION", "OUTPUT"] and pin:
            outputs[macro].add(pin)
        elif words[:2] == ["END", pin]:
            pin = None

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

# spares that an ECO put to use
masters = {name.replace("\\", ""): master for name, master in re.findall(r"^\s*- (\S+) (\S+)", components, re.M)}
in_use = {}
if changed_pins_file:
    edits = []
    changed_nets = set()
    for line in open(changed_pins_file):
        words = line.split()
        if not words:
            continue
        if len(words) != 4 or words[2] != "->" or "/" not in words[0]:
            sys.exit(f"cell classes: {changed_pins_file}: cannot read {line.rstrip()}")
        instance, pin = words[0].replace("\\", "").rsplit("/", 1)
        before, after = (word.replace("\\", "") for word in words[1::2])
        edits.append((instance, pin, after))
        changed_nets.update(net for net in (before, after) if net != "-")
    if not edits:
        sys.exit(f"cell classes: {changed_pins_file} lists no pin")

    nets_text = text[text.index("\nNETS"):text.index("END NETS")]
    net_pins = {}
    pin_nets = {}
    for net, connections in re.findall(r"^\s*- (\S+)((?:\s*\( \S+ \S+ \))*)", nets_text, re.M):
        net = net.replace("\\", "")
        net_pins[net] = [(instance.replace("\\", ""), pin.replace("\\", ""))
                         for instance, pin in re.findall(r"\( (\S+) (\S+) \)", connections)]
        for instance, pin in net_pins[net]:
            pin_nets[instance, pin] = net
    if not net_pins:
        sys.exit(f"cell classes: no nets in {def_file}")

    tie_nets = {net for net, pins in net_pins.items()
                if any(masters.get(instance, "").startswith("TIE") for instance, pin in pins)}

    def use(instance):
        master = masters[instance]
        in_use[instance] = "flops" if master.startswith(("SDF", "DFF")) else "logic"

    for instance, pin, after in edits:
        if instance not in masters:
            sys.exit(f"cell classes: {instance} of {changed_pins_file} is not in the layout")
        if pin_nets.get((instance, pin), "-") != after:
            sys.exit(f"cell classes: {instance}/{pin} is on {pin_nets.get((instance, pin), 'no net')} in the layout, "
                     f"not on {after} as {changed_pins_file} says")
        if instance.startswith("spare_") and after != "-" and after not in tie_nets:
            use(instance)
    for net in changed_nets & set(net_pins):
        for instance, pin in net_pins[net]:
            if not instance.startswith("spare_") or pin not in outputs[masters[instance]]:
                continue
            if net not in tie_nets:
                use(instance)
            elif any(not load.startswith("spare_") for load, load_pin in net_pins[net]):
                use(instance)
    for instance, kind in in_use.items():
        counts["spares"] -= 1
        counts[kind] += 1
        area["spares"] -= areas[masters[instance]]
        area[kind] += areas[masters[instance]]
        classes[instance] = kind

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
if changed_pins_file:
    print(f"spares in use: {len(in_use)}, {sum(kind == 'logic' for kind in in_use.values())} as logic and "
          f"{sum(kind == 'flops' for kind in in_use.values())} as flops")
    for instance in sorted(in_use):
        print(f"  {instance:40} {masters[instance]:24} {in_use[instance]}")
