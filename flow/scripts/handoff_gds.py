# ============================================================================
# handoff_gds.py -- cells of a hand-off GDS, merged tiles and empty banks
# ============================================================================

import argparse
import sys

import klayout.db as kdb


class Results:
    def __init__(self):
        self.rules = 0
        self.failures = 0

    def add(self, rule, ok, text):
        self.rules += 1
        if not ok:
            self.failures += 1
        print("%s  %-22s %s" % ("PASS" if ok else "FAIL", rule, text))

    def finish(self):
        print("%d rules, %d failed" % (self.rules, self.failures))
        return 1 if self.failures or not self.rules else 0


def read(path):
    layout = kdb.Layout()
    layout.read(path)
    return layout


def shapes_by_layer(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = count
    return counts


def is_empty(layout, cell):
    return cell.child_cells() == 0 and not shapes_by_layer(layout, cell)


def instances(top, name):
    return sum(1 for inst in top.each_inst() if inst.cell.name == name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--empty", nargs="*", default=[], help="cells that have no layout (the banks)")
    parser.add_argument("--tile", help="the tile's cell, for a level that holds tiles")
    parser.add_argument("--tile-gds")
    parser.add_argument("--tiles", type=int, default=0)
    args = parser.parse_args()
    results = Results()

    try:
        layout = read(args.gds)
    except Exception as error:
        results.add("setup", False, "%s: %s" % (args.gds, error))
        return results.finish()

    tops = [cell.name for cell in layout.top_cells()]
    results.add("top", tops == [args.top], "top cells %s, expected %s" % (" ".join(tops) or "none", args.top))
    top = layout.cell(args.top)
    if top is None:
        return results.finish()
    box = top.dbbox()
    print("INFO  %s: %d cells, %d shapes in the top cell, extent (%.3f %.3f)-(%.3f %.3f) um"
          % (args.gds, layout.cells(), sum(shapes_by_layer(layout, top).values()),
             box.left, box.bottom, box.right, box.top))

    # Every cell has layout but the banks, whose model is an abstract alone.
    hollow = sorted(cell.name for cell in layout.each_cell()
                    if cell.name not in args.empty and is_empty(layout, cell))
    results.add("cells/empty", not hollow,
                "%d cells without layout besides %s: %s" % (len(hollow), " ".join(args.empty) or "none",
                                                             " ".join(hollow[:5])))
    for name in args.empty:
        cell = layout.cell(name)
        placed = instances(top, name)
        results.add("banks/" + name, cell is not None and is_empty(layout, cell) and placed > 0,
                    "%s: %s, %d instances in %s" % (name, "missing" if cell is None else
                                                    "empty" if is_empty(layout, cell) else "not empty",
                                                    placed, args.top))

    if args.tile:
        cell = layout.cell(args.tile)
        placed = instances(top, args.tile)
        results.add("tiles/count", placed == args.tiles,
                    "%d instances of %s in %s, expected %d" % (placed, args.tile, args.top, args.tiles))
        try:
            own = read(args.tile_gds)
        except Exception as error:
            results.add("tiles/merged", False, "%s: %s" % (args.tile_gds, error))
            return results.finish()
        own_cell = own.cell(args.tile)
        if cell is None or own_cell is None:
            results.add("tiles/merged", False, "%s is missing from %s or %s" % (args.tile, args.gds, args.tile_gds))
        else:
            same_shapes = shapes_by_layer(layout, cell) == shapes_by_layer(own, own_cell)
            same_box = cell.dbbox() == own_cell.dbbox()
            same_children = cell.child_cells() == own_cell.child_cells()
            results.add("tiles/merged", same_shapes and same_box and same_children,
                        "%s in %s against %s: shapes by layer %s, extent %s, child cells %s"
                        % (args.tile, args.gds, args.tile_gds, "alike" if same_shapes else "differ",
                           "alike" if same_box else "differs", "alike" if same_children else "differ"))
    return results.finish()


if __name__ == "__main__":
    sys.exit(main())
