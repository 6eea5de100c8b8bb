# ----------------------------------------------------------------------------
# gds.py : GDS merge of the final DEF and routed picture
# ----------------------------------------------------------------------------
import argparse
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' layouts")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--picture", help="PNG of the routed metal")
    parser.add_argument("--layers", help="layer properties for the picture")
    return parser.parse_args()


def read_def(arguments):
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options

    # The technology file names its LEFs relative to the DEF's folder, so
    # they are given here in full, or the signal vias are lost.
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    return layout, technology


def merge_cells(layout, arguments):
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds: no cell {arguments.top} in {arguments.def_file}")

    # Cells drawn from their LEF views are emptied and filled again from the
    # library layouts. Vias are the DEF's own and stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for gds in arguments.gds:
        layout.read(gds)

    allow_empty = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not (allow_empty and allow_empty.fullmatch(cell.name)):
            missing.append(cell.name)
    if missing:
        sys.exit(f"gds: {len(missing)} cells have no layout, such as {', '.join(sorted(missing)[:5])}")

    # Only the design's own tree is written, without the rest of the libraries
    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(arguments.top)
    result_top.copy_tree(top)
    return result


def draw(layout_file, arguments):
    import klayout.lay as lay

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(layout_file, True)
    if arguments.layers:
        view.load_layer_props(arguments.layers)
    view.max_hier()

    # Routing metal only: the supply mesh on M8 and M9 and the cells' own
    # layers would cover the wires
    shown = {(19, 0), (20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0)}
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        properties.visible = (properties.source_layer, properties.source_datatype) in shown
        layer.next()
    view.zoom_fit()
    view.save_image(arguments.picture, 2400, 1600)


def main():
    arguments = parse_arguments()
    layout, _ = read_def(arguments)
    result = merge_cells(layout, arguments)

    # Without timestamps the same DEF always streams to the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    result.write(arguments.out, options)
    print(f"gds: wrote {arguments.out}, {sum(1 for _ in result.each_cell())} cells")
    if arguments.picture:
        draw(arguments.out, arguments)
        print(f"gds: wrote {arguments.picture}")


if __name__ == "__main__":
    main()
