import re
import sys
from collections import defaultdict

# PATH REPORT
# Reads the full path report of report_checks and groups the failing
# endpoints by unit, with logic depth and the time spent in buffers.
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
STEP = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?(?:[\d.]+\s+)?([-\d.]+)\s+([-\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)")


def unit_of(name):
    parts = name.split(".")
    return ".".join(parts[:2]) if parts[0] == "u_core" and len(parts) > 2 else parts[0]


def read_paths(lines):
    path = None
    for line in lines:
        if line.startswith("Startpoint:"):
            path = {"start": line.split()[1], "cells": [], "buffer_ns": 0.0}
        elif path is None:
            continue
        elif line.startswith("Endpoint:"):
            path["end"] = line.split()[1]
        elif line.startswith("Path Type:"):
            path["type"] = line.split()[2]
        elif line.startswith("Path Group:"):
            path["group"] = line.split(":", 1)[1].strip()
        elif "slack (" in line:
            path["slack"] = float(line.split()[0])
            yield path
            path = None
        else:
            match = STEP.match(line)
            if match and "/" in match.group(3):
                delay = float(match.group(1))
                cell = match.group(4)
                path["cells"].append(cell)
                if BUFFER.match(cell):
                    path["buffer_ns"] += delay


def main():
    report = sys.argv[1]
    with open(report) as file:
        paths = [path for path in read_paths(file) if path.get("type") == "max"]
    failing = [path for path in paths if path["slack"] < 0]
    units = defaultdict(lambda: {"count": 0, "worst": 0.0, "total": 0.0})
    for path in failing:
        unit = units[unit_of(path["end"])]
        unit["count"] += 1
        unit["worst"] = min(unit["worst"], path["slack"])
        unit["total"] += path["slack"]

    print(f"{report}: {len(paths)} setup paths, {len(failing)} failing")
    print(f"{'unit':32} {'paths':>6} {'worst ns':>9} {'sum ns':>9}")
    for name, unit in sorted(units.items(), key=lambda item: item[1]["worst"]):
        print(f"{name:32} {unit['count']:6d} {unit['worst']:9.3f} {unit['total']:9.3f}")
    print()
    print(f"{'slack':>7} {'levels':>6} {'buffers ns':>10}  startpoint -> endpoint")
    for path in sorted(failing, key=lambda path: path["slack"])[:15]:
        levels = sum(1 for cell in path["cells"] if not BUFFER.match(cell)) - 1
        print(f"{path['slack']:7.3f} {levels:6d} {path['buffer_ns']:10.3f}  {path['start']} -> {path['end']}")


main()
