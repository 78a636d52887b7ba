#!/usr/bin/env python3
"""Runs the bench and the gate check on hand-made mutants of the low-power register gate enables."""

import argparse
import concurrent.futures
import json
import pathlib
import shutil
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import lp_gate_check  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
CONFIG = "signoff/pershore_fpc_lp.toml"
LANE_FILE = "rtl/fpc_lane.sv"
MUTATED_LANE = 1

# Each group: file, instance in the lane, gate enable, anchor before it, index variable and index.
GROUPS = {
    "fifo": ("rtl/fpc_lane_fifo.sv", "fpc_lane_fifo u_fifo (", "lane_enable && entry_write",
             "assign entry_write = push && write_index == 4'(e);", "e", 5),
    "row_top": ("rtl/fpc_predictor.sv", "fpc_predictor u_predictor (", "lane_enable && word_write",
                "assign word_write = sum_valid && sum_x == 4'(w);", "w", 7),
    "row_current": ("rtl/fpc_predictor.sv", "fpc_predictor u_predictor (", "lane_enable && word_write",
                    "assign word_write = recon_valid && delay_x[6] == 4'(w);", "w", 9),
    "packer": ("rtl/fpc_packer.sv", "fpc_packer u_packer (", "lane_enable && (first_write || second_write)",
               "assign second_write = second_free && write_slot[(i + DEPTH - 1) % DEPTH];", "i", 3),
}

# Each mutant's enable for the one gate, in the scope of its generate loop
MUTANTS = [
    ("fifo_open", "fifo", "opens whenever the lane runs", "lane_enable"),
    ("fifo_stuck_open", "fifo", "enable stuck at 1", "1'b1"),
    ("fifo_shut", "fifo", "enable stuck at 0", "1'b0"),
    ("fifo_next", "fifo", "opens on entry e+1's write", "lane_enable && push && write_index == 4'(e + 1)"),
    ("row_top_open", "row_top", "opens whenever the lane runs", "lane_enable"),
    ("row_top_stuck_open", "row_top", "enable stuck at 1", "1'b1"),
    ("row_top_shut", "row_top", "enable stuck at 0", "1'b0"),
    ("row_top_next", "row_top", "opens on word w+1's write", "lane_enable && sum_valid && sum_x == 4'(w + 1)"),
    ("row_current_open", "row_current", "opens whenever the lane runs", "lane_enable"),
    ("row_current_stuck_open", "row_current", "enable stuck at 1", "1'b1"),
    ("row_current_shut", "row_current", "enable stuck at 0", "1'b0"),
    ("row_current_next", "row_current", "opens on word w+1's write",
     "lane_enable && recon_valid && delay_x[6] == 4'(w + 1)"),
    ("packer_open", "packer", "opens whenever the lane runs", "lane_enable"),
    ("packer_stuck_open", "packer", "enable stuck at 1", "1'b1"),
    ("packer_shut", "packer", "enable stuck at 0", "1'b0"),
    ("packer_next", "packer", "opens on entry i+1's writes",
     "lane_enable && (write_slot[(i + 1) % DEPTH] || second_free && write_slot[i])"),
]


class RunError(Exception):
    pass


def replace_once(text, old, new, where):
    if text.count(old) != 1:
        raise RunError(f"{where}: expected the text once, found it {text.count(old)} times: {old}")
    return text.replace(old, new)


