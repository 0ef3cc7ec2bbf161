#!/usr/bin/env python3
# Writes a copy of a patched DEF in which VSS shapes on M2 and M3 wall in one pin of the first changed net.
# usage: eco_blocked_pin.py PATCHED_DEF CHANGED_NETS OUTPUT_DEF CELL_LEF...
import re
import sys

SUPPLY = "VSS"
GAP = 0.2
BAR_WIDTH = 0.018
RAIL_CLEARANCE = 0.027


def read_masters(paths):
    masters = {}
    for path in paths:
        macro = pin = layer = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                masters[macro] = {"size": None, "pins": {}}
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                masters[macro]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, layer = words[1], None
                masters[macro]["pins"][pin] = []
            elif words[0] == "OBS":
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin is not None and layer == "M1":
                masters[macro]["pins"][pin].append([float(word) for word in words[1:5]])
            elif words[0] == "END" and words[1:] == [pin]:
                pin = None
            elif words[0] == "END" and words[1:] == [macro]:
                macro = None
    return masters


def section(text, name):
    start = text.index(f"\n{name} ")
    return start, text.index(f"\nEND {name}", start)


def placed_box(box, size, origin, orientation, units):
    width, height = size
    x1, y1, x2, y2 = box
    if orientation == "N":
        pass
    elif orientation == "FS":
        y1, y2 = height - y2, height - y1
    elif orientation == "S":
        x1, x2, y1, y2 = width - x2, width - x1, height - y2, height - y1
    elif orientation == "FN":
        x1, x2 = width - x2, width - x1
    else:
        sys.exit(f"eco_blocked_pin: orientation {orientation} is not handled")
    return [origin[0] + round(x1 * units), origin[1] + round(y1 * units),
            origin[0] + round(x2 * units), origin[1] + round(y2 * units)]


def stripe(layer, x1, y1, x2, y2):
    width = x2 - x1 + (x2 - x1) % 2
    return f"      NEW {layer} {width} + SHAPE STRIPE ( {x1 + width // 2} {y1} ) ( {x1 + width // 2} {y2} )\n"


def main():
    patched, changed_nets, output = sys.argv[1:4]
    masters = read_masters(sys.argv[4:])
    net = open(changed_nets).read().split()[0]
    text = open(patched).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))

    # first pin of the net on a standard cell
    start, end = section(text, "NETS")
    statement = re.compile(r"^ *- " + re.escape(net) + r" (.*?) ;", re.M | re.S).search(text, start, end)
    if statement is None:
        sys.exit(f"eco_blocked_pin: no net {net} in {patched}")
    start, end = section(text, "COMPONENTS")
    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", statement.group(1).split(" + ")[0]):
        if instance == "PIN":
            continue
        placement = r" (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)"
        component = re.compile(r"^ *- " + re.escape(instance) + placement, re.M).search(text, start, end)
        master = masters.get(component.group(1)) if component else None
        if master and master["pins"].get(pin):
            break
    else:
        sys.exit(f"eco_blocked_pin: net {net} has no pin on a standard cell")

    # bounding box of the pin's M1 shapes and of its row, placed
    rects = master["pins"][pin]
    box = [min(rect[0] for rect in rects), min(rect[1] for rect in rects),
           max(rect[2] for rect in rects), max(rect[3] for rect in rects)]
    origin = (int(component.group(2)), int(component.group(3)))
    x1, y1, x2, y2 = placed_box(box, master["size"], origin, component.group(4), units)
    row_bottom, row_top = origin[1], origin[1] + round(master["size"][1] * units)

    # The router refuses a pin under a supply shape before it routes, so the pin stays open and is walled in
    # instead: M2 bars 0.2 um left and right of it within the row, and M3 over the whole space between them.
    # The M2 rails close the row above and below. The bars stop one M2 spacing short of the rails, so that no
    # wire passes there and VSS never meets the VDD rail.
    gap, bar, inset = (round(value * units) for value in (GAP, BAR_WIDTH, RAIL_CLEARANCE))
    left, right = x1 - gap - bar, x2 + gap + bar
    shapes = [("M2", left, row_bottom + inset, left + bar, row_top - inset),
              ("M2", right - bar, row_bottom + inset, right, row_top - inset),
              ("M3", left, row_bottom, right, row_top)]

    start, end = section(text, "SPECIALNETS")
    routed = re.compile(r"^ *- " + SUPPLY + r" .*\n *\+ ROUTED .*\n", re.M).search(text, start, end)
    if routed is None:
        sys.exit(f"eco_blocked_pin: no routed special net {SUPPLY} in {patched}")

    # The output is created afresh, because a link in its place would lead the copy into the original.
    with open(output, "x") as out:
        out.write(text[:routed.end()])
        out.write("".join(stripe(*shape) for shape in shapes))
        out.write(text[routed.end():])
    print(f"eco_blocked_pin: {instance}/{pin} of net {net} at ( {x1} {y1} ) ( {x2} {y2} ) walled in by {SUPPLY} "
          f"from ( {left} {row_bottom} ) to ( {right} {row_top} )")


main()
