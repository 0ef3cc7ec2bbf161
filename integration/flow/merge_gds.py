import os
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
TECH_LEF = "lef/asap7_tech_1x_201209.lef"
CELL_LEFS = ["lef/asap7sc7p5t_28_L_1x_220121a.lef", "lef/asap7sc7p5t_28_SL_1x_220121a.lef"]
CELL_GDS = ["gds/asap7sc7p5t_28_L_220121a.gds", "gds/asap7sc7p5t_28_SL_220121a.gds"]

# The kit draws no layout for its SRAMs, so they stay empty cells inside the block.
EMPTY_ALLOWED = ("fakeram7_",)


def platform_path(name):
    return os.path.join(PLATFORM, name)


def read_def(def_path, block_lef):
    technology = db.Technology()
    technology.load(platform_path("KLayout/asap7.lyt"))
    options = technology.load_layout_options
    # The technology file names its LEFs relative to the flow folder, so they are given here in full.
    lefdef = options.lefdef_config
    lefdef.lef_files = [platform_path(name) for name in [TECH_LEF] + CELL_LEFS] + [os.path.abspath(block_lef)]
    lefdef.read_lef_with_def = False
    options.lefdef_config = lefdef
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def block_name(block_lef):
    with open(block_lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                return words[1]
    sys.exit("merge: %s holds no macro" % block_lef)


def main(def_path, block_lef, block_gds, gds_path):
    block = block_name(block_lef)
    layout = read_def(def_path, block_lef)
    top = layout.top_cell()

    # outlines from LEF give way to the kit's cells and to the block's own layout, which holds the same
    # kit cells and replaces them by name
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for name in CELL_GDS:
        layout.read(platform_path(name))
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(block_gds, options)
    if layout.cell(block) is None or layout.cell(block).is_empty():
        sys.exit("merge: %s gives no layout for %s" % (block_gds, block))

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(top.name)
    merged_top.copy_tree(top)

    missing = []
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index():
            continue
        if cell.is_empty() and not cell.name.startswith(EMPTY_ALLOWED):
            missing.append(cell.name)
    if missing:
        sys.exit("merge: no layout for %d cells: %s" % (len(missing), ", ".join(sorted(missing)[:20])))

    # no dates in the library header, so the same inputs always give the same bytes
    save_options = db.SaveLayoutOptions()
    save_options.format = "GDS2"
    save_options.gds2_write_timestamps = False
    merged.write(gds_path, save_options)
    print("merge: wrote %s with %d cells under %s" % (gds_path, merged.cells() - 1, merged_top.name))


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit("usage: merge_gds.py FINAL.def BLOCK.lef BLOCK.gds OUT.gds")
    main(*sys.argv[1:])
