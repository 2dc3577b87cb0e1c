# ============================================================================
# handoff_manifest.py -- manifest of the hand-off folder
# ============================================================================

import argparse
import hashlib
import os
import sys

LEVELS = ("xrf_tile", "xrf_top")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
BANK = "fakeram_256x128"
ESTIMATE = "estimate"


def views(level):
    """(file, built from, note, estimate) of each view of one level."""
    top = level == "xrf_top"
    rows = [
        ("%s.gds" % level, "%s/final.gds, copied after its cells were checked" % level,
         "tile layout merged, the %s cells empty as the kit ships the bank" % BANK if top else "", ""),
        ("%s.lef" % level, "write_abstract_lef -bloat_occupied_layers on %s/final.odb" % level,
         "sensor corners of all eight tiles as rectangles on each of M1 to M4" if top
         else "sensor corner of the tile as a rectangle on each of M1 to M4", ""),
    ]
    for corner in CORNERS:
        source = "write_timing_model on %s/final.odb with final.spef, %s libraries, " \
                 "constraints/%s.func.sdc without input drivers" % (level, corner, level)
        if top:
            rows.append(("%s_%s.lib" % (level, corner), source,
                         "tile by xrf_tile_%s.lib of this folder, banks by their typical-only model" % corner,
                         ESTIMATE))
        else:
            rows.append(("%s_%s.lib" % (level, corner), source, "", ""))
    rows += [
        ("%s.v" % level, "%s/final.v, copied" % level, "taps and fill included", ""),
        ("%s.pg.v" % level, "write_verilog -include_pwr_gnd on %s/final.odb" % level,
         "supply pins, taps and fill included", ""),
    ]
    for corner in CORNERS:
        rows.append(("%s_%s.spef" % (level, corner), "%s/final.spef, copied" % level,
                     "one extraction with the kit's single rule set, the same file at SS, TT and FF", ""))
    for mode in MODES:
        for corner in CORNERS:
            rows.append(("%s_%s_%s.sdc" % (level, mode, corner),
                         "write_sdc after constraints/%s.%s.sdc on %s/final.odb with final.spef at %s"
                         % (level, mode, level, corner),
                         "in ps and fF, port delays against the register nearest the mean clock arrival at %s"
                         % corner, ""))
    return rows


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--run", default="")
    args = parser.parse_args()

    rows = [row for level in LEVELS for row in views(level)]
    missing = [name for name, _, _, _ in rows
               if not os.path.isfile(os.path.join(args.handoff, name))
               or os.path.getsize(os.path.join(args.handoff, name)) == 0]
    if missing:
        print("FAIL  manifest: %d views missing or empty: %s" % (len(missing), " ".join(missing)))
        return 1

    lines = [
        "Dingo-XRF hand-off views, written by flow/scripts/handoff_manifest.py (make handoff).",
        "Built from the final databases in %s%s." % (os.path.abspath(args.build),
                                                      ", run %s" % args.run if args.run else ""),
        "Views marked estimate rest on the typical-only model of the banks (%s)." % BANK,
        "",
    ]
    for name, source, note, estimate in rows:
        path = os.path.join(args.handoff, name)
        lines += [
            name,
            "  bytes     %d" % os.path.getsize(path),
            "  sha256    %s" % sha256(path),
            "  from      %s" % source,
        ]
        if note:
            lines.append("  note      %s" % note)
        if estimate:
            lines.append("  estimate  yes")
        lines.append("")

    with open(os.path.join(args.handoff, "manifest.txt"), "w") as handle:
        handle.write("\n".join(lines))
    print("manifest: %d views in %s" % (len(rows), args.handoff))
    return 0


if __name__ == "__main__":
    sys.exit(main())
