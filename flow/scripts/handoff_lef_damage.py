# ============================================================================
# handoff_lef_damage.py -- abstract copy without obstructions on given layers
# ============================================================================

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layers", nargs="+", required=True)
    args = parser.parse_args()

    with open(args.lef) as handle:
        lines = handle.read().splitlines(keepends=True)

    kept = []
    inside = False
    dropping = False
    dropped = 0
    for line in lines:
        words = line.replace(";", " ").split()
        if words == ["OBS"]:
            inside = True
        elif inside and words == ["END"]:
            inside = dropping = False
        elif inside and words[:1] == ["LAYER"]:
            dropping = words[1] in args.layers
        if inside and dropping:
            dropped += words[:1] == ["RECT"]
            continue
        kept.append(line)

    if not dropped:
        print("%s: no obstruction on %s to drop" % (args.lef, " ".join(args.layers)))
        return 1
    with open(args.out, "w") as handle:
        handle.writelines(kept)
    print("%s: %d obstruction rectangles on %s dropped" % (args.out, dropped, " ".join(args.layers)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
