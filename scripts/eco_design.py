#!/usr/bin/env python3
"""Design description of a fix's patched copy, with every path from the project's root.

eco_design.py SOURCE OUT   writes OUT from SOURCE/design.json, and gives each bench run the copy's case folder
eco_design.py --files SOURCE   prints the copy's RTL files
"""
import json
import pathlib
import sys


def main():
    if sys.argv[1] == "--files":
        source = pathlib.Path(sys.argv[2])
        design = json.loads((source / "design.json").read_text())
        print(" ".join(str(source / name) for name in design["files"]))
        return
    source, out = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    design = json.loads((source / "design.json").read_text())

    def moved(name):
        path = source / name
        if not path.exists():
            sys.exit(f"eco_design: the copy has no {name}")
        return str(path)

    design["files"] = [moved(name) for name in design["files"]]
    design["inc"] = [moved(name) for name in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(name) for name in bench["files"]]
    bench["inc"] = [moved(name) for name in bench["inc"]]
    bench["data"] = [moved(name) for name in bench["data"]]
    cases = str(source / "tests" / "cases") + "/"
    bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench["plusargs"]]
    design["spec"] = moved(design["spec"])
    design["model"] = moved(design["model"])
    for macro in design["macros"]:
        macro["model"] = [moved(name) for name in macro["model"]]
    out.write_text(json.dumps(design, indent=2) + "\n")


main()
