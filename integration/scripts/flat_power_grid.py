#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import tomllib

POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)( -?\d+)? \)")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)")
WIRING = re.compile(r"\+ (?:ROUTED|FIXED|COVER|SHIELD|RECT|POLYGON|VIA)\b")
SKIPPED = {"NONDEFAULTRULES", "NETS", "BLOCKAGES", "REGIONS", "GROUPS", "SCANCHAINS", "FILLS", "STYLES", "SLOTS"}


def fail(text):
    sys.exit(f"flat power grid: {text}")


def section_start(line):
    words = line.split()
    if len(words) == 3 and words[2] == ";" and words[1].isdigit():
        return words[0], int(words[1])
    return None, None


def statements(handle, name):
    """Each statement of a section, as one string, read from the line after its header up to END."""
    lines = []
    for line in handle:
        if not lines and not line.strip():
            continue
        if not lines and line.split()[:2] == ["END", name]:
            return
        lines.append(line)
        if line.rstrip().endswith(";"):
            yield "".join(lines)
            lines = []
    fail(f"{handle.name}: {name} has no END")


def section(path, name, count_only=False):
    """The count and statements of one section of a DEF file."""
    with open(path) as handle:
        for line in handle:
            found, count = section_start(line)
            if found == name:
                return count, [] if count_only else list(statements(handle, name))
    return 0, []


def header(path):
    fields = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] in ("DESIGN", "DIVIDERCHAR", "BUSBITCHARS"):
                fields[words[0]] = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                fields["UNITS"] = words[3]
            if section_start(line)[0]:
                break
    for key in ("DESIGN", "UNITS", "DIVIDERCHAR", "BUSBITCHARS"):
        if key not in fields:
            fail(f"{path}: no {key} statement")
    return fields


def name_of(statement):
    return statement.split(None, 2)[1]


def shift(text, dx, dy):
    def move(match):
        x, y, extension = match.groups()
        x = x if x == "*" else str(int(x) + dx)
        y = y if y == "*" else str(int(y) + dy)
        return f"( {x} {y}{extension or ''} )"

    return POINT.sub(move, text)


def write_copy(out, block_path, prefix, dx, dy):
    """The block's components, renamed and moved into one copy."""
    count = 0
    with open(block_path) as handle:
        for line in handle:
            if section_start(line)[0] == "COMPONENTS":
                break
        for statement in statements(handle, "COMPONENTS"):
            indent, _, rest = statement.partition("- ")
            out.write(PLACEMENT.sub(lambda match: f"+ {match[1]} ( {int(match[2]) + dx} {int(match[3]) + dy} )",
                                    f"{indent}- {prefix}{rest}", count=1))
            count += 1
    return count


def block_vias(top_vias, vias, design):
    """The block's via definitions that the flat file must add, and the new names of those whose name the top
    already uses for another definition."""
    known = {name_of(via): " ".join(via.split()[2:]) for via in top_vias}
    added, renames = [], {}
    for via in vias:
        name = name_of(via)
        body = " ".join(via.split()[2:])
        if known.get(name) == body:
            continue
        if name in known:
            renamed = f"{design}_{name}"
            while renamed in known:
                renamed += "_"
            renames[name] = renamed
            via = via.replace(name, renamed, 1)
        added.append(via)
    return added, renames


def block_specialnets(path, renames):
    """{net: wiring text} of the block's special nets, with renamed vias."""
    pattern = re.compile(r"\b(" + "|".join(map(re.escape, renames)) + r")\b") if renames else None
    nets = {}
    for statement in section(path, "SPECIALNETS")[1]:
        name = name_of(statement)
        start = WIRING.search(statement)
        if not start:
            continue
        connections = re.findall(r"\( (\S+) (\S+) \)", statement[:start.start()])
        if any(instance not in ("PIN", "*") for instance, _ in connections):
            fail(f"{path}: {name} connects named instances, which the flat file does not carry over")
        wiring = statement[start.start():].rstrip().removesuffix(";").rstrip()
        nets[name] = pattern.sub(lambda match: renames[match[1]], wiring) if pattern else wiring
    return nets


