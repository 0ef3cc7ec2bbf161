#!/usr/bin/env python3
"""A copy of a layout's DEF that keeps the macros and the spare cells alone, without pins or wires, for a picture
of the clusters.

Usage: spare_picture.py LAYOUT.def OUT.def
"""
import re
import sys

text = open(sys.argv[1]).read()
start = text.index("\nCOMPONENTS ")
end = text.index("END COMPONENTS", start)
entries = re.findall(r"^\s*- .*?;\s*$", text[start:end], re.M | re.S)
kept = [entry for entry in entries if re.match(r"\s*- (spare_\S+|\S+ fakeram\S*) ", entry)]
if not any("spare_" in entry for entry in kept):
    sys.exit(f"spare picture: no spare cell in {sys.argv[1]}")
components = f"\nCOMPONENTS {len(kept)} ;\n" + "\n".join(entry.strip("\n") for entry in kept) + "\n"
nets_start = text.index("\nNETS ")
nets_end = text.index("END NETS", nets_start) + len("END NETS")
body = text[:start] + components + text[end:nets_start] + "\nNETS 0 ;\nEND NETS" + text[nets_end:]
pins = body.find("\nPINS ")
if pins >= 0:
    body = body[:pins] + "\nPINS 0 ;\nEND PINS" + body[body.index("END PINS", pins) + len("END PINS"):]
specials = body.find("\nSPECIALNETS ")
if specials >= 0:
    body = body[:specials] + "\nSPECIALNETS 0 ;\nEND SPECIALNETS" + body[body.index("END SPECIALNETS", specials) + len("END SPECIALNETS"):]
open(sys.argv[2], "w").write(body)
print(f"spare picture: {len(kept)} components kept")
