"""The kit's DRC deck on one library cell, alone and in abutted rows, against the block's markers.

    $PYTHON_EXE tests/cell_drc.py [--cell NAME] [--out DIR] [--deck FILE]
        [--block-drc DIR --block-def FILE]
"""
import argparse
import collections
import math
import os
import re
import subprocess
import sys
from pathlib import Path
from xml.etree import ElementTree

import klayout.db as db
import klayout.rdb as rdb
import numpy

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
SITE_UM = 0.054
DECK_TIMEOUT_S = 900

# layers that only the cells draw, apart from the router's V1 onto their pins
CELL_LAYERS = {"ACTIVE", "FIN", "GATE", "GCUT", "LIG", "LISD", "SDT", "NSELECT", "PSELECT", "WELL", "V0", "M1", "V1"}


def fail(message):
    print(f"cell drc: FAIL {message}")
    sys.exit(1)


def rule_name(category):
    # The deck names M1.S.2 with blanks and runs some names into their text.
    name = (category.name().strip() or category.description).split(" :")[0].strip()
    half = len(name) // 2
    return name[:half] if name == name[:half] * 2 else name


def kit_cell(name, gds):
    """The kit's layout that holds the cell, with the tap and filler of its threshold voltage."""
    suffix = name.rsplit("_", 1)[-1]
    tap, filler = f"TAPCELL_ASAP7_75t_{suffix}", f"FILLERxp5_ASAP7_75t_{suffix}"
    if gds is None:
        gds = KIT / f"gds/asap7sc7p5t_28_{suffix}_220121a.gds"
    if not Path(gds).is_file():
        fail(f"no kit GDS {gds}")
    layout = db.Layout()
    layout.read(str(gds))
    if not layout.has_cell(name):
        fail(f"{gds} has no cell {name}")
    for other in (tap, filler):
        if not layout.has_cell(other):
            fail(f"{gds} has no cell {other}")
    return layout, Path(gds), tap, filler


def cell_outline(cell):
    region = db.Region(cell.begin_shapes_rec(cell.layout().layer(100, 0)))
    if region.count() != 1:
        fail(f"{cell.name} has {region.count()} outlines on layer 100")
    return region.bbox().to_dtype(cell.layout().dbu)


def write_case(kit, name, places, path):
    """places: (cell, x, y, mirrored about x) in um, each at its row's origin."""
    layout = db.Layout()
    layout.dbu = kit.dbu
    top = layout.create_cell(name)
    copies = {}
    for cell_name, x, y, mirrored in places:
        if cell_name not in copies:
            copy = layout.create_cell(cell_name)
            copy.copy_tree(kit.cell(cell_name))
            copies[cell_name] = copy
        height = cell_outline(kit.cell(cell_name)).height()
        trans = db.DTrans(db.DTrans.M0, db.DVector(x, y + height)) if mirrored else db.DTrans(db.DVector(x, y))
        top.insert(db.DCellInstArray(copies[cell_name].cell_index(), trans))
    layout.write(str(path))


def deck_text(path):
    path = Path(path)
    if not path.is_file():
        fail(f"no deck {path}")
    text = path.read_text()
    if path.suffix == ".lydrc":
        try:
            text = ElementTree.fromstring(text).findtext("text")
        except ElementTree.ParseError as error:
            fail(f"cannot read the deck {path}: {error}")
        if not text:
            fail(f"the deck {path} holds no script")
    # The deck runs flat on one thread, as sign-off's drc check runs it.
    text = re.sub(r"^(deep|threads\(.*|tiles\(.*|tile_borders\(.*|verbose\(.*)$", "", text, flags=re.M)
    return text + '\nputs "DECK FINISHED"\n'


def run_deck(deck, gds):
    gds = gds.resolve()
    report, log = gds.with_suffix(".lyrdb"), gds.with_suffix(".log")
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"]
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=DECK_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        fail(f"the deck ran past {DECK_TIMEOUT_S} s on {gds}")
    except OSError as error:
        fail(f"cannot start klayout: {error}")
    log.write_text(done.stdout + done.stderr)
    if done.returncode != 0 or "DECK FINISHED" not in done.stdout or not report.is_file():
        print((done.stdout + done.stderr)[-2000:])
        fail(f"the deck did not run to its end on {gds} (exit {done.returncode}, log {log})")

    database = rdb.ReportDatabase("")
    database.load(str(report))
    categories = {category.rdb_id(): rule_name(category) for category in database.each_category()}
    if len(categories) < 100:
        fail(f"{report} lists {len(categories)} rules, too few for the kit's deck")
    markers = collections.defaultdict(list)
    for item in database.each_item():
        boxes = [value_box(value) for value in item.each_value()]
        if not boxes or any(box is None for box in boxes):
            fail(f"{report} holds a marker of {categories[item.category_id()]} with no shape")
        markers[categories[item.category_id()]].append(boxes[0])
    return set(categories.values()), markers


def value_box(value):
    for test, shape in (("is_polygon", "polygon"), ("is_edge_pair", "edge_pair"), ("is_box", "box"),
                        ("is_edge", "edge"), ("is_path", "path")):
        if getattr(value, test)():
            return getattr(value, shape)().bbox()
    return None


