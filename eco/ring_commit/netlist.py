#!/usr/bin/env python3
"""The ring's mend made in a synthesized netlist: ring_commit gated with the ring_pending flop's inverted output.

netlist.py NETLIST OUT   writes OUT from NETLIST with one AND2 in front of every load of the port ring_commit
"""
import re
import sys

GATE = "AND2x2_ASAP7_75t_L"
NET = "eco_ring_commit_open"


def main():
    source, out = sys.argv[1], sys.argv[2]
    text = open(source).read()

    flop = re.search(r"\\u_ring\.ring_pending\$_DFF_P_\s*\((.*?)\);", text, re.S)
    if not flop:
        sys.exit(f"netlist: {source} has no ring_pending flop")
    inverted = re.search(r"\.QN\(([^()]+)\)", flop.group(1))
    if not inverted:
        sys.exit(f"netlist: the ring_pending flop of {source} has no QN")

    loads = len(re.findall(r"\(ring_commit\)", text))
    if loads == 0:
        sys.exit(f"netlist: nothing in {source} reads ring_commit")
    if NET in text:
        sys.exit(f"netlist: {source} already holds {NET}")
    text = text.replace("(ring_commit)", f"({NET})")

    # the net is declared with the netlist's own wires, ahead of its first use
    first_wire = text.find("\n  wire ")
    if first_wire < 0:
        sys.exit(f"netlist: {source} declares no wire")
    text = text[:first_wire] + f"\n  wire {NET};" + text[first_wire:]
    gate = (f"  {GATE} eco_ring_commit_gate (\n"
            f"    .A(ring_commit),\n"
            f"    .B({inverted.group(1).strip()}),\n"
            f"    .Y({NET})\n"
            f"  );\n")
    if text.count("endmodule") != 1:
        sys.exit(f"netlist: {source} holds more than one module")
    text = text.replace("endmodule", gate + "endmodule")
    open(out, "w").write(text)
    print(f"netlist: {loads} loads of ring_commit gated with {inverted.group(1).strip()} in {out}")


main()
