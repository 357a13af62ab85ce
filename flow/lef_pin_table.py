"""Pin positions by edge from the block's LEF abstract, as a reStructuredText table.

Usage: python3 flow/lef_pin_table.py views/tlr.lef

Each signal pin is put on the edge that its first shape touches, and pins
of one bus are gathered into one row with their count, layer and the range
of their centres along the edge. The supply pins are given by net with the
rows and the span of their M9 straps. The table in doc/integration.rst
(section Pins) is this script's output. It stops on a LEF without a SIZE,
on a pin without a layer or shape, and on a pin off the outline's edges.
"""
import collections
import re
import sys


def read(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        sys.exit(f"lef pin table: {path} has no SIZE")
    width, height = map(float, size.groups())
    pins = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M)
    if not pins:
        sys.exit(f"lef pin table: {path} has no pins")
    return width, height, pins


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: lef_pin_table.py LEF")
    width, height, pins = read(sys.argv[1])
    groups = collections.OrderedDict()
    supplies = {}
    for name, body in pins:
        layer = re.search(r"LAYER (\S+) ;", body)
        rects = [tuple(map(float, r)) for r in
                 re.findall(r"RECT\s+([\d.\-]+) ([\d.\-]+) ([\d.\-]+) ([\d.\-]+) ;", body)]
        if not layer or not rects:
            sys.exit(f"lef pin table: pin {name} has no layer or shape")
        if "USE POWER" in body or "USE GROUND" in body:
            rows = sorted({(y0 + y1) / 2 for x0, y0, x1, y1 in rects})
            xs = [x for x0, y0, x1, y1 in rects for x in (x0, x1)]
            supplies[name] = (layer.group(1), len(rects), rows, min(xs), max(xs))
            continue
        x0, y0, x1, y1 = rects[0]
        if y0 <= 0.0:
            edge, along = "south", (x0 + x1) / 2
        elif y1 >= height:
            edge, along = "north", (x0 + x1) / 2
        elif x0 <= 0.0:
            edge, along = "west", (y0 + y1) / 2
        elif x1 >= width:
            edge, along = "east", (y0 + y1) / 2
        else:
            sys.exit(f"lef pin table: pin {name} lies off the outline's edges")
        bus = re.sub(r"\[\d+\]$", "", name)
        groups.setdefault((edge, bus, layer.group(1)), []).append(along)

    rows = []
    for edge in ("south", "north", "west", "east"):
        entries = [(min(v), key, v) for key, v in groups.items() if key[0] == edge]
        for low, (edge_name, bus, layer), values in sorted(entries):
            axis = "x" if edge in ("south", "north") else "y"
            span = (f"{min(values):.3f}" if len(values) == 1
                    else f"{min(values):.3f} to {max(values):.3f}")
            rows.append((edge, f"``{bus}``", str(len(values)), layer, f"{axis} = {span}"))
    for name, (layer, count, centres, low, high) in supplies.items():
        rows.append(("M9 top", f"``{name}``", f"{count} straps", layer,
                     "y = " + " and ".join(f"{c:.2f}" for c in centres)
                     + f", x = {low:.3f} to {high:.3f}"))

    header = ("Edge", "Pins", "Count", "Layer", "Centres (um)")
    widths = [max(len(r[i]) for r in rows + [header]) for i in range(5)]
    rule = " ".join("=" * w for w in widths)
    print(f"Outline {width:.3f} x {height:.3f} um.")
    print()
    print(rule)
    print(" ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print(" ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
