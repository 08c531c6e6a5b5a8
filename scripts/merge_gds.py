# GDS of a level with hardened blocks

import argparse
import os
import sys

import klayout.db as db


def fingerprint(cell):
    """Per-layer shape counts and the box of one cell, without its children."""
    layout = cell.layout()
    counts = []
    for index in layout.layer_indexes():
        shapes = cell.shapes(index).size()
        if shapes:
            info = layout.get_info(index)
            counts.append((info.layer, info.datatype, shapes))
    return sorted(counts), str(cell.bbox())


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF with the layouts of its cells and blocks.")
    parser.add_argument("tech", help="KLayout technology file (.lyt)")
    parser.add_argument("def_file", help="routed DEF of the level")
    parser.add_argument("out", help="GDS to write")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and blocks' LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the kit's cells and macros")
    parser.add_argument("--blocks", nargs="*", default=[], help="GDS of each hardened block, its top cell named as its master")
    args = parser.parse_args()

    # Name every LEF by its full path, since a .lyt counts its own LEF paths from the
    # DEF's folder and a via from a LEF that is not found is dropped with a warning only.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in args.lef]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)),
                                                  options.lefdef_config.map_file)

    print(f"merge gds: reading {args.def_file}")
    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"merge gds: {len(tops)} top cells in {args.def_file}")
    top = tops[0]

    # Empty the masters that the LEF views drew and mark them as ghosts, so that the
    # first library that holds a master fills it and later ones leave it alone
    masters = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
            continue
        cell.clear()
        cell.ghost_cell = True
        masters.append(cell.name)
    print(f"merge gds: {len(masters)} masters to fill")

    # Read the blocks first, then the kit's libraries
    # Stop where a block brings a cell that the layout already holds with other shapes,
    # such as a via of the same name and another size.
    reading = db.LoadLayoutOptions()
    reading.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for block in args.blocks:
        source = db.Layout()
        source.read(block)
        block_tops = [cell.name for cell in source.top_cells()]
        clashes = []
        for cell in source.each_cell():
            present = layout.cell(cell.name)
            if present is not None and not present.ghost_cell and fingerprint(present) != fingerprint(cell):
                clashes.append(cell.name)
        if clashes:
            sys.exit(f"merge gds: {block} redraws {len(clashes)} cells differently: {', '.join(clashes[:10])}")
        print(f"merge gds: block {block}, top cells {', '.join(block_tops)}")
        layout.read(block, reading)
    for library in args.gds:
        print(f"merge gds: library {library}")
        layout.read(library, reading)

    # Stop on a master that nothing drew
    empty = sorted(name for name in masters if layout.cell(name).ghost_cell or layout.cell(name).is_empty())
    if empty:
        sys.exit(f"merge gds: no layout for {len(empty)} masters: {', '.join(empty[:10])}")

    # Write the top's own tree, without unused library cells
    # The GDS header keeps no time, so that one database always streams the same file.
    saving = db.SaveLayoutOptions()
    saving.select_cell(top.cell_index())
    saving.gds2_write_timestamps = False
    layout.write(args.out, saving)
    print(f"merge gds: wrote {args.out}, top cell {top.name}, {len(masters)} masters")


if __name__ == "__main__":
    main()
