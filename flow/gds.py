#!/usr/bin/env python3
"""Stream a level's DEF to GDS with the layouts of its cells."""

import argparse
import os
import sys

import klayout.db as db

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def platform_dir():
    if os.environ.get("PLATFORM_DIR"):
        return os.environ["PLATFORM_DIR"]
    return os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")


def load_options(tech_file, lef_files):
    technology = db.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    # Give the LEFs by full path: the technology's own list counts from the DEF's folder,
    # and a DEF read from elsewhere would lose its vias with a warning alone.
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False
    return options


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--lef", action="append", default=[], help="block LEF, after the kit's")
    parser.add_argument("--cells", action="append", default=[], help="GDS of cells or blocks")
    parser.add_argument("--black-box", action="append", default=[],
                        help="cell kept as its LEF pins, since it has no layout")
    args = parser.parse_args()

    platform = platform_dir()
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs += [os.path.join(platform, "lef", name) for name in ("fakeram_256x64.lef", "fakeram7_256x32.lef")]
    lefs += [os.path.abspath(path) for path in args.lef]
    cells = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
    cells += [os.path.abspath(path) for path in args.cells]

    # Read the DEF over the LEF views
    print(f"gds: reading {args.def_file}")
    layout = db.Layout()
    layout.read(args.def_file, load_options(os.path.join(platform, "KLayout", "asap7.lyt"), lefs))
    top = layout.top_cell()
    masters = {layout.cell(index).name for index in top.each_child_cell()}

    # Empty the LEF views of the cells that have a layout, and read the layouts in their place
    for name in masters:
        if name in args.black_box:
            continue
        cell = layout.cell(name)
        if cell is not None and not cell.name.startswith("VIA"):
            cell.clear()
    for path in cells:
        options = db.LoadLayoutOptions()
        options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
        print(f"gds: reading {path}")
        layout.read(path, options)

    # Keep the design's tree alone
    kept = {top.cell_index()} | set(top.called_cells())
    for cell in list(layout.top_cells()):
        if cell.cell_index() not in kept:
            cell.prune_cell()

    # Every cell that the DEF places must now have a layout, unless it is a black box
    empty = sorted(name for name in masters
                   if not name.startswith("VIA") and name not in args.black_box and layout.cell(name).is_empty())
    if empty:
        sys.exit(f"gds: no layout for {', '.join(empty)}")

    # Copy the pins of the top cell to the drawn metal too, so that wires of a parent and
    # the rule deck, which read datatype 0, see them
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        shapes = top.shapes(index)
        if shapes.is_empty():
            continue
        drawn = layout.layer(info.layer, DRAWN_DATATYPE)
        top.shapes(drawn).insert(shapes)
        copied += shapes.size()

    layout.write(args.gds_file)
    print(f"gds: {len(masters)} cells, {copied} pin shapes copied to drawn metal, wrote {args.gds_file}")


if __name__ == "__main__":
    main()
