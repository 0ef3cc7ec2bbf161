#!/usr/bin/env python3
"""Where the trial's drop analysis takes each copy's current from the top's grid.

Reads the current file (segment currents) and the voltage file (instance terminals) that the sign-off
command's ir check writes for each rail, and the copies' places in the trial's DEF. Each copy's M9 supply
pins run the height of the block, with a short piece at each end, and the analysis joins a pin to the
top's strap at the centre of each piece (within 0.05 um, the nearest node of the strap). The table gives, for each copy and rail, the current on the
strap segments that end at those nodes, summed over the straps of the rail, and how many straps carry
more than a microampere there.
"""
import csv
import re
import sys
from collections import defaultdict

ir_dir, def_file, lef_file = sys.argv[1:4]

text = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
places = {m.group(1): (int(m.group(2)) / units, int(m.group(3)) / units)
          for m in re.finditer(r"- (u_stripe\d) hyannis_cup \+ \w+ \( (-?\d+) (-?\d+) \)", text)}
lef = open(lef_file).read()
width, height = map(float, re.search(r"MACRO hyannis_cup.*?SIZE ([\d.]+) BY ([\d.]+)", lef, re.S).groups())
if len(places) != 2:
    sys.exit(f"grid entry: {len(places)} copies found in {def_file}")

print(f"{'copy':10} {'rail':4} {'terminal (um)':>18} {'row y (um)':>10} {'current (mA)':>12} {'straps':>6}")
for rail in ("VDD", "VSS"):
    terminals = {}
    with open(f"{ir_dir}/{rail}.voltage.csv") as handle:
        for row in csv.DictReader(handle):
            if row["Instance"] in places:
                terminals.setdefault(row["Instance"], []).append((float(row["X location"]), float(row["Y location"])))
    rows = defaultdict(lambda: defaultdict(float))
    with open(f"{ir_dir}/{rail}.current.csv") as handle:
        segments = list(csv.reader(handle))[1:]
    for name, (x0, y0) in sorted(places.items()):
        # pin pieces: 0 to 0.04 um, the full height, and the last 0.04 um
        for y in (y0 + 0.02, y0 + height / 2, y0 + height - 0.02):
            for segment in segments:
                if segment[0] != "M9" or segment[3] != "M9":
                    continue
                for xs, ys in ((segment[1], segment[2]), (segment[4], segment[5])):
                    if abs(float(ys) - y) < 0.05 and x0 <= float(xs) <= x0 + width:
                        rows[(name, round(y, 2))][xs] += float(segment[6])
        for (copy, y), straps in sorted(rows.items()):
            if copy != name:
                continue
            where = ", ".join(f"({x:.2f}, {t:.2f})" for x, t in terminals.get(name, []))
            total = sum(straps.values()) * 1e3
            carrying = sum(1 for value in straps.values() if value > 1e-6)
            print(f"{name:10} {rail:4} {where:>18} {y:10.2f} {total:12.2f} {carrying:6d}")
        for key in [key for key in rows if key[0] == name]:
            del rows[key]
