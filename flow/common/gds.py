"""Stream a routed DEF to GDS, with the cells' drawn layouts in place of their abstracts.

usage: python gds.py OUT.gds TOP DEF LYT LEF... -- GDS...
"""

import os
import sys

import klayout.db as db


def split_arguments(arguments):
    if "--" not in arguments:
        sys.exit("gds: the cell layouts follow a lone --")
    cut = arguments.index("--")
    return arguments[:cut], arguments[cut + 1:]


def main():
    head, layouts = split_arguments(sys.argv[1:])
    if len(head) < 5:
        sys.exit(__doc__)
    output, top_name, def_file, lyt_file = head[:4]
    lef_files = head[4:]

    technology = db.Technology()
    technology.load(lyt_file)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    # the technology's own LEF path is relative to the flow's folder, so the
    # full list is given here; the reader takes relative paths from the
    # DEF's folder, so every path is made absolute
    lefdef.lef_files = [os.path.abspath(file) for file in lef_files]
    lefdef.read_lef_with_def = False
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"gds: {def_file} has no cell {top_name}")

    # a drawn cell replaces the abstract of the same name
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for file in layouts:
        layout.read(file, merge)

    used = set()
    for index in top.called_cells():
        used.add(index)
    empty = sorted(layout.cell(index).name for index in used
                   if layout.cell(index).is_empty() and layout.cell(index).child_cells() == 0)
    for name in empty:
        print(f"gds: cell {name} has no drawn layout")

    # the libraries' unused cells stay out
    save = db.SaveLayoutOptions()
    save.select_cell(top.cell_index())
    # no write date in the header, so that the same layout streams to the
    # same bytes and sign-off's record of the file's hash holds on a rebuild
    save.gds2_write_timestamps = False
    layout.write(output, save)
    print(f"gds: wrote {output}, {len(used)} cells under {top_name}, {len(empty)} without a drawn layout")


main()
