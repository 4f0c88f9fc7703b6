#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

import gate_sim
from gate_sim import CheckFailed, log

GATE_DIR = gate_sim.GATE_DIR
ROOT = GATE_DIR.parent.parent
BENCH = GATE_DIR / "bist_faults_tb.sv"
TOP = "bist_faults_tb"

# Wrapper instances in the order of their bist_fail bits, with data widths.
MACROS = [
    ("u_core.u_linebuf.u_ref_a0", 32),
    ("u_core.u_linebuf.u_ref_a1", 32),
    ("u_core.u_linebuf.u_ref_a2", 32),
    ("u_core.u_linebuf.u_ref_a3", 32),
    ("u_core.u_linebuf.u_ref_b0", 32),
    ("u_core.u_linebuf.u_ref_b1", 32),
    ("u_core.u_linebuf.u_ref_b2", 32),
    ("u_core.u_linebuf.u_scan0", 64),
    ("u_core.u_linebuf.u_scan1", 64),
    ("u_core.u_density.u_lut", 32),
    ("u_core.u_mac_array.u_zone0", 64),
    ("u_core.u_mac_array.u_zone1", 64),
]
CLEAN = 12
RUN_CODES = "0123456789abc"

BIST_CYCLES_MIN = 5100
BIST_CYCLES_MAX = 5300

RECORD = re.compile(r"^BIST (-?\d+) done (\S) start_done (\S) running (\S) refused (\S) cycles (\d+) "
                    r"pins (\S+) register (\S+) pass (\S)$")


# FAULT SITES
# Macro i gets one read-data bit stuck, at 1 for even i and at 0 for odd i,
# and the bit moves across the word from macro to macro.
def fault_bit(index):
    return (7 * index + 5) % MACROS[index][1]


def fault_value(index):
    return 1 - index % 2


def macro_path(index, netlist):
    instance = f"{MACROS[index][0]}.u_macro"
    return f"dut.\\{instance} " if netlist else f"dut.{instance}"


def write_sites(work, netlist):
    lines = ["task apply_fault(input int index);", "  case (index)"]
    for index in range(len(MACROS)):
        pin = f"{macro_path(index, netlist)}.A_DOUT[{fault_bit(index)}]"
        lines.append(f"    {index}: force {pin} = 1'b{fault_value(index)};")
    lines += ["  endcase", "endtask", "", "task clear_fault(input int index);", "  case (index)"]
    for index in range(len(MACROS)):
        lines.append(f"    {index}: release {macro_path(index, netlist)}.A_DOUT[{fault_bit(index)}];")
    lines += ["  endcase", "endtask", ""]
    (work / "bist_fault_sites.svh").write_text("\n".join(lines))


def check_macros(netlist_text):
    missing = []
    for wrapper, width in MACROS:
        pattern = rf"^\s*RM_IHPSG13_1P_512x{width}_c2_bm_bist\s+\\{re.escape(wrapper)}\.u_macro\s"
        if not re.search(pattern, netlist_text, re.M):
            missing.append(f"{wrapper}.u_macro (512x{width})")
    if missing:
        raise CheckFailed(f"macro not in the netlist: {', '.join(missing)}")


