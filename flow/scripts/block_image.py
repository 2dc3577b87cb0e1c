#!/usr/bin/env python3
# ============================================================================
# block_image.py -- block picture of tiles, banks and top cells
# ============================================================================

import argparse
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

# ----------------------------------------------------------------------------
# Colors
# ----------------------------------------------------------------------------

BACKGROUND  = 0xffffff
TILE_COLOR  = 0x8fb3de
BANK_COLOR  = 0xf0a030
CELL_COLOR  = 0x2f8f3f
ROW_COLOR   = 0xcfe8c8
DIE_COLOR   = 0x606060
TEXT_COLOR  = 0x000000
TEXT_FONT   = 2

# Layer of each kind of shape in the drawing, in drawing order
ROW_LAYER   = 1
CELL_LAYER  = 2
BANK_LAYER  = 3
TILE_LAYER  = 4
DIE_LAYER   = 5
TEXT_LAYER  = 6


def fail(message):
    sys.exit(f"block_image: {message}")


# ----------------------------------------------------------------------------
# LEF: sites and macro sizes
# ----------------------------------------------------------------------------

def read_lefs(paths):
    sites = {}
    macros = {}
    for path in paths:
        name = None
        kind = None
        with open(path) as file:
            for line in file:
                fields = line.replace(";", " ; ").split()
                if not fields:
                    continue
                if fields[0] in ("MACRO", "SITE") and len(fields) == 2:
                    kind, name = fields
                elif fields[0] == "END" and len(fields) == 2 and fields[1] == name:
                    name = None
                elif name and fields[0] == "SIZE" and len(fields) >= 4 and fields[2] == "BY":
                    size = (float(fields[1]), float(fields[3]))
                    if kind == "SITE":
                        sites[name] = size
                    else:
                        macros.setdefault(name, {})["size"] = size
                elif name and kind == "MACRO" and fields[0] == "CLASS":
                    macros.setdefault(name, {})["class"] = " ".join(fields[1:fields.index(";")])
    for name, macro in macros.items():
        if "size" not in macro or "class" not in macro:
            fail(f"LEF macro {name} has no SIZE or CLASS")
    if not macros:
        fail("no macros in the LEF files")
    return sites, macros


# ----------------------------------------------------------------------------
# DEF: outline, rows and placed components
# ----------------------------------------------------------------------------

# Statements are read up to the end of the components, which come before the
# pins and wires, so the routing is never parsed.
def read_def(path):
    layout = {"rows": [], "components": []}
    section = None
    statement = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not statement and words[:1] == ["END"]:
                if words[1:2] == ["COMPONENTS"]:
                    break
                section = None
                continue
            statement.extend(words)
            if not statement or statement[-1] != ";":
                continue
            fields, statement = statement, []
            key = fields[0]
            if section == "COMPONENTS":
                if key != "-":
                    fail(f"{path}:{number}: unparsed component: {' '.join(fields)}")
                layout["components"].append(component(path, number, fields))
            elif key == "COMPONENTS":
                section = "COMPONENTS"
            elif key == "DESIGN":
                layout["design"] = fields[1]
            elif key == "UNITS":
                layout["dbu"] = int(fields[3])
            elif key == "DIEAREA":
                points = [int(value) for value in fields if re.fullmatch(r"-?\d+", value)]
                if len(points) != 4:
                    fail(f"{path}:{number}: the die is not a rectangle")
                layout["die"] = points
            elif key == "ROW":
                if len(fields) < 13 or fields[6] != "DO" or fields[9] != "1":
                    fail(f"{path}:{number}: not a horizontal row: {' '.join(fields)}")
                layout["rows"].append((fields[2], int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])))
        else:
            fail(f"{path}: no END COMPONENTS")
    for key in ("design", "dbu", "die"):
        if key not in layout:
            fail(f"{path}: no {key}")
    if not layout["components"]:
        fail(f"{path}: no components")
    return layout


def component(path, number, fields):
    name, master = fields[1], fields[2]
    for status in ("PLACED", "FIXED", "COVER"):
        if status in fields:
            index = fields.index(status)
            return name, master, int(fields[index + 2]), int(fields[index + 3]), fields[index + 5]
    fail(f"{path}:{number}: {name} is not placed")


# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------

def placed_box(x, y, orient, size, dbu):
    width, height = round(size[0] * dbu), round(size[1] * dbu)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


