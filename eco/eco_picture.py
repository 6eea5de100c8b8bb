# ----------------------------------------------------------------------------
# eco_picture.py : ECO layout with the added and removed cells marked
# ----------------------------------------------------------------------------
import argparse
import re

import klayout.db as db
import klayout.lay as lay

ADDED = (1000, 0)
REMOVED = (1001, 0)
ROUTING = {(19, 0), (20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0)}
MARK_UM = 1.2


def removed_places(released_def, names):
    places = []
    pattern = re.compile(r"^\s+- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    for line in open(released_def):
        match = pattern.match(line)
        if match and match.group(1).replace("\\", "") in names:
            places.append((int(match.group(2)) / 1000, int(match.group(3)) / 1000))
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--record", required=True, help="eco_place.rpt of the place stage")
    parser.add_argument("--released-def", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    added = []
    removed = set()
    for line in open(arguments.record):
        words = line.split()
        if words and words[0] == "added":
            added.append((float(words[3]), float(words[4])))
        elif words and words[0] == "removed":
            removed.add(words[1].replace("\\", ""))
    gone = removed_places(arguments.released_def, removed)
    if not added or len(gone) != len(removed):
        raise SystemExit(f"picture: {len(added)} added cells, {len(gone)} of {len(removed)} removed cells found")

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    half = MARK_UM / 2
    for places, number in ((gone, REMOVED), (added, ADDED)):
        shapes = top.shapes(layout.layer(*number))
        for x, y in places:
            shapes.insert(db.DBox(x - half, y - half, x + half, y + half))
    marked = arguments.out + ".gds"
    layout.write(marked)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(marked, True)
    view.max_hier()
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        source = (properties.source_layer, properties.source_datatype)
        properties.visible = source in ROUTING or source in (ADDED, REMOVED)
        if source in ROUTING:
            properties.fill_color = properties.frame_color = 0xd0d0d0
        elif source == ADDED:
            properties.fill_color = properties.frame_color = 0xd01010
        elif source == REMOVED:
            properties.fill_color = properties.frame_color = 0x1030d0
        layer.next()
    view.zoom_fit()
    view.save_image(arguments.out, 2400, 1600)
    print(f"picture: {len(added)} added and {len(gone)} removed cells marked in {arguments.out}")


if __name__ == "__main__":
    main()