# BUILDS
def kit_memory_models():
    files = [gate_sim.SRAM / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    files += [gate_sim.SRAM / f"RM_IHPSG13_1P_512x{width}_c2_bm_bist.v" for width in (32, 64)]
    return files


def build_rtl(args):
    verilator = gate_sim.need_tool("verilator")
    design = json.loads((ROOT / "design.json").read_text())
    sources = [ROOT / name for name in design["files"]]
    for replacement in args.rtl_replace:
        matches = [index for index, path in enumerate(sources) if path.name == replacement.name]
        if len(matches) != 1:
            raise CheckFailed(f"{replacement.name} is not a design file")
        sources[matches[0]] = replacement
    kit = [gate_sim.STDCELL, gate_sim.PRIMITIVES, gate_sim.PADS] + kit_memory_models()
    for path in sources + kit:
        if not path.is_file():
            raise CheckFailed(f"{path} not found")
    write_sites(args.work, netlist=False)

    # The input pad models declare their pad pin inout, which Verilator reports
    # as ASSIGNIN on the top's inputs. The models never drive it, so it is waived.
    objects = args.work / "obj"
    command = [verilator, "--binary", "--timing", "-j", str(args.jobs), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ASSIGNIN", "-DFUNCTIONAL",
               f"-I{args.work}", "--top-module", TOP, "-Mdir", str(objects), "-o", TOP,
               str(BENCH)] + [str(path) for path in sources + kit]
    gate_sim.run_step("compile", command, args.work / "compile.log", args.compile_timeout)
    return [str(objects / TOP)]


def build_netlist(args):
    netlist = gate_sim.read_netlist(args.netlist)
    check_macros(netlist[0])
    iverilog = gate_sim.need_icarus()
    vvp = gate_sim.need_tool("vvp")
    files = gate_sim.model_files(args.work, *netlist)
    write_sites(args.work, netlist=True)
    image = args.work / f"{TOP}.vvp"
    if image.exists():
        image.unlink()
    command = [iverilog, "-g2012", "-DFUNCTIONAL", f"-I{args.work}", "-s", TOP, "-o", str(image),
               str(BENCH), str(args.netlist)] + [str(path) for path in files]
    gate_sim.run_step("compile", command, args.work / "compile.log", args.compile_timeout)
    return [vvp, "-n", str(image)]


# SIMULATION
# The runs are dealt out to the jobs in turn. Every job starts from its own
# reset, so a flag left set by one fault run shows in the next run of its job.
def simulate(args, command):
    groups = [args.runs[job::args.jobs] for job in range(args.jobs)]
    groups = [group for group in groups if group]
    start = time.monotonic()
    processes = []
    for job, group in enumerate(groups):
        log_path = args.work / f"simulation_{job}.log"
        output = open(log_path, "w")
        processes.append((subprocess.Popen(command + [f"+runs={group}"], stdout=output, stderr=subprocess.STDOUT,
                                           cwd=args.work), output, log_path, group))
    lines = []
    failure = None
    for process, output, log_path, group in processes:
        remaining = args.timeout - (time.monotonic() - start)
        try:
            process.wait(timeout=max(remaining, 0.1))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            failure = failure or f"simulation timed out after {args.timeout} s (see {log_path})"
        output.close()
        text = log_path.read_text().splitlines()
        if process.returncode != 0 and failure is None:
            failure = f"simulation of runs {group} failed with exit code {process.returncode} (see {log_path})"
        if failure is None and not any(line.startswith("BIST END") for line in text):
            failure = f"simulation of runs {group} ended without BIST END (see {log_path})"
        lines += text
    if failure:
        raise CheckFailed(failure)
    log(f"simulation: {time.monotonic() - start:.0f} s in {len(groups)} jobs")
    return lines


# VERDICT
def describe(index):
    if index == CLEAN:
        return "clean run", "no fault", 0
    wrapper, _width = MACROS[index]
    return wrapper, f"A_DOUT[{fault_bit(index)}] stuck at {fault_value(index)}", 1 << index


def judge(args, lines):
    if any(line.startswith("BIST BAD RUN") for line in lines):
        raise CheckFailed("the bench did not understand the run list")
    records = {}
    for line in lines:
        if line.startswith("BIST ") and not line.startswith("BIST END"):
            found = RECORD.match(line.strip())
            if not found:
                raise CheckFailed(f"unparsed line: {line.strip()}")
            index = int(found.group(1))
            records[CLEAN if index < 0 else index] = found.groups()[1:]

    misses = []
    for code in args.runs:
        index = RUN_CODES.index(code)
        name, fault, expected = describe(index)
        if index not in records:
            misses.append(name)
            log(f"{name:28s} {fault:22s} no result                  FAIL")
            continue
        done, start_done, running, refused, cycles, pins, register, passed = records[index]
        problems = []
        if refused != "0" or running != "1":
            problems.append(f"start not accepted (running {running}, refused {refused})")
        if start_done != "0":
            problems.append("bist_done not cleared by the start")
        if done != "1":
            problems.append("bist_done not high 20,000 cycles after the start")
        elif not BIST_CYCLES_MIN <= int(cycles) <= BIST_CYCLES_MAX:
            problems.append(f"BIST took {cycles} cycles, expected {BIST_CYCLES_MIN} to {BIST_CYCLES_MAX}")
        if not re.fullmatch(r"[0-9a-f]{3}", pins) or int(pins, 16) != expected:
            problems.append(f"bist_fail {pins}, expected {expected:03x}")
        if not re.fullmatch(r"[0-9a-f]{3}", register) or int(register, 16) != expected:
            problems.append(f"BIST_FAIL reads {register}, expected {expected:03x}")
        if passed != ("1" if expected == 0 else "0"):
            problems.append(f"STATUS.bist_pass {passed}")
        verdict = "FAIL" if problems else "PASS"
        log(f"{name:28s} {fault:22s} bist_fail {pins} done {done} {cycles:>5s} cycles  {verdict}"
            + (f"  ({'; '.join(problems)})" if problems else ""))
        if problems:
            misses.append(f"{name}: {problems[0]}")
    if misses:
        raise CheckFailed(f"{len(misses)} of {len(args.runs)} runs failed: {'; '.join(misses)}")
    faults = sum(code != "c" for code in args.runs)
    clean = len(args.runs) - faults
    return (f"{faults} fault runs each set exactly their own bist_fail bit, "
            f"{clean} clean run{'s' if clean != 1 else ''} set none")


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["rtl", "gate"])
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--runs", default=RUN_CODES, help="macro indices as hex digits, c for the clean run")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--rtl-replace", type=Path, action="append", default=[],
                        help="a file that stands in for the design file of the same name")
    parser.add_argument("--timeout", type=int, default=1800, help="simulation limit in seconds")
    parser.add_argument("--compile-timeout", type=int, default=600)
    args = parser.parse_args()
    args.work = args.work.resolve()
    args.work.mkdir(parents=True, exist_ok=True)
    label = {"rtl": "RTL BIST-FAULTS", "gate": "GATE BIST-FAULTS"}[args.level]
    start = time.monotonic()
    try:
        if not args.runs or any(code not in RUN_CODES for code in args.runs):
            raise CheckFailed(f"--runs {args.runs!r} is not a list of the codes {RUN_CODES}")
        if args.level == "gate":
            if args.netlist is None:
                raise CheckFailed("--netlist is needed at gate level")
            args.netlist = args.netlist.resolve()
            command = build_netlist(args)
        else:
            command = build_rtl(args)
        summary = judge(args, simulate(args, command))
    except CheckFailed as failure:
        log(f"{label} FAIL: {failure}")
        return 1
    log(f"{label} PASS: {summary} ({time.monotonic() - start:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
