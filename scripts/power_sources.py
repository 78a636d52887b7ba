#!/usr/bin/env python3
import argparse
import re
import sys

# BUMPS
# Each supply has its bumps on a 50 um grid over the whole die, the VSS grid offset by half a
# pitch in both directions from the VDD grid, with 16 um pads. A bump feeds every M9 strap of its
# own net under its pad, at three points along the strap.
BUMP_PITCH = 50.0
PAD_WIDTH = 16.0
POINT_SPACING = 6.0


def straps(text, net, units):
    section = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    match = re.search(r"\n\s*- " + net + r"\b(.*?);\n", section, re.S)
    if not match:
        sys.exit(f"power_sources: no special net {net}")
    found = []
    pattern = r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)"
    for wire in re.finditer(pattern, match.group(1)):
        width, x1, y1, x2, y2 = wire.groups()
        if y2 != "*" and y2 != y1:
            continue
        found.append((int(y1) / units, int(x1) / units, int(x2) / units))
    if not found:
        sys.exit(f"power_sources: no horizontal M9 strap of {net}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Print the sign-off feed points of a routed DEF.")
    parser.add_argument("def_file")
    arguments = parser.parse_args()
    text = open(arguments.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    width = int(die.group(3)) / units
    height = int(die.group(4)) / units
    nets = {"VDD": straps(text, "VDD", units), "VSS": straps(text, "VSS", units)}
    points = {"VDD": [], "VSS": []}
    for net, start in (("VDD", BUMP_PITCH / 2), ("VSS", BUMP_PITCH)):
        y = start
        while y < height:
            x = start
            while x < width:
                under = [strap for strap in nets[net] if abs(strap[0] - y) <= PAD_WIDTH / 2]
                if not under:
                    sys.exit(f"power_sources: no {net} strap under the bump at ({x}, {y})")
                for strap_y, x1, x2 in under:
                    for offset in (-POINT_SPACING, 0.0, POINT_SPACING):
                        if x1 <= x + offset <= x2:
                            points[net].append((x + offset, strap_y))
                x += BUMP_PITCH
            y += BUMP_PITCH
    for net in ("VDD", "VSS"):
        print(f"sources.{net} = [")
        for x, y in points[net]:
            print(f'    ["M9", {x:.2f}, {y:.2f}],')
        print("]")


if __name__ == "__main__":
    main()
