"""Routed picture of isc_unit."""

import sys

import klayout.db as db
import klayout.lay as lay

# GDS layers of the kit's metals, drawn bottom up
# M7 is left out: its supply straps cover the whole macro and hide the signal routing below.
METALS = [
    ("M2", 20, "#b0b0b0"),
    ("M3", 30, "#7fa7d9"),
    ("M4", 40, "#7fc97f"),
    ("M5", 50, "#e0a040"),
    ("M6", 60, "#c060c0"),
]


def main():
    stream, picture = sys.argv[1:3]

    # Read the stream and flatten the metals of the top cell
    layout = db.Layout()
    layout.read(stream)
    top = layout.top_cell()
    print(f"IMAGE read {stream}, top cell {top.name}")

    drawing = db.Layout()
    drawing.dbu = layout.dbu
    cell = drawing.create_cell(top.name)
    for index, (name, number, _) in enumerate(METALS):
        source = layout.find_layer(number, 0)
        if source is None:
            print(f"IMAGE no shapes on {name}")
            continue
        region = db.Region(top.begin_shapes_rec(source))
        cell.shapes(drawing.layer(index + 1, 0)).insert(region)
        print(f"IMAGE {name}: {region.count()} shapes")
    outline = drawing.layer(len(METALS) + 1, 0)
    cell.shapes(outline).insert(top.bbox())

    # Draw every metal half transparent on a white background
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(drawing, False)
    view.clear_layers()
    for index, (name, _, colour) in enumerate(METALS):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{index + 1}/0"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 2
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{len(METALS) + 1}/0"
    properties.frame_color = 0
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    box = top.bbox()
    view.save_image(picture, 500, round(500 * box.height() / box.width()))
    print(f"IMAGE wrote {picture}")


if __name__ == "__main__":
    main()
