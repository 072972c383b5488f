#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

from cell_models import write_cell_models

CHAINS = 8

failures = 0


def verdict(ok, text):
    global failures
    print(("PASS " if ok else "FAIL ") + text)
    if not ok:
        failures += 1


def finish():
    print(f"SCAN_SHIFT CHECK FAILED ({failures})" if failures else "SCAN_SHIFT CHECK PASSED")
    sys.exit(1 if failures else 0)


def give_up(text):
    verdict(False, text)
    finish()


def run(command, log, timeout):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except (OSError, subprocess.TimeoutExpired) as error:
            give_up(f"could not run {command[0]}: {error}")
    if result.returncode != 0:
        give_up(f"{command[0]} exited with {result.returncode}, see {log}")


# Chain lengths from the table at the head of the stitching report
def chain_lengths(report):
    lengths = {}
    lines = report.read_text().splitlines()
    if not lines or lines[0].split()[:3] != ["chain", "length", "clock"]:
        give_up(f"{report} does not start with the chain table")
    for line in lines[1:]:
        if not line.strip():
            break
        match = re.fullmatch(r"\s*(\d+)\s+(\d+)\s+(clk|hclk)\s+\S+\s+\S+\s*", line)
        if not match:
            give_up(f"unparsed line in {report}: {line.strip()}")
        lengths[int(match.group(1))] = (int(match.group(2)), match.group(3))
    if sorted(lengths) != list(range(CHAINS)):
        give_up(f"{report} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--bench", default="tests/scan/tb_scan_shift.sv")
    parser.add_argument("--dut", default="alwar_ssq", help="top module of the netlist")
    parser.add_argument("--build", default="build/checks/scan")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    for name in [args.netlist, args.report, args.liberty, args.bench] + args.models:
        if not os.access(name, os.R_OK):
            give_up(f"input {name} is missing or unreadable")
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)

    # CHAINS
    lengths = chain_lengths(Path(args.report))
    flops = len(re.findall(r"^\s*sg13g2_sdf\w+\s", Path(args.netlist).read_text(), re.MULTILINE))
    total = sum(length for length, _ in lengths.values())
    verdict(total == flops, f"report: {CHAINS} chains of {total} flops, netlist has {flops} scan flops")
    clocks = [lengths[k][1] for k in range(CHAINS)]
    verdict(clocks == ["clk"] * (CHAINS - 1) + ["hclk"],
            f"report: chains 0 to {CHAINS - 2} on clk and chain {CHAINS - 1} on hclk ({' '.join(clocks)})")

    # CELL MODELS
    try:
        models = write_cell_models(args.liberty, build)
    except (OSError, RuntimeError) as error:
        give_up(f"no cell models: {error}")

    # BUILD AND RUN
    binary = build / "obj" / "Vtb_scan_shift"
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", "tb_scan_shift", f"-DSSQ_DUT={args.dut}", "-Mdir", str(build / "obj"),
         "-j", str(args.threads), args.bench, *map(str, models), *args.models, args.netlist],
        build / "verilate.log", args.timeout)
    text_lengths = ",".join(str(lengths[k][0]) for k in range(CHAINS))
    run([str(binary), f"+lengths={text_lengths}"], build / "shift.log", args.timeout)

    # RESULTS
    seen = set()
    for line in (build / "shift.log").read_text().splitlines():
        match = re.match(r"(PASS|FAIL) chain (\d+): ", line)
        if match:
            seen.add(int(match.group(2)))
            verdict(match.group(1) == "PASS", line.split(" ", 1)[1])
        elif line.startswith("scan shift:"):
            print(line)
    verdict(seen == set(range(CHAINS)), f"bench reported chains {sorted(seen)}")
    finish()


main()
