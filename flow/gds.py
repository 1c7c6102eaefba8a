#!/usr/bin/env python3
# ==========================================================================
# gds.py : routed DEF and cell layouts merged into one GDS
# ==========================================================================

import argparse
import fnmatch
import os
import sys

import klayout.db as db

# Macros without a layout of their own stay as empty cells: the memories are
# abstracts only, and the PHY is a black box.
BLACK_BOXES = ["fakeram_*", "fakeregfile_*", "link_phy"]


def parse_arguments():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform = os.path.join(flow_home, "platforms", "asap7")
    project = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Merge the routed DEF with the cell GDS.")
    parser.add_argument("--build", default=os.environ.get("LEU_BUILD", "build/pnr"))
    parser.add_argument("--stage", default="6_final")
    parser.add_argument("--platform", default=platform)
    parser.add_argument("--phy-lef", default=os.path.join(project, "views", "link_phy.lef"))
    return parser.parse_args()


def lef_files(platform, phy_lef):
    lef = os.path.join(platform, "lef")
    names = ["asap7_tech_1x_201209.lef"]
    names += ["asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("R", "L", "SL")]
    names += ["fakeram_256x128.lef", "fakeram_256x64.lef", "fakeregfile_128x64.lef"]
    return [os.path.join(lef, name) for name in names] + [os.path.abspath(phy_lef)]


def main():
    arguments = parse_arguments()
    build = os.path.abspath(arguments.build)
    def_path = os.path.join(build, arguments.stage + ".def")
    gds_path = os.path.join(build, arguments.stage + ".gds")

    # Reading
    technology = db.Technology()
    technology.load(os.path.join(arguments.platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lef_files(arguments.platform, arguments.phy_lef)
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()
    top_name = top.name
    print("read %s: top %s, %d cells" % (def_path, top.name, layout.cells()))

    # Cell layouts
    for vt in ("R", "L", "SL"):
        cell_gds = os.path.join(arguments.platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % vt)
        layout.read(cell_gds)
        print("merged %s" % cell_gds)

    # The libraries bring every cell they hold, and the unused ones would stand
    # as extra top cells.
    unused = [cell.cell_index() for cell in layout.top_cells() if cell.name != top_name]
    layout.delete_cells(unused)

    # Check for cells left empty
    empty = []
    for cell in layout.each_cell():
        if cell.name == top_name or not cell.is_empty():
            continue
        if any(fnmatch.fnmatch(cell.name, pattern) for pattern in BLACK_BOXES):
            print("black box: %s" % cell.name)
            continue
        empty.append(cell.name)
    if empty:
        print("error: %d cells have no layout, first %s" % (len(empty), ", ".join(sorted(empty)[:5])))
        return 1

    layout.write(gds_path)
    print("wrote %s" % gds_path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
