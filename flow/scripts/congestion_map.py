#!/usr/bin/env python3
# ============================================================================
# congestion_map.py -- map of routed wires against usable tracks
# ============================================================================

import argparse
import math
import sys

import klayout.db as db
import klayout.lay as lay

# ----------------------------------------------------------------------------
# Bands
# ----------------------------------------------------------------------------

# Upper limit of each band's share, its color and its legend label
BANDS = [
    (0.5,      0x3cb043, "below 50 %"),
    (0.7,      0xf5e50a, "50 to 70 %"),
    (0.9,      0xff8c00, "70 to 90 %"),
    (math.inf, 0xe01010, "above 90 %"),
]
MACRO_COLOR = 0x202020
TEXT_COLOR  = 0x000000


def fail(message):
    sys.exit(f"congestion_map: {message}")


# ----------------------------------------------------------------------------
# Reports of congestion.tcl
# ----------------------------------------------------------------------------

def read_tracks(path):
    usable = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 3 or fields[1] not in ("HORIZONTAL", "VERTICAL"):
                fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
            usable[fields[0]] = (fields[1], float(fields[2]))
    if not usable:
        fail(f"{path}: no layers")
    return usable


def read_layout(path):
    layout = {"macros": []}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "dbu" and len(fields) == 2:
                layout["dbu"] = int(fields[1])
            elif kind == "design" and len(fields) == 2:
                layout["design"] = fields[1]
            elif kind == "die" and len(fields) == 5:
                layout["die"] = [int(value) for value in fields[1:]]
            elif kind == "gcell" and len(fields) == 5:
                layout["gcell"] = [int(value) for value in fields[1:]]
            elif kind == "macro" and len(fields) >= 7:
                box = [int(value) for value in fields[3:7]]
                layout["macros"].append((fields[1], box, set(fields[7:])))
            else:
                fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
    for key in ("dbu", "design", "die", "gcell"):
        if key not in layout:
            fail(f"{path}: no {key} line")
    if not layout["macros"]:
        fail(f"{path}: no macros")
    return layout


# The file lists each net's name, then its segments between "(" and ")",
# one per line as x0 y0 layer0 x1 y1 layer1 in database units. A segment
# between two layers is a via and carries no wire.
def read_segments(path, usable):
    segments = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) == 1:
                continue
            if len(fields) != 6:
                fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
            x0, y0, layer, x1, y1, other = fields
            if layer != other:
                continue
            x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
            if x0 == x1 and y0 == y1:
                continue
            if layer not in usable:
                fail(f"{path}:{number}: wire on {layer}, which has no usable tracks")
            horizontal = usable[layer][0] == "HORIZONTAL"
            if (horizontal and y0 != y1) or (not horizontal and x0 != x1):
                fail(f"{path}:{number}: wire across the direction of {layer}")
            segments.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    if not segments:
        fail(f"{path}: no wires")
    return segments


# ----------------------------------------------------------------------------
# Bins
# ----------------------------------------------------------------------------

