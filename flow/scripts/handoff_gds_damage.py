# ============================================================================
# handoff_gds_damage.py -- GDS copy with one cell's layout cleared
# ============================================================================

import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cell", required=True)
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.cell)
    if cell is None:
        print("%s: no cell %s" % (args.gds, args.cell))
        return 1

    # The cell stays, with its instances in the top, as an unmerged tile would.
    cell.prune_subcells()
    cell.clear_insts()
    cell.clear_shapes()
    layout.write(args.out)
    print("%s: %s cleared" % (args.out, args.cell))
    return 0


if __name__ == "__main__":
    sys.exit(main())
