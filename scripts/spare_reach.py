#!/usr/bin/env python3
"""Spare cells within reach of each unit of a placed layout.

Usage: spare_reach.py LAYOUT.def PITCH_UM

A unit's area is the box of the middle 90% of its registers in x and in y. The spares counted for it are those
that stand inside that box grown by one cluster pitch on every side. A unit fails when it has fewer than 100
spare gates or 8 spare flops of its own clock in reach.
"""
import re
import sys
from collections import defaultdict

# the line buffer's banks follow the window, one unit each, as many as the layout holds
UNITS_BEFORE_BANKS = [
    ("lanes and output stage", r"u_lane|u_output", "clk"),
    ("classifier", r"u_classifier", "clk"),
    ("tap file", r"u_tapfile", "clk"),
    ("window and tensor", r"u_window|u_tensor", "clk"),
]
UNITS_AFTER_BANKS = [
    ("input and frame control", r"u_input", "clk"),
    ("configuration registers", r"u_config", "clk"),
    ("ring", r"u_ring", "ring_clk"),
]
GATES, FLOPS = 100, 8

def_file, pitch = sys.argv[1], float(sys.argv[2])
text = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components, re.M)
if not placed:
    sys.exit("spare reach: no placed components")

spares = []
registers = defaultdict(list)
for name, master, x, y in placed:
    point = (int(x) / units, int(y) / units)
    if name.startswith("spare_"):
        if master.startswith("TIE"):
            continue
        kind = "flop" if master.startswith("SDF") else "gate"
        spares.append((name, kind, point))
    elif master.startswith(("SDF", "DFF")):
        registers[name] = point

# spare flops on ring_clk are named for their domain
def flop_domain(name):
    return "ring_clk" if "_flop_ring_clk_" in name else "clk"

banks = sorted({int(index) for index in re.findall(r"u_linebuf\.u_bank\\?\[(\d+)\\?\]", " ".join(registers))})
if not banks:
    sys.exit("spare reach: no line buffer bank registers")
UNITS = UNITS_BEFORE_BANKS + [
    (f"bank {bank} channel", rf"u_linebuf\.u_bank\\?\[{bank}\\?\]", "clk") for bank in banks
] + UNITS_AFTER_BANKS

failures = 0
print(f"{'unit':26} {'registers':>9} {'box (um)':>28} {'gates':>6} {'flops':>6}")
for label, pattern, domain in UNITS:
    points = [point for name, point in registers.items() if re.match(pattern, name)]
    if len(points) < 10:
        sys.exit(f"spare reach: {label} has only {len(points)} registers")
    xs = sorted(p[0] for p in points)
    ys = sorted(p[1] for p in points)
    low, high = len(xs) // 20, len(xs) * 19 // 20
    box = (xs[low] - pitch, ys[low] - pitch, xs[high] + pitch, ys[high] + pitch)
    inside = [s for s in spares if box[0] <= s[2][0] <= box[2] and box[1] <= s[2][1] <= box[3]]
    gates = sum(1 for s in inside if s[1] == "gate")
    flops = sum(1 for s in inside if s[1] == "flop" and flop_domain(s[0]) == domain)
    verdict = "" if gates >= GATES and flops >= FLOPS else "  FAIL"
    failures += bool(verdict)
    box_text = f"{xs[low]:.0f}-{xs[high]:.0f} x {ys[low]:.0f}-{ys[high]:.0f}"
    print(f"{label:26} {len(points):9d} {box_text:>28} {gates:6d} {flops:6d}{verdict}")
sys.exit(1 if failures else 0)