# Rows that touch form a stack. The stack beside the banks is the spine, and
# every other one is an input strip.
def row_stacks(rows, bank_boxes):
    stacks = []
    for box in sorted(rows, key=lambda box: (box.bottom, box.top)):
        if stacks and box.bottom <= stacks[-1][1]:
            stacks[-1][1] = max(stacks[-1][1], box.top)
        else:
            stacks.append([box.bottom, box.top])
    if not stacks:
        return None, []
    spine = max(stacks, key=lambda stack: (any(stack[0] < bank.top and bank.bottom < stack[1]
                                                for bank in bank_boxes), stack[1] - stack[0]))
    return spine, [stack for stack in stacks if stack is not spine]


def collect(layout, sites, macros, tile_cell, bank_cell):
    dbu = layout["dbu"]
    shapes = {"tiles": [], "banks": [], "cells": db.Region(), "rows": db.Region()}
    counts = {"cells": 0, "others": 0}
    missing = set()
    for name, master, x, y, orient in layout["components"]:
        if master not in macros:
            missing.add(master)
            continue
        macro = macros[master]
        box = placed_box(x, y, orient, macro["size"], dbu)
        if master == tile_cell:
            shapes["tiles"].append((name.replace("\\", ""), box))
        elif master == bank_cell:
            shapes["banks"].append((name.replace("\\", ""), box))
        elif macro["class"].startswith("BLOCK"):
            fail(f"{name} is a block of {master}, neither the tile nor the bank")
        elif macro["class"] in ("CORE", "CORE TIEHIGH", "CORE TIELOW"):
            shapes["cells"].insert(box)
            counts["cells"] += 1
        else:
            counts["others"] += 1
    if missing:
        fail(f"masters without a LEF macro: {' '.join(sorted(missing)[:10])}")

    row_boxes = []
    for site, x, y, count, step in layout["rows"]:
        if site not in sites:
            fail(f"row site {site} is in no LEF file")
        height = round(sites[site][1] * dbu)
        row_boxes.append(db.Box(x, y, x + count * step, y + height))
        shapes["rows"].insert(row_boxes[-1])
    shapes["spine"], shapes["strips"] = row_stacks(row_boxes, [box for _, box in shapes["banks"]])

    if not shapes["tiles"]:
        fail(f"no instance of the tile {tile_cell}")
    if not shapes["banks"]:
        fail(f"no instance of the bank {bank_cell}")
    if shapes["spine"] is None:
        fail("the layout has no rows")
    shapes["cells"].merge()
    shapes["rows"].merge()
    return shapes, counts


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

