"""GDS stream of isc_unit."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="definition", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="the kit's cell layouts")
    parser.add_argument("--black-box", nargs="*", default=[], help="macros that have no layout")
    parser.add_argument("--out", required=True)
    parser.add_argument("--picture")
    parser.add_argument("--layer-properties", help="KLayout layer colours (.lyp) for the picture")
    args = parser.parse_args()

    # Read the DEF with the platform's layer map
    # The LEF paths are absolute, because a .lyt counts them from the DEF's folder and would lose the vias.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.definition, options)
    top = layout.cell(args.design)
    print(f"GDS read {args.definition}: {top.child_instances()} instances in the top cell")

    # Empty every cell but the top and the vias, so that the kit's layouts fill them
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in args.gds:
        layout.read(path)
        print(f"GDS merged {path}")

    # Keep the top cell's tree alone, with the cells as instances
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.design).copy_tree(top)
    errors = 0
    for cell in result.each_cell():
        if cell.name != args.design and cell.parent_cells() == 0:
            print(f"GDS error: orphan cell {cell.name}")
            errors += 1
        if cell.is_empty():
            if cell.name in args.black_box:
                print(f"GDS {cell.name} stays a black box")
            else:
                print(f"GDS error: cell {cell.name} has no layout")
                errors += 1
    if errors:
        sys.exit(f"GDS {errors} errors, nothing written")
    result.write(args.out)
    print(f"GDS wrote {args.out}")

    # Draw the routed layout
    if args.picture:
        view = lay.LayoutView()
        view.load_layout(args.out, True)
        if args.layer_properties:
            view.load_layer_props(args.layer_properties)
        view.max_hier()
        view.zoom_fit()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.save_image(args.picture, 500, 2000)
        print(f"GDS picture {args.picture}")


if __name__ == "__main__":
    main()