class Grid:
    def __init__(self, layout, bin_um):
        self.die = layout["die"]
        x_origin, x_step, y_origin, y_step = layout["gcell"]

        # Whole gcells per bin, because every wire runs along a gcell center
        # and a bin with one row more would read high.
        dbu = layout["dbu"]
        self.x_origin = x_origin
        self.y_origin = y_origin
        self.width = x_step * max(1, round(bin_um * dbu / x_step))
        self.height = y_step * max(1, round(bin_um * dbu / y_step))
        self.columns = math.ceil((self.die[2] - x_origin) / self.width)
        self.rows = math.ceil((self.die[3] - y_origin) / self.height)

    def box(self, column, row):
        x0 = max(self.die[0], self.x_origin + column * self.width)
        y0 = max(self.die[1], self.y_origin + row * self.height)
        x1 = min(self.die[2], self.x_origin + (column + 1) * self.width)
        y1 = min(self.die[3], self.y_origin + (row + 1) * self.height)
        return x0, y0, x1, y1

    def column(self, x):
        return min(self.columns - 1, max(0, (x - self.x_origin) // self.width))

    def row(self, y):
        return min(self.rows - 1, max(0, (y - self.y_origin) // self.height))


# Wire length per bin and direction, in database units
def wire_length(grid, segments, usable):
    length = {
        "HORIZONTAL": [[0] * grid.rows for _ in range(grid.columns)],
        "VERTICAL":   [[0] * grid.rows for _ in range(grid.columns)],
    }
    for layer, x0, y0, x1, y1 in segments:
        direction = usable[layer][0]
        if direction == "HORIZONTAL":
            row = grid.row(y0)
            for column in range(grid.column(x0), grid.column(x1) + 1):
                left, _, right, _ = grid.box(column, row)
                length[direction][column][row] += max(0, min(x1, right) - max(x0, left))
        else:
            column = grid.column(x0)
            for row in range(grid.row(y0), grid.row(y1) + 1):
                _, bottom, _, top = grid.box(column, row)
                length[direction][column][row] += max(0, min(y1, top) - max(y0, bottom))
    return length


# Area of each bin that the macros block, per layer
def blocked_area(grid, macros):
    blocked = {}
    for _, (x0, y0, x1, y1), layers in macros:
        for column in range(grid.column(x0), grid.column(x1 - 1) + 1):
            for row in range(grid.row(y0), grid.row(y1 - 1) + 1):
                left, bottom, right, top = grid.box(column, row)
                area = max(0, min(x1, right) - max(x0, left)) * max(0, min(y1, top) - max(y0, bottom))
                for layer in layers:
                    blocked[(layer, column, row)] = blocked.get((layer, column, row), 0) + area
    return blocked


# Share of each bin: the wires that cross it on average, divided by the
# usable tracks of its free area, taken for the busier direction. A wire
# over a bin with no free track in its direction puts the bin above 90 %.
def shares(grid, length, blocked, usable, dbu):
    share = [[0.0] * grid.rows for _ in range(grid.columns)]
    for column in range(grid.columns):
        for row in range(grid.rows):
            x0, y0, x1, y1 = grid.box(column, row)
            area = (x1 - x0) * (y1 - y0)
            for direction, span, across in (("HORIZONTAL", x1 - x0, y1 - y0), ("VERTICAL", y1 - y0, x1 - x0)):
                wires = length[direction][column][row] / span
                tracks = 0.0
                for layer, (layer_direction, per_um) in usable.items():
                    if layer_direction == direction:
                        free = 1 - blocked.get((layer, column, row), 0) / area
                        tracks += per_um * across / dbu * free
                if tracks > 0:
                    share[column][row] = max(share[column][row], wires / tracks)
                elif wires > 0:
                    share[column][row] = math.inf
    return share


def band_of(value):
    for index, (limit, _, _) in enumerate(BANDS):
        if value < limit:
            return index
    return len(BANDS) - 1


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

def add_layer(view, source, color, hollow=False, width=1):
    properties = lay.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if hollow else 0
    properties.width = width
    properties.transparent = False
    view.insert_layer(view.end_layers(), properties)


def draw(grid, share, layout, png, width):
    dbu = layout["dbu"]
    die = layout["die"]
    drawing = db.Layout()
    drawing.dbu = 1.0 / dbu
    top = drawing.create_cell("congestion")

    # Bins, merged per band
    regions = [db.Region() for _ in BANDS]
    for column in range(grid.columns):
        for row in range(grid.rows):
            regions[band_of(share[column][row])].insert(db.Box(*grid.box(column, row)))
    for index, region in enumerate(regions):
        top.shapes(drawing.layer(index + 1, 0)).insert(region.merged())

    # Die and macro outlines
    outline = drawing.layer(10, 0)
    top.shapes(outline).insert(db.Box(*die))
    for _, box, _ in layout["macros"]:
        top.shapes(outline).insert(db.Box(*box))

    # Title and legend under the die
    text_layer = drawing.layer(11, 0)
    generator = db.TextGenerator.default_generator()
    text_height = 0.025 * (die[3] - die[1])
    magnification = text_height / dbu / generator.dheight()
    swatch = int(text_height)
    y = die[1] - 2 * swatch
    title = (f"{layout['design']}: global-route wires against usable tracks, "
             f"bins of {grid.width / dbu:.2f} x {grid.height / dbu:.2f} um")
    top.shapes(text_layer).insert(generator.text(title, drawing.dbu, magnification).moved(die[0], y))
    y -= 2 * swatch
    x = die[0]
    for index, (_, _, label) in enumerate(BANDS):
        top.shapes(drawing.layer(index + 1, 0)).insert(db.Box(x, y, x + swatch, y + swatch))
        text = generator.text(label, drawing.dbu, magnification).moved(x + int(1.5 * swatch), y)
        top.shapes(text_layer).insert(text)
        x += int(1.5 * swatch) + text.bbox().width() + 2 * swatch

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(drawing, False)
    view.clear_layers()
    for index, (_, color, _) in enumerate(BANDS):
        add_layer(view, f"{index + 1}/0", color)
    add_layer(view, "10/0", MACRO_COLOR, hollow=True, width=2)
    add_layer(view, "11/0", TEXT_COLOR)
    view.max_hier()

    margin = swatch
    target = db.Box(die[0] - margin, y - margin, die[2] + margin, die[3] + margin).to_dtype(drawing.dbu)
    height = round(width * target.height() / target.width())
    view.save_image_with_options(png, width, height, 1, 1, 1, target, False)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Draws the congestion map of a global route.")
    parser.add_argument("reports", help="folder of segments.txt, tracks.txt and layout.txt")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--bin", type=float, default=4.0, help="bin size in um, rounded to whole gcells")
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    arguments = parser.parse_args()

    usable = read_tracks(f"{arguments.reports}/tracks.txt")
    layout = read_layout(f"{arguments.reports}/layout.txt")
    segments = read_segments(f"{arguments.reports}/segments.txt", usable)

    grid = Grid(layout, arguments.bin)
    length = wire_length(grid, segments, usable)
    blocked = blocked_area(grid, layout["macros"])
    share = shares(grid, length, blocked, usable, layout["dbu"])

    # Summary for the log
    dbu = layout["dbu"]
    print(f"{len(segments)} wires, {grid.columns} x {grid.rows} bins of "
          f"{grid.width / dbu:.2f} x {grid.height / dbu:.2f} um")
    counts = [0] * len(BANDS)
    for column in range(grid.columns):
        for row in range(grid.rows):
            counts[band_of(share[column][row])] += 1
    for (_, _, label), count in zip(BANDS, counts):
        print(f"bins {label:<11} {count:6d}")
    worst, column, row = max((share[column][row], column, row)
                             for column in range(grid.columns) for row in range(grid.rows))
    x0, y0, x1, y1 = grid.box(column, row)
    print(f"worst bin {100 * worst:.0f} % at ({x0 / dbu:.1f}, {y0 / dbu:.1f}) - ({x1 / dbu:.1f}, {y1 / dbu:.1f}) um")

    draw(grid, share, layout, arguments.png, arguments.width)
    print(f"wrote {arguments.png}")


if __name__ == "__main__":
    main()
