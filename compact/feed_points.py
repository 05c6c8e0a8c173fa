#!/usr/bin/env python3
# ==============================================================================
# feed_points.py : supply feed points of the compact derivative
# ==============================================================================
# Writes the [power] sources of a compact outline as TOML. The top's bump
# pattern of release 1.0 is kept: 16 um bumps, each centred on an M9 strap of
# its rail and feeding it at five points 4 um apart under the pad; rows 25 um
# apart; along a row the rails alternate 32.4 um apart, and every other row is
# offset by 10.8 um with the rails swapped, so that each rail's bumps stand
# about 50 um apart. The columns are those of release 1.0 that fall on the
# compact die (the VDD column at x = 144.56 um does not), and the four rows
# are centred on the M9 straps, which span the core. A point whose 1.6 um
# square would leave the strap is moved to the strap's end, under the pad.
#
#   feed_points.py --core-y0 2.16 --core-y1 91.26      (the compact, 66%)
import argparse

ROW_A = [("VDD", 14.96), ("VSS", 47.36), ("VDD", 79.76), ("VSS", 112.16)]
ROW_B = [("VSS", 25.76), ("VDD", 58.16), ("VSS", 90.56), ("VDD", 122.96)]
ROW_PITCH = 25.0
OFFSETS = (-8.0, -4.0, 0.0, 4.0, 8.0)
HALF_SQUARE = 0.8


def points(core_y0, core_y1):
    middle = (core_y0 + core_y1) / 2
    centres = [round(middle + ROW_PITCH * k, 1) for k in (-1.5, -0.5, 0.5, 1.5)]
    low = round(core_y0 + HALF_SQUARE + 0.05, 1)
    high = round(core_y1 - HALF_SQUARE - 0.05, 1)
    sources = {"VDD": [], "VSS": []}
    for index, centre in enumerate(centres):
        for net, x in ROW_A if index % 2 == 0 else ROW_B:
            for offset in OFFSETS:
                y = min(high, max(low, round(centre + offset, 1)))
                sources[net].append((x, y))
    return centres, sources


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--core-y0", type=float, required=True)
    parser.add_argument("--core-y1", type=float, required=True)
    args = parser.parse_args()
    centres, sources = points(args.core_y0, args.core_y1)
    print(f"# written by compact/feed_points.py --core-y0 {args.core_y0} --core-y1 {args.core_y1}")
    print(f"# bump rows centred at y = {', '.join(f'{c:.1f}' for c in centres)} um")
    print("[power]")
    for net, items in sources.items():
        print(f"sources.{net} = [")
        for start in range(0, len(items), 5):
            print("  " + " ".join(f'["M9", {x:.2f}, {y:.1f}],' for x, y in items[start:start + 5]))
        print("]")


if __name__ == "__main__":
    main()
