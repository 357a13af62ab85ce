"""Hot spots of a static IR drop map, with what lies in them.

    ir_hotspots.py LEF VDD.voltage.csv VSS.voltage.csv POWER.tsv SCALE [TILE_UM] [COUNT]

The voltage files are flow/ir.tcl's (one line per instance pin on the
rail), POWER.tsv the instance power of sign-off's power check, SCALE the
factor at which flow/ir.tcl analysed that power (1.25), and the LEF the
block's abstract, from which the bump squares of each net are taken (the M9
straps of a net, grouped into squares). For each rail the die is cut into
square tiles of TILE_UM (default 8 um); a hot spot is a tile whose worst
drop is within 90% of the rail's worst, and tiles that touch are merged.
For each spot (at most COUNT, default 6) the script gives its worst drop and
place (fillers and taps left out where the spot has other cells), the distance to the nearest bump square of that net, the power in
the spot and within half the 48 um bump pitch of it per unit area against
the die's average, and the cells that draw
the most power in it. It stops on a file it cannot read, an instance in a
voltage file that the power table lacks, and a LEF without supply squares.
"""
import collections
import csv
import math
import re
import sys

SUPPLY_V = 0.7
HOT_SHARE = 0.9
PITCH_UM = 48.0
FILL_PREFIXES = ("FILLER_", "TAP_")


def bump_squares(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        sys.exit(f"ir hotspots: {path} has no SIZE")
    squares = {}
    for net in ("VDD", "VSS"):
        pin = re.search(rf"^  PIN {net}\n(.*?)^  END {net}$", text, re.S | re.M)
        if not pin:
            sys.exit(f"ir hotspots: {path} has no pin {net}")
        rects = [tuple(map(float, r)) for r in
                 re.findall(r"RECT\s+([\d.\-]+) ([\d.\-]+) ([\d.\-]+) ([\d.\-]+) ;", pin.group(1))]
        groups = []
        for x0, y0, x1, y1 in sorted(rects):
            for group in groups:
                if abs(group[1] - y0) < 1e-6 and x0 - group[2] < 4.0:
                    group[2] = max(group[2], x1)
                    break
            else:
                groups.append([x0, y0, x1, y1])
        if not groups:
            sys.exit(f"ir hotspots: {path} has no {net} straps")
        squares[net] = [((g[0] + g[2]) / 2, (g[1] + g[3]) / 2) for g in groups]
    return tuple(map(float, size.groups())), squares


def read_power(path, scale):
    power = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            power[row["instance"].replace("\\", "")] = (row["cell"], scale * float(row["total_w"]))
    if not power:
        sys.exit(f"ir hotspots: {path} lists no instance")
    return power


def read_drops(path, net):
    points = []
    with open(path) as stream:
        for row in csv.DictReader(stream):
            volts = float(row["Voltage"])
            drop = SUPPLY_V - volts if net == "VDD" else volts
            points.append((row["Instance"].replace("\\", ""), float(row["X location"]),
                           float(row["Y location"]), drop))
    if not points:
        sys.exit(f"ir hotspots: {path} lists no instance")
    return points


def main():
    if len(sys.argv) < 6:
        sys.exit(__doc__)
    lef, vdd_csv, vss_csv, power_tsv, scale = sys.argv[1:6]
    tile = float(sys.argv[6]) if len(sys.argv) > 6 else 8.0
    count = int(sys.argv[7]) if len(sys.argv) > 7 else 6
    (width, height), squares = bump_squares(lef)
    power = read_power(power_tsv, float(scale))
    total_w = sum(w for cell, w in power.values())
    average = total_w / (width * height)

    for net, path in (("VDD", vdd_csv), ("VSS", vss_csv)):
        points = read_drops(path, net)
        missing = [name for name, *_ in points if name not in power]
        if missing:
            sys.exit(f"ir hotspots: {len(missing)} instances of {path} are not in {power_tsv}, such as {missing[0]}")
        worst = max(p[3] for p in points)
        tiles = collections.defaultdict(list)
        for point in points:
            tiles[(int(point[1] // tile), int(point[2] // tile))].append(point)
        hot = {key for key, members in tiles.items() if max(m[3] for m in members) >= HOT_SHARE * worst}
        # merge touching tiles into spots
        spots = []
        seen = set()
        for key in sorted(hot):
            if key in seen:
                continue
            stack, spot = [key], []
            seen.add(key)
            while stack:
                i, j = stack.pop()
                spot.append((i, j))
                for di in (-1, 0, 1):
                    for dj in (-1, 0, 1):
                        other = (i + di, j + dj)
                        if other in hot and other not in seen:
                            seen.add(other)
                            stack.append(other)
            spots.append(spot)
        described = []
        for spot in spots:
            members = [m for key in spot for m in tiles[key] if not m[0].startswith(FILL_PREFIXES)]
            if not members:
                members = [m for key in spot for m in tiles[key]]
            top = max(members, key=lambda m: m[3])
            names = {m[0] for m in members}
            # power drawn within half a bump pitch of the spot's worst point
            around = sum(power[m[0]][1] for m in points
                         if abs(m[1] - top[1]) <= PITCH_UM / 2 and abs(m[2] - top[2]) <= PITCH_UM / 2)
            spot_w = sum(power[name][1] for name in names)
            density = spot_w / (len(spot) * tile * tile)
            bump = min(math.dist((top[1], top[2]), centre) for centre in squares[net])
            cells = collections.Counter()
            for name in names:
                cells[power[name][0]] += power[name][1]
            around_ratio = around / (PITCH_UM * PITCH_UM) / average
            described.append((top[3], top, len(spot), density / average, bump, spot_w, cells, len(names), around_ratio))
        described.sort(key=lambda d: -d[0])
        print(f"{net}: worst {1e3 * worst:.2f} mV ({100 * worst / SUPPLY_V:.2f}%), "
              f"{len(spots)} spots of {tile:g} um tiles within {100 * HOT_SHARE:.0f}% of it")
        for drop, top, tiles_in, ratio, bump, spot_w, cells, instances, around_ratio in described[:count]:
            biggest = ", ".join(f"{cell} {1e3 * w:.2f} mW" for cell, w in cells.most_common(3))
            print(f"  {1e3 * drop:6.2f} mV at ({top[1]:6.1f}, {top[2]:5.1f}) {top[0]}: {tiles_in} tiles, "
                  f"{instances} cells, {1e3 * spot_w:.2f} mW, {ratio:.1f} times the die's average "
                  f"power density ({around_ratio:.1f} times within {PITCH_UM / 2:g} um), {bump:.1f} um from "
                  f"the nearest {net} bump; most power in {biggest}")


if __name__ == "__main__":
    main()
