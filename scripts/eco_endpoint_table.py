#!/usr/bin/env python3
"""Before-and-after table of a fix's endpoint and pin slacks, from the reports of eco_endpoints.tcl.

eco_endpoint_table.py DIR   reads DIR/{before,after}_{SS,FF}.txt
"""
import collections
import pathlib
import re
import sys

folder = pathlib.Path(sys.argv[1])


def load(path):
    rows = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) != 3:
            sys.exit(f"eco_endpoint_table: unreadable line in {path}: {line}")
        rows[words[0]] = words[1:]
    if not rows:
        sys.exit(f"eco_endpoint_table: {path} is empty")
    return rows


def group(name):
    name = name.replace("\\", "")
    name = re.sub(r"^spare_x\d+y\d+_", "spare_*_", name)
    name = re.sub(r"^_\d+_/", "(output stage gate)/", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def least(values):
    numbers = [float(value) for value in values if value not in ("unconstrained", "absent")]
    return f"{min(numbers):.1f}" if numbers else "n/a"


print(f"{'Corner':<7}{'Endpoint or pin':<48}{'Count':>6}{'Setup before':>14}{'after':>9}{'Hold before':>13}{'after':>9}")
for corner in ("SS", "FF"):
    before, after = load(folder / f"before_{corner}.txt"), load(folder / f"after_{corner}.txt")
    if set(before) != set(after):
        sys.exit(f"eco_endpoint_table: the {corner} reports name different points")
    groups = collections.defaultdict(list)
    for name in after:
        groups[group(name)].append(name)
    for name, members in sorted(groups.items()):
        row = [least(before[m][0] for m in members), least(after[m][0] for m in members),
               least(before[m][1] for m in members), least(after[m][1] for m in members)]
        print(f"{corner:<7}{name:<48}{len(members):>6}{row[0]:>14}{row[1]:>9}{row[2]:>13}{row[3]:>9}")
