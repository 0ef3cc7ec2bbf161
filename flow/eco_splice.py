import re
import sys


def read_def(path):
    """Split a DEF into the text before NETS, each net's block by name, and the text after END NETS."""
    with open(path) as handle:
        lines = handle.readlines()
    start = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None or end < start:
        sys.exit("splice: %s has no NETS section" % path)
    nets = {}
    order = []
    name = None
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- "):
            name = line.split()[1]
            order.append(name)
            nets[name] = [line]
        elif name is None:
            sys.exit("splice: %s: text before the first net" % path)
        else:
            nets[name].append(line)
    return {"head": lines[:start], "count": lines[start], "nets": nets, "order": order, "tail": lines[end:]}


def plain(name):
    return re.sub(r"\\([\[\]])", r"\1", name)


def read_changed(path):
    with open(path) as handle:
        return {plain(line.strip()) for line in handle if line.strip()}


def connections(block):
    text = "".join(block)
    text = text[:text.index("+")] if "+" in text else text
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text))


def has_wiring(block):
    return any(re.search(r"\+ (ROUTED|FIXED|COVER) ", line) for line in block)


def check(base_path, layout_path, changed):
    """Every section but NETS, and every net that is not changed, must be exactly as in the base."""
    base = read_def(base_path)
    layout = read_def(layout_path)
    faults = []
    if base["head"] != layout["head"]:
        faults.append("the sections before NETS differ")
    if base["tail"] != layout["tail"]:
        faults.append("the sections after NETS differ")
    for name in base["order"]:
        if plain(name) in changed:
            continue
        if name not in layout["nets"]:
            faults.append("net %s is gone" % name)
        elif layout["nets"][name] != base["nets"][name]:
            faults.append("net %s differs" % name)
    base_names = {plain(name) for name in base["order"]}
    for name in layout["order"]:
        if plain(name) not in base_names and plain(name) not in changed:
            faults.append("net %s is new but not changed" % name)
    for name in layout["order"]:
        block = layout["nets"][name]
        if plain(name) in changed and len(connections(block)) > 1 and not has_wiring(block):
            faults.append("changed net %s has %d pins and no wiring" % (name, len(connections(block))))
    if faults:
        for fault in faults[:20]:
            print("splice: FAIL %s: %s" % (layout_path, fault))
        sys.exit("splice: %s has %d faults against %s" % (layout_path, len(faults), base_path))
    held = len(layout["order"]) - len(changed)
    print("splice: %s holds %d nets exactly as the base and %d rerouted" % (layout_path, held, len(changed)))


def splice(patched_path, routed_path, changed, out_path):
    patched = read_def(patched_path)
    scratch = read_def(routed_path)
    by_plain = {plain(name): name for name in patched["order"]}
    missing = sorted(name for name in changed if name not in by_plain)
    if missing:
        sys.exit("splice: changed nets missing from %s: %s" % (patched_path, " ".join(missing[:20])))
    nets = dict(patched["nets"])
    for name in sorted(changed):
        def_name = by_plain[name]
        if def_name not in scratch["nets"]:
            sys.exit("splice: net %s is not in %s" % (def_name, routed_path))
        block = scratch["nets"][def_name]
        if connections(block) != connections(patched["nets"][def_name]):
            sys.exit("splice: net %s has other pins in %s than in %s" % (def_name, routed_path, patched_path))
        nets[def_name] = block
    with open(out_path, "w") as handle:
        handle.writelines(patched["head"])
        handle.write(patched["count"])
        for name in patched["order"]:
            handle.writelines(nets[name])
        handle.writelines(patched["tail"])


USAGE = """usage: eco_splice.py splice PATCHED.def ROUTED.def CHANGED_NETS.txt OUT.def BASE.def
       eco_splice.py check BASE.def LAYOUT.def CHANGED_NETS.txt"""

if __name__ == "__main__":
    if len(sys.argv) == 7 and sys.argv[1] == "splice":
        changed = read_changed(sys.argv[4])
        splice(sys.argv[2], sys.argv[3], changed, sys.argv[5])
        check(sys.argv[6], sys.argv[5], changed)
    elif len(sys.argv) == 5 and sys.argv[1] == "check":
        check(sys.argv[2], sys.argv[3], read_changed(sys.argv[4]))
    else:
        sys.exit(USAGE)
