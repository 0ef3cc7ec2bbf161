#!/usr/bin/env python3
"""Bumps of a trial: the block's own bump pattern continued over the trial's core.

trial_bumps.py DEF BLOCK BLOCK_BUMPS [--check CONFIG]

BLOCK_BUMPS is the block's sign-off configuration, whose [power] sources, its own or an included file's, give
the block's bumps alone, as points on its M9 straps. Each is moved to every copy of BLOCK in DEF, and the pattern is repeated 43.2 um apart in both
directions wherever a point lands on one of the top's M9 straps of the same net. The lists are printed as the
[power] sources of the trial's configuration; with --check they must equal those of CONFIG.
"""
import re
import sys
import tomllib

PITCH = 43.2
WIDTH = 1.8


def straps(text, units):
    found = {}
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    if not section:
        sys.exit("trial_bumps: the DEF has no special nets")
    for net in ("VDD", "VSS"):
        body = re.search(rf"^\s*- {net}\b(.*?);", section.group(0), re.S | re.M)
        if not body:
            sys.exit(f"trial_bumps: no special net {net}")
        for x0, y0, x1, y1 in re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", body.group(1)):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 == x1:
                low, high = sorted((int(y0), int(y1)))
                found.setdefault(net, []).append((int(x0) / units, low / units, high / units))
    return found


def power_sources(config_path):
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    sources = config.get("power", {}).get("sources", {})
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        sources = sources or power_sources(name)
    return sources


def core_span(text, units):
    rows = [(int(x), int(count) * int(step)) for x, count, step in
            re.findall(r"^ROW \S+ \S+ (-?\d+) -?\d+ \w+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    if not rows:
        sys.exit("trial_bumps: the DEF has no rows")
    return min(x for x, _ in rows) / units, max(x + width for x, width in rows) / units


def on_strap(pieces, x, y):
    return any(abs(x - centre) < 0.001 and low <= y <= high for centre, low, high in pieces)


def lattice(pieces, seeds):
    xs = sorted({centre for centre, _, _ in pieces})
    lows = min(low for _, low, _ in pieces)
    highs = max(high for _, _, high in pieces)
    points = set()
    for sx, sy in seeds:
        x_steps = range(int((xs[0] - sx) // PITCH) - 1, int((xs[-1] - sx) // PITCH) + 2)
        y_steps = range(int((lows - sy) // PITCH) - 1, int((highs - sy) // PITCH) + 2)
        for i in x_steps:
            for j in y_steps:
                x, y = round(sx + i * PITCH, 3), round(sy + j * PITCH, 3)
                if on_strap(pieces, x, y):
                    points.add((x, y))
    return sorted(points, key=lambda point: (point[1], point[0]))


def main():
    def_path, block, bumps_path = sys.argv[1:4]
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    copies = [(int(x) / units, int(y) / units, orient)
              for x, y, orient in re.findall(rf"^\s*- \S+ {block} \+ \w+ \( (-?\d+) (-?\d+) \) (\w+)", text, re.M)]
    if not copies:
        sys.exit(f"trial_bumps: no copy of {block} in {def_path}")
    if any(orient != "N" for _, _, orient in copies):
        sys.exit("trial_bumps: a copy is not placed R0")
    block_sources = power_sources(bumps_path)
    # A strap that reaches past the core, at the die's edge, takes no bump.
    left, right = core_span(text, units)
    pieces = {net: [piece for piece in found if left + WIDTH / 2 <= piece[0] <= right - WIDTH / 2]
              for net, found in straps(text, units).items()}

    lists = {}
    for net in ("VDD", "VSS"):
        if not block_sources.get(net):
            sys.exit(f"trial_bumps: {bumps_path} gives no {net} bumps")
        seeds = [(round(cx + x, 3), round(cy + y, 3)) for cx, cy, _ in copies for layer, x, y in block_sources[net]]
        missing = [seed for seed in seeds if not on_strap(pieces.get(net, []), *seed)]
        if missing:
            sys.exit(f"trial_bumps: {len(missing)} of the copies' own {net} bumps lie on no top M9 strap, first {missing[0]}")
        lists[net] = lattice(pieces[net], seeds)

    if len(sys.argv) == 6 and sys.argv[4] == "--check":
        with open(sys.argv[5], "rb") as handle:
            config = tomllib.load(handle).get("power", {}).get("sources", {})
        for net, points in lists.items():
            given = sorted(((round(x, 3), round(y, 3)) for _, x, y in config.get(net, [])), key=lambda point: (point[1], point[0]))
            if given != points:
                sys.exit(f"trial_bumps: {sys.argv[5]} gives {len(given)} {net} bumps, the pattern {len(points)}, or at other points")
            print(f"trial_bumps: {net} {len(points)} bumps as in {sys.argv[5]}")
        return

    for net, points in lists.items():
        print(f"sources.{net} = [")
        for y in sorted({y for _, y in points}):
            row = ", ".join(f'["M9", {x:.2f}, {y:.2f}]' for x, row_y in points if row_y == y)
            print(f"    {row},")
        print("]")


main()
