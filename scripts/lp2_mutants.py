#!/usr/bin/env python3
"""Runs the gate check and the bench on hand-made mutants of the second low-power RTL's gate enables."""

import argparse
import concurrent.futures
import pathlib
import shlex
import shutil
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import lp_gate_check  # noqa: E402
import lp_mutants  # noqa: E402
from lp_mutants import RunError, replace_once  # noqa: E402

ROOT = lp_mutants.ROOT
CONFIG = "signoff/pershore_fpc_lp2.toml"
FOLDER = "lp2"
LANE_FILE = "rtl/fpc_lane.sv"
MUTATED_LANE = 1
AXIS_IN = "rtl/fpc_axis_in.sv"
AXIS_OUT = "rtl/fpc_axis_out.sv"
STRUCTURE_CHECK = "scripts/gate_structure.py"

# FINE GATES
# Each group: file, instance in the lane, gate enable, anchor before the gate, index variable and index.
GROUPS = {
    "fifo": ("rtl/fpc_lane_fifo.sv", "fpc_lane_fifo u_fifo (", "entry_write",
             "assign entry_write = push && write_index == 4'(e);", "e", 5),
    "row_top": ("rtl/fpc_predictor.sv", "fpc_predictor u_predictor (", "word_write",
                "assign word_write = sum_valid && sum_x == 4'(w);", "w", 7),
    "row_current": ("rtl/fpc_predictor.sv", "fpc_predictor u_predictor (", "word_write",
                    "assign word_write = recon_valid && delay_x[6] == 4'(w);", "w", 9),
    "packer": ("rtl/fpc_packer.sv", "fpc_packer u_packer (", "first_write || second_write",
               "assign second_write = second_free && write_slot[(i + DEPTH - 1) % DEPTH];", "i", 3),
}

NEXT_ENTRY = {
    "fifo": "push && write_index == 4'(e + 1)",
    "row_top": "sum_valid && sum_x == 4'(w + 1)",
    "row_current": "recon_valid && delay_x[6] == 4'(w + 1)",
    "packer": "write_slot[(i + 1) % DEPTH] || second_free && write_slot[i]",
}

# PORT GATES
# Each gate: file, its enable's assignment, its instance, and the anchor and text of its
# register's own load enable.
PORTS = {
    "head": (AXIS_IN, "assign head_load = head_free && (skid_valid || take);", "fpc_clock_gate u_head_cg (",
             "always_ff @(posedge head_clk) begin", "if (head_free) begin"),
    "skid": (AXIS_IN, "assign skid_load = !skid_valid && !head_free && take;", "fpc_clock_gate u_skid_cg (",
             "always_ff @(posedge skid_clk) begin", "if (!skid_valid) begin"),
    "out": (AXIS_OUT, "assign out_load = rst || (out_free && (spare_valid || fetch || m_axis_tvalid));",
            "fpc_clock_gate u_out_cg (", "always_ff @(posedge out_clk) begin", "end else if (out_free) begin"),
    "spare": (AXIS_OUT, "assign spare_load = fetch && !out_free;", "fpc_clock_gate u_spare_cg (",
              "always_ff @(posedge spare_clk) begin", "if (fetch) begin"),
}

# MUTANTS
# (name, gate, kind, change, new text). Kinds: enable and test of a fine gate in one entry of one
# lane, and enable, test, own and clock of a port gate, where own replaces the register's own load
# enable and clock hangs the register from the free clock. A clock mutant can keep every value, as
# the output register's does under its own load enable, so each is also synthesized and judged by
# the clock structure check.
MUTANTS = []
for group in GROUPS:
    MUTANTS += [
        (f"{group}_open", group, "enable", "enable held at 1", "1'b1"),
        (f"{group}_shut", group, "enable", "enable held at 0", "1'b0"),
        (f"{group}_next", group, "enable", "opens on the next entry's write", NEXT_ENTRY[group]),
        (f"{group}_no_test", group, "test", "test enable tied to 0", "1'b0"),
    ]

