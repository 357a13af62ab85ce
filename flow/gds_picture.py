"""Draws the routed block from its GDS into a PNG with KLayout.

    klayout -zz -r flow/gds_picture.py -rd gds=build/tlr/final.gds \
        -rd out=doc/images/routed.png [-rd layers=M2,M3,M4,M5,M6,M7]

The signal layers M2 to M7 are shown by default, each in its own colour and
opaque, each layer over the one below it; M8 and M9, which carry the power grid alone,
would hide everything below them. The picture is 2,400 pixels wide.
"""
import sys

import klayout.db as db
import klayout.lay as lay

# GDS layer numbers of the kit's metals (datatype 0, drawing)
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
COLOURS = {
    "M1": 0x4060c0, "M2": 0x3080ff, "M3": 0xe04040, "M4": 0x40c040, "M5": 0xe0a020,
    "M6": 0xc040c0, "M7": 0x20c0c0, "M8": 0x808080, "M9": 0xa0a0a0,
}
WIDTH = 2400


def main():
    gds = globals().get("gds")
    out = globals().get("out")
    if not gds or not out:
        sys.exit("gds_picture: give -rd gds=FILE -rd out=FILE.png")
    names = (globals().get("layers") or "M2,M3,M4,M5,M6,M7").split(",")
    for name in names:
        if name not in METALS:
            sys.exit(f"gds_picture: unknown layer {name}")

    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    box = top.dbbox()
    if box.empty():
        sys.exit(f"gds_picture: {gds} is empty")
    height = int(WIDTH * box.height() / box.width()) + 1

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    index = view.load_layout(gds, True)
    view.max_hier()
    view.clear_layers()
    found = 0
    for name in names:
        layer = layout.find_layer(METALS[name], 0)
        if layer is None:
            continue
        found += 1
        props = lay.LayerProperties()
        props.source = f"{METALS[name]}/0@{index + 1}"
        props.fill_color = COLOURS[name]
        props.frame_color = COLOURS[name]
        props.width = 0
        props.dither_pattern = 0
        props.transparent = False
        props.name = name
        view.insert_layer(view.end_layers(), props)
    if found == 0:
        sys.exit(f"gds_picture: none of {names} is in {gds}")
    view.zoom_box(box)
    # Drawn four times larger and scaled down, so that wires finer than a
    # pixel blend into their layer's colour instead of dark outlines.
    view.save_image_with_options(out, WIDTH, height, 0, 4, 0, box, False)
    print(f"gds_picture: {out}, {WIDTH} x {height} pixels, {found} layers of {gds}")


main()
