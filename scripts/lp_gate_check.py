#!/usr/bin/env python3
"""Runs release 1.1's bench on the low-power RTL with the gate check bound in, one run per plusargs entry."""

import argparse
import concurrent.futures
import json
import pathlib
import shlex
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHECKER = ROOT / "power/gate_check.sv"

# Four gate groups in each of the two lanes
CHECKERS = 8
TIMEOUT_S = 600


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def command(simulator, design, models, plusargs, strict):
    bench = design["bench"]
    words = shlex.split(simulator) + ["--top", bench["top"], "--timescale", bench["timescale"]]
    words += [f"-D{name}={value}" for name, value in bench.get("defines", {}).items()]
    words += [f"-I{folder}" for folder in design["inc"] + bench["inc"]]
    words += [str(model) for model in models] + design["files"] + bench["files"] + [str(CHECKER)]
    words += plusargs.split() + ([] if strict else ["+gate_check_partial"])
    return words


def judge(log, status):
    """Verdict of one run (pass, gate, bench or error) and its first error line."""
    lines = log.read_text(errors="replace").splitlines()
    summaries = [line for line in lines if line.startswith("GATE CHECK ")]
    gate_errors = [line for line in lines if line.startswith("GATE CHECK FAIL")
                   or not line.startswith("GATE CHECK ") and ("gated clock" in line or "never opened" in line)]
    bench_failed = any(line.startswith("BENCH FAIL") for line in lines)
    bench_passed = any(line.strip() == "BENCH PASS" for line in lines)

    if len(summaries) != CHECKERS:
        first = next((line for line in lines if "rror" in line), f"{len(summaries)} gate summaries, not {CHECKERS}")
        return "error", first.strip()
    if gate_errors:
        return "gate", gate_errors[0].strip()
    if bench_failed:
        first = next((line for line in lines if line.startswith("ERROR") or line.startswith("BENCH FAIL")), "")
        return "bench", first.strip()
    if status != 0 or not bench_passed:
        first = next((line for line in lines if "rror" in line), f"exit {status}, no BENCH PASS")
        return "error", first.strip()
    return "pass", ""


def run_one(simulator, design, models, plusargs, strict, out):
    log = out / f"{run_name(plusargs)}.log"
    words = command(simulator, design, models, plusargs, strict)
    (out / f"{run_name(plusargs)}.cmd").write_text(shlex.join(words) + "\n")
    with open(log, "w") as handle:
        try:
            status = subprocess.run(words, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            return run_name(plusargs), "error", f"timed out after {TIMEOUT_S} s"
    verdict, first = judge(log, status)
    return run_name(plusargs), verdict, first


def gate_check(design_path, out, simulator, models, jobs):
    """(run, verdict, first error) of every bench run; the workload's run must open every gate."""
    design = json.loads(pathlib.Path(design_path).read_text())
    out = pathlib.Path(out)
    out.mkdir(parents=True, exist_ok=True)
    for old in out.glob("*.log"):
        old.unlink()

    runs = design["bench"]["plusargs"]
    workload = [plusargs for plusargs in runs if "workload" in plusargs]
    if len(workload) != 1:
        return [("", "error", f"expected one workload run, found {len(workload)}")]
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(run_one, simulator, design, models, plusargs, plusargs == workload[0], out)
                   for plusargs in runs]
        return [future.result() for future in futures]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design file of the low-power sources")
    parser.add_argument("--out", required=True, help="folder for the logs")
    parser.add_argument("--simulator", required=True, help="simulator command")
    parser.add_argument("--models", nargs="+", default=[], help="models of cells and macros")
    parser.add_argument("-j", "--jobs", type=int, default=4)
    args = parser.parse_args()

    results = gate_check(args.design, args.out, args.simulator, args.models, args.jobs)
    for run, verdict, first in results:
        print(f"{run:30s} {verdict:6s} {first}")
    for log in sorted(pathlib.Path(args.out).glob("*workload*.log")):
        for line in log.read_text(errors="replace").splitlines():
            if line.startswith("GATE CHECK "):
                print(line)
    failed = [run for run, verdict, _ in results if verdict != "pass"]
    print(f"gate check: {len(results) - len(failed)} of {len(results)} runs passed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
