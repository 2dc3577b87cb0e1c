# ============================================================================
# handoff_lef_check.py -- sensor corner obstructions in a hand-off abstract
# ============================================================================

import argparse
import re
import sys

TOLERANCE_UM = 0.0005


class Unreadable(Exception):
    pass


class Results:
    def __init__(self):
        self.rules = 0
        self.failures = 0

    def add(self, rule, ok, text):
        self.rules += 1
        if not ok:
            self.failures += 1
        print("%s  %-18s %s" % ("PASS" if ok else "FAIL", rule, text))

    def finish(self):
        print("%d rules, %d failed" % (self.rules, self.failures))
        return 1 if self.failures or not self.rules else 0


# ----------------------------------------------------------------------------
# LEF and DEF reading
# ----------------------------------------------------------------------------

def read_macro(path, name):
    """Size, pin shapes and obstructions of one macro, by layer."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable("%s: %s" % (path, error))
    macro = {"size": None, "pins": {}, "obstructions": {}}
    inside = False
    section = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if not inside:
            if words[:2] == ["MACRO", name]:
                inside = True
            continue
        where = "%s:%d" % (path, number)
        if words[:2] == ["END", name]:
            break
        if words[0] == "SIZE" and section is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and section is None:
            section = "pin"
        elif words[0] == "OBS" and section is None:
            section = "obs"
        elif section == "obs":
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer:
                macro["obstructions"].setdefault(layer, []).append(rect(words[1:], where))
            elif words == ["END"]:
                section = layer = None
            else:
                raise Unreadable("%s: unparsed line in OBS: %s" % (where, line.strip()))
        elif section == "pin":
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer:
                macro["pins"].setdefault(layer, []).append(rect(words[1:], where))
            elif words[0] == "END" and len(words) == 2:
                section = layer = None
    else:
        raise Unreadable("%s: no macro %s, or no end of it" % (path, name))
    if macro["size"] is None:
        raise Unreadable("%s: macro %s has no SIZE" % (path, name))
    return macro


def rect(words, where):
    if words and words[0] == "MASK":
        words = words[2:]
    try:
        x0, y0, x1, y1 = (float(word) for word in words[:4])
    except ValueError:
        raise Unreadable("%s: unreadable rectangle %s" % (where, " ".join(words)))
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def read_placements(path, master):
    """Lower-left corner in um and orientation of each instance of master."""
    units = None
    placements = {}
    statement = ""
    inside = False
    try:
        with open(path) as handle:
            for line in handle:
                if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                if line.startswith("COMPONENTS"):
                    inside = True
                    continue
                if not inside:
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                statement += line
                if ";" not in line:
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:FIXED|PLACED|COVER)\s*"
                                 r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement, re.S)
                if statement.split()[2:3] == [master] and not match:
                    raise Unreadable("%s: unplaced or unread component %s" % (path, statement.split()[1]))
                if match and match.group(2) == master:
                    placements[match.group(1)] = (int(match.group(3)), int(match.group(4)), match.group(5))
                statement = ""
    except OSError as error:
        raise Unreadable("%s: %s" % (path, error))
    if units is None or not inside:
        raise Unreadable("%s: no UNITS or no COMPONENTS" % path)
    return {name: (x / units, y / units, orient) for name, (x, y, orient) in placements.items()}


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def place(box, origin, orient, size):
    """A box of the tile's own frame, placed at origin in orientation."""
    x0, y0, x1, y1 = box
    width, height = size
    left, bottom = origin
    if orient == "N":
        return (left + x0, bottom + y0, left + x1, bottom + y1)
    if orient == "FS":
        return (left + x0, bottom + height - y1, left + x1, bottom + height - y0)
    if orient == "FN":
        return (left + width - x1, bottom + y0, left + width - x0, bottom + y1)
    if orient == "S":
        return (left + width - x1, bottom + height - y1, left + width - x0, bottom + height - y0)
    raise Unreadable("orientation %s is not read" % orient)


def overlaps(a, b):
    return a[0] < b[2] - TOLERANCE_UM and a[2] > b[0] + TOLERANCE_UM and \
        a[1] < b[3] - TOLERANCE_UM and a[3] > b[1] + TOLERANCE_UM


def same(a, b):
    return all(abs(p - q) <= TOLERANCE_UM for p, q in zip(a, b))


def covered(box, rects):
    """Whether the union of rects covers box."""
    clipped = [(max(r[0], box[0]), max(r[1], box[1]), min(r[2], box[2]), min(r[3], box[3]))
               for r in rects if overlaps(r, box)]
    xs = sorted({box[0], box[2]} | {r[0] for r in clipped} | {r[2] for r in clipped})
    ys = sorted({box[1], box[3]} | {r[1] for r in clipped} | {r[3] for r in clipped})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if x1 - x0 <= TOLERANCE_UM or y1 - y0 <= TOLERANCE_UM:
                continue
            middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
            if not any(r[0] <= middle_x <= r[2] and r[1] <= middle_y <= r[3] for r in clipped):
                return False
    return True


def text(box):
    return "(%.3f %.3f)-(%.3f %.3f)" % box


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--sensor-um", type=float, required=True)
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--tile", help="the tile's macro name, for a level that holds tiles")
    parser.add_argument("--tile-lef")
    parser.add_argument("--def", dest="def_file", help="the level's DEF, for the tiles' placements")
    parser.add_argument("--tiles", type=int, default=0, help="tiles that the level holds")
    args = parser.parse_args()
    results = Results()

    try:
        macro = read_macro(args.lef, args.macro)
        if args.tile:
            if not (args.tile_lef and args.def_file):
                raise Unreadable("--tile needs --tile-lef and --def")
            tile_size = read_macro(args.tile_lef, args.tile)["size"]
            placements = read_placements(args.def_file, args.tile)
        else:
            tile_size = macro["size"]
            placements = {args.macro: (0.0, 0.0, "N")}
    except Unreadable as error:
        results.add("setup", False, str(error))
        return results.finish()

    # The corner is the outer left one of the tile, its north-west corner in
    # its own frame.
    sensor = args.sensor_um
    width, height = tile_size
    own_corner = (0.0, height - sensor, sensor, height)
    corners = {name: place(own_corner, (x, y), orient, tile_size)
               for name, (x, y, orient) in sorted(placements.items())}

    expected = args.tiles if args.tile else 1
    results.add("corners", len(corners) == expected,
                "%d sensor corners in %s, expected %d" % (len(corners), args.macro, expected))

    outline = (0.0, 0.0) + macro["size"]
    for name, corner in corners.items():
        results.add("inside", covered(corner, [outline]), "%s %s within the outline" % (name, text(corner)))
        for layer in args.layers:
            obstructions = macro["obstructions"].get(layer, [])
            results.add("obstruction/" + layer, covered(corner, obstructions),
                        "%s %s covered by the obstructions on %s" % (name, text(corner), layer))
            results.add("position/" + layer, any(same(corner, r) for r in obstructions),
                        "%s %s stands as a rectangle of its own on %s" % (name, text(corner), layer))
            pins = [r for r in macro["pins"].get(layer, []) if overlaps(r, corner)]
            results.add("pins/" + layer, not pins,
                        "%s: %d pin shapes on %s in the corner" % (name, len(pins), layer))
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