for port, narrowed in {
    "head": [("no_skid", "without skid_valid", "head_free && take"),
             ("no_take", "without take", "head_free && skid_valid"),
             ("no_free", "without head_free", "skid_valid || take")],
    "skid": [("no_free", "without !head_free", "!skid_valid && take"),
             ("no_take", "without take", "!skid_valid && !head_free")],
    "out": [("no_rst", "without rst", "out_free && (spare_valid || fetch || m_axis_tvalid)"),
            ("no_valid", "without m_axis_tvalid", "rst || (out_free && (spare_valid || fetch))"),
            ("no_fetch", "without fetch", "rst || (out_free && (spare_valid || m_axis_tvalid))"),
            ("no_free", "without out_free", "rst || spare_valid || fetch || m_axis_tvalid")],
    "spare": [("no_free", "without !out_free", "fetch"),
              ("no_fetch", "without fetch", "!out_free")],
}.items():
    MUTANTS += [
        (f"{port}_open", port, "enable", "enable held at 1", "1'b1"),
        (f"{port}_shut", port, "enable", "enable held at 0", "1'b0"),
    ]
    MUTANTS += [(f"{port}_{suffix}", port, "enable", change, text) for suffix, change, text in narrowed]
    MUTANTS += [
        (f"{port}_no_test", port, "test", "test enable tied to 0", "1'b0"),
        (f"{port}_own", port, "own", "register's own load enable dropped", "1'b1"),
        (f"{port}_bypass", port, "clock", "register on the free clock", "clk"),
    ]

# Mutants that change no function and no gate pulse, so no test can catch them. Each must survive.
EQUIVALENT = {
    "skid_no_valid": ("skid", "enable", "without !skid_valid", "!head_free && take",
                      "s_axis_tready is low in every cycle after one that leaves skid_valid high with the head "
                      "blocked, so take never meets skid_valid and !head_free"),
    "out_no_spare": ("out", "enable", "without spare_valid", "rst || (out_free && (fetch || m_axis_tvalid))",
                     "spare_valid rises only while m_axis_tvalid waits, and m_axis_tvalid stays high until "
                     "the spare empties, so spare_valid never stands without m_axis_tvalid"),
}
MUTANTS += [(name, gate, kind, change, text) for name, (gate, kind, change, text, _) in EQUIVALENT.items()]


def replace_after(text, anchor, old, new, where):
    """Replaces the first old after the anchor, which must appear once."""
    if text.count(anchor) != 1:
        raise RunError(f"{where}: expected the text once, found it {text.count(anchor)} times: {anchor}")
    split = text.index(anchor) + len(anchor)
    head, tail = text[:split], text[split:]
    if old not in tail:
        raise RunError(f"{where}: no '{old}' after the text: {anchor}")
    return head + tail.replace(old, new, 1)


def mutate_fine(sources, group, kind, new):
    """Gives the group's module a MUTATED parameter, set in one lane, and changes one entry's gate."""
    path, instance, enable, anchor, index, value = GROUPS[group]
    module, name = instance.split(maxsplit=1)

    lane = sources / LANE_FILE
    lane.write_text(replace_once(lane.read_text(), instance,
                                 f"{module} #(.MUTATED(LANE == {MUTATED_LANE})) {name}", lane))

    # Both row groups have the same text, so the pin taken is the first one after the anchor.
    target = sources / path
    text = replace_once(target.read_text(), f"module {module} (", f"module {module} #(parameter bit MUTATED = 0) (",
                        target)
    pin, original = (".enable    ", enable) if kind == "enable" else (".test_mode ", "test_mode")
    chosen = f"(MUTATED && {index} == {value}) ? ({new}) : ({original})"
    target.write_text(replace_after(text, anchor, f"{pin}({original}),", f"{pin}({chosen}),", target))


def mutate_port(sources, port, kind, new):
    path, assignment, instance, block, own = PORTS[port]
    target = sources / path
    text = target.read_text()
    if kind == "enable":
        name = assignment.split()[1]
        text = replace_once(text, assignment, f"assign {name} = {new};", target)
    elif kind == "test":
        text = replace_after(text, instance, ".test_mode (test_mode),", f".test_mode ({new}),", target)
    elif kind == "clock":
        text = replace_once(text, block, block.replace(f"{port}_clk", new), target)
    else:
        condition = own[own.index("("):own.rindex(")") + 1]
        text = replace_after(text, block, own, own.replace(condition, f"({new})"), target)
    target.write_text(text)


