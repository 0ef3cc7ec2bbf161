#!/usr/bin/env python3
# usage: bad_floorplans.py PLACED_DEF WORK_DIR [--reach]
# --reach adds the row that runs past the clock reach, for a layout whose settings give one.
# The broken copies go to WORK_DIR and are never committed, because they are as large as the layout.
import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_floorplan.tcl")


def flip_first_macro(text):
    line = re.search(r"^ *- \S+ fakeram7_256x256 .*$", text, re.M).group(0)
    mirrored = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}
    flipped = re.sub(r"\) (FN|N|FS|S) ", lambda m: ") " + mirrored[m.group(1)] + " ", line)
    return text.replace(line, flipped), "macro rows"


def drop_halos(text):
    return re.sub(r" \+ HALO( -?\d+){4}", "", text), "keep-outs"


def move_clock_pin(text):
    start = text.index("\n    - clk + NET clk ")
    end = text.index(";", start)
    moved = re.sub(r"\+ (PLACED|FIXED) \( \d+ ", r"+ \1 ( 60000 ", text[start:end])
    return text[:start] + moved + text[end:], "port edges"


def extend_far_row(text):
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;$", text, re.M)
    lines = re.findall(r"^ROW .*$", text, re.M)
    far = max(range(len(rows)), key=lambda i: int(rows[i][0]) + int(rows[i][2]) * int(rows[i][3]) + int(rows[i][1]))
    longer = re.sub(r" DO (\d+) ", lambda m: f" DO {int(m.group(1)) + 400} ", lines[far])
    return text.replace(lines[far], longer), "clock reach"


def main():
    placed, work = sys.argv[1], sys.argv[2]
    os.makedirs(work, exist_ok=True)
    text = open(placed).read()
    missed = 0
    mutations = [flip_first_macro, drop_halos, move_clock_pin]
    if "--reach" in sys.argv[3:]:
        mutations.append(extend_far_row)
    for mutate in mutations:
        broken, expected = mutate(text)
        if broken == text:
            print(f"MISS {mutate.__name__}: the DEF has nothing to change")
            missed += 1
            continue
        path = os.path.join(work, mutate.__name__ + ".def")
        open(path, "w").write(broken)
        run = subprocess.run(["openroad", "-exit", "-no_splash", CHECK], env=dict(os.environ, FLOORPLAN_DEF=path),
                             capture_output=True, text=True)
        failed_here = f"FAIL {expected}:" in run.stdout
        if run.returncode != 0 and failed_here:
            print(f"PASS {mutate.__name__}: the check exits {run.returncode} with FAIL {expected}")
        else:
            print(f"MISS {mutate.__name__}: exit {run.returncode}, FAIL {expected} {'seen' if failed_here else 'not seen'}")
            missed += 1
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
