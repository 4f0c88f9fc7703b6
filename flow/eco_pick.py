#!/usr/bin/env python3
"""Picks the ECO pass whose result the sign-off run reads.

Each ECO pass ends with flow/eco_check.tcl, whose one-line result is
"ECO CHECK CLEAN" or "ECO CHECK MISS: " and a comma-separated list of misses:
"<corner> setup|hold <slack> ns" or "<count> slew|capacitance|fanout|antenna
violators". A later pass can leave the layout worse than the one before (the
fifth sign-off run went -0.083 ns, then -0.182 ns), so the pick is the first
clean pass, or else the pass with the fewest hold misses, electrical and
antenna violators, and among those the best worst setup slack; a tie goes to the
later pass.

Usage: eco_pick.py CHECK_FILE... (in pass order). Prints the chosen pass's
number (1 for the first file). Exits 1 on a missing file or a line that it
cannot parse: an unreadable result is never taken for a pass.
"""
import re
import sys

MISS = re.compile(r"^(slow|fast) (setup|hold) (-?\d+\.\d+) ns$")
VIOLATORS = re.compile(r"^(\d+) (slew|capacitance|fanout|antenna) violators$")


def parse(path):
    """Returns (clean, faults, worst_setup) for one check file."""
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if len(lines) != 1:
        raise ValueError(f"{path}: expected one result line, found {len(lines)}")
    line = lines[0]
    if line == "ECO CHECK CLEAN":
        return True, 0, 0.0
    prefix = "ECO CHECK MISS: "
    if not line.startswith(prefix) or not line[len(prefix):].strip():
        raise ValueError(f"{path}: unparsed result line: {line}")
    faults = 0
    worst_setup = 0.0
    for item in line[len(prefix):].split(", "):
        match = MISS.match(item)
        if match:
            slack = float(match.group(3))
            if match.group(2) == "setup":
                worst_setup = min(worst_setup, slack)
            else:
                faults += 1
            continue
        match = VIOLATORS.match(item)
        if match:
            faults += int(match.group(1))
            continue
        raise ValueError(f"{path}: unparsed miss '{item}' in: {line}")
    return False, faults, worst_setup


def main(paths):
    if not paths:
        print("eco_pick.py: no check files given", file=sys.stderr)
        return 1
    try:
        results = [parse(path) for path in paths]
    except (OSError, ValueError) as error:
        print(f"eco_pick.py: {error}", file=sys.stderr)
        return 1
    for number, (clean, _, _) in enumerate(results, 1):
        if clean:
            print(number)
            return 0
    best = None
    for number, (_, faults, worst_setup) in enumerate(results, 1):
        key = (faults, -worst_setup)
        if best is None or key <= best[0]:
            best = (key, number)
    print(best[1])
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