def add_layer(view, layer, color, hollow=False, width=1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/0"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if hollow else 0
    properties.width = width
    properties.transparent = False
    view.insert_layer(view.end_layers(), properties)


# Texts in KLayout's sans stroke font, scaled with the picture
class Writer:
    def __init__(self, drawing, top, pixel):
        self.shapes = top.shapes(drawing.layer(TEXT_LAYER, 0))
        self.pixel = pixel

    # Centered on (x, y), or starting there
    def text(self, string, x, y, pixels, left=False, upright=False):
        text = db.Text(string, db.Trans(1 if upright else 0, False, int(x), int(y)))
        text.size = int(pixels * self.pixel)
        text.font = TEXT_FONT
        text.halign = db.HAlign.HAlignLeft if left else db.HAlign.HAlignCenter
        text.valign = db.VAlign.VAlignCenter
        self.shapes.insert(text)

    # Width of a text, for the stroke font's mean advance
    def width(self, string, pixels):
        return 0.8 * len(string) * pixels * self.pixel


def draw(layout, shapes, png, width, title):
    dbu = layout["dbu"]
    x0, y0, x1, y1 = layout["die"]
    drawing = db.Layout()
    drawing.dbu = 1.0 / dbu
    top = drawing.create_cell(layout["design"])

    # Room for the side labels right of the die and the legend below it
    side = 0.1 * width
    margin = 0.01 * width
    um_per_pixel = (x1 - x0) / dbu / (width - side - 2 * margin)
    pixel = um_per_pixel * dbu
    writer = Writer(drawing, top, pixel)

    top.shapes(drawing.layer(ROW_LAYER, 0)).insert(shapes["rows"])
    top.shapes(drawing.layer(CELL_LAYER, 0)).insert(shapes["cells"])
    top.shapes(drawing.layer(DIE_LAYER, 0)).insert(db.Box(x0, y0, x1, y1))
    for name, box in shapes["tiles"]:
        top.shapes(drawing.layer(TILE_LAYER, 0)).insert(box)
        writer.text(name, box.center().x, box.center().y, 24)
    for name, box in shapes["banks"]:
        top.shapes(drawing.layer(BANK_LAYER, 0)).insert(box)
        found = re.search(r"bank[^0-9]*([0-9]+)", name)
        writer.text(f"bank {found.group(1)}" if found else name, box.center().x, box.center().y, 16, upright=True)

    # Side labels of the row stacks
    label_x = x1 + 2 * pixel
    spine = shapes["spine"]
    writer.text("spine", label_x, (spine[0] + spine[1]) / 2, 16, left=True)
    for bottom, top_edge in shapes["strips"]:
        writer.text("input strip", label_x, (bottom + top_edge) / 2, 16, left=True)

    # Title and legend below the die
    y = y0 - 30 * pixel
    writer.text(title, x0, y, 16, left=True)
    y -= 36 * pixel
    x = x0
    swatch = 16 * pixel
    legend = [
        (TILE_LAYER, "filter tile"),
        (BANK_LAYER, "bank"),
        (CELL_LAYER, "standard cells of the top"),
        (ROW_LAYER, "rows of the top, fill and taps"),
    ]
    for layer, label in legend:
        top.shapes(drawing.layer(layer, 0)).insert(db.Box(int(x), int(y), int(x + swatch), int(y + swatch)))
        writer.text(label, x + 1.5 * swatch, y + swatch / 2, 16, left=True)
        x += 1.5 * swatch + writer.width(label, 16) + 2 * swatch
    bottom = y - 12 * pixel

    view = lay.LayoutView()
    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", f"#{TEXT_COLOR:06x}")
    view.set_config("apply-text-trans", "true")
    view.show_layout(drawing, False)
    view.clear_layers()
    # The last layer of the list is drawn on top. The text layer has no
    # frame width, since KLayout marks each text's origin with a dot there.
    for layer, color, hollow in ((ROW_LAYER, ROW_COLOR, False), (CELL_LAYER, CELL_COLOR, False),
                                 (BANK_LAYER, BANK_COLOR, False), (TILE_LAYER, TILE_COLOR, False),
                                 (DIE_LAYER, DIE_COLOR, True)):
        add_layer(view, layer, color, hollow)
    add_layer(view, TEXT_LAYER, TEXT_COLOR, width=0)
    view.max_hier()

    target = db.DBox(x0 / dbu - margin * um_per_pixel, bottom / dbu,
                     x1 / dbu + (side + margin) * um_per_pixel, y1 / dbu + margin * um_per_pixel)
    height = round(width * target.height() / target.width())
    pixels = view.get_pixels_with_options(width, height, 1, 1, 1, target)
    return write_indexed_png(png, pixels)


# ----------------------------------------------------------------------------
# Indexed PNG
# ----------------------------------------------------------------------------

# KLayout writes true-color pictures only, so the pixels are written again
# with a palette, which keeps the picture small.
def write_indexed_png(path, pixels):
    width, height = pixels.width(), pixels.height()
    palette = {}
    rows = bytearray()
    for y in range(height):
        rows.append(0)
        for x in range(width):
            color = pixels.pixel(x, y) & 0xffffff
            index = palette.setdefault(color, len(palette))
            if index > 255:
                fail("the picture has more than 256 colors")
            rows.append(index)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    colors = b"".join(struct.pack(">I", color)[1:] for color in sorted(palette, key=palette.get))
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        file.write(chunk(b"PLTE", colors))
        file.write(chunk(b"IDAT", zlib.compress(bytes(rows), 9)))
        file.write(chunk(b"IEND", b""))
    return len(palette)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Draws the tiles, banks and standard cells of a block top.")
    parser.add_argument("def_file", metavar="def", help="placed or final DEF of the top")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--tile", required=True, help="master of the tiles")
    parser.add_argument("--bank", required=True, help="master of the banks")
    parser.add_argument("--width", type=int, default=1400, help="picture width in pixels")
    parser.add_argument("--title", help="line under the picture")
    arguments = parser.parse_args()

    sites, macros = read_lefs(arguments.lef)
    layout = read_def(arguments.def_file)
    shapes, counts = collect(layout, sites, macros, arguments.tile, arguments.bank)

    print(f"{len(shapes['tiles'])} tiles, {len(shapes['banks'])} banks, {counts['cells']} standard cells, "
          f"{counts['others']} fill and tap cells, {len(layout['rows'])} rows")
    dbu = layout["dbu"]
    spine = shapes["spine"]
    print(f"spine rows {spine[0] / dbu:.3f} to {spine[1] / dbu:.3f} um")
    for bottom, top in shapes["strips"]:
        print(f"input strip rows {bottom / dbu:.3f} to {top / dbu:.3f} um")
    if not shapes["strips"]:
        print("no rows outside the spine: no input strips")

    title = arguments.title or f"{layout['design']}: tiles, banks and standard cells of the top, without wires or power grid"
    colors = draw(layout, shapes, arguments.png, arguments.width, title)
    print(f"wrote {arguments.png} with {colors} colors")


if __name__ == "__main__":
    main()
