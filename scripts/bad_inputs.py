#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="faulty copies of layouts, netlists and RTL on which the project's own checks must fail")
commands = parser.add_subparsers(dest="command", required=True)

broken_chain = commands.add_parser("broken-chain", help="a netlist with the scan input of one flop tied low")
broken_chain.add_argument("chains")
broken_chain.add_argument("netlist")
broken_chain.add_argument("output")
broken_chain.add_argument("--chain", type=int, default=2)
broken_chain.add_argument("--position", type=int, default=300)

undriven = commands.add_parser("undriven-output", help="a top with one output left undriven")
undriven.add_argument("top")
undriven.add_argument("output")
undriven.add_argument("--port", default="ring_pending")

unclocked = commands.add_parser("unclocked-sram", help="a DEF with the clock pin of one SRAM cut off")
unclocked.add_argument("def_file")
unclocked.add_argument("output")
unclocked.add_argument("--master", default="fakeram7_256x256")

slvt = commands.add_parser("all-slvt", help="a DEF with every LVT cell swapped for its SLVT twin")
slvt.add_argument("def_file")
slvt.add_argument("output")

sparse = commands.add_parser("sparse-spares", help="a DEF whose spare clusters west of a line are moved east of it")
sparse.add_argument("def_file")
sparse.add_argument("output")
sparse.add_argument("--x", type=float, default=120.0)

far = commands.add_parser("far-sink", help="a DEF with one register moved to the core's northeast corner")
far.add_argument("def_file")
far.add_argument("output")
far.add_argument("--instance", required=True)

period = commands.add_parser("short-period", help="a copy of the functional SDC with a shorter core clock")
period.add_argument("sdc")
period.add_argument("output")
period.add_argument("--period", default="400")

arguments = parser.parse_args()


def replace_once(text, pattern, replacement, what):
    text, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"bad inputs: {what} not found")
    return text


if arguments.command == "broken-chain":
    flop = None
    for line in open(arguments.chains):
        fields = line.split()
        if len(fields) == 4 and fields[:2] == [str(arguments.chain), str(arguments.position)]:
            flop = fields[3].replace("\\", "")
    if flop is None:
        sys.exit(f"bad inputs: no flop at position {arguments.position} of chain {arguments.chain}")
    text = open(arguments.netlist).read()
    start = text.find(f"\\{flop} ")
    if start < 0:
        sys.exit(f"bad inputs: {flop} is not in {arguments.netlist}")
    end = text.index(";", start)
    cell = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end], count=1)
    text = text[:start] + cell + text[end:]
    print(f"bad inputs: SI of {flop} (chain {arguments.chain}, position {arguments.position}) tied low")

elif arguments.command == "undriven-output":
    text = replace_once(open(arguments.top).read(), rf"\.{arguments.port}(\s*)\({arguments.port}\)", rf".{arguments.port}\1()",
                        f"the connection of {arguments.port}")
    print(f"bad inputs: {arguments.port} left undriven")

elif arguments.command == "unclocked-sram":
    text = open(arguments.def_file).read()
    match = re.search(rf"^\s*- (\S+) {arguments.master} ", text, re.M)
    if not match:
        sys.exit(f"bad inputs: no {arguments.master} in {arguments.def_file}")
    nets = text.index("\nNETS ")
    pin = f"( {match.group(1)} clk )"
    position = text.find(pin, nets)
    if position < 0:
        sys.exit(f"bad inputs: {pin} is on no net")
    text = text[:position] + text[position + len(pin):]
    print(f"bad inputs: clock pin of {match.group(1)} cut off")

elif arguments.command == "all-slvt":
    text = open(arguments.def_file).read()
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    components, count = re.subn(r"^(\s*- \S+ (?!TAPCELL)\w+)_ASAP7_75t_L ", r"\1_ASAP7_75t_SL ", text[start:end], flags=re.M)
    text = text[:start] + components + text[end:]
    print(f"bad inputs: {count} cells made SLVT")

elif arguments.command == "sparse-spares":
    text = open(arguments.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    line = round(arguments.x * units)
    moved = 0

    def move(match):
        global moved
        x = int(match.group(2))
        if x >= line:
            return match.group(0)
        moved += 1
        return f"{match.group(1)}{x + line} "

    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    components = re.sub(r"^(\s*- spare_\S+ \S+ .*?\+ (?:PLACED|FIXED) \( )(\d+) ", move, text[start:end], flags=re.M)
    text = text[:start] + components + text[end:]
    print(f"bad inputs: {moved} spare cells west of x = {arguments.x} um moved east")

elif arguments.command == "far-sink":
    text = open(arguments.def_file).read()
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    corner = f"( {int(die.group(3)) - 20000} {int(die.group(4)) - 20000} )"
    name = re.escape(arguments.instance.replace("[", "\\[").replace("]", "\\]"))
    text = replace_once(text, rf"(^\s*- {name} \S+ .*?\+ (?:PLACED|FIXED) )\( -?\d+ -?\d+ \)", rf"\g<1>{corner}",
                        arguments.instance)
    print(f"bad inputs: {arguments.instance} moved to {corner}")

elif arguments.command == "short-period":
    text = replace_once(open(arguments.sdc).read(), r"(create_clock -name clk -period )\d+", rf"\g<1>{arguments.period}",
                        "the core clock")
    print(f"bad inputs: clk period {arguments.period} ps")

with open(arguments.output, "w") as output:
    output.write(text)