def mutate(sources, group, enable):
    """Gives the group's module a MUTATED parameter, set in one lane, and swaps one gate's enable."""
    path, instance, original, anchor, index, value = GROUPS[group]
    module, name = instance.split(maxsplit=1)

    lane = sources / LANE_FILE
    lane.write_text(replace_once(lane.read_text(), instance,
                                 f"{module} #(.MUTATED(LANE == {MUTATED_LANE})) {name}", lane))

    # The enable taken is the first one after the anchor, because both row groups have the same text.
    target = sources / path
    text = replace_once(target.read_text(), f"module {module} (", f"module {module} #(parameter bit MUTATED = 0) (",
                        target)
    if text.count(anchor) != 1:
        raise RunError(f"{target}: expected the text once, found it {text.count(anchor)} times: {anchor}")
    split = text.index(anchor) + len(anchor)
    head, tail = text[:split], text[split:]
    old = f".enable    ({original}),"
    if old not in tail:
        raise RunError(f"{target}: no gate enable after the text: {anchor}")
    new = f".enable    ((MUTATED && {index} == {value}) ? ({enable}) : ({original})),"
    target.write_text(head + tail.replace(old, new, 1))


def write_design(sources, folder):
    with open(folder / "design.json", "w") as handle:
        subprocess.run([sys.executable, str(ROOT / "scripts/outliers_design.py"), str(sources)],
                       stdout=handle, check=True, cwd=ROOT)


def first_error(log):
    if not log.exists():
        return "no log"
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("ERROR") or line.startswith("BENCH FAIL") or "%Error" in line:
            return line.strip()
    return "no ERROR line"


def run_bench(build, jobs, config=CONFIG, folder="lp"):
    """Failed runs of the sign-off bench and their first error; RunError when the bench did not run."""
    out = build / folder / "signoff" / "bench"
    command = ["signoff", "run", config, "--only", "bench", "-D", f"build={build}", "-j", str(jobs),
               "--out", str(out)]
    with open(build / "signoff.log", "w") as handle:
        verdict = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
    shutil.rmtree(out / "bench" / "obj", ignore_errors=True)
    report = out / "report.json"
    if verdict not in (0, 1) or not report.exists():
        raise RunError(f"signoff exited {verdict} with no report, see {build / 'signoff.log'}")

    bench = json.loads(report.read_text())["checks"].get("bench")
    if bench is None:
        raise RunError(f"{report} has no bench check")
    runs = [item for item in bench["items"] if item["name"].startswith("run/")]
    plusargs = json.loads((build / folder / "design.json").read_text())["bench"]["plusargs"]
    if len(runs) != len(plusargs):
        other = [f"{item['name']}: {item['text']}" for item in bench["items"] if item["status"] != "pass"]
        raise RunError(f"{len(runs)} of {len(plusargs)} runs reported; " + "; ".join(other or ["no item failed"]))

    failed = []
    for item in runs:
        if item["status"] != "pass":
            name = item["name"][len("run/"):]
            failed.append((name, first_error(out / "bench" / f"run.{name}.log")))
    return failed


def run_gates(build, simulator, models, jobs):
    """Gate check runs failed by the checker, and those failed by the bench alone; RunError when a run errs."""
    results = lp_gate_check.gate_check(build / "lp" / "design.json", build / "lp" / "gate_check",
                                       simulator, models, jobs)
    errors = [f"{run}: {first}" for run, verdict, first in results if verdict == "error"]
    if errors:
        raise RunError("gate check did not run: " + "; ".join(errors))
    gates = [(run, first) for run, verdict, first in results if verdict == "gate"]
    bench = [(run, first) for run, verdict, first in results if verdict == "bench"]
    return gates, bench