def write_flat(top_path, block_path, out_path):
    top, block = header(top_path), header(block_path)
    for key in ("UNITS", "DIVIDERCHAR", "BUSBITCHARS"):
        if top[key] != block[key]:
            fail(f"{key} is {top[key]} in {top_path} but {block[key]} in {block_path}")
    design, divider = block["DESIGN"], top["DIVIDERCHAR"].strip('"')

    # copies
    copies = []
    for statement in section(top_path, "COMPONENTS")[1]:
        words = statement.split()
        if words[2] != design:
            continue
        placement = PLACEMENT.search(statement)
        orientation = statement[placement.end():].split()[0] if placement else None
        if orientation != "N":
            fail(f"{words[1]} is not placed unmirrored (N), which the flat file does not support")
        copies.append((words[1], int(placement[2]), int(placement[3])))
    if not copies:
        fail(f"{top_path} places no {design}")

    top_vias = section(top_path, "VIAS")[1]
    vias, renames = block_vias(top_vias, section(block_path, "VIAS")[1], design)
    block_count, _ = section(block_path, "COMPONENTS", count_only=True)
    block_nets = block_specialnets(block_path, renames)

    written = {"components": 0, "block components": 0, "vias": False}
    temporary = out_path + ".tmp"
    try:
        with open(top_path) as source, open(temporary, "w") as out:
            for line in source:
                name, count = section_start(line)
                if name in SKIPPED:
                    for _ in statements(source, name):
                        pass
                    continue

                if name == "VIAS":
                    out.write(f"VIAS {len(top_vias) + len(vias)} ;\n")
                    out.writelines(statements(source, name))
                    out.writelines(vias)
                    out.write("END VIAS\n")
                    written["vias"] = True

                elif name == "COMPONENTS":
                    if vias and not written["vias"]:
                        out.write(f"VIAS {len(vias)} ;\n")
                        out.writelines(vias)
                        out.write("END VIAS\n")
                    total = count - len(copies) + len(copies) * block_count
                    out.write(f"COMPONENTS {total} ;\n")
                    for statement in statements(source, name):
                        if statement.split()[2] != design:
                            out.write(statement)
                            written["components"] += 1
                    for copy, dx, dy in copies:
                        count = write_copy(out, block_path, f"{copy}{divider}", dx, dy)
                        written["components"] += count
                        written["block components"] += count
                    out.write("END COMPONENTS\n")
                    if written["components"] != total:
                        fail(f"{written['components']} components written, where the headers add up to {total}")

                elif name == "SPECIALNETS":
                    nets = list(statements(source, name))
                    names = [name_of(statement) for statement in nets]
                    extra = [net for net in block_nets if net not in names]
                    out.write(f"SPECIALNETS {len(nets) + len(extra)} ;\n")
                    for statement in nets:
                        net = name_of(statement)
                        out.write(statement.rstrip().removesuffix(";").rstrip() + "\n")
                        for _, dx, dy in copies:
                            if net in block_nets:
                                out.write("      " + shift(block_nets[net], dx, dy) + "\n")
                        out.write("    ;\n")
                    for net in extra:
                        out.write(f"    - {net}\n")
                        for _, dx, dy in copies:
                            out.write("      " + shift(block_nets[net], dx, dy) + "\n")
                        out.write("    ;\n")
                    out.write("END SPECIALNETS\n")

                elif name == "PINS":
                    out.write(line)
                    out.writelines(statements(source, name))
                    out.write("END PINS\n")

                elif name:
                    fail(f"{top_path}: section {name} is not handled")

                else:
                    out.write(line)
    except BaseException:
        if os.path.exists(temporary):
            os.remove(temporary)
        raise
    os.replace(temporary, out_path)

    print(f"flat DEF {out_path}")
    units = int(top["UNITS"])
    places = ", ".join(f"{name} at ({dx / units:g}, {dy / units:g})" for name, dx, dy in copies)
    print(f"  copies: {places}")
    top_count = written["components"] - written["block components"]
    print(f"  components: {top_count} of the top, {block_count} of {design} in each copy")
    print(f"  special nets of {design}: {', '.join(block_nets)}")
    renamed = ", ".join(f"{old} -> {new}" for old, new in renames.items()) or "none"
    print(f"  vias of {design}: {len(vias)} added, renamed: {renamed}")


def load_config(path):
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    includes = data.pop("include", [])
    merged = {}
    for include in [includes] if isinstance(includes, str) else includes:
        merge(merged, load_config(include))
    merge(merged, data)
    return merged


def merge(into, data):
    for key, value in data.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        else:
            into[key] = value


def write_inputs(config_path, macro_config_path, report_path, out_path):
    power = load_config(config_path).get("power", {})
    lines = ["set sources {"]
    for net in ("VDD", "VSS"):
        points = power.get("sources", {}).get(net)
        if not points:
            fail(f"{config_path} gives no power.sources.{net}")
        for point in points:
            numbers = all(isinstance(value, (int, float)) for value in point[1:]) if isinstance(point, list) else False
            if not (numbers and len(point) == 3):
                fail(f"{config_path}: power.sources.{net} holds {point}, not [layer, x, y]")
            lines.append(f"    {{{net} {point[0]} {point[1]} {point[2]}}}")
    lines.append("}")

    macro_mw = load_config(macro_config_path).get("power", {}).get("macro_mw", {})
    lines.append("set macro_mw {" + " ".join(f"{master} {milliwatts}" for master, milliwatts in macro_mw.items()) + "}")

    with open(report_path) as handle:
        report = json.load(handle)
    recorded = report.get("figures", {}).get("power_mw")
    if not isinstance(recorded, (int, float)):
        fail(f"{report_path} records no power_mw")
    lines.append(f"set recorded_mw {recorded}")
    drops = {}
    for check in report.get("checks", {}).values():
        for item in check.get("items", []):
            if match := re.fullmatch(r"drop/(\w+)", item.get("name", "")):
                if value := re.match(r"([\d.]+) %", item.get("text", "")):
                    drops[match[1]] = value[1]
    if set(drops) != {"VDD", "VSS"}:
        fail(f"{report_path} gives no drop for {' and '.join(sorted({'VDD', 'VSS'} - set(drops)))}")
    lines.append("set signoff_pct {" + " ".join(f"{net} {value}" for net, value in sorted(drops.items())) + "}")

    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    flat = commands.add_parser("def", help="write the flat DEF of the top and its copies' own grids and cells")
    flat.add_argument("top_def")
    flat.add_argument("block_def")
    flat.add_argument("out_def")
    inputs = commands.add_parser("inputs", help="write the sources, macro powers and sign-off figures as Tcl")
    inputs.add_argument("config", help="sign-off configuration with the [power] sources")
    inputs.add_argument("macro_config", help="sign-off configuration with power.macro_mw of the block")
    inputs.add_argument("report", help="report.json of that configuration's last sign-off run")
    inputs.add_argument("out_tcl")
    arguments = parser.parse_args()

    paths = [arguments.top_def, arguments.block_def] if arguments.command == "def" else \
        [arguments.config, arguments.macro_config, arguments.report]
    for path in paths:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    if arguments.command == "def":
        write_flat(arguments.top_def, arguments.block_def, arguments.out_def)
    else:
        write_inputs(arguments.config, arguments.macro_config, arguments.report, arguments.out_tcl)


if __name__ == "__main__":
    main()
