#!/usr/bin/env python3

import argparse
import math
import sys

KEY = "pershore_fpc_idle_power"
COLUMNS = ["table", "name", "internal_mw", "switching_mw", "leakage_mw", "liberty_mw", "sram_estimate_mw", "total_mw"]
GROUPS = ["SRAM", "sequential", "clock network", "combinational"]


def read_summary(path):
    """Liberty power of the whole layout and of each group, in mW, from a power run's summary."""
    with open(path) as summary:
        if summary.readline().rstrip("\n").split("\t") != COLUMNS:
            raise ValueError(f"{path} does not start with the summary's header")
        rows = {}
        for number, line in enumerate(summary, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise ValueError(f"{path}:{number}: cannot parse {line.strip()!r}")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                values = [math.nan]
            if not all(math.isfinite(value) and value >= 0 for value in values):
                raise ValueError(f"{path}:{number}: cannot parse {line.strip()!r}")
            rows[(fields[0], fields[1])] = dict(zip(COLUMNS[2:], values))
    if ("total", "all") not in rows:
        raise ValueError(f"{path} has no total")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summary", help="summary.tsv of an idle power run")
    parser.add_argument("--limit", type=float, required=True, help="highest idle power in mW, SRAM estimates apart")
    arguments = parser.parse_args()

    try:
        rows = read_summary(arguments.summary)
    except (OSError, ValueError) as error:
        print(f"FAIL {KEY}: {error}")
        return 1

    # The specification's SRAM estimates assume full activity, so the limit is on the cells and
    # the SRAM models' own Liberty power.
    total = rows[("total", "all")]
    measured = total["liberty_mw"]
    names = {"SRAM": "SRAM models"}
    split = ", ".join(f"{names.get(group, group)} {rows.get(('group', group), {}).get('liberty_mw', 0.0):.3f}"
                      for group in GROUPS)
    figure = (f"idle {measured:.3f} mW without the SRAM estimates, limit {arguments.limit:g} mW "
              f"({split}, leakage {total['leakage_mw']:.3f}; {total['total_mw']:.3f} mW with the estimates)")
    if measured > arguments.limit:
        print(f"FAIL {KEY}: {figure}")
        return 1
    print(f"PASS {KEY}: {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
