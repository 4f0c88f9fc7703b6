#!/usr/bin/env python3
import argparse
import json
import subprocess
import sys
import time
from pathlib import Path

REVIEW_DIR = Path(__file__).resolve().parent
ROOT = REVIEW_DIR.parent.parent
sys.path.insert(0, str(ROOT / "tests" / "gate"))

import gate_sim
from gate_sim import CheckFailed, log

BENCH = REVIEW_DIR / "bist_window_tb.sv"
TOP = "bist_window_tb"


# BUILD
def build(args):
    verilator = gate_sim.need_tool("verilator")
    design = json.loads((ROOT / "design.json").read_text())
    sources = [ROOT / name for name in design["files"]]
    for replacement in args.rtl_replace:
        matches = [index for index, path in enumerate(sources) if path.name == replacement.name]
        if len(matches) != 1:
            raise CheckFailed(f"{replacement.name} is not a design file")
        sources[matches[0]] = replacement.resolve()
    kit = [gate_sim.STDCELL, gate_sim.PRIMITIVES, gate_sim.PADS, gate_sim.SRAM / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    kit += [gate_sim.SRAM / f"RM_IHPSG13_1P_512x{width}_c2_bm_bist.v" for width in (32, 64)]
    for path in sources + kit:
        if not path.is_file():
            raise CheckFailed(f"{path} not found")

    # The input pad models declare their pad pin inout (ASSIGNIN), as in the BIST fault runs
    objects = args.work / "obj"
    command = [verilator, "--binary", "--timing", "-j", str(args.jobs), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ASSIGNIN", "-DFUNCTIONAL",
               "--top-module", TOP, "-Mdir", str(objects), "-o", TOP,
               str(BENCH)] + [str(path) for path in sources + kit]
    gate_sim.run_step("compile", command, args.work / "compile.log", args.compile_timeout)
    return objects / TOP


# RUN AND VERDICT
# The bench judges every offset itself. A run counts only if it printed its calibration, one
# line for each offset and a closing verdict.
def simulate(args, binary):
    log_path = args.work / "simulation.log"
    start = time.monotonic()
    with open(log_path, "w") as output:
        try:
            result = subprocess.run([str(binary)], stdout=output, stderr=subprocess.STDOUT, cwd=args.work,
                                    timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckFailed(f"simulation timed out after {args.timeout} s (see {log_path})")
    lines = log_path.read_text().splitlines()
    for line in lines:
        if line.startswith(("calibration:", "offset ")):
            log(line)
    log(f"simulation: {time.monotonic() - start:.0f} s")
    if result.returncode != 0:
        raise CheckFailed(f"simulation failed with exit code {result.returncode} (see {log_path})")
    verdicts = [line for line in lines if line.startswith("BIST WINDOW")]
    if not verdicts:
        raise CheckFailed(f"simulation ended without a verdict (see {log_path})")
    if not verdicts[-1].startswith("BIST WINDOW PASS") or len(verdicts) != 1:
        raise CheckFailed(verdicts[0].removeprefix("BIST WINDOW FAIL: "))
    offsets = [line for line in lines if line.startswith("offset ")]
    if len(offsets) < args.min_offsets or not all(line.endswith("PASS") for line in offsets):
        raise CheckFailed(f"{len(offsets)} offset lines, expected at least {args.min_offsets}, all passing")
    return verdicts[0].removeprefix("BIST WINDOW PASS: ")


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--rtl-replace", type=Path, action="append", default=[],
                        help="a file that stands in for the design file of the same name")
    parser.add_argument("--min-offsets", type=int, default=11)
    parser.add_argument("--timeout", type=int, default=600, help="simulation limit in seconds")
    parser.add_argument("--compile-timeout", type=int, default=1200)
    args = parser.parse_args()
    args.work = args.work.resolve()
    args.work.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    try:
        summary = simulate(args, build(args))
    except CheckFailed as failure:
        log(f"BIST WINDOW FAIL: {failure}")
        return 1
    log(f"BIST WINDOW PASS: {summary} ({time.monotonic() - start:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
