# Picture of a level's GDS
#
# Run with: $PYTHON_EXE scripts/gds_picture.py LAYOUT.gds OUT.png
# M7 and above are hidden, since the top's straps there cover the whole die.

import sys

import klayout.lay as lay

HIDDEN = {70, 71, 72, 80, 81, 82, 89, 90, 100, 235}


def main():
    layout, picture = sys.argv[1], sys.argv[2]
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(layout, True)
    view.max_hier()

    # Hide the upper metals
    layer = view.begin_layers()
    while not layer.at_end():
        if layer.current().source_layer in HIDDEN:
            layer.current().visible = False
        layer.next()

    view.zoom_fit()
    view.save_image(picture, 1600, 540)
    print(f"picture: wrote {picture}")


if __name__ == "__main__":
    main()
