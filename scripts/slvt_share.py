#!/usr/bin/env python3

import argparse
import re
import sys

KEY = "pershore_fpc_slvt_share"
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*?);", flags=re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--limit", type=float, default=32.0, help="highest SLVT share in percent")
    arguments = parser.parse_args()

    try:
        text = open(arguments.def_file).read()
    except OSError as error:
        print(f"FAIL {KEY}: {error}")
        return 1
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, flags=re.S | re.M)
    if not section:
        print(f"FAIL {KEY}: no COMPONENTS section in {arguments.def_file}")
        return 1
    components = COMPONENT.findall(section.group(2))
    if len(components) != int(section.group(1)):
        print(f"FAIL {KEY}: {len(components)} components read, the DEF declares {section.group(1)}")
        return 1

    # COUNT
    # Taps, fill and decap cells carry no logic and are left out, which raises the share a little.
    counts = {"logic": 0, "slvt": 0, "physical": 0, "macro": 0, "unplaced": 0}
    flavours = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
    for _, master, properties in components:
        if not re.search(r"\+\s*(PLACED|FIXED)", properties):
            counts["unplaced"] += 1
        elif not STANDARD.search(master):
            counts["macro"] += 1
        elif PHYSICAL.match(master):
            counts["physical"] += 1
        else:
            counts["logic"] += 1
            counts["slvt"] += master.endswith("_SL")
            flavours[STANDARD.search(master).group(1)] += 1
    if counts["unplaced"] or not counts["logic"]:
        print(f"FAIL {KEY}: {counts['unplaced']} unplaced components, {counts['logic']} placed logic cells")
        return 1

    share = 100.0 * counts["slvt"] / counts["logic"]
    with_physical = 100.0 * counts["slvt"] / (counts["logic"] + counts["physical"])
    figure = (f"{share:.2f}% SLVT ({counts['slvt']} of {counts['logic']} placed logic cells, limit {arguments.limit:g}%; "
              f"{with_physical:.2f}% with {counts['physical']} tap and fill cells, {counts['macro']} macros apart; "
              + ", ".join(f"{100.0 * flavours[vt] / counts['logic']:.2f}% {name}"
                          for vt, name in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"))) + ")")
    if share > arguments.limit:
        print(f"FAIL {KEY}: {figure}")
        return 1
    print(f"PASS {KEY}: {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
