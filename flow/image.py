"""Placement picture of isc_unit."""

import sys

import klayout.db as db
import klayout.lay as lay

# Drawing order and colours, last on top
CLASSES = [
    ("logic", "#c8c8c8"),
    ("repeaters", "#e08a2c"),
    ("flops", "#2c6fe0"),
    ("srams", "#8a1c1c"),
    ("outline", "#000000"),
]


def classify(name):
    if name.startswith("fakeram"):
        return "srams"
    if name.startswith(("SDF", "DFF")):
        return "flops"
    if name.startswith(("BUF", "INV", "HB")):
        return "repeaters"
    if name.startswith(("TAPCELL", "VIA")):
        return None
    return "logic"


def main():
    definition, picture, *lefs = sys.argv[1:]

    # Read the DEF with the kit's LEF views
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.produce_cell_outlines = True
    options.lefdef_config.macro_resolution_mode = 1
    placed = db.Layout()
    placed.read(definition, options)
    top = placed.top_cell()

    # Redraw every instance as a box of its class
    drawing = db.Layout()
    drawing.dbu = placed.dbu
    cell = drawing.create_cell("isc_unit")
    layers = {name: drawing.layer(index + 1, 0) for index, (name, _) in enumerate(CLASSES)}
    for instance in top.each_inst():
        kind = classify(instance.cell.name)
        if kind:
            cell.shapes(layers[kind]).insert(instance.bbox())
    cell.shapes(layers["outline"]).insert(db.Box(top.bbox()))

    save_picture(drawing, CLASSES, picture)


# Fill each class's shapes solid on a white background, in drawing order
def save_picture(drawing, classes, picture):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(drawing, False)
    view.clear_layers()
    for index, (name, colour) in enumerate(classes):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{index + 1}/0"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = 1 if name == "outline" else 0
        properties.width = 2 if name == "outline" else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(picture, 500, 1960)
    print(f"IMAGE {picture}")


if __name__ == "__main__":
    main()
