"""Stream the final DEF to GDS with the kit's cell and SRAM layouts merged."""

import os
import sys

import klayout.db as db


def main():
    def_file, gds_file = sys.argv[1:3]

    # DEF reader set up from the kit's technology, with absolute paths, since
    # the technology's own LEF and map paths count from the DEF's folder
    technology = db.Technology()
    technology.load(os.environ["KLAYOUT_TECH"])
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.map_file = os.environ["LAYER_MAP"]
    lefdef.lef_files = [os.environ["TECH_LEF"], os.environ["SC_LEF"], *os.environ["SRAM_LEFS"].split()]
    lefdef.read_lef_with_def = False
    lefdef.macro_layout_files = os.environ["CELL_GDS"].split()
    lefdef.macro_resolution_mode = 0

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cells()
    if len(top) != 1 or top[0].name != os.environ.get("DESIGN_NAME", "pfb"):
        sys.exit(f"gds: expected one top cell, found {[cell.name for cell in top]}")
    top = top[0]

    # Every placed master must have come with its drawn layout. The reader
    # builds the vias as cells of their own, named VIA_ and the via.
    drawn = set()
    for name in lefdef.macro_layout_files:
        library = db.Layout()
        library.read(name)
        drawn.update(cell.name for cell in library.each_cell())
    masters = {layout.cell(index).name for index in top.each_child_cell()}
    missing = sorted(master for master in masters if master not in drawn and not master.startswith("VIA_"))
    if missing:
        sys.exit(f"gds: no layout for {', '.join(missing)}")

    # Pin shapes and their labels, on the kit's pin datatypes
    pins = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype in (2, 25):
            pins += top.shapes(index).size()

    layout.write(gds_file)
    print(f"gds: {len(masters)} masters, {pins} pin shapes and labels, written to {gds_file}")


if __name__ == "__main__":
    main()
