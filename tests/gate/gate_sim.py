#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

GATE_DIR = Path(__file__).resolve().parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
STDCELL = KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
PRIMITIVES = KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"
PADS = KIT / "sg13g2_io" / "verilog" / "sg13g2_io.v"
SRAM = KIT / "sg13g2_sram" / "verilog"

# Physical-only masters that the kit ships without a Verilog model.
PHYSICAL_ONLY = ["bondpad_*"]

# Flops and latches switch their outputs this long after the clock, so a
# flop behind a deeper zero-delay clock tree still sees the old data.
CLOCK_TO_Q_NS = 0.1

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)", re.M)
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")

MIN_CHECKED_BITS = 512
MAX_IMBALANCE = 0.01

RESET_OUTPUTS = ["link_pause", "ofs_clk", "ofs_strobe", "spi_miso", "irq", "bist_done", "bist_fail", "ofs_data"]
RESET_CHECK_FROM = 32
RESET_CHECK_TO = 64


class CheckFailed(Exception):
    pass


def log(message):
    print(message, flush=True)


# NETLIST
def read_netlist(path):
    if not path.is_file():
        raise CheckFailed(f"netlist {path} not found")
    text = path.read_text()
    masters = {}
    for master, _name in INSTANCE.findall(text):
        if master not in KEYWORDS:
            masters[master] = masters.get(master, 0) + 1
    defined = set(MODULE.findall(text))
    if "ruffe_c2c" not in defined:
        raise CheckFailed(f"netlist {path} has no module ruffe_c2c")
    return text, masters, defined


# CELL MODELS
def delayed_cells(work):
    if not STDCELL.is_file():
        raise CheckFailed(f"standard-cell model {STDCELL} not found")
    text = STDCELL.read_text()
    output = re.compile(r"^(\s*)buf\s*\((Q|Q_N)\s*,", re.M)
    pieces = []
    position = 0
    sequential = 0
    for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.M | re.S):
        body = match.group(0)
        if not re.search(r"\bihp_(dff|latch)\w*\s*\(", body) or "GCLK" in body:
            continue
        changed, count = output.subn(rf"\1buf #({CLOCK_TO_Q_NS}) (\2,", body)
        if count == 0:
            raise CheckFailed(f"no output buffer to delay in kit cell {match.group(1)}")
        pieces.append(text[position:match.start()])
        pieces.append(changed)
        position = match.end()
        sequential += 1
    pieces.append(text[position:])
    if sequential == 0:
        raise CheckFailed(f"no flop or latch found in {STDCELL}")
    path = work / "sg13g2_stdcell_delayed.v"
    path.write_text("".join(pieces))
    return path, sequential


def model_files(work, netlist_text, masters, defined):
    cells, sequential = delayed_cells(work)
    files = [cells, PRIMITIVES, PADS]
    for path in files[1:]:
        if not path.is_file():
            raise CheckFailed(f"kit model {path} not found")

    memories = sorted(master for master in masters if master.startswith("RM_IHPSG13_"))
    for kind in sorted({master.split("_")[2] for master in memories}):
        cores = sorted(SRAM.glob(f"RM_IHPSG13_{kind}_core_behavioral*bm_bist*.v"))
        if not cores:
            raise CheckFailed(f"no behavioural SRAM core for {kind} macros in {SRAM}")
        files.append(cores[0])
    for master in memories:
        path = SRAM / f"{master}.v"
        if path.is_file():
            files.append(path)

    for path in files:
        defined |= set(MODULE.findall(path.read_text()))
    stubs = []
    missing = []
    for master in sorted(set(masters) - defined):
        if any(fnmatch.fnmatch(master, pattern) for pattern in PHYSICAL_ONLY):
            stubs.append(master)
        else:
            missing.append(master)
    if missing:
        raise CheckFailed(f"no simulation model for {' '.join(missing)}")

    # Physical-only cells get empty modules with the pins the netlist uses.
    lines = []
    for master in stubs:
        pins = set()
        for connections in re.findall(rf"^\s*{master}\s+\S+\s*\((.*?)\);", netlist_text, re.M | re.S):
            pins |= set(re.findall(r"\.(\w+)\s*\(", connections))
        pins = sorted(pins)
        lines.append(f"module {master} ({', '.join(pins)});")
        lines.extend(f"  inout {pin};" for pin in pins)
        lines.append("endmodule")
    stub_path = work / "physical_only.v"
    stub_path.write_text("\n".join(lines) + "\n")
    files.append(stub_path)
    log(f"models: {sequential} kit flops and latches with {CLOCK_TO_Q_NS} ns clock-to-Q, "
        f"{len(memories)} SRAM masters, empty models for {' '.join(stubs) or 'none'}")
    return files


