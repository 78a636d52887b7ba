#!/usr/bin/env python3
"""Compare two sign-off power/instances.tsv files: totals, added cells, and the change by instance and by kind."""

import argparse
import re

TOP = 20
KINDS = ["clock tree", "flops", "SRAM macros", "other"]


def read_table(path):
    """Power columns and {instance: (cell, [watts by column])}."""
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        rows = (line.rstrip("\n").split("\t") for line in handle if line.strip())
        return header[2:], {row[0]: (row[1], [float(value) for value in row[2:]]) for row in rows}


def read_components(path):
    """Instance names of a DEF's COMPONENTS section, unescaped as in the table."""
    text = open(path).read()
    start = text.index("\nCOMPONENTS")
    section = text[start:text.index("END COMPONENTS", start)]
    return {name.replace("\\", "") for name in re.findall(r"^\s*-\s+(\S+)\s", section, re.M)}


def kind(name, cell):
    if "_ASAP7_75t_" not in cell:
        return "SRAM macros"
    if cell.startswith("ICG") or name.startswith(("clkbuf", "sram_clock_buffer")):
        return "clock tree"
    if cell.startswith(("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL")):
        return "flops"
    return "other"


def summed(table, names, width):
    return [sum(table[name][1][column] for name in names) for column in range(width)]


def row(label, values):
    """One line in microwatts."""
    print(f"{label:<34}" + "".join(f"{value * 1e6:>14.3f}" for value in values))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="power/instances.tsv of the earlier run")
    parser.add_argument("after", help="power/instances.tsv of the later run")
    added_from = parser.add_mutually_exclusive_group()
    added_from.add_argument("--added", help="file with the added instances, one a line")
    added_from.add_argument("--defs", nargs=2, metavar=("BEFORE_DEF", "AFTER_DEF"),
                            help="take the added instances from two DEFs")
    arguments = parser.parse_args()

    columns, before = read_table(arguments.before)
    columns_after, after = read_table(arguments.after)
    if columns != columns_after:
        raise SystemExit(f"the files have different columns: {columns} and {columns_after}")
    width = len(columns)
    heading = f"{'':<34}" + "".join(f"{column:>14}" for column in columns)
    common = sorted(before.keys() & after.keys())
    only_after = after.keys() - before.keys()
    only_before = before.keys() - after.keys()

    print(f"All figures in uW.\n{heading}")
    totals = [summed(before, before, width), summed(after, after, width)]
    row(f"before: {len(before)} instances", totals[0])
    row(f"after: {len(after)} instances", totals[1])
    row("after - before", [last - first for first, last in zip(*totals)])

    if arguments.added or arguments.defs:
        if arguments.added:
            listed = {line.strip().replace("\\", "") for line in open(arguments.added) if line.strip()}
        else:
            listed = read_components(arguments.defs[1]) - read_components(arguments.defs[0])
        missing = sorted(listed - after.keys())
        print(f"\nadded list: {len(listed)} instances, {len(listed & only_after)} of them only in the after file, "
              f"{len(missing)} not in it{' ' + str(missing[:5]) if missing else ''}; "
              f"{len(only_after - listed)} instances only in the after file are not listed")

    new = {name for name in only_after if any(after[name][1])}
    print(f"\n{heading}")
    row(f"new: {len(only_after)} ({len(new)} with power)", summed(after, new, width))
    row(f"gone: {len(only_before)} instances", [-value for value in summed(before, only_before, width)])
    change = [last - first for first, last in zip(summed(before, common, width), summed(after, common, width))]
    row(f"common: {len(common)}, change", change)

    print(f"\nBy kind: the change of the common instances, then the new ones\n{heading}")
    for group in KINDS:
        names = [name for name in common if kind(name, after[name][0]) == group]
        added = [name for name in new if kind(name, after[name][0]) == group]
        pairs = zip(summed(before, names, width), summed(after, names, width))
        row(f"{group}: {len(names)} common", [last - first for first, last in pairs])
        row(f"{group}: {len(added)} new", summed(after, added, width))

    print(f"\nTop {TOP} common instances by the change of {columns[-1]}")
    print(f"{'instance':<60}{'cell':<26}{'before':>12}{'after':>12}{'change':>12}")
    biggest = sorted(common, key=lambda name: abs(after[name][1][-1] - before[name][1][-1]), reverse=True)
    for name in biggest[:TOP]:
        first, last = before[name][1][-1] * 1e6, after[name][1][-1] * 1e6
        print(f"{name:<60}{after[name][0]:<26}{first:>12.3f}{last:>12.3f}{last - first:>12.3f}")


if __name__ == "__main__":
    main()
