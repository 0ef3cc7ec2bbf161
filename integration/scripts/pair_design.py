#!/usr/bin/env python3
"""Design description of a two-copy trial, with the block's RTL taken from the block's own description.

pair_design.py TRIAL_DESIGN BLOCK_DESIGN OUT   writes OUT from TRIAL_DESIGN, each of its block files replaced by the
                                               file of the same name that BLOCK_DESIGN lists, so that the trial
                                               simulates the block's RTL exactly as the block's sign-off run reads it
"""
import json
import pathlib
import sys


def main():
    trial_path, block_path, out = sys.argv[1], sys.argv[2], pathlib.Path(sys.argv[3])
    trial = json.loads(pathlib.Path(trial_path).read_text())
    block = json.loads(pathlib.Path(block_path).read_text())
    by_name = {pathlib.Path(name).name: name for name in block["files"]}
    if len(by_name) != len(block["files"]):
        sys.exit(f"pair_design: {block_path} lists two files of one name")

    files = []
    for name in trial["files"]:
        if name.startswith("rtl/"):
            if pathlib.Path(name).name not in by_name:
                sys.exit(f"pair_design: {block_path} has no file for the trial's {name}")
            files.append(by_name.pop(pathlib.Path(name).name))
        else:
            files.append(name)
    if by_name:
        sys.exit(f"pair_design: the trial lacks the block's {', '.join(sorted(by_name.values()))}")
    for name in files:
        if not pathlib.Path(name).is_file():
            sys.exit(f"pair_design: no file {name}")

    trial["files"] = files
    trial = {"generated": f"by integration/scripts/pair_design.py from {trial_path} and {block_path}", **trial}
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps(trial, indent=2) + "\n")


main()
