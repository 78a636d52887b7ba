#!/usr/bin/env python3
"""Workload and idle power of several layouts side by side, from the summaries of their own power runs."""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from idle_power_check import GROUPS, read_summary  # noqa: E402

HEADINGS = ["SRAM models", "sequential", "clock net", "combinat.", "leakage", "measured", "change", "with est."]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("trials", nargs="+", metavar="NAME=FOLDER", help="power run folder with workload/ and idle/")
    parser.add_argument("--out", help="TSV to write")
    arguments = parser.parse_args()

    rows = []
    for trial in arguments.trials:
        name, _, folder = trial.partition("=")
        for bench in ("workload", "idle"):
            try:
                summary = read_summary(pathlib.Path(folder) / bench / "summary.tsv")
            except (OSError, ValueError) as error:
                sys.exit(f"power_levers: {error}")
            total = summary[("total", "all")]
            groups = [summary.get(("group", group), {}).get("liberty_mw", 0.0) for group in GROUPS]
            rows.append((bench, name, groups + [total["leakage_mw"], total["liberty_mw"]], total["total_mw"]))

    lines = []
    for bench in ("workload", "idle"):
        print(f"\n{bench + ' (mW)':<12}" + "".join(f"{heading:>12}" for heading in HEADINGS))
        first = None
        for kind, name, figures, with_estimates in rows:
            if kind != bench:
                continue
            first = figures[-1] if first is None else first
            change = figures[-1] - first
            print(f"{name:<12}" + "".join(f"{value:>12.3f}" for value in figures + [change, with_estimates]))
            lines.append("\t".join([bench, name] + [f"{value:.6f}" for value in figures + [change, with_estimates]]))
    if arguments.out:
        columns = ["bench", "trial", "sram_models_mw", "sequential_mw", "clock_network_mw", "combinational_mw",
                   "leakage_mw", "measured_mw", "change_mw", "with_estimates_mw"]
        pathlib.Path(arguments.out).write_text("\t".join(columns) + "\n" + "\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
