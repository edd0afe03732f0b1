import argparse
import csv
import json
import math
import pathlib
import sys

import klayout.db as db
import klayout.lay as lay
import numpy

RAILS = ("VDD", "VSS")
COLOUR_STEPS = 20
OVER_LIMIT = 0xff00ff
BLACK = 0x000000
WHITE = 0xffffff
PIXELS = 900               # width of the picture
LINE_PIXELS = 14           # height of a line of text
BINS = 160                 # along the longer side of the die

# Blue through green to dark red.
ANCHORS = [
    (0.00, (48, 18, 59)),
    (0.25, (65, 130, 240)),
    (0.50, (40, 215, 160)),
    (0.75, (245, 190, 55)),
    (1.00, (165, 20, 5)),
]


def colour(fraction):
    for (low, low_rgb), (high, high_rgb) in zip(ANCHORS, ANCHORS[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            rgb = [round(a + weight * (b - a)) for a, b in zip(low_rgb, high_rgb)]
            return (rgb[0] << 16) | (rgb[1] << 8) | rgb[2]
    return colour(1.0)


def fill(drop, limit_mv):
    fraction = drop / limit_mv
    if fraction > 1.0:
        return OVER_LIMIT
    return colour(min(COLOUR_STEPS - 1, int(fraction * COLOUR_STEPS)) / (COLOUR_STEPS - 1))


def read_outline(path):
    die = None
    blocks = []
    with open(path) as file:
        for line in file:
            kind, name, *box = line.split("\t")
            box = [float(value) for value in box]
            if kind == "die":
                die = box
            else:
                blocks.append((name, box))
    if die is None:
        sys.exit(f"no die in {path}")
    return die, blocks


# The drop of each instance pin in mV, with its place.
def read_drops(path, rail, supply, factor):
    points = []
    with open(path) as file:
        for row in csv.DictReader(file):
            voltage = float(row["Voltage"])
            drop = supply - voltage if rail == "VDD" else voltage
            points.append((float(row["X location"]), float(row["Y location"]),
                           1e3 * factor * drop, row["Instance"]))
    if not points:
        sys.exit(f"no pins in {path}")
    return points


# RUN FOLDERS
# A sign-off run solves at the measured power, the shift check at the peak factor.
def read_run(folder, workload, factor):
    folder = pathlib.Path(folder)
    if workload == "func":
        report = json.loads((folder / "report.json").read_text())
        figures = report["figures"]
        supply = figures["ir_drop_mv"] / figures["ir_drop_pct"] / 10.0
        power = factor * figures["power_mw"]
        files = {rail: folder / "ir" / f"{rail}.voltage.csv" for rail in RAILS}
        scale = factor
    else:
        figures = {}
        for line in (folder / "shift_ir.figures").read_text().splitlines():
            key, value = line.split(" ", 1)
            figures[key] = value.strip("{}")
        supply = float(figures["supply_v"])
        power = float(figures["peak_power_mw"])
        files = {rail: folder / f"{rail}.voltage.csv" for rail in RAILS}
        scale = 1.0
    drops = {rail: read_drops(files[rail], rail, supply, scale) for rail in RAILS}
    return supply, power, drops


# Bins without a pin take the largest drop of their neighbours, a few bins far, so that
# rows of fill and wide cells do not leave stripes. Blocks are drawn apart.
def binned(points, die, size, blocks):
    x0, y0, x1, y1 = die
    columns = math.ceil((x1 - x0) / size)
    rows = math.ceil((y1 - y0) / size)
    grid = numpy.full((columns, rows), numpy.nan)
    for x, y, drop, _ in points:
        column = min(columns - 1, max(0, int((x - x0) / size)))
        row = min(rows - 1, max(0, int((y - y0) / size)))
        grid[column, row] = numpy.fmax(grid[column, row], drop)

    inside = numpy.zeros((columns, rows), dtype=bool)
    for _, (bx0, by0, bx1, by1) in blocks:
        inside[int((bx0 - x0) / size):math.ceil((bx1 - x0) / size),
               int((by0 - y0) / size):math.ceil((by1 - y0) / size)] = True
    grid[inside] = numpy.nan
    for _ in range(6):
        padded = numpy.pad(grid, 1, constant_values=numpy.nan)
        around = numpy.full(grid.shape, numpy.nan)
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                around = numpy.fmax(around, padded[1 + dx:1 + dx + columns, 1 + dy:1 + dy + rows])
        empty = numpy.isnan(grid) & ~inside
        grid[empty] = around[empty]
    return {(column, row): grid[column, row] for column, row in zip(*numpy.nonzero(~numpy.isnan(grid)))}


class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("MAP")
        self.styles = {}
        self.texts = self.layout.layer(1000, 0)

    def layer(self, key, fill, frame):
        if key not in self.styles:
            self.styles[key] = (self.layout.layer(len(self.styles) + 1, 0), fill, frame)
        return self.styles[key][0]

    def box(self, box, colour_value):
        self.cell.shapes(self.layer(colour_value, colour_value, colour_value)).insert(db.DBox(*box))

    def frame(self, box, width, colour_value=BLACK):
        x0, y0, x1, y1 = box
        layer = self.layer(("frame", colour_value), colour_value, colour_value)
        for edge in ((x0, y0, x1, y0 + width), (x0, y1 - width, x1, y1),
                     (x0, y0, x0 + width, y1), (x1 - width, y0, x1, y1)):
            self.cell.shapes(layer).insert(db.DBox(*edge))

    def text(self, x, y, string):
        self.cell.shapes(self.texts).insert(db.DText(string, db.DTrans(db.DVector(x, y))))

    def save(self, path, window, pixels):
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.max_hier()
        for layer, fill, frame in self.styles.values():
            node = lay.LayerPropertiesNode()
            node.source = f"{self.layout.get_info(layer).layer}/0@1"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = 0
            node.width = 0
            view.insert_layer(view.end_layers(), node)
        node = lay.LayerPropertiesNode()
        node.source = "1000/0@1"
        view.insert_layer(view.end_layers(), node)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-color", "#000000")
        view.set_config("default-font-size", "1")
        view.zoom_box(db.DBox(*window))
        width = window[2] - window[0]
        height = window[3] - window[1]
        view.save_image(str(path), pixels, round(pixels * height / width))


def main():
    parser = argparse.ArgumentParser(description="Map of the static IR drop of both rails of a level.")
    parser.add_argument("--run", required=True, help="sign-off output folder or shift check folder")
    parser.add_argument("--workload", required=True, choices=("func", "shift"))
    parser.add_argument("--level", required=True)
    parser.add_argument("--outline", required=True, help="outline.tsv of the shift check")
    parser.add_argument("--factor", type=float, required=True, help="peak factor on the power")
    parser.add_argument("--limit-pct", type=float, required=True,
                        help="level's share of the limit at the measured power")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    die, blocks = read_outline(arguments.outline)
    supply, power, drops = read_run(arguments.run, arguments.workload, arguments.factor)
    limit_pct = arguments.factor * arguments.limit_pct
    limit_mv = limit_pct / 100.0 * supply * 1e3

    # PANELS
    # A wide level stacks its rails, a compact one sets them side by side. Text goes by
    # lines of the view's own font, so distances are set in lines.
    x0, y0, x1, y1 = die
    width = x1 - x0
    height = y1 - y0
    stacked = width > 2.0 * height
    span = width if stacked else 2.1 * width
    line = LINE_PIXELS * 1.1 * span / PIXELS
    if stacked:
        offsets = {"VDD": (0.0, 0.0), "VSS": (0.0, -(height + 3 * line))}
    else:
        offsets = {"VDD": (0.0, 0.0), "VSS": (1.1 * width, 0.0)}
    size = max(width, height) / BINS
    stroke = max(width, height) / 500.0

    picture = Picture()
    for rail in RAILS:
        dx, dy = offsets[rail]
        for (column, row), drop in binned(drops[rail], die, size, blocks).items():
            left = x0 + column * size + dx
            bottom = y0 + row * size + dy
            picture.box((left, bottom, left + size, bottom + size), fill(drop, limit_mv))

        # A block takes the drop at its own pins.
        pins = {instance: drop for _, _, drop, instance in drops[rail]}
        for name, (bx0, by0, bx1, by1) in blocks:
            box = (bx0 + dx, by0 + dy, bx1 + dx, by1 + dy)
            if name in pins:
                picture.box(box, fill(pins[name], limit_mv))
            picture.frame(box, stroke)
        picture.frame((x0 + dx, y0 + dy, x1 + dx, y1 + dy), 2 * stroke)

        x, y, drop, instance = max(drops[rail], key=lambda point: point[2])
        mark = 6 * stroke
        picture.frame((x + dx - mark, y + dy - mark, x + dx + mark, y + dy + mark), 1.5 * stroke, WHITE)
        picture.text(x0 + dx, y1 + dy + 1.6 * line, f"{rail}, worst {drop:.2f} mV ({drop / supply / 10:.3f}%)")
        picture.text(x0 + dx, y1 + dy + 0.5 * line, f"marked at {instance} ({x:.1f}, {y:.1f} um)")

    # SCALE
    right = x1 + offsets["VSS"][0]
    bottom = y0 + offsets["VSS"][1] - 2.0 * line
    step = (right - x0) / (COLOUR_STEPS + 3)
    for index in range(COLOUR_STEPS):
        picture.box((x0 + index * step, bottom, x0 + (index + 1) * step, bottom + line),
                    colour(index / (COLOUR_STEPS - 1)))
    picture.box((right - step, bottom, right, bottom + line), OVER_LIMIT)
    for quarter in range(5):
        unit = " mV" if quarter == 0 else ""
        picture.text(x0 + quarter / 4 * COLOUR_STEPS * step, bottom - 1.3 * line,
                     f"{quarter / 4 * limit_mv:.2f}{unit}")
    picture.text(right - step, bottom - 1.3 * line, "over")

    workload = "functional" if arguments.workload == "func" else "shift"
    top = y1 + 3.0 * line
    picture.text(x0, top + 1.2 * line, f"{arguments.level}, {workload} workload at {arguments.factor:g} x"
                                       f" its power, {power:.1f} mW, supply {supply:.2f} V")
    picture.text(x0, top, f"static drop, scaled to the level's limit of {limit_mv:.2f} mV"
                          f" ({limit_pct:g}%)")
    window = (x0 - line, bottom - 2.0 * line, right + 3.0 * line, top + 2.6 * line)
    picture.save(arguments.out, window, PIXELS)
    print(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()
