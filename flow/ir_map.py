"""Draws the static drop of VDD and VSS as two maps of the die in one PNG.

    ir_map.py OUT.png SUPPLY_V MARGIN DIE_X DIE_Y VDD.csv VSS.csv KIND:X0:Y0:X1:Y1 ...

KIND is VDD or VSS for the pin under a bump, or MACRO.
"""
import csv
import sys

import klayout.db as db
import klayout.lay as lay
import numpy

PIXEL_UM = 1.0
LIMIT_PCT = 3.0
GAP_UM = 40.0
COLOURS = {"die": 0xffffff, "text": 0xffffff, "VDD": 0xff4040, "VSS": 0x40a0ff, "MACRO": 0xa0a0a0}


def drops(path, net, supply):
    with open(path) as stream:
        rows = list(csv.DictReader(stream))
    if not rows:
        raise SystemExit(f"ir_map: {path} lists no instance")
    points = numpy.array([(float(row["X location"]), float(row["Y location"]), float(row["Voltage"])) for row in rows])
    points[:, 2] = supply - points[:, 2] if net == "VDD" else points[:, 2]
    return points


def colour(share):
    """Green through yellow to red as the drop goes from 0 to the limit, magenta past it."""
    if share > 1.0:
        return 255, 0, 255
    if share < 0.5:
        return 510 * share, 200, 0
    return 255, 200 * (2 - 2 * share), 0


def heat_map(points, width, height, limit):
    """The worst drop in each pixel, dark where no cell is."""
    columns, rows = int(numpy.ceil(width / PIXEL_UM)), int(numpy.ceil(height / PIXEL_UM))
    worst = numpy.full((rows, columns), numpy.nan)
    x = numpy.clip((points[:, 0] / PIXEL_UM).astype(int), 0, columns - 1)
    y = numpy.clip((points[:, 1] / PIXEL_UM).astype(int), 0, rows - 1)
    for row, column, drop in zip(y, x, points[:, 2]):
        if numpy.isnan(worst[row, column]) or drop > worst[row, column]:
            worst[row, column] = drop
    red, green, blue = (numpy.full(worst.shape, 40.0) for _ in range(3))
    for row, column in zip(*numpy.nonzero(~numpy.isnan(worst))):
        red[row, column], green[row, column], blue[row, column] = colour(worst[row, column] / limit)
    image = lay.Image(columns, rows, red.flatten().tolist(), green.flatten().tolist(), blue.flatten().tolist())
    image.min_value, image.max_value = 0.0, 255.0
    return image


def main():
    out, supply, margin, width, height = sys.argv[1], *map(float, sys.argv[2:6])
    files = {"VDD": sys.argv[6], "VSS": sys.argv[7]}
    frames = [(field[0], *map(float, field[1:])) for field in (argument.split(":") for argument in sys.argv[8:])]
    limit = supply * LIMIT_PCT / 100

    view = lay.LayoutView()
    cellview = view.cellview(view.create_layout(True))
    layout = cellview.layout()
    layout.dbu = 0.001
    top = layout.create_cell("ir_map")
    cellview.cell = top
    layers = {name: layout.layer(number, 0) for number, name in enumerate(COLOURS, 1)}

    def label(string, x, y, size):
        top.shapes(layers["text"]).insert(db.DText(string, db.DTrans(db.DVector(x, y)), size, 0))

    def frame(kind, x0, y0, x1, y1):
        corners = [db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1), db.DPoint(x0, y1), db.DPoint(x0, y0)]
        top.shapes(layers[kind]).insert(db.DPath(corners, 0.6))

    # one panel a supply, VDD above
    for panel, net in enumerate(("VSS", "VDD")):
        base = panel * (height + GAP_UM)
        points = drops(files[net], net, supply)
        image = heat_map(points, width, height, limit)
        image.trans = db.DCplxTrans(PIXEL_UM, 0, False, db.DVector(0, base))
        view.insert_image(image)
        frame("die", 0, base, width, base + height)
        for kind, x0, y0, x1, y1 in frames:
            frame(kind, x0, base + y0, x1, base + y1)
            if kind != "MACRO":
                label(kind, x0, base + y1 + 1, 3.0)
        x, y, drop = points[numpy.argmax(points[:, 2])]
        frame("die", x - 1.5, base + y - 1.5, x + 1.5, base + y + 1.5)
        label(f"{net}: worst {1e3 * drop:.1f} mV ({100 * drop / supply:.2f}% of {supply:g} V) at ({x:.1f}, {y:.1f}) um,"
              f" at {margin:g} times the power", 0, base + height + 4, 5.0)

    # colour scale
    steps = 12
    swatches = {}
    for step in range(steps + 1):
        share = step / steps * 1.2
        swatches[100 + step] = colour(share + 1e-9 if step else 0.0)
        top.shapes(layout.layer(100 + step, 0)).insert(db.DBox(step * 20, -22, step * 20 + 20, -14))
        label(f"{share * limit * 1e3:.1f}", step * 20, -30, 3.5)
    label(f"drop in mV; {LIMIT_PCT:g}% of the supply is {limit * 1e3:.1f} mV", steps * 20 + 30, -22, 4.0)

    view.add_missing_layers()
    numbers = {number: COLOURS[name] for number, name in enumerate(COLOURS, 1)}
    for node in view.each_layer():
        if node.source_layer in swatches:
            red, green, blue = swatches[node.source_layer]
            node.fill_color = node.frame_color = (int(red) << 16) | (int(green) << 8) | int(blue)
            node.dither_pattern = 0
        elif node.source_layer in numbers:
            node.fill_color = node.frame_color = numbers[node.source_layer]
            node.dither_pattern = 1
            node.width = 2
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "1")
    view.set_config("apply-text-trans", "true")
    view.max_hier()
    top_edge = 2 * height + GAP_UM + 15
    view.zoom_box(db.DBox(-10, -40, width + 10, top_edge))
    pixels = 2400
    view.save_image(out, pixels, int(pixels * (top_edge + 40) / (width + 20)))


main()
