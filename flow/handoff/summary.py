import argparse
import fnmatch
import hashlib
import itertools
import json
import os
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--corners", required=True)
parser.add_argument("--modes", required=True)
parser.add_argument("--report", help="sign-off report whose inputs the database and GDS must be")
parser.add_argument("--sources", nargs="*", default=[], help="database and GDS the views were written from")
parser.add_argument("--limits", required=True, help="the specification's limits, whose clocks, port budgets "
                    "and board load each mode's SDC must hold")
arguments = parser.parse_args()
out = arguments.out
top = arguments.top
corners = arguments.corners.split()
modes = arguments.modes.split()
work = os.path.join(out, "work")
rows = []
failures = []


def log_text(name):
    path = os.path.join(work, name)
    if not os.path.isfile(path):
        return None
    with open(path, errors="replace") as file:
        return file.read()


def readback(text, key):
    """The words after 'READBACK key', or None."""
    if text is None:
        return None
    found = re.search(rf"^READBACK {key} (.*)$", text, re.M)
    return found.group(1).split() if found else None


def pairs(words):
    return dict(zip(words[0::2], words[1::2]))


def judge(view, name, log, result, problems):
    path = os.path.join(out, name)
    size = os.path.getsize(path) if os.path.isfile(path) else None
    if size is None:
        problems.insert(0, "missing")
    elif size == 0:
        problems.insert(0, "empty")
    if log is not None and log_text(log) is not None and "READBACK DONE" not in log_text(log):
        problems.append(f"read-back did not finish (see work/{log})")
    if log is not None and log_text(log) is None:
        problems.append(f"no read-back log work/{log}")
    for problem in problems:
        failures.append(f"{view} {name}: {problem}")
    rows.append((view, name, "-" if size is None else f"{size:,}", "; ".join(problems) if problems else result))


# EXPECTED COUNTS
expected = {}
for line in (log_text("expected.txt") or "").splitlines():
    words = line.split()
    if words:
        expected[words[0]] = words[1:]
if not expected:
    failures.append("work/expected.txt is missing: the views were not written (see work/views.log)")
die = [float(value) for value in expected.get("die_um", ["0", "0"])]
signal_ports = int(expected.get("signal_ports", ["-1"])[0])
supply_ports = int(expected.get("supply_ports", ["-1"])[0])

# GDS
text = log_text("read_gds.log")
problems = []
words = readback(text, "gds")
fill = pairs(readback(text, "fill") or [])
if not words:
    problems.append("no top cell read")
    result = ""
else:
    box = [float(value) for value in words[3:7]]
    if words[1] != top:
        problems.append(f"top cell {words[1]}")
    if abs(box[2] - box[0] - die[0]) > 0.01 or abs(box[3] - box[1] - die[1]) > 0.01:
        problems.append(f"box {box} is not the die {die}")
    if int(fill.get("seal_shapes", 0)) == 0:
        problems.append("no seal ring shapes")
    if int(fill.get("fill_shapes", 0)) == 0:
        problems.append("no fill shapes")
    result = (f"KLayout: top {words[1]}, {box[2] - box[0]:.1f} x {box[3] - box[1]:.1f} um, "
              f"{fill.get('seal_shapes')} seal ring shapes, {fill.get('fill_shapes')} fill shapes")
judge("GDS with fill, pad ring and seal ring", f"{top}.gds", "read_gds.log", result, problems)

# NETLISTS
text = log_text("read_netlist.log")
for key, name, cells, ports in (
        ("netlist", f"{top}.v", expected.get("logical_instances", ["?"])[0], signal_ports),
        ("pg_netlist", f"{top}.pg.v", expected.get("instances", ["?"])[0], signal_ports + supply_ports)):
    words = pairs(readback(text, key) or [])
    problems = []
    if not words:
        problems.append("Yosys did not confirm the cell and port counts (see work/read_netlist.log)")
    result = f"Yosys hierarchy -check: {words.get('cells')} cells, {words.get('ports')} port bits"
    judge("netlist with supply pins" if key == "pg_netlist" else "netlist", name, None, result, problems)

# LEF
text = log_text("read_abstract.log")
problems = []
size = readback(text, "lef_size")
pins = pairs(readback(text, "lef_pins") or [])
obstructions = readback(text, "lef_obstructions")
if not size or abs(float(size[0]) - die[0]) > 0.01 or abs(float(size[1]) - die[1]) > 0.01:
    problems.append(f"size {size} is not the die {die}")
if int(pins.get("signal_pins", -1)) != signal_ports or int(pins.get("supply_pins", -1)) != supply_ports:
    problems.append(f"pins {pins} against {signal_ports} signal and {supply_ports} supply ports")
if not obstructions or int(obstructions[0]) == 0:
    problems.append("no obstructions")
result = (f"OpenROAD read_lef: {size[0] if size else '?'} x {size[1] if size else '?'} um, "
          f"{pins.get('signal_pins')} signal and {pins.get('supply_pins')} supply pins, "
          f"obstructions on {obstructions[2] if obstructions else '?'}")