def in_cell(box, origin, orientation, width, height):
    """A marker's box in the coordinates of the cell placed at origin."""
    left, bottom, right, top = box[0] - origin[0], box[1] - origin[1], box[2] - origin[0], box[3] - origin[1]
    if orientation in ("FS", "S"):
        bottom, top = height - top, height - bottom
    if orientation in ("FN", "S"):
        left, right = width - right, width - left
    return left, bottom, right, top


def same_place(first, second):
    return all(abs(a - b) < 0.001 for a, b in zip(first, second))


def block_markers(folder):
    path = Path(folder) / "violations.txt"
    if not path.is_file():
        fail(f"no marker list {path}")
    markers = collections.defaultdict(list)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        try:
            if len(fields) != 5:
                raise ValueError
            markers[fields[0]].append(tuple(float(field) for field in fields[1:]))
        except ValueError:
            fail(f"{path}:{number}: cannot read '{line}'")
    if not markers:
        fail(f"{path} lists no marker")
    return markers


def placements(def_path, name):
    """(die box in um, [(x, y, orientation)] of every instance of the cell)."""
    path = Path(def_path)
    if not path.is_file():
        fail(f"no DEF {path}")
    die, units, found = None, None, []
    pattern = re.compile(rf"^\s*- \S+ {re.escape(name)} .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    with path.open() as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(number) for number in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif match := pattern.match(line):
                if match[3] not in ("N", "S", "FN", "FS"):
                    fail(f"{path}: {name} placed in orientation {match[3]}")
                found.append((int(match[1]), int(match[2]), match[3]))
            elif line.startswith("END COMPONENTS"):
                break
    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA line")
    if not found:
        fail(f"{path} places no {name}")
    return [number / units for number in die], [(x / units, y / units, orientation) for x, y, orientation in found]


def checked_windows(folder, die):
    """The squares of sign-off's 10 um grid whose cuts lie in folder, found by their cell outlines."""
    columns, lines = math.ceil((die[2] - die[0]) / 10), math.ceil((die[3] - die[1]) / 10)
    xs = [die[0] + (die[2] - die[0]) * step / columns for step in range(columns + 1)]
    ys = [die[1] + (die[3] - die[1]) * step / lines for step in range(lines + 1)]
    squares = [(xs[i], ys[j], xs[i + 1], ys[j + 1]) for i in range(columns) for j in range(lines)]
    files = sorted(Path(folder).glob("window*.gds"))
    if not files:
        fail(f"no window*.gds in {folder}")

    options = db.LoadLayoutOptions()
    options.layer_map.map(db.LayerInfo(100, 0), 0)
    options.create_other_layers = False
    grid = numpy.array(squares)
    margin = 0.6 + 0.001
    windows, unplaced = [], 0
    for path in files:
        layout = db.Layout()
        layout.read(str(path), options)
        outlines = numpy.array([[box.left, box.bottom, box.right, box.top] for box in
                                (shape.dbbox() for cell in layout.top_cells() for shape in cell.shapes(0).each())])
        if not len(outlines):
            fail(f"{path.name} holds no cell outline")
        # Every cell that touches the window and its margin is in the cut, and one tap besides.
        touching = ((outlines[None, :, 0] <= grid[:, None, 2] + margin) & (outlines[None, :, 2] >= grid[:, None, 0] - margin)
                    & (outlines[None, :, 1] <= grid[:, None, 3] + margin) & (outlines[None, :, 3] >= grid[:, None, 1] - margin))
        fits = numpy.flatnonzero(touching.sum(axis=1) >= len(outlines) - 1)
        if len(fits) == 0:
            fail(f"{path.name} fits no square of the grid")
        if len(fits) == 1:
            windows.append(squares[fits[0]])
        else:
            unplaced += 1
    return windows, unplaced, len(files)


def compare_with_block(arguments, name, width, height, own):
    markers = block_markers(arguments.block_drc)
    die, instances = placements(arguments.block_def, name)
    windows, unplaced, files = checked_windows(arguments.block_drc, die)

    def inside(box, frame):
        return frame[0] - 0.0005 <= box[0] and box[2] <= frame[2] + 0.0005 \
            and frame[1] - 0.0005 <= box[1] and box[3] <= frame[3] + 0.0005

    # instances by 2 um bucket
    buckets = collections.defaultdict(list)
    for instance in instances:
        for column in range(int(instance[0] // 2), int((instance[0] + width) // 2) + 1):
            for row in range(int(instance[1] // 2), int((instance[1] + height) // 2) + 1):
                buckets[column, row].append(instance)
    seen = [instance for instance in instances
            if any(inside((instance[0], instance[1], instance[0] + width, instance[1] + height), window)
                   for window in windows)]

    print(f"\nblock: {len(instances)} instances of {name}; {len(seen)} lie wholly inside the "
          f"{len(windows)} windows placed on the grid ({unplaced} of the {files} cuts fit several squares, for want of cells)")
    print(f"{'rule':<16} {'markers':>8} {'in cell':>8} {'own place':>10} {'elsewhere':>10} "
          f"{'instances in windows':<26} main place elsewhere (um in the cell)")
    rules = sorted(set(own) | {rule for rule in markers if rule.split(".")[0] in CELL_LAYERS})
    for rule in rules:
        per_instance, at_own, elsewhere = collections.Counter(), 0, collections.Counter()
        for box in markers.get(rule, []):
            middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            for instance in buckets[int(middle[0] // 2), int(middle[1] // 2)]:
                if inside(box, (instance[0], instance[1], instance[0] + width, instance[1] + height)):
                    per_instance[instance] += 1
                    place = in_cell(box, instance, instance[2], width, height)
                    if any(same_place(place, mine) for mine in own.get(rule, [])):
                        at_own += 1
                    else:
                        elsewhere[tuple(round(number, 3) for number in place)] += 1
                    break
        spread = collections.Counter(per_instance[instance] for instance in seen)
        text = ", ".join(f"{number} with {count}" for count, number in sorted(spread.items()))
        main = elsewhere.most_common(1)
        main_text = f"{main[0][0]} x {main[0][1]}" if main else ""
        print(f"{rule:<16} {len(markers.get(rule, [])):>8} {sum(per_instance.values()):>8} {at_own:>10} "
              f"{sum(elsewhere.values()):>10} {text:<26} {main_text}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cell", default="SDFHx1_ASAP7_75t_L")
    parser.add_argument("--gds", help="kit GDS that holds the cell (default: by the cell's suffix)")
    parser.add_argument("--deck", default=str(KIT / "drc/asap7.lydrc"))
    parser.add_argument("--out", default="build/cell_drc")
    parser.add_argument("--rows", type=int, default=4)
    parser.add_argument("--copies", type=int, default=5)
    parser.add_argument("--block-drc", help="sign-off's drc folder: violations.txt and window*.gds")
    parser.add_argument("--block-def", help="the block's DEF with its placements")
    arguments = parser.parse_args()
    if bool(arguments.block_drc) != bool(arguments.block_def):
        fail("--block-drc and --block-def go together")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    kit, gds, tap, filler = kit_cell(arguments.cell, arguments.gds)
    outline = cell_outline(kit.cell(arguments.cell))
    width, height = outline.width(), outline.height()
    tap_width = cell_outline(kit.cell(tap)).width()
    deck = out / "deck.drc"
    deck.write_text(deck_text(arguments.deck))

    # Each row ends in a tap, because the latch-up rule wants one within reach.
    single = [(arguments.cell, 0.0, 0.0, False), (tap, width, 0.0, False)]

    # Rows alternate N and FS and are shifted against each other by fillers,
    # so that every row starts and ends at the same x, as in the block.
    rows = []
    for row in range(arguments.rows):
        mirrored = row % 2 == 1
        shift = row % 3
        row_places = [(tap, 0.0, mirrored)]
        row_places += [(filler, tap_width + site * SITE_UM, mirrored) for site in range(shift)]
        start = tap_width + shift * SITE_UM
        row_places += [(arguments.cell, start + copy * width, mirrored) for copy in range(arguments.copies)]
        end = tap_width + arguments.copies * width
        row_places += [(filler, end + site * SITE_UM, mirrored) for site in range(shift, 2)]
        row_places.append((tap, end + 2 * SITE_UM, mirrored))
        rows += [(name, x, row * height, flipped) for name, x, flipped in row_places]

    results = {}
    for case, places in (("single", single), ("rows", rows)):
        path = out / f"{case}.gds"
        write_case(kit, f"{case}_{arguments.cell}", places, path)
        results[case] = run_deck(deck, path)

    rules_run = results["single"][0]
    for rule in ("LIG.S.4-5", "M1.S.2", "V1.S.4"):
        if rule not in rules_run:
            fail(f"the deck did not run {rule}")

    copies = arguments.rows * arguments.copies
    print(f"cell {arguments.cell} ({width:.3f} x {height:.3f} um) from {gds.name}, deck {arguments.deck}, "
          f"{len(rules_run)} rules")
    print(f"{'rule':<16} {'alone':>6} {f'rows of {copies}':>12} {'per copy':>9}")
    found = sorted(set(results["single"][1]) | set(results["rows"][1]))
    for rule in found:
        alone, in_rows = len(results["single"][1].get(rule, [])), len(results["rows"][1].get(rule, []))
        print(f"{rule:<16} {alone:>6} {in_rows:>12} {in_rows / copies:>9.2f}")
    if not found:
        print("no marker")

    own = {rule: [(box.left, box.bottom, box.right, box.top) for box in boxes]
           for rule, boxes in results["single"][1].items()}
    for rule, boxes in own.items():
        for box in boxes:
            print(f"alone: {rule} at ({box[0]:.4f}, {box[1]:.4f}) to ({box[2]:.4f}, {box[3]:.4f}) um in the cell")
    if arguments.block_drc:
        compare_with_block(arguments, arguments.cell, width, height, own)


if __name__ == "__main__":
    main()
