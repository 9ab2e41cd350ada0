#!/usr/bin/env python3
"""Streams a routed DEF to GDS with KLayout and puts the kit's cell and SRAM layouts in place of their abstracts."""
import argparse
import os
import re
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
SRAM = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram")

# Cells that stand in a macro's GDS only as references to the kit's bit cell library, as in the
# kit's own flow; every other cell must come with a layout.
ALLOWED_EMPTY = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|"
                           r"LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")


def kit_view(memory, kind):
    """The platform's copy first, as the layout flow and sign-off read it, then the kit's."""
    for folder in (os.path.join(PLATFORM, kind), os.path.join(SRAM, kind)):
        path = os.path.join(folder, f"{memory}.{kind}")
        if os.path.exists(path):
            return path
    sys.exit(f"merge_gds: no {kind} view of {memory}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds")
    parser.add_argument("--top", default="nidd_topo")
    parser.add_argument("--memory", action="append", default=[], help="SRAM macro name, once each")
    args = parser.parse_args()

    # LEF paths are given whole, since the technology file would look for them beside the DEF and
    # stream a GDS without vias, with only a warning, where it finds none.
    technology = db.Technology()
    technology.load(os.path.join(PLATFORM, "sg13g2.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.join(PLATFORM, "lef", "sg13g2_tech.lef"),
                        os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef")] + \
                       [kit_view(memory, "lef") for memory in args.memory]
    config.read_lef_with_def = False
    config.map_file = os.path.join(PLATFORM, "sg13g2.map")

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: the DEF has no cell {args.top}")

    # Abstracts out, layouts in
    abstracts = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
            abstracts.add(cell.name)
    gds_files = [os.path.join(PLATFORM, "gds", "sg13g2_stdcell.gds")] + \
                [kit_view(memory, "gds") for memory in args.memory]
    for path in gds_files:
        layout.read(path)

    used = [layout.cell(index) for index in top.called_cells()]
    empty = sorted(cell.name for cell in used if cell.is_empty() and not ALLOWED_EMPTY.fullmatch(cell.name))
    if empty:
        sys.exit(f"merge_gds: {len(empty)} cells have no layout, such as {', '.join(empty[:5])}")

    # Only the design's own tree goes out
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)
    merged.write(args.gds)
    placed = sum(1 for _ in top.each_inst())
    print(f"merge_gds: {args.gds} with {placed} instances of {len(abstracts)} cells, "
          f"{len(gds_files)} layout files merged")


if __name__ == "__main__":
    main()