def judge(name, group, enable, sources, out, args):
    build = out / name
    folder = build / "lp"
    shutil.rmtree(build, ignore_errors=True)
    folder.mkdir(parents=True)
    began = time.monotonic()
    try:
        shutil.copytree(sources, folder / "src")
        if group is not None:
            mutate(folder / "src", group, enable)
        write_design(folder / "src", folder)
        bench = run_bench(build, args.bench_jobs)
        gates, gate_bench = run_gates(build, args.simulator, [ROOT / model for model in args.models], args.gate_jobs)
    except (RunError, OSError, subprocess.CalledProcessError) as error:
        return {"verdict": "ERROR", "bench": [], "gates": [], "gate_bench": [], "error": str(error),
                "seconds": time.monotonic() - began}
    caught = bool(bench or gates or gate_bench)
    if group is None:
        verdict = "FAILS" if caught else "passes"
    else:
        verdict = "caught" if caught else "SURVIVED"
    return {"verdict": verdict, "bench": bench, "gates": gates, "gate_bench": gate_bench, "error": "",
            "seconds": time.monotonic() - began}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sources", required=True, help="patched low-power sources")
    parser.add_argument("--out", required=True, help="folder for the mutants' builds")
    parser.add_argument("--simulator", required=True, help="simulator command of the gate check")
    parser.add_argument("--models", nargs="+", default=[], help="models of cells and macros for the gate check")
    parser.add_argument("--parallel", type=int, default=2, help="mutants at once")
    parser.add_argument("--bench-jobs", type=int, default=4, help="threads of each sign-off bench")
    parser.add_argument("--gate-jobs", type=int, default=2, help="gate check runs at once for each mutant")
    parser.add_argument("--only", nargs="*", help="mutant names")
    args = parser.parse_args()

    sources = pathlib.Path(args.sources).resolve()
    out = pathlib.Path(args.out).resolve()
    names = [name for name, _, _, _ in MUTANTS]
    if args.only and set(args.only) - set(names):
        raise SystemExit(f"unknown mutants: {' '.join(sorted(set(args.only) - set(names)))}")
    began = time.monotonic()

    # The unmutated copy first, since a failure there would make every mutant look caught.
    first = judge("none", None, None, sources, out, args)
    print(f"{'none':24s} {first['verdict']:9s} no change ({first['seconds']:.0f} s)", flush=True)
    if first["verdict"] != "passes":
        for run, error in first["bench"] + first["gates"] + first["gate_bench"]:
            print(f"    {run}: {error}")
        if first["error"]:
            print(f"    {first['error']}")
        raise SystemExit("the unmutated copy does not pass, so no mutant is judged")

    chosen = [mutant for mutant in MUTANTS if not args.only or mutant[0] in args.only]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.parallel) as pool:
        futures = {name: pool.submit(judge, name, group, enable, sources, out, args)
                   for name, group, _, enable in chosen}
        results = {name: future.result() for name, future in futures.items()}

    # TABLE
    print()
    print(f"lane {MUTATED_LANE}; FIFO entry {GROUPS['fifo'][5]}, row_top word {GROUPS['row_top'][5]}, "
          f"row_current word {GROUPS['row_current'][5]}, packer entry {GROUPS['packer'][5]}")
    print("failed runs of the sign-off bench, of the gate check by its checker, and by its bench alone")
    print(f"{'mutant':24s} {'verdict':9s} {'bench':>5s} {'gates':>5s} {'other':>5s} {'time':>6s}  change")
    for name, _, change, _ in chosen:
        result = results[name]
        print(f"{name:24s} {result['verdict']:9s} {len(result['bench']):5d} {len(result['gates']):5d} "
              f"{len(result['gate_bench']):5d} {result['seconds']:5.0f}s  {change}")
        if result["error"]:
            print(f"    error: {result['error']}")
        if result["bench"]:
            print(f"    bench {result['bench'][0][0]}: {result['bench'][0][1]}")
        if result["gates"]:
            print(f"    gates {result['gates'][0][0]}: {result['gates'][0][1]}")
        if result["gate_bench"] and not result["gates"]:
            print(f"    other {result['gate_bench'][0][0]}: {result['gate_bench'][0][1]}")

    bad = [name for name, result in results.items() if result["verdict"] != "caught"]
    caught = len(results) - len(bad)
    print(f"{caught} of {len(results)} mutants caught in {time.monotonic() - began:.0f} s"
          + (f"; not judged or survived: {' '.join(bad)}" if bad else ""))
    sys.exit(1 if bad else 0)


if __name__ == "__main__":
    main()
