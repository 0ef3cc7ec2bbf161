#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="chain lengths and flop outputs of a stitched netlist, as an include of the scan testbench")
parser.add_argument("chains", help="scan_chains.txt written by the stitching stage")
parser.add_argument("netlist")
parser.add_argument("output")
arguments = parser.parse_args()

# chain table
clocks = {}
lengths = {}
flops = {}
for number, line in enumerate(open(arguments.chains), 1):
    fields = line.split()
    if not fields or fields[0].startswith("#"):
        continue
    if len(fields) == 6:
        chain, clock, _, _, length, _ = fields
        clocks[int(chain)] = clock
        lengths[int(chain)] = int(length)
    elif len(fields) == 4:
        chain, position, polarity, name = fields
        chain = int(chain)
        expected = "true" if int(position) % 2 == 0 else "inverted"
        if polarity != expected or int(position) != len(flops.setdefault(chain, [])):
            sys.exit(f"{arguments.chains}:{number}: position {position} of chain {chain} is listed as {polarity}")
        flops[chain].append(name.replace("\\", ""))
    else:
        sys.exit(f"{arguments.chains}:{number}: cannot read '{line.strip()}'")

if not lengths or sorted(lengths) != list(range(len(lengths))):
    sys.exit(f"{arguments.chains}: chains {sorted(lengths)} are not numbered from 0")
for chain, length in lengths.items():
    if len(flops.get(chain, [])) != length:
        sys.exit(f"{arguments.chains}: chain {chain} lists {len(flops.get(chain, []))} flops against a length of {length}")
ring_chains = [chain for chain, clock in clocks.items() if clock == "ring_clk"]
if len(ring_chains) != 1 or set(clocks.values()) != {"clk", "ring_clk"}:
    sys.exit(f"{arguments.chains}: chain clocks {clocks} are not one ring_clk chain and the rest on clk")

# scan flops of the netlist
instance_pattern = re.compile(r"^\s*(SDF\w+)\s+(\\\S+|\w+)\s*\(", re.M)
netlist_flops = {match.group(2).lstrip("\\") for match in instance_pattern.finditer(open(arguments.netlist).read())}
listed = [name for chain in flops.values() for name in chain]
missing = sorted(set(listed) - netlist_flops)
unlisted = sorted(netlist_flops - set(listed))
if missing or unlisted or len(set(listed)) != len(listed):
    sys.exit(f"{arguments.netlist}: {len(netlist_flops)} scan flops, {len(listed)} listed in chains, "
             f"{len(missing)} listed but not found (first {missing[:3]}), {len(unlisted)} found in no chain (first {unlisted[:3]})")

chain_count = len(lengths)
longest = max(lengths.values())
lines = [f"// written by scripts/scan_chain_include.py from {arguments.chains}",
         f"localparam int CHAIN_COUNT = {chain_count};",
         f"localparam int RING_CHAIN = {ring_chains[0]};",
         f"localparam int LONGEST = {longest};",
         "localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{" + ", ".join(str(lengths[chain]) for chain in range(chain_count)) + "};",
         "wire [LONGEST-1:0] flop_qn [CHAIN_COUNT];",
         "string flop_name [CHAIN_COUNT][LONGEST];",
         ""]
for chain in range(chain_count):
    for position, name in enumerate(flops[chain]):
        lines.append(f"assign flop_qn[{chain}][{position}] = dut.\\{name} .QN;")
    if lengths[chain] < longest:
        lines.append(f"assign flop_qn[{chain}][LONGEST-1:{lengths[chain]}] = '0;")
lines.append("")
lines.append("initial begin")
for chain in range(chain_count):
    for position, name in enumerate(flops[chain]):
        lines.append(f'  flop_name[{chain}][{position}] = "{name}";')
lines.append("end")

with open(arguments.output, "w") as output:
    output.write("\n".join(lines) + "\n")
print(f"scan chains: {chain_count} chains, {len(listed)} flops, longest {longest}")