judge("LEF abstract", f"{top}.lef", "read_abstract.log", result, problems)

# LIBERTY
# Each model must carry its own corner, and no two may hold the same tables.
bodies = {}
for corner in corners:
    name = f"{top}_{corner}.lib"
    problems = []
    words = pairs((readback(text, f"liberty {top}_{corner}") or []))
    if not words:
        problems.append("not read back by OpenROAD")
    elif int(words["cells"]) != 1 or int(words["pins"]) != signal_ports + supply_ports or int(words["arcs"]) == 0:
        problems.append(f"read back with {words}")
    path = os.path.join(out, name)
    if os.path.isfile(path):
        with open(path) as file:
            library = file.read()
        voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", library)
        temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", library)
        volts, decimals, degrees = re.match(r"\w+_(\d+)p(\d+)V_(m?\d+)C", corner).groups()
        want_voltage = float(f"{volts}.{decimals}")
        want_temperature = float(degrees.replace("m", "-"))
        if not voltage or abs(float(voltage.group(1)) - want_voltage) > 1e-6 \
                or not temperature or abs(float(temperature.group(1)) - want_temperature) > 1e-6:
            problems.append(f"nominal {voltage and voltage.group(1)} V {temperature and temperature.group(1)} C "
                            f"is not the corner's")
        bodies[corner] = library[library.find("cell ("):]
    result = (f"OpenROAD read_liberty: {words.get('cells')} cell, {words.get('pins')} pins, "
              f"{words.get('arcs')} arc sets, nominal corner matches")
    judge(f"Liberty model, {corner}", name, "read_abstract.log", result, problems)
for first, second in itertools.combinations(bodies, 2):
    if bodies[first] == bodies[second]:
        failures.append(f"the Liberty models of {first} and {second} hold the same tables")

# SPEF
for corner in corners:
    name = f"{top}_{corner}.spef"
    log = f"read_spef_{corner}.log"
    text = log_text(log)
    problems = []
    errors = re.findall(r"^Error.*$", text or "", re.M)
    warnings = [line for line in re.findall(r"^Warning.*$", text or "", re.M)
                if "Creating black box" not in line]
    partial = re.search(r"Found (\d+) partially unannotated drivers", text or "")
    drivers = pairs(readback(text, "spef_drivers") or [])
    if errors or warnings:
        problems.append(f"{len(errors)} errors and {len(warnings)} warnings, first: {(errors + warnings)[0]}")
    if not partial or int(partial.group(1)) != 0:
        problems.append("partially unannotated drivers: " + (partial.group(1) if partial else "no report"))
    if drivers.get("other") != "0":
        problems.append(f"{drivers.get('other', 'unknown')} unannotated drivers with a load inside the core")
    nets = readback(text, "spef_nets")
    result = (f"OpenSTA read_spef with the netlist: every loaded net annotated, 0 partial "
              f"({nets[0] if nets else '?'} nets; {drivers.get('without_load')} drivers without a load "
              f"and {drivers.get('on_pads_only')} port nets on pad pins alone carry no parasitics)")
    judge(f"SPEF, {corner}", name, log, result, problems)

# SDC
# Each mode's SDC, as OpenSTA reads it with the kit's Liberty, must hold the
# specification's clock periods, board load on every output and the input
# and output budgets of the ports that read_sdc.tcl reports (one of each
# interface).
with open(arguments.limits, "rb") as file:
    limits = tomllib.load(file)


def names(rule):
    return rule["name"] if isinstance(rule["name"], list) else [rule["name"]]


def in_mode(rule, mode):
    return "modes" not in rule or mode in rule["modes"]


def port_rule(port, key, mode):
    """The rule that sets key for the port in the mode: a named rule before '*'."""
    rules = [rule for rule in limits["timing"]["port"] if key in rule and in_mode(rule, mode)
             and any(fnmatch.fnmatchcase(port, name) for name in names(rule))]
    rules.sort(key=lambda rule: names(rule) == ["*"])
    return rules[0] if rules else None


