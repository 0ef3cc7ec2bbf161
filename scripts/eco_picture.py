#!/usr/bin/env python3
"""A copy of an ECO's final DEF that keeps the macros, the nets that the fix changed with their wiring, and the
cells on those nets, for a picture of the fix.

Usage: eco_picture.py FINAL.def changed_nets.txt OUT.def
"""
import re
import sys

text = open(sys.argv[1]).read()
changed = set(open(sys.argv[2]).read().split())
if not changed:
    sys.exit(f"eco picture: no changed net in {sys.argv[2]}")

nets_start = text.index("\nNETS ")
nets_end = text.index("END NETS", nets_start)
blocks = re.findall(r"^\s*- .*?;\s*$", text[nets_start:nets_end], re.M | re.S)
kept_nets, cells = [], set()
for block in blocks:
    name = re.match(r"\s*- (\S+)", block)[1].replace("\\", "")
    if name in changed:
        kept_nets.append(block.strip("\n"))
        head = re.split(r"\+ (?:ROUTED|USE|FIXED|SHAPE)", block)[0]
        cells.update(cell for cell, _ in re.findall(r"\( (\S+) (\S+) \)", head))
if len(kept_nets) != len(changed):
    sys.exit(f"eco picture: {len(changed) - len(kept_nets)} changed nets are not in {sys.argv[1]}")
if "PIN" in cells:
    sys.exit("eco picture: a changed net reaches a port, which this picture leaves out")

start = text.index("\nCOMPONENTS ")
end = text.index("END COMPONENTS", start)
entries = re.findall(r"^\s*- .*?;\s*$", text[start:end], re.M | re.S)
kept = [entry for entry in entries if re.match(r"\s*- (\S+) ", entry)[1] in cells or re.match(r"\s*- \S+ fakeram", entry)]
components = f"\nCOMPONENTS {len(kept)} ;\n" + "\n".join(entry.strip("\n") for entry in kept) + "\n"
nets = f"\nNETS {len(kept_nets)} ;\n" + "\n".join(kept_nets) + "\n"
body = text[:start] + components + text[end:nets_start] + nets + text[nets_end:]
pins = body.find("\nPINS ")
if pins >= 0:
    body = body[:pins] + "\nPINS 0 ;\nEND PINS" + body[body.index("END PINS", pins) + len("END PINS"):]
specials = body.find("\nSPECIALNETS ")
if specials >= 0:
    body = body[:specials] + "\nSPECIALNETS 0 ;\nEND SPECIALNETS" + body[body.index("END SPECIALNETS", specials) + len("END SPECIALNETS"):]
open(sys.argv[3], "w").write(body)
print(f"eco picture: {len(kept)} components and {len(kept_nets)} nets kept")