def check_structure(folder, args):
    """Failures of the clock structure check on a synthesized copy; RunError when either did not run."""
    files = sorted(str(path) for path in (folder / "src" / "rtl").glob("*.sv"))
    command = shlex.split(args.synthesize) + [f"BUILD={folder}", f"RTL_FILES={' '.join(files)}",
                                              f"THREADS={args.synthesis_threads}"]
    with open(folder / "synth_make.log", "w") as handle:
        if subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode:
            raise RunError(f"synthesis failed, see {folder / 'synth_make.log'}")

    netlist = folder / "synth.v"
    check = subprocess.run([sys.executable, str(ROOT / STRUCTURE_CHECK), str(netlist)], cwd=ROOT,
                           capture_output=True, text=True)
    (folder / "gate_structure.txt").write_text(check.stdout + check.stderr)
    failures = [line[len("FAIL "):] for line in check.stdout.splitlines() if line.startswith("FAIL ")]
    if check.returncode not in (0, 1) or bool(check.returncode) != bool(failures):
        raise RunError(f"structure check exited {check.returncode}, see {folder / 'gate_structure.txt'}")
    if any(failure.startswith(f"{netlist}:") and "gated flops" not in failure for failure in failures):
        raise RunError(f"structure check could not read {netlist}: {failures[0]}")
    return failures[:-1]


