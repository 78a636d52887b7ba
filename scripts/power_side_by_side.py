#!/usr/bin/env python3
"""Put the project's power summaries of several layouts side by side, by group and by unit."""

import argparse
import csv
import sys


def read_summary(path):
    rows = {}
    try:
        with open(path) as table:
            reader = csv.DictReader(table, delimiter="\t")
            for row in reader:
                rows[(row["table"], row["name"])] = float(row["liberty_mw"])
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"power_side_by_side: {path}: {error}")
    if ("total", "total") not in rows and not any(table == "total" for table, _ in rows):
        sys.exit(f"power_side_by_side: {path} has no total row")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--column", nargs=2, action="append", metavar=("TITLE", "SUMMARY"), required=True,
                        help="a column's title and its summary.tsv")
    parser.add_argument("--units", type=int, default=12, help="units shown, largest first in the last column")
    args = parser.parse_args()

    titles = [title for title, _ in args.column]
    tables = [read_summary(path) for _, path in args.column]

    def line(name, values):
        return f"{name:<28}" + "".join(f"{value:>14.3f}" if value is not None else f"{'-':>14}" for value in values)

    print(f"{'mW, SRAM estimates apart':<28}" + "".join(f"{title:>14}" for title in titles))
    for kind in ("group", "unit"):
        names = sorted({name for table in tables for (table_kind, name) in table if table_kind == kind},
                       key=lambda name: -max(table.get((kind, name), 0.0) for table in tables))
        if kind == "unit":
            names = names[:args.units]
        print(kind)
        for name in names:
            print(line("  " + name, [table.get((kind, name)) for table in tables]))
    totals = [sum(value for (kind, _), value in table.items() if kind == "group") for table in tables]
    print(line("total", totals))


if __name__ == "__main__":
    main()
