import argparse

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--hide", default="", help="layers left out, separated by commas")
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    view = lay.LayoutView()
    view.load_layout(args.def_file, options, True)
    view.max_hier()
    hidden = {name.strip() for name in args.hide.split(",") if name.strip()}
    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        name = properties.source_name if hasattr(properties, "source_name") else properties.name
        if any(name.startswith(h) for h in hidden):
            properties.visible = False
        layer.next()

    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    box = view.cellview(0).cell.dbbox()
    height = int(args.width * box.height() / box.width())
    view.zoom_box(box)
    view.save_image(args.png, args.width, height)


if __name__ == "__main__":
    main()
