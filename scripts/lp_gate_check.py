#!/usr/bin/env python3
"""Runs release 1.1's bench on a low-power RTL with the gate check bound in, one run per plusargs entry."""

import argparse
import concurrent.futures
import json
import pathlib
import re
import shlex
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHECKERS = ["power/gate_checker.sv", "power/gate_check.sv"]
TEST_MODE = "+gate_check_test_mode"

# Four gate groups in each of the two lanes
SUMMARIES = 8
TIMEOUT_S = 600
SUMMARY = re.compile(r"GATE CHECK \w+ (\S+) in (\S+): .*edges per gate:([ 0-9]*)$")


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def command(simulator, design, models, checkers, plusargs, strict):
    bench = design["bench"]
    words = shlex.split(simulator) + ["--top", bench["top"], "--timescale", bench["timescale"]]
    words += [f"-D{name}={value}" for name, value in bench.get("defines", {}).items()]
    words += [f"-I{folder}" for folder in design["inc"] + bench["inc"]]
    words += [str(model) for model in models] + design["files"] + bench["files"]
    words += [str(ROOT / checker) for checker in checkers]
    words += plusargs.split() + ([] if strict else ["+gate_check_partial"])
    return words


def judge(log, status, summaries_wanted, bench_counts):
    """Verdict of one run (pass, gate, bench or error) and its first error line.

    Without bench_counts only the gate check judges the run, which must still finish with every summary.
    """
    lines = log.read_text(errors="replace").splitlines()
    summaries = [line for line in lines if line.startswith("GATE CHECK ")]
    gate_errors = [line for line in lines if line.startswith("GATE CHECK FAIL")
                   or not line.startswith("GATE CHECK ") and ("gated clock" in line or "never opened" in line)]
    bench_failed = any(line.startswith("BENCH FAIL") for line in lines)
    bench_passed = any(line.strip() == "BENCH PASS" for line in lines)

    if len(summaries) != summaries_wanted:
        first = next((line for line in lines if "rror" in line),
                     f"{len(summaries)} gate summaries, not {summaries_wanted}")
        return "error", first.strip()
    if gate_errors:
        return "gate", gate_errors[0].strip()
    if not bench_counts:
        return "pass", ""
    if bench_failed:
        first = next((line for line in lines if line.startswith("ERROR") or line.startswith("BENCH FAIL")), "")
        return "bench", first.strip()
    if status != 0 or not bench_passed:
        first = next((line for line in lines if "rror" in line), f"exit {status}, no BENCH PASS")
        return "error", first.strip()
    return "pass", ""


def run_one(simulator, design, models, checkers, plusargs, strict, summaries, out):
    log = out / f"{run_name(plusargs)}.log"
    words = command(simulator, design, models, checkers, plusargs, strict)
    (out / f"{run_name(plusargs)}.cmd").write_text(shlex.join(words) + "\n")
    with open(log, "w") as handle:
        try:
            status = subprocess.run(words, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            return run_name(plusargs), "error", f"timed out after {TIMEOUT_S} s"
    verdict, first = judge(log, status, summaries, TEST_MODE not in plusargs.split())
    return run_name(plusargs), verdict, first


def never_opened(out, runs):
    """Gates that opened in none of the runs, as 'group in instance [index]'."""
    edges = {}
    for plusargs in runs:
        for line in (out / f"{run_name(plusargs)}.log").read_text(errors="replace").splitlines():
            match = SUMMARY.match(line)
            if match:
                counts = [int(word) for word in match.group(3).split()]
                key = f"{match.group(1)} in {match.group(2)}"
                edges[key] = [a + b for a, b in zip(edges.get(key, [0] * len(counts)), counts)]
    return [f"{key} [{gate}]" for key, counts in edges.items() for gate, count in enumerate(counts) if count == 0]


def gate_check(design_path, out, simulator, models, jobs, checkers=CHECKERS, summaries=SUMMARIES,
               test_mode=False, opened="workload"):
    """(run, verdict, first error) of every bench run.

    With opened "workload" the workload's run must open every gate, with "any" each gate must open
    in some run with test_mode low. With test_mode, every run is repeated with test_mode held high,
    and only the gate check judges the repeat.
    """
    design = json.loads(pathlib.Path(design_path).read_text())
    out = pathlib.Path(out)
    out.mkdir(parents=True, exist_ok=True)
    for old in out.glob("*.log"):
        old.unlink()

    runs = design["bench"]["plusargs"]
    workload = [plusargs for plusargs in runs if "workload" in plusargs]
    if len(workload) != 1:
        return [("", "error", f"expected one workload run, found {len(workload)}")]
    strict = {plusargs: opened == "workload" and plusargs == workload[0] for plusargs in runs}
    if test_mode:
        strict.update({f"{plusargs} {TEST_MODE}": False for plusargs in runs})
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(run_one, simulator, design, models, checkers, plusargs, wanted, summaries, out)
                   for plusargs, wanted in strict.items()]
        results = [future.result() for future in futures]

    if opened == "any" and all(verdict != "error" for _, verdict, _ in results):
        shut = never_opened(out, runs)
        if shut:
            results.append(("all runs", "gate", f"{len(shut)} gates never opened: {', '.join(shut[:4])}"))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design file of the low-power sources")
    parser.add_argument("--out", required=True, help="folder for the logs")
    parser.add_argument("--simulator", required=True, help="simulator command")
    parser.add_argument("--models", nargs="+", default=[], help="models of cells and macros")
    parser.add_argument("--checkers", nargs="+", default=CHECKERS, help="checker and binding files")
    parser.add_argument("--summaries", type=int, default=SUMMARIES, help="gate check summaries of each run")
    parser.add_argument("--test-mode", action="store_true", help="repeat every run with test_mode held high")
    parser.add_argument("--opened", choices=["workload", "any"], default="workload",
                        help="where every gate must open: in the workload's run, or in any run")
    parser.add_argument("-j", "--jobs", type=int, default=4)
    args = parser.parse_args()

    results = gate_check(args.design, args.out, args.simulator, args.models, args.jobs, args.checkers,
                         args.summaries, args.test_mode, args.opened)
    for run, verdict, first in results:
        print(f"{run:30s} {verdict:6s} {first}")
    for log in sorted(pathlib.Path(args.out).glob("*workload*.log")):
        if TEST_MODE.lstrip("+") in log.name:
            continue
        for line in log.read_text(errors="replace").splitlines():
            if line.startswith("GATE CHECK "):
                print(line)
    failed = [run for run, verdict, _ in results if verdict != "pass"]
    print(f"gate check: {len(results) - len(failed)} of {len(results)} runs passed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