# BUILD AND RUN
def need_tool(name):
    path = shutil.which(name)
    if path is None:
        raise CheckFailed(f"{name} not found on PATH")
    return path


def run_step(name, command, log_path, timeout):
    start = time.monotonic()
    with open(log_path, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckFailed(f"{name} timed out after {timeout} s (see {log_path})")
    seconds = time.monotonic() - start
    if result.returncode != 0:
        errors = [line for line in log_path.read_text().splitlines() if "error" in line.lower()]
        detail = errors[0].strip() if errors else f"exit code {result.returncode}"
        raise CheckFailed(f"{name} failed: {detail} (see {log_path})")
    log(f"{name}: {seconds:.0f} s")
    return log_path.read_text().splitlines()


def need_icarus():
    iverilog = need_tool("iverilog")
    banner = subprocess.run([iverilog, "-V"], capture_output=True, text=True).stdout
    found = re.search(r"version (\d+)\.(\d+)", banner)
    # Icarus 12 leaves the delayed inputs of the kit's $setuphold checks
    # undriven, so every flop of the kit stays X.
    if not found or int(found.group(1)) < 13:
        version = found.group(0) if found else "unknown version"
        raise CheckFailed(f"{iverilog} is {version}; the kit's cell models need Icarus Verilog 13 or later")
    return iverilog


def simulate(args, netlist, bench, top, plusargs):
    work = args.work
    work.mkdir(parents=True, exist_ok=True)
    iverilog = need_icarus()
    vvp = need_tool("vvp")
    files = model_files(work, *netlist)
    image = work / f"{top}.vvp"
    if image.exists():
        image.unlink()
    compile_command = [iverilog, "-g2012", "-DFUNCTIONAL", "-s", top, "-o", str(image),
                       str(GATE_DIR / bench), str(args.netlist)] + [str(path) for path in files]
    run_step("compile", compile_command, work / "compile.log", args.compile_timeout)
    return run_step("simulation", [vvp, "-n", str(image)] + plusargs, work / "simulation.log", args.timeout)


# SCAN SHIFT
def find_delay(scan_in, scan_out, limit):
    for delay in range(1, limit + 1):
        if all(scan_out[cycle] == scan_in[cycle - delay] for cycle in range(delay, len(scan_out))):
            return delay
    return None


def best_delay(scan_in, scan_out, limit):
    scores = []
    for delay in range(1, limit + 1):
        agree = sum(scan_out[cycle] == scan_in[cycle - delay] for cycle in range(delay, len(scan_out)))
        scores.append((agree / (len(scan_out) - delay), delay, agree))
    return max(scores)


def scan_check(args):
    netlist = read_netlist(args.netlist)
    masters = netlist[1]
    # Spare flops are scan flops outside every chain.
    spares = sum(1 for master, name in INSTANCE.findall(netlist[0])
                 if SCAN_FLOP.fullmatch(master) and name.lstrip("\\").startswith("spare_"))
    scan_flops = sum(count for master, count in masters.items() if SCAN_FLOP.fullmatch(master)) - spares
    latches = masters.get("sg13g2_dllrq_1", 0)
    if scan_flops == 0:
        raise CheckFailed("no scan flops (sg13g2_sdf*) in the netlist")
    cycles = scan_flops // 4 + scan_flops // 50 + MIN_CHECKED_BITS
    log(f"netlist: {scan_flops} scan flops in chains, {spares} spare scan flops, {latches} lockup latches, "
        f"shifting {cycles} cycles")

    lines = simulate(args, netlist, "scan_shift_tb.sv", "scan_shift_tb", [f"+cycles={cycles}"])
    records = [line.split() for line in lines if line.startswith("SHIFT ")]
    if not records or records[-1][:2] != ["SHIFT", "END"]:
        raise CheckFailed("simulation ended without SHIFT END")
    records = records[:-1]
    if len(records) != cycles:
        raise CheckFailed(f"simulation printed {len(records)} of {cycles} shift cycles")

    # Bit strings are printed MSB first, so chain k is character 3 - k.
    scan_in = [[record[2][3 - chain] for record in records] for chain in range(4)]
    scan_out = [[record[3][3 - chain] for record in records] for chain in range(4)]
    limit = cycles - MIN_CHECKED_BITS
    lengths = []
    problems = []
    for chain in range(4):
        delay = find_delay(scan_in[chain], scan_out[chain], limit)
        if delay is not None:
            lengths.append(delay)
            log(f"chain {chain}: link_data[{chain}] to ofs_data[{chain}], {delay} flops, "
                f"{cycles - delay} bits checked")
            continue
        tail = set(scan_out[chain][limit:])
        if len(tail) == 1:
            problems.append(f"chain {chain}: input sequence not found on ofs_data[{chain}] within {limit} cycles, "
                            f"the output stays {tail.pop()} for the last {MIN_CHECKED_BITS} cycles")
        else:
            share, delay, agree = best_delay(scan_in[chain], scan_out[chain], limit)
            unknown = sum(bit not in "01" for bit in scan_out[chain][limit:])
            problems.append(f"chain {chain}: input sequence not found on ofs_data[{chain}] within {limit} cycles "
                            f"(best delay {delay} agrees on {agree} bits, {share:.0%}; "
                            f"{unknown} X or Z bits in the last {MIN_CHECKED_BITS} cycles)")
        for other in range(4):
            crossed = other != chain and find_delay(scan_in[other], scan_out[chain], limit)
            if crossed:
                problems.append(f"chain {chain}: ofs_data[{chain}] carries link_data[{other}] after {crossed} cycles")
    if problems:
        raise CheckFailed("; ".join(problems))

    total = sum(lengths)
    imbalance = max(lengths) / min(lengths) - 1
    summary = (f"chains {'/'.join(map(str, lengths))} flops, {total} of {scan_flops} scan flops, "
               f"imbalance {imbalance:.2%}, {cycles - max(lengths)} or more bits checked a chain")
    if total != scan_flops:
        raise CheckFailed(f"chain lengths add up to {total} but the netlist has {scan_flops} scan flops; {summary}")
    if imbalance > MAX_IMBALANCE:
        raise CheckFailed(f"chains unbalanced, longest/shortest - 1 = {imbalance:.2%} > {MAX_IMBALANCE:.0%}; "
                          f"{summary}")
    return summary


# RESET X
def reset_check(args):
    lines = simulate(args, read_netlist(args.netlist), "reset_x_tb.sv", "reset_x_tb",
                     ["+reset_cycles=12", f"+cycles={RESET_CHECK_TO}"])
    records = [line.split() for line in lines if line.startswith("RESET ")]
    if not records or records[-1][:2] != ["RESET", "END"]:
        raise CheckFailed("simulation ended without RESET END")
    records = records[:-1]
    cycles_seen = [int(record[1]) for record in records]
    if cycles_seen[-1] != RESET_CHECK_TO or any(len(record) != 3 + len(RESET_OUTPUTS) for record in records):
        raise CheckFailed("simulation log is incomplete")

    # An output is known from the cycle after its last X or Z.
    known_from = {name: cycles_seen[0] for name in RESET_OUTPUTS}
    for cycle, record in zip(cycles_seen, records):
        for name, value in zip(RESET_OUTPUTS, record[3:]):
            if re.search(r"[xXzZ]", value):
                known_from[name] = cycle + 1

    last_cycle = cycles_seen[-1]
    for name in RESET_OUTPUTS:
        if known_from[name] > last_cycle:
            log(f"{name}: X or Z to the end, cycle {last_cycle}")
        else:
            log(f"{name}: known from cycle {known_from[name]}")
    late = [name for name in RESET_OUTPUTS if known_from[name] > RESET_CHECK_FROM]
    if late:
        details = []
        for name in late:
            index = RESET_OUTPUTS.index(name) + 3
            last = next(record for record in reversed(records) if re.search(r"[xXzZ]", record[index]))
            details.append(f"{name} is {last[index]} at cycle {last[1]}")
        raise CheckFailed(f"X or Z after reset: {', '.join(details)} "
                          f"(checked cycles {RESET_CHECK_FROM} to {RESET_CHECK_TO} after release)")
    settled = max(known_from.values())
    pins = sum(len(value) for value in records[0][3:])
    return (f"{pins} output pins ({', '.join(RESET_OUTPUTS)}) known from cycle {settled}, "
            f"counted from the release of rst_n, and checked from cycle {RESET_CHECK_FROM} to {RESET_CHECK_TO}")


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["scan", "reset"])
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=900, help="simulation limit in seconds")
    parser.add_argument("--compile-timeout", type=int, default=300)
    args = parser.parse_args()
    args.netlist = args.netlist.resolve()
    args.work = args.work.resolve()
    label = {"scan": "GATE SCAN-SHIFT", "reset": "GATE RESET-X"}[args.check]
    start = time.monotonic()
    try:
        summary = scan_check(args) if args.check == "scan" else reset_check(args)
    except CheckFailed as failure:
        log(f"{label} FAIL: {failure}")
        return 1
    log(f"{label} PASS: {summary} ({time.monotonic() - start:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
