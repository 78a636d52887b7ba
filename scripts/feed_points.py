#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib

# CHIP FEED
# The chip's bumps stand in north-south columns, one supply to a column, VDD and VSS alternating.
# Each column is a Pad strap over its bump pads, and a V9 array joins it to every M9 strap of its
# own supply that it crosses. The columns are placed relative to the block's origin.
COLUMN_PITCH = 50.0                    # between columns of one supply
STRAP_WIDTH = 18.0                     # the Pad strap of a column, over its 16 um bump pads
FIRST_VDD_COLUMN = 14.6                # the VSS columns lie half a pitch east of the VDD columns
BLOCK_SHARE_PCT = 1.7                  # of the 2% static drop, from the V9 arrays to the cells


def straps(text, net, units):
    section = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS") + 1]
    match = re.search(r"\n\s*- " + net + r" .*?;\n", section, re.S)
    if not match:
        sys.exit(f"feed_points: no special net {net}")
    found = []
    pattern = r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)"
    for wire in re.finditer(pattern, match.group(0)):
        width, x1, y1, x2, y2 = wire.groups()
        if y2 != "*" and y2 != y1:
            continue
        found.append((int(y1) / units, int(x1) / units, int(x2) / units, int(width) / units))
    if not found:
        sys.exit(f"feed_points: no horizontal M9 strap of {net}")
    return sorted(found)


def columns(first, pitch, die_width, strap_width):
    x = first
    while x - strap_width / 2 < die_width:
        yield x
        x += pitch


def ties(nets, die_width, pitch, first_vdd, strap_width):
    """Yields net, strap and the x range of every V9 array."""
    for net, first in (("VDD", first_vdd), ("VSS", first_vdd + pitch / 2)):
        for x in columns(first, pitch, die_width, strap_width):
            for strap in nets[net]:
                y, x1, x2, width = strap
                left, right = max(x1, x - strap_width / 2), min(x2, x + strap_width / 2)
                if right - left >= 1.0:
                    yield net, strap, left, right


# Sign-off feeds a square as wide as the strap at each point, so points one strap width apart tile
# the whole V9 array. Points further apart leave gaps that read 0.2 points worse on 1.6 um straps.
def points(tie, step):
    net, (y, x1, x2, width), left, right = tie
    count = max(1, round((right - left) / (step or width)))
    return [(round(left + (index + 0.5) * (right - left) / count, 3), y) for index in range(count)]


def on_strap(point, net_straps):
    x, y = point
    return any(x1 <= x <= x2 and abs(y - strap_y) <= width / 2 for strap_y, x1, x2, width in net_straps)


def main():
    parser = argparse.ArgumentParser(
        description="Print the sign-off feed points of a routed DEF, where the chip's bump columns tie to its M9 straps.")
    parser.add_argument("def_file")
    parser.add_argument("--pitch", type=float, default=COLUMN_PITCH, help="um between columns of one supply")
    parser.add_argument("--first-vdd", type=float, default=FIRST_VDD_COLUMN, help="x of the first VDD column, um")
    parser.add_argument("--width", type=float, default=STRAP_WIDTH, help="um, the Pad strap of a column")
    parser.add_argument("--step", type=float, help="um between points along a V9 array (default: the strap width)")
    parser.add_argument("--boxes", help="also write the V9 arrays as M9 boxes, a net and x1 y1 x2 y2 in um a line")
    parser.add_argument("--check", metavar="CONFIG",
                        help="compare the feed points and the ir_drop_pct goal of a sign-off configuration")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    die_width = int(die.group(3)) / units
    nets = {net: straps(text, net, units) for net in ("VDD", "VSS")}
    found = list(ties(nets, die_width, args.pitch, args.first_vdd, args.width))
    feed = {"VDD": [], "VSS": []}
    for tie in found:
        feed[tie[0]].extend(points(tie, args.step))
    for net in feed:
        strays = [point for point in feed[net] if not on_strap(point, nets[net])]
        if strays:
            sys.exit(f"feed_points: {len(strays)} {net} points off its M9 straps, such as {strays[0]}")

    if args.boxes:
        with open(args.boxes, "w") as out:
            for net, (y, x1, x2, width), left, right in found:
                out.write(f"{net} {left:.3f} {y - width / 2:.3f} {right:.3f} {y + width / 2:.3f}\n")

    if args.check:
        with open(args.check, "rb") as handle:
            config = tomllib.load(handle)
        given = config.get("power", {}).get("sources", {})
        failed = False
        shares = [goal.get("max") for goal in config.get("goal", []) if goal.get("figure") == "ir_drop_pct"]
        if not shares or shares[0] is None or shares[0] > BLOCK_SHARE_PCT:
            print(f"FAIL block share: {args.check} bounds ir_drop_pct by {shares or 'no goal'}, "
                  f"not at most {BLOCK_SHARE_PCT:g}")
            failed = True
        else:
            print(f"PASS block share: ir_drop_pct at most {shares[0]:g}")
        for net in ("VDD", "VSS"):
            listed = sorted((round(x, 3), round(y, 3)) for layer, x, y in given.get(net, []) if layer == "M9")
            others = [point for point in given.get(net, []) if point[0] != "M9"]
            wanted = sorted(feed[net])
            if others or listed != wanted:
                missing = len(set(wanted) - set(listed))
                extra = len(set(listed) - set(wanted)) + len(others)
                print(f"FAIL feed points {net}: {len(listed) + len(others)} in {args.check}, {len(wanted)} from "
                      f"{args.def_file}, {missing} missing, {extra} not on the feed")
                failed = True
            else:
                print(f"PASS feed points {net}: {len(wanted)} points on {len(nets[net])} M9 straps")
        sys.exit(1 if failed else 0)

    print(f"# Generated by scripts/feed_points.py from {args.def_file}; write them again with it after a grid change.")
    print(f"# Bump columns every {args.pitch:g} um a supply, the first VDD one at x = {args.first_vdd:g} um, "
          f"VSS {args.pitch / 2:g} um east,")
    step = f"{args.step:g} um" if args.step else "strap width"
    print(f"# {args.width:g} um V9 arrays with a point every {step}.")
    for net in ("VDD", "VSS"):
        print(f"sources.{net} = [")
        row = []
        for x, y in feed[net]:
            row.append(f'["M9", {x:.3f}, {y:.3f}]')
            if len(row) == 4:
                print("    " + ", ".join(row) + ",")
                row = []
        if row:
            print("    " + ", ".join(row) + ",")
        print("]")


if __name__ == "__main__":
    main()