PERIOD_TOLERANCE_NS = 0.005  # ofs_clk is clk_core divided by 4: 33.332 ns against the stated 33.333 ns
# The clock edge that each port's external delay counts from in the
# functional modes. A mode-0 SPI host changes its inputs after the falling
# edge of spi_sclk (interface, SPI). In the scan modes the SPI pins are scan
# inputs on the rising edge of the test clock.
LAUNCH_EDGE = {"spi_mosi": "fall", "spi_cs_n": "fall"}
LAUNCH_EDGE_MODES = ("func", "bist")
for mode in modes:
    name = f"{top}_{mode}.sdc"
    log = f"read_sdc_{mode}.log"
    text = log_text(log) or ""
    problems = []
    errors = re.findall(r"^Error.*$", text, re.M)
    warnings = [line for line in re.findall(r"^Warning.*$", text, re.M)
                if "Creating black box" not in line]
    clocks = readback(text, "sdc clocks")
    if errors or warnings:
        problems.append(f"{len(errors)} errors and {len(warnings)} warnings, first: {(errors + warnings)[0]}")
    if not clocks or int(clocks[0]) == 0:
        problems.append("no clock defined")
    # Clock periods
    want = {rule["name"]: rule["period_ns"] for rule in limits["timing"]["clock"]
            if rule["name"] != "*" and in_mode(rule, mode)}
    read = {words[0]: float(words[1]) for words in
            (line.split() for line in re.findall(r"^READBACK sdc_clock (.*)$", text, re.M))}
    if set(read) != set(want):
        problems.append(f"clocks {sorted(read)}, the specification's are {sorted(want)}")
    for clock in sorted(set(read) & set(want)):
        if abs(read[clock] - want[clock]) > PERIOD_TOLERANCE_NS:
            problems.append(f"clock {clock} period {read[clock]} ns, the specification's is {want[clock]} ns")
    # Output loads, in fF as read
    loads = {words[0]: float(words[1]) for words in
             (line.split() for line in re.findall(r"^READBACK sdc_load (.*)$", text, re.M))}
    if not loads:
        problems.append("no output load read back")
    for port in sorted(loads):
        rule = port_rule(port, "load_ff", mode)
        if rule is None:
            problems.append(f"no load in the specification for {port}")
        elif abs(loads[port] - rule["load_ff"]) > 1e-3 * rule["load_ff"]:
            problems.append(f"load on {port} read as {loads[port]:.6g} fF, the specification's is "
                            f"{rule['load_ff']} fF")
            break
    # External delays
    delays = re.findall(r"^READBACK sdc_delay (\S+) (input|output) (min|max) (\S+) (rise|fall|none)$", text, re.M)
    if not delays:
        problems.append("no port delay read back")
    for port, direction, bound, value, edge in delays:
        launch = LAUNCH_EDGE.get(port, "rise") if mode in LAUNCH_EDGE_MODES else "rise"
        if edge != launch:
            problems.append(f"{direction} delay {bound} on {port} counts from the {edge} edge, the interface's "
                            f"from the {launch} edge")
        rule = port_rule(port, f"{direction}_ns", mode)
        if rule is None:
            problems.append(f"no {direction} budget in the specification for {port}")
            continue
        expected = rule[f"{direction}_ns"][0 if bound == "min" else 1]
        if value == "none":
            problems.append(f"no {bound} path through {port}")
        elif abs(float(value) - expected) > 1e-4:
            problems.append(f"{direction} delay {bound} on {port} read as {value} ns, the specification's is "
                            f"{expected} ns")
    ports = sorted({port for port, *_ in delays})
    judge(f"SDC, mode {mode}", name, log,
          f"OpenSTA read_sdc with the kit's Liberty, no warning: periods of {len(read)} of {len(want)} clocks, {len(loads)} output "
          f"loads and the budgets of {', '.join(ports)} as specified", problems)

# SOURCES
# The database and GDS must be the files that the sign-off run read.
if arguments.report:
    try:
        with open(arguments.report) as file:
            recorded = json.load(file)["inputs"]
    except (OSError, ValueError, KeyError) as error:
        recorded = {}
        failures.append(f"cannot read the inputs of {arguments.report}: {error}")
    for source in arguments.sources:
        digest = hashlib.sha256()
        with open(source, "rb") as file:
            for block in iter(lambda: file.read(1 << 24), b""):
                digest.update(block)
        names = [name for name in recorded if name.endswith("/" + os.path.basename(source))]
        if digest.hexdigest() not in [recorded[name] for name in names]:
            failures.append(f"{source} is not the {os.path.basename(source)} that the sign-off run read")

# SUMMARY FILE
widths = [max(len(row[column]) for row in rows + [("view", "file", "bytes", "read-back")]) for column in range(3)]
lines = [f"Hand-off views of {top}, written by make handoff", ""]
for row in [("view", "file", "bytes", "read-back")] + rows:
    lines.append(f"{row[0]:<{widths[0]}}  {row[1]:<{widths[1]}}  {row[2]:>{widths[2]}}  {row[3]}")
lines.append("")

# CAVEATS
# Both are properties of the tools' views and are passed on to the reader.
warnings = len(re.findall(r"STA-1212", log_text("read_abstract.log") or ""))
lines.append(f"The Liberty models time ofs_clk as an output related to itself, the generated clock's own pin; "
             f"OpenROAD warns about those arcs when reading them ({warnings} STA-1212 warnings over the models).")
lines.append("The LEF obstruction covers the die on every layer up to TopMetal2, the bond pad pins included, "
             "as write_abstract_lef -bloat_occupied_layers writes it.")
lines.append("")
lines.extend(f"FAIL {failure}" for failure in failures)
lines.append(f"HANDOFF {'FAIL' if failures else 'PASS'}: {len(rows)} views, {len(failures)} faults")
with open(os.path.join(out, "handoff.txt"), "w") as file:
    file.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
