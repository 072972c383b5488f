#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from cell_models import write_cell_models

# Bench run of each activity window
RUN_TESTS = {"workload": "workload", "idle": "idle", "recovery": "branch"}


class ActivityError(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise ActivityError(f"could not run {Path(command[0]).name}: {error}")
    return result.returncode


# A bench run passes when its last line says so, after which Verilator adds lines of its own
# that start with a dash.
def bench_passed(log):
    lines = [line for line in Path(log).read_text().splitlines() if line.strip() and not line.startswith("- ")]
    return bool(lines) and lines[-1].strip() == "BENCH PASS"


# Verilator writes each package as a top scope of its own, which the timer's reader refuses, so
# only the bench's scope is kept. Its writer indents one space a level.
def keep_bench_scope(saif, top):
    kept = saif.with_suffix(".top.saif")
    state = "head"
    with open(saif) as source, open(kept, "w") as out:
        for line in source:
            text = line.rstrip("\n")
            if state == "head" and text.startswith(" (INSTANCE "):
                state = "skip"
            if state == "head":
                out.write(line)
            elif state == "skip" and text == f" (INSTANCE {top}":
                state = "keep"
            if state == "keep":
                out.write(line)
                if text == " )":
                    state = "done"
        out.write(")\n")
    if state != "done":
        raise ActivityError(f"{saif} has no complete scope {top}")
    kept.replace(saif)


# The first pass finds the window from the bench's own figures and the second records it.
def record(binary, name, build, period_ns, timeout):
    test = RUN_TESTS[name]
    started = time.monotonic()
    log = build / f"{name}.log"
    code = run([str(binary), f"+test={test}", f"+period_ns={period_ns}"], log, timeout)
    if code != 0 or not bench_passed(log):
        raise ActivityError(f"{name} run failed (exit {code}), see {log}")
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", log.read_text(), re.MULTILINE))
    window = [figures.get(f"{name}_start_ns"), figures.get(f"{name}_end_ns")]
    if None in window:
        raise ActivityError(f"{log} has no FIGURE {name}_start_ns and {name}_end_ns")
    start_ps, end_ps = (round(float(value) * 1000) for value in window)
    if end_ps <= start_ps:
        raise ActivityError(f"{name} window {start_ps} to {end_ps} ps is empty")

    saif = build / f"{name}.saif"
    saif.unlink(missing_ok=True)
    traced_log = build / f"{name}_activity.log"
    code = run([str(binary), f"+test={test}", f"+period_ns={period_ns}",
                f"+activity_from_ps={start_ps}", f"+activity_to_ps={end_ps}", f"+activity_file={saif}"],
               traced_log, timeout)
    if code != 0 or not bench_passed(traced_log) or not saif.exists():
        raise ActivityError(f"{name} run with activity failed (exit {code}), see {traced_log}")
    keep_bench_scope(saif, "tb_alwar_ssq")
    return (f"activity {name}: {start_ps / 1000:.0f} to {end_ps / 1000:.0f} ns ({(end_ps - start_ps) / 1000:.0f} ns) "
            f"of test={test} in {saif}, {time.monotonic() - started:.0f} s")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bench", nargs="+", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--dut", default="alwar_ssq", help="top module of the netlist")
    parser.add_argument("--harness", default="scripts/activity_main.cpp")
    parser.add_argument("--runs", nargs="+", default=list(RUN_TESTS), choices=list(RUN_TESTS))
    parser.add_argument("--period-ns", default="7.299")
    parser.add_argument("--build", default="build/checks/activity")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()

    for name in [args.netlist, args.liberty, args.harness] + args.bench + args.models:
        if not os.access(name, os.R_OK):
            raise ActivityError(f"input {name} is missing or unreadable")
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    # MODELS AND BUILD
    # Verilator skips names that start with an underscore unless told, and most nets of the
    # netlist have such names. Signals are not kept public. That was done against a false AHB
    # error from before the bench drove its AHB inputs from its top module, and it made the runs
    # far slower for the same activity files.
    try:
        models = write_cell_models(args.liberty, build)
    except (OSError, RuntimeError) as error:
        raise ActivityError(f"no cell models: {error}")
    objects = build / "obj"
    started = time.monotonic()
    code = run(["verilator", "--cc", "--exe", "--build", "--timing", "--trace-saif", "--trace-underscore",
                "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "tb_alwar_ssq", f"-DSSQ_DUT={args.dut}",
                "-Mdir", str(objects),
                "-j", str(args.threads), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0",
                "--output-split", "20000", "--output-split-cfuncs", "2000",
                *args.bench, *map(str, models), *args.models, args.netlist, args.harness],
               build / "verilate.log", args.timeout)
    if code != 0:
        raise ActivityError(f"verilator exited with {code}, see {build / 'verilate.log'}")
    binary = objects / "Vtb_alwar_ssq"
    print(f"activity: model built in {time.monotonic() - started:.0f} s", flush=True)

    # RUNS
    # Each window's two passes run one after the other, and the windows side by side, one
    # simulation a thread.
    with ThreadPoolExecutor(max_workers=max(1, min(args.threads, len(args.runs)))) as pool:
        jobs = [pool.submit(record, binary, name, build, args.period_ns, args.timeout) for name in args.runs]
    errors = []
    for job in jobs:
        try:
            print(job.result(), flush=True)
        except ActivityError as error:
            errors.append(str(error))
    if errors:
        raise ActivityError("; ".join(errors))


try:
    main()
except ActivityError as error:
    print(f"activity: {error}")
    sys.exit(1)
