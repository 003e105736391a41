#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.db as db

CELL_LIBRARY = "sky130_fd_sc_hd"
MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
# block pins are drawn on datatype 16, which the chip's router does not take as pins; datatype 20
# gets a copy so that wires at the top reach them
PIN_LAYERS = (67, 68, 69, 70, 71, 72)
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro-dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A"))
    parser.add_argument("--top", default="nlc")
    options = parser.parse_args()

    # the reader takes relative LEF and GDS paths from the DEF's folder, so every path is made absolute
    options.macro_dir = os.path.abspath(options.macro_dir)
    options.kit = os.path.abspath(options.kit)
    cells = os.path.join(options.kit, "libs.ref", CELL_LIBRARY)
    technology_lef = os.path.join(cells, "techlef", CELL_LIBRARY + "__nom.tlef")
    cell_lef = os.path.join(cells, "lef", CELL_LIBRARY + ".lef")
    cell_gds = os.path.join(cells, "gds", CELL_LIBRARY + ".gds")
    macro_lef = os.path.join(options.macro_dir, MACRO + ".lef")
    macro_gds = os.path.join(options.macro_dir, MACRO + ".gds")
    layer_map = os.path.join(options.kit, "libs.tech", "klayout", "tech", "sky130A.map")
    for path in (options.def_file, technology_lef, cell_lef, cell_gds, macro_lef, macro_gds, layer_map):
        if not os.path.isfile(path):
            sys.exit("merge_gds: missing %s" % path)

    # the DEF places the cells by their LEF views, whose contents are then replaced by the layouts
    # of the kit's and the SRAM's GDS
    config = db.LEFDEFReaderConfiguration()
    config.map_file = layer_map
    config.lef_files = [technology_lef, cell_lef, macro_lef]
    config.read_lef_with_def = False
    load = db.LoadLayoutOptions()
    load.lefdef_config = config

    layout = db.Layout()
    layout.read(options.def_file, load)
    top = layout.cell(options.top)
    if top is None:
        sys.exit("merge_gds: the DEF has no cell %s" % options.top)

    masters = {layout.cell(index).name: layout.cell(index) for index in top.each_child_cell()}
    replaced = set()
    for path in (cell_gds, macro_gds):
        library = db.Layout()
        library.read(path)
        for name, cell in masters.items():
            if name in replaced:
                continue
            source = library.cell(name)
            if source is None:
                continue
            cell.clear()
            cell.copy_tree(source)
            replaced.add(name)
    missing = sorted(name for name in set(masters) - replaced if name.startswith("sky130_"))
    if missing:
        sys.exit("merge_gds: %d masters without a layout, first %s" % (len(missing), ", ".join(missing[:5])))

    copied = 0
    for number in PIN_LAYERS:
        source = layout.find_layer(number, PIN_DATATYPE)
        if source is None:
            continue
        target = layout.layer(number, DRAWING_DATATYPE)
        for shape in top.shapes(source).each():
            top.shapes(target).insert(shape)
            copied += 1
    if copied == 0:
        sys.exit("merge_gds: no pin shape found on datatype %d" % PIN_DATATYPE)

    for index in [cell.cell_index() for cell in layout.each_cell()]:
        cell = layout.cell(index)
        if cell is not None and cell.is_top() and cell.name != options.top:
            layout.delete_cell(index)

    layout.write(options.out)
    print("merge_gds: %s with %d masters under %s, %d pin shapes copied to datatype %d"
          % (options.out, len(masters), options.top, copied, DRAWING_DATATYPE))


if __name__ == "__main__":
    main()
