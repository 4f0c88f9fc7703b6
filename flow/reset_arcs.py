#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "flow" / "reset_arcs.tcl"
SPEF_NAMES = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
CHECKS = {"slow": ["setup"], "fast": ["hold"], "typical": ["setup", "hold"]}

CATEGORIES = ("other", "own", "unreset", "port")

RESULT = re.compile(r"result (\w+) (\w+) (setup|hold): worst (-?\d+\.\d+|none) ns, (\d+) endpoints, "
                    r"(\d+) violators \((.*)\)")
CATEGORY = re.compile(r"category (\w+) (\w+) (setup|hold) (other|own|unreset|port): worst (-?\d+\.\d+|none) ns, "
                      r"(\d+) endpoints, (\d+) violators")
ROW = re.compile(r"(\w+) (\w+) (setup|hold) (other|own|unreset|port) (\S+) (-?\d+\.\d+) (link_reset|pipe_reset) (\S+)")
TEST_MODE = re.compile(r"test_mode 1: (\d+) paths from the control bits through the synchronizer clears")
SHOWN = ("session ", "parasitics ", "clocks ", "control bits", "registers cleared", "result ", "category ",
         "domains ", "path ", "test_mode ")


def run_session(args, mode, corner):
    work = Path(args.work)
    log = work / f"{mode}_{corner}.log"
    paths = work / f"{mode}_{corner}.paths"
    paths.unlink(missing_ok=True)
    endpoints = work / f"{mode}_{corner}.endpoints"
    endpoints.unlink(missing_ok=True)
    spef = "placement" if args.parasitics == "placement" else str(Path(args.parasitics) / f"{SPEF_NAMES[corner]}.spef")
    env = dict(os.environ,
               RESET_ARCS_ODB=args.odb, RESET_ARCS_MODE=mode, RESET_ARCS_CORNER=corner,
               RESET_ARCS_SDC=args.sdc.get(mode, f"constraints/{mode}.sdc"), RESET_ARCS_SPEF=spef,
               RESET_ARCS_CLOCKS=args.clocks, RESET_ARCS_REPORT=str(paths), RESET_ARCS_TABLE=str(endpoints))
    threads = max(1, args.threads // args.jobs)
    command = args.openroad.split() + ["-no_splash", "-threads", str(threads), "-exit", str(SCRIPT)]
    with open(log, "w") as output:
        try:
            code = subprocess.run(command, cwd=ROOT, env=env, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=args.minutes * 60).returncode
        except subprocess.TimeoutExpired:
            return mode, corner, None, log
        except OSError as error:
            output.write(f"cannot start {command[0]}: {error}\n")
            return mode, corner, -1, log
    return mode, corner, code, log


def unit(pin):
    match = re.match(r"([^.$/]+(?:\.[^.$/]+)?)\.", pin)
    return match.group(1) if match else "top"


def group(pin):
    instance, _, pin_name = pin.rpartition("/")
    return re.sub(r"\[\d+\]", "[*]", instance.split("$")[0]) + "/" + pin_name if instance else pin


def judge(mode, corner, code, log, failures, summary, rows, test_paths):
    lines = log.read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith(SHOWN):
            print(line)
    name = f"{mode} {corner}"
    if code is None:
        failures.append(f"{name} timed out (see {log})")
        return
    errors = [line for line in lines if line.startswith("session error: ")]
    if errors:
        failures.append(f"{name} {errors[0]}")
        return
    if code != 0 or "session done" not in lines:
        failures.append(f"{name} ended with code {code} before its last line (see {log})")
        return
    if "parasitics estimated from placement" in lines:
        failures.append("timed on placement estimates, not an extraction")
    if "clocks ideal" in lines:
        failures.append("timed with ideal clocks")

    found = {}
    categories = {}
    for line in lines:
        if line.startswith("result "):
            match = RESULT.fullmatch(line)
            if not match or match.group(1) != mode or match.group(2) != corner:
                failures.append(f"{name} unreadable result line: {line}")
                continue
            check = match.group(3)
            if check in found:
                failures.append(f"{name} {check} reported twice")
            found[check] = match
        elif line.startswith("category "):
            match = CATEGORY.fullmatch(line)
            if not match or match.group(1) != mode or match.group(2) != corner:
                failures.append(f"{name} unreadable category line: {line}")
                continue
            categories[match.group(3), match.group(4)] = match
        elif line.startswith("test_mode "):
            match = TEST_MODE.fullmatch(line)
            if not match:
                failures.append(f"{name} unreadable test mode line: {line}")
            else:
                test_paths.append(int(match.group(1)))
    if not any(line.startswith("test_mode ") for line in lines):
        failures.append(f"{name} gave no test mode line")

    # Endpoint table
    table = log.with_suffix(".endpoints")
    session_rows = []
    if not table.is_file():
        failures.append(f"{name} wrote no endpoint table")
    else:
        for line in table.read_text().splitlines():
            match = ROW.fullmatch(line)
            if not match or match.group(1) != mode or match.group(2) != corner:
                failures.append(f"{name} unreadable endpoint line: {line}")
                continue
            session_rows.append((mode, corner, match.group(3), match.group(4), match.group(5),
                                 float(match.group(6)), match.group(7), match.group(8)))
    rows.extend(session_rows)

    for check in CHECKS[corner]:
        match = found.get(check)
        if match is None:
            failures.append(f"{name} gave no {check} result")
            continue
        endpoints = int(match.group(5))
        split = {category: categories.get((check, category)) for category in CATEGORIES}
        if None in split.values():
            failures.append(f"{name} gave no category split for {check}")
            continue
        if sum(int(part.group(6)) for part in split.values()) != endpoints or \
                sum(int(part.group(7)) for part in split.values()) != int(match.group(6)):
            failures.append(f"{name} {check} category split does not add up")
        check_rows = [row for row in session_rows if row[2] == check]
        if len(check_rows) != endpoints:
            failures.append(f"{name} {check} endpoint table has {len(check_rows)} lines for {endpoints} endpoints")
        summary.append((mode, corner, check, {category: (part.group(5), int(part.group(6)), int(part.group(7)))
                                              for category, part in split.items()}))
        if endpoints == 0 or match.group(4) == "none":
            failures.append(f"{name} {check} found no assertion path")
        other = sorted((row for row in check_rows if row[3] == "other"), key=lambda row: row[5])
        violators = [row for row in other if row[5] < 0]
        if not other:
            failures.append(f"{name} {check} found no endpoint in another reset domain")
        elif violators:
            worst = violators[0]
            failures.append(f"{name} {check}: {len(violators)} of {len(other)} endpoints in other reset domains "
                            f"below 0, worst {worst[5]:.3f} ns at {worst[7]} ({worst[4]}, from {worst[6]})")


def print_tables(summary, rows, work):
    sessions = [(mode, corner, check) for mode, corner, check, _ in summary]

    # Categories
    print(f"{'':22} {'other reset domains':>28}   {'own':>17}   {'unreset':>28}   {'port':>9}")
    print(f"{'mode':6} {'corner':8} {'check':6} " + "   ".join(
        [f"{'worst ns':>9} {'endpoints':>9} {'violators':>9}", f"{'worst ns':>9} {'endpoints':>9}",
         f"{'worst ns':>9} {'endpoints':>9} {'violators':>9}", f"{'worst ns':>9}"]))
    for mode, corner, check, split in summary:
        other, own, unreset, port = (split[category] for category in CATEGORIES)
        print(f"{mode:6} {corner:8} {check:6} {other[0]:>9} {other[1]:>9} {other[2]:>9}   {own[0]:>9} {own[1]:>9}   "
              f"{unreset[0]:>9} {unreset[1]:>9} {unreset[2]:>9}   {port[0]:>9}")

    # Judged endpoints below 0
    for mode, corner, check in sessions:
        failing = [row for row in rows if row[:3] == (mode, corner, check) and row[3] == "other" and row[5] < 0]
        if not failing:
            continue
        groups = {}
        for row in failing:
            groups.setdefault((group(row[7]), row[4], row[6]), []).append(row)
        print()
        print(f"Other reset domains below 0 in {mode} {corner} {check}:")
        for (endpoint, domain, bit), members in sorted(groups.items(), key=lambda item: min(row[5] for row in item[1])):
            if len(members) == 1:
                endpoint = re.sub(r"\$[^/]*", "", members[0][7])
            print(f"  {min(row[5] for row in members):8.3f} {len(members):4d}  {endpoint} ({domain}, from {bit})")

    # Unreset endpoints by unit
    units = {}
    for row in rows:
        if row[3] == "unreset":
            cell = units.setdefault(unit(row[7]), {}).setdefault(row[:3], [0, 0, None])
            cell[0] += 1
            cell[1] += row[5] < 0
            cell[2] = row[5] if cell[2] is None else min(cell[2], row[5])
    if units:
        print()
        print("Unreset endpoints by unit (violators/endpoints and worst ns):")
        print(f"{'unit':24}" + "".join(f"{mode + ' ' + corner:>18}" for mode, corner, _ in sessions))
        print(f"{'':24}" + "".join(f"{check:>18}" for _, _, check in sessions))
        order = sorted(units, key=lambda name: min(cell[2] for cell in units[name].values()))
        for name in order:
            cells = [units[name].get(session) for session in sessions]
            print(f"{name:24}" + "".join(f"{cell[1]:>6}/{cell[0]:<4}{cell[2]:7.3f}" if cell else f"{'-':>18}"
                                         for cell in cells))

    # Ports
    ports = {}
    for row in rows:
        if row[3] == "port":
            ports.setdefault(row[7], []).append(f"{row[5]:.3f} ns in {' '.join(row[:3])}")
    print()
    for port, slacks in sorted(ports.items()):
        print(f"port {port}: {', '.join(slacks)}")
    if not ports:
        print("port: no output port on an assertion path")

    # Table file
    order = {category: index for index, category in enumerate(CATEGORIES)}
    table = Path(work) / "endpoints.txt"
    with open(table, "w") as output:
        output.write("mode corner check category domain slack bit endpoint\n")
        for row in sorted(rows, key=lambda row: (sessions.index(row[:3]) if row[:3] in sessions else len(sessions),
                                                 order[row[3]], row[5], row[7])):
            output.write(f"{row[0]} {row[1]} {row[2]} {row[3]} {row[4]} {row[5]:.3f} {row[6]} {row[7]}\n")
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--parasitics", required=True, help="folder of the per-corner SPEF files, or placement")
    parser.add_argument("--work", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "bist"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast", "typical"], choices=sorted(CHECKS))
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE")
    parser.add_argument("--clocks", default="propagated", choices=["propagated", "ideal"])
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=4, help="threads of all sessions together")
    parser.add_argument("--minutes", type=float, default=30)
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()
    if any("=" not in entry for entry in args.sdc):
        parser.error("--sdc takes MODE=FILE")
    args.sdc = dict(entry.split("=", 1) for entry in args.sdc)
    Path(args.work).mkdir(parents=True, exist_ok=True)

    # SESSIONS
    failures = []
    summary = []
    rows = []
    test_paths = []
    sessions = [(mode, corner) for mode in args.modes for corner in args.corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda session: run_session(args, *session), sessions))
    for mode, corner, code, log in results:
        judge(mode, corner, code, log, failures, summary, rows, test_paths)

    # SUMMARY
    print()
    table = print_tables(summary, rows, args.work)
    print()
    print("Endpoints are data pins (D, SCD, SCE, clock gate enables, macro inputs) and output ports, each taken at "
          "the worst path from one CONTROL bit, so an endpoint that both bits reach is listed for each. "
          "Recovery and removal are left out, since they time the release.")
    print("Judged: endpoints in other reset domains (registers whose asynchronous clear or set comes from another "
          "synchronizer or pin, named in the domain column), whose slack must be 0 or more.")
    print("Not judged: own endpoints, because the reset clears them itself.")
    print("Not judged: unreset endpoints (registers without a clear or set, or with it tied off, clock gate "
          "enables and macro inputs), because they hold no state that the reset defines and their contents are "
          "not judged by this check.")
    print("Not judged: output ports, because the board side is outside the chip's timing.")
    if test_paths and not any(test_paths):
        print("Modes shift and capture are not timed here: test_mode at 1 keeps the CONTROL bits off the "
              "synchronizer clears, and the search with it found no path in any session.")
    elif test_paths:
        failures.append(f"with test_mode at 1 the control bits still reach the synchronizer clears "
                        f"({max(test_paths)} paths), so the test modes need this check too")
    print(f"Endpoint table in {table}")
    print(f"Session logs and worst path reports in {args.work}")
    if failures:
        print(f"RESET ARCS FAIL: {'; '.join(dict.fromkeys(failures))}")
        return 1
    print("RESET ARCS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
