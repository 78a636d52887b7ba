#!/usr/bin/env python3
"""Runs the bench on hand-made mutants of the DROP_COUNT clear and tells which ones it catches."""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CONFIG = "signoff/pershore_fpc_1g_drop_clear.toml"
REGS = "rtl/fpc_regs.sv"

SELECT = "drop_clear_select <= core_write && cross_addr[15:2] == 14'h0004;"
MUTANTS = [
    ("clear_ignored", "a DROP_COUNT write does nothing",
     "if (rst || drop_clear) begin", "if (rst) begin"),
    ("clear_on_any_write", "every core write clears the count",
     SELECT, "drop_clear_select <= core_write;"),
    ("clear_on_read", "a read of DROP_COUNT clears it too",
     SELECT, "drop_clear_select <= core_access && cross_addr[15:2] == 14'h0004;"),
    ("old_id", "ID gives release 1",
     "localparam logic [3:0]  RELEASE = 4'd2;", "localparam logic [3:0]  RELEASE = 4'd1;"),
]


class RunError(Exception):
    pass


def mutate(path, old, new):
    text = path.read_text()
    found = text.count(old)
    if found != 1:
        raise RunError(f"{path}: expected the text once, found it {found} times: {old}")
    path.write_text(text.replace(old, new))


def write_design(sources, reference, folder):
    patched = folder / "patched_design.json"
    with open(patched, "w") as handle:
        subprocess.run([sys.executable, str(ROOT / "scripts/outliers_design.py"), str(sources)],
                       stdout=handle, check=True, cwd=ROOT)
    clocks = [f"{clock['port']}={clock['period_ns']}" for clock in json.loads(reference.read_text())["clocks"]]
    with open(folder / "design.json", "w") as handle:
        subprocess.run([sys.executable, str(ROOT / "scripts/grade_design.py"), str(patched)]
                       + [argument for clock in clocks for argument in ("--clock", clock)],
                       stdout=handle, check=True, cwd=ROOT)


def first_error(log):
    if not log.exists():
        return "no log"
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("ERROR") or line.startswith("BENCH FAIL") or "%Error" in line:
            return line.strip()
    return "no ERROR line"


def run_bench(build, jobs):
    """Failed runs of the bench and their first error; RunError when the bench did not run."""
    out = build / "drop_clear" / "signoff" / "bench"
    command = ["signoff", "run", CONFIG, "--only", "bench", "-D", f"build={build}", "-j", str(jobs),
               "--out", str(out)]
    with open(build / "signoff.log", "w") as handle:
        verdict = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
    report = out / "report.json"
    if verdict not in (0, 1) or not report.exists():
        raise RunError(f"signoff exited {verdict} with no report, see {build / 'signoff.log'}")

    bench = json.loads(report.read_text())["checks"].get("bench")
    if bench is None:
        raise RunError(f"{report} has no bench check")
    runs = [item for item in bench["items"] if item["name"].startswith("run/")]
    plusargs = json.loads((build / "drop_clear" / "design.json").read_text())["bench"]["plusargs"]
    if len(runs) != len(plusargs):
        other = [f"{item['name']}: {item['text']}" for item in bench["items"] if item["status"] != "pass"]
        raise RunError(f"{len(runs)} of {len(plusargs)} runs reported; " + "; ".join(other or ["no item failed"]))

    failed = []
    for item in runs:
        if item["status"] != "pass":
            name = item["name"][len("run/"):]
            failed.append((name, first_error(out / "bench" / f"run.{name}.log")))
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sources", required=True, help="patched sources of release 1.2")
    parser.add_argument("--design", required=True, help="their design file")
    parser.add_argument("--out", required=True, help="folder for the mutants' builds")
    parser.add_argument("-j", "--jobs", type=int, default=4)
    parser.add_argument("--only", nargs="*", help="mutant names")
    args = parser.parse_args()

    sources = pathlib.Path(args.sources).resolve()
    reference = pathlib.Path(args.design).resolve()
    out = pathlib.Path(args.out).resolve()
    names = [name for name, _, _, _ in MUTANTS]
    if args.only and set(args.only) - set(names):
        raise SystemExit(f"unknown mutants: {' '.join(sorted(set(args.only) - set(names)))}")

    # The unmutated copy first, since a failure there would make every mutant look caught.
    chosen = [("none", "no change", None, None)]
    chosen += [mutant for mutant in MUTANTS if not args.only or mutant[0] in args.only]
    results = []
    for name, change, old, new in chosen:
        build = out / name
        folder = build / "drop_clear"
        shutil.rmtree(build, ignore_errors=True)
        folder.mkdir(parents=True)
        try:
            shutil.copytree(sources, folder / "src")
            if old is not None:
                mutate(folder / "src" / REGS, old, new)
            write_design(folder / "src", reference, folder)
            failed = run_bench(build, args.jobs)
        except (RunError, OSError, subprocess.CalledProcessError) as error:
            results.append((name, change, "ERROR", [("", str(error))]))
        else:
            if name == "none":
                verdict = "FAILS" if failed else "passes"
            else:
                verdict = "caught" if failed else "SURVIVED"
            results.append((name, change, verdict, failed))
        print(f"{name:20s} {results[-1][2]:9s} {change}", flush=True)
        for run, error in results[-1][3]:
            print(f"    {run}: {error}" if run else f"    {error}", flush=True)

    bad = [name for name, _, verdict, _ in results if verdict not in ("passes", "caught")]
    caught = sum(verdict == "caught" for _, _, verdict, _ in results)
    print(f"{caught} of {len(results) - 1} mutants caught" + (f"; not judged or wrong: {' '.join(bad)}" if bad else ""))
    sys.exit(1 if bad else 0)


if __name__ == "__main__":
    main()