def judge(name, gate, kind, new, sources, out, args):
    build = out / name
    folder = build / FOLDER
    shutil.rmtree(build, ignore_errors=True)
    folder.mkdir(parents=True)
    began = time.monotonic()
    result = {"gates": [], "gate_bench": [], "bench": [], "bench_run": False, "clocks": [], "clocks_run": False,
              "error": ""}
    try:
        shutil.copytree(sources, folder / "src")
        if gate in GROUPS:
            mutate_fine(folder / "src", gate, kind, new)
        elif gate in PORTS:
            mutate_port(folder / "src", gate, kind, new)
        lp_mutants.write_design(folder / "src", folder)

        checks = lp_gate_check.gate_check(folder / "design.json", folder / "gate_check", args.simulator,
                                          [ROOT / model for model in args.models], args.gate_jobs, args.checkers,
                                          args.summaries, args.test_mode, args.opened)
        errors = [f"{run}: {first}" for run, verdict, first in checks if verdict == "error"]
        if errors:
            raise RunError("gate check did not run: " + "; ".join(errors))
        result["gates"] = [(run, first) for run, verdict, first in checks if verdict == "gate"]
        result["gate_bench"] = [(run, first) for run, verdict, first in checks if verdict == "bench"]

        # The sign-off bench runs where the gate check's checker passed, or on every mutant when asked.
        if args.all_benches or gate is None or not result["gates"]:
            result["bench_run"] = True
            result["bench"] = lp_mutants.run_bench(build, args.bench_jobs, CONFIG, FOLDER)

        # The unmutated copy and every clock mutant are synthesized for the structure check.
        if args.synthesize and (gate is None or kind == "clock"):
            result["clocks_run"] = True
            result["clocks"] = check_structure(folder, args)
    except (RunError, OSError, subprocess.CalledProcessError) as error:
        result["error"] = str(error)
    result["seconds"] = time.monotonic() - began
    caught = bool(result["bench"] or result["gates"] or result["gate_bench"] or result["clocks"])
    if result["error"]:
        result["verdict"] = "ERROR"
    elif gate is None:
        result["verdict"] = "FAILS" if caught else "passes"
    elif name in EQUIVALENT:
        result["verdict"] = "CAUGHT" if caught else "equivalent"
    else:
        result["verdict"] = "caught" if caught else "SURVIVED"
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sources", required=True, help="patched second low-power sources")
    parser.add_argument("--out", required=True, help="folder for the mutants' builds")
    parser.add_argument("--simulator", required=True, help="simulator command of the gate check")
    parser.add_argument("--models", nargs="+", default=[], help="models of cells and macros for the gate check")
    parser.add_argument("--checkers", nargs="+", required=True, help="checker and binding files of the gate check")
    parser.add_argument("--summaries", type=int, required=True, help="gate check summaries of each run")
    parser.add_argument("--test-mode", action="store_true", help="repeat every gate check run with test_mode high")
    parser.add_argument("--opened", choices=["workload", "any"], default="any")
    parser.add_argument("--parallel", type=int, default=4, help="mutants at once")
    parser.add_argument("--bench-jobs", type=int, default=1, help="threads of each sign-off bench")
    parser.add_argument("--gate-jobs", type=int, default=1, help="gate check runs at once for each mutant")
    parser.add_argument("--all-benches", action="store_true", help="run the sign-off bench on every mutant")
    parser.add_argument("--synthesize", help="make command that synthesizes a copy, given BUILD, RTL_FILES and THREADS")
    parser.add_argument("--synthesis-threads", type=int, default=1, help="threads of each synthesis")
    parser.add_argument("--only", nargs="*", help="mutant names")
    args = parser.parse_args()

    sources = pathlib.Path(args.sources).resolve()
    out = pathlib.Path(args.out).resolve()
    names = [mutant[0] for mutant in MUTANTS]
    if args.only and set(args.only) - set(names):
        raise SystemExit(f"unknown mutants: {' '.join(sorted(set(args.only) - set(names)))}")
    began = time.monotonic()

    # The unmutated copy first, since a failure there would make every mutant look caught.
    first = judge("none", None, None, None, sources, out, args)
    print(f"{'none':20s} {first['verdict']:10s} no change ({first['seconds']:.0f} s)", flush=True)
    if first["verdict"] != "passes":
        for run, error in first["bench"] + first["gates"] + first["gate_bench"]:
            print(f"    {run}: {error}")
        for failure in first["clocks"]:
            print(f"    clocks: {failure}")
        if first["error"]:
            print(f"    {first['error']}")
        raise SystemExit("the unmutated copy does not pass, so no mutant is judged")

    chosen = [mutant for mutant in MUTANTS if not args.only or mutant[0] in args.only]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.parallel) as pool:
        futures = {name: pool.submit(judge, name, gate, kind, new, sources, out, args)
                   for name, gate, kind, _, new in chosen}
        results = {}
        for name, future in futures.items():
            results[name] = future.result()
            print(f"{name:20s} {results[name]['verdict']:10s} ({results[name]['seconds']:.0f} s)", flush=True)

    # TABLE
    print()
    print(f"fine gates in lane {MUTATED_LANE}: FIFO entry {GROUPS['fifo'][5]}, row_top word {GROUPS['row_top'][5]}, "
          f"row_current word {GROUPS['row_current'][5]}, packer entry {GROUPS['packer'][5]}")
    print("failed runs of the gate check by its checker and by its bench alone, of the sign-off bench, and "
          "failures of the clock structure check (- where it was not run)")
    print(f"{'mutant':20s} {'verdict':10s} {'gates':>5s} {'other':>5s} {'bench':>5s} {'clock':>5s} "
          f"{'time':>6s}  change")
    for name, _, _, change, _ in chosen:
        result = results[name]
        bench = f"{len(result['bench']):5d}" if result["bench_run"] else f"{'-':>5s}"
        clocks = f"{len(result['clocks']):5d}" if result["clocks_run"] else f"{'-':>5s}"
        print(f"{name:20s} {result['verdict']:10s} {len(result['gates']):5d} {len(result['gate_bench']):5d} "
              f"{bench} {clocks} {result['seconds']:5.0f}s  {change}")
        if result["error"]:
            print(f"    error: {result['error']}")
        if result["gates"]:
            print(f"    gates {result['gates'][0][0]}: {result['gates'][0][1]}")
        if result["gate_bench"] and not result["gates"]:
            print(f"    other {result['gate_bench'][0][0]}: {result['gate_bench'][0][1]}")
        if result["bench"]:
            print(f"    bench {result['bench'][0][0]}: {result['bench'][0][1]}")
        if result["clocks"]:
            print(f"    clock {result['clocks'][0]}")
        if name in EQUIVALENT:
            print(f"    equivalent: {EQUIVALENT[name][4]}")

    bad = [name for name, result in results.items() if result["verdict"] not in ("caught", "equivalent")]
    caught = sum(result["verdict"] == "caught" for result in results.values())
    equivalent = sum(result["verdict"] == "equivalent" for result in results.values())
    print(f"{caught} of {len(results) - equivalent} mutants caught and {equivalent} equivalent left alone "
          f"in {time.monotonic() - began:.0f} s" + (f"; not judged, survived or wrongly listed: {' '.join(bad)}"
                                                     if bad else ""))
    sys.exit(1 if bad else 0)


if __name__ == "__main__":
    main()
