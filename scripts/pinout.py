import argparse
import ast
import os
import re
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_ODB = "build/flow/results/ihp-sg13g2/ruffe_c2c/eco/6_final.odb"
SIGNAL_PAD = {"in": "sg13g2_IOPadIn", "out": "sg13g2_IOPadOut16mA"}
SUPPLY_PAD = {
    "VDD": ("sg13g2_IOPadVdd", "core supply, 1.2 V"),
    "VSS": ("sg13g2_IOPadVss", "core ground"),
    "IOVDD": ("sg13g2_IOPadIOVdd", "I/O supply, 3.3 V"),
    "IOVSS": ("sg13g2_IOPadIOVss", "I/O ground"),
}
BIST_MACROS = ["u_ref_a0", "u_ref_a1", "u_ref_a2", "u_ref_a3", "u_ref_b0", "u_ref_b1", "u_ref_b2",
               "u_scan0", "u_scan1", "u_lut", "u_zone0", "u_zone1"]

# FUNCTIONS BY MODE
# Functional, scan shift (test_mode and scan_en at 1) and memory BIST, for
# each port. "{bit}" stands for the bit of a bus.
FUNCTIONS = {
    "clk_core": ("core clock, 120 MHz", "scan clock, 25 MHz", "core clock, 120 MHz"),
    "rst_n": ("chip reset, active low", "held high", "high"),
    "link_clk": ("link clock, 60 MHz", "not used, link logic on clk_core", "link clock, 60 MHz"),
    "link_data_scan": ("link word bit {bit}", "scan input of chain {bit}", "ignored, words dropped"),
    "link_data": ("link word bit {bit}", "not used", "ignored, words dropped"),
    "link_frame": ("word code bit {bit}", "not used", "ignored, words dropped"),
    "link_pause": ("pause to the FPGA", "not valid", "pause to the FPGA"),
    "ofs_clk": ("offset clock, clk_core / 4", "not valid", "offset clock, clk_core / 4"),
    "ofs_strobe": ("offset frame strobe", "not valid", "low, no frame sent"),
    "ofs_data_scan": ("offset byte bit {bit}", "scan output of chain {bit}", "low, no frame sent"),
    "ofs_data": ("offset byte bit {bit}", "not valid", "low, no frame sent"),
    "spi_sclk": ("SPI clock, up to 20 MHz", "not used, SPI logic on clk_core", "SPI clock, start and result"),
    "spi_cs_n": ("SPI select, active low", "held low", "SPI select, active low"),
    "spi_mosi": ("SPI data in", "not used", "SPI data in"),
    "spi_miso": ("SPI data out", "not valid", "SPI data out"),
    "irq": ("interrupt, active high", "not valid", "interrupt, active high"),
    "test_mode": ("tied low", "1", "0"),
    "scan_en": ("tied low", "1, shift", "0"),
    "bist_done": ("BIST finished", "not valid", "BIST finished, static"),
    "bist_fail": ("BIST result bit {bit}", "not valid", "result of {macro}"),
}


def function_of(name):
    match = re.match(r"^(\w+)\[(\d+)\]$", name)
    base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
    if base in ("link_data", "ofs_data") and bit is not None and bit < 4:
        base += "_scan"
    texts = FUNCTIONS[base]
    macro = BIST_MACROS[bit] if base == "bist_fail" else ""
    return tuple(text.format(bit=bit, macro=macro) for text in texts)


def interface_ports(path):
    """Port bits and directions from the Ports table of the interface."""
    with open(path) as file:
        text = file.read()
    section = re.search(r"^Ports\n-+\n(.*?)(?=^\S[^\n]*\n[-=~]+\n)", text, re.M | re.S)
    if not section:
        sys.exit(f"PINOUT FAIL: no Ports section in {path}")
    rows = re.findall(r"^\s*\* - ``([^`]+)``\n\s*- (\w+)", section.group(1), re.M)
    ports = {}
    for name, direction in rows:
        bus = re.match(r"^(\w+)\[(\d+):(\d+)\]$", name)
        if bus:
            for bit in range(int(bus.group(3)), int(bus.group(2)) + 1):
                ports[f"{bus.group(1)}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


def floorplan_order(path):
    """PADS of the floorplan script, read without running the script."""
    with open(path) as file:
        tree = ast.parse(file.read())
    kept = [node for node in tree.body
            if isinstance(node, ast.FunctionDef) and node.name == "bits"
            or isinstance(node, ast.Assign) and any(getattr(target, "id", "") == "PADS" for target in node.targets)]
    names = {}
    exec(compile(ast.Module(body=kept, type_ignores=[]), path, "exec"), names)
    return {edge: [f"u_pad_{pad}" for pad in pads] for edge, pads in names["PADS"].items()}


parser = argparse.ArgumentParser()
parser.add_argument("--odb", default=os.environ.get("PINOUT_ODB", DEFAULT_ODB))
parser.add_argument("--interface", default="doc/interface.rst")
parser.add_argument("--floorplan", default="flow/floorplan.py")
parser.add_argument("--out", default="doc/pinout.rst", help="'-' checks without writing")
arguments = parser.parse_args()
os.chdir(ROOT)
failures = []

if not os.path.isfile(arguments.odb):
    sys.exit(f"PINOUT FAIL: no database at {arguments.odb}")
db = odb.dbDatabase.create()
odb.read_db(db, arguments.odb)
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = die.dx() / units
height = die.dy() / units

# PADS IN THE DATABASE
pads = []
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.getName().startswith("sg13g2_IOPad"):
        continue
    box = inst.getBBox()
    bond = block.findInst("IO_BOND_" + inst.getName())
    if bond is None:
        failures.append(f"{inst.getName()} has no bond pad")
        bond = inst
    centre = bond.getBBox()
    x = (centre.xMin() + centre.xMax()) / 2 / units
    y = (centre.yMin() + centre.yMax()) / 2 / units
    distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                 "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    edge = min(distances, key=distances.get)
    terminal = inst.findITerm("pad")
    if terminal is not None and terminal.getNet() is not None:
        port = block.findBTerm(terminal.getNet().getName())
        name = terminal.getNet().getName()
        direction = {"INPUT": "in", "OUTPUT": "out"}.get(port.getIoType() if port else "", "?")
    else:
        name = next((net for net in SUPPLY_PAD if SUPPLY_PAD[net][0] == master.getName()), "?")
        direction = "supply"
    pads.append(dict(inst=inst.getName(), master=master.getName(), edge=edge, x=x, y=y, name=name,
                     direction=direction))

# NUMBERING
# Clockwise seen from above, from the south end of the west edge.
ring = {"west": lambda pad: pad["y"], "north": lambda pad: pad["x"],
        "east": lambda pad: -pad["y"], "south": lambda pad: -pad["x"]}
ordered = []
for edge in ("west", "north", "east", "south"):
    ordered.extend(sorted((pad for pad in pads if pad["edge"] == edge), key=ring[edge]))
for number, pad in enumerate(ordered, 1):
    pad["number"] = number

# CHECKS AGAINST THE INTERFACE AND THE FLOORPLAN
interface = interface_ports(arguments.interface)
signals = {pad["name"]: pad for pad in pads if pad["direction"] != "supply"}
if len(pads) != 88:
    failures.append(f"{len(pads)} pads, not 88")
if len(signals) != len(interface):
    failures.append(f"{len(signals)} signal pads, and the interface has {len(interface)} port bits")
for name in sorted(set(interface) - set(signals)):
    failures.append(f"port {name} of the interface has no pad")
for name in sorted(set(signals) - set(interface)):
    failures.append(f"pad {signals[name]['inst']} carries {name}, which the interface does not list")
for name in sorted(set(signals) & set(interface)):
    pad = signals[name]
    if pad["direction"] != interface[name]:
        failures.append(f"{name} is {pad['direction']} at pad {pad['number']} and {interface[name]} in the interface")
    if pad["master"] != SIGNAL_PAD.get(interface[name]):
        failures.append(f"{name} uses {pad['master']}, not {SIGNAL_PAD.get(interface[name])}")
    expected_inst = "u_pad_" + re.sub(r"\[(\d+)\]$", r"_\1", name)
    if pad["inst"] != expected_inst:
        failures.append(f"{name} leaves through {pad['inst']}, not {expected_inst}")
for edge, names in floorplan_order(arguments.floorplan).items():
    found = [pad["inst"] for pad in sorted((pad for pad in pads if pad["edge"] == edge),
                                           key=lambda pad: pad["y"] if edge in ("west", "east") else pad["x"])]
    if found != names:
        first = next((index for index, (one, other) in enumerate(zip(found, names)) if one != other),
                     min(len(found), len(names)))
        failures.append(f"{edge} edge: site {first + 1} holds "
                        f"{found[first] if first < len(found) else 'nothing'}, the floorplan places "
                        f"{names[first] if first < len(names) else 'nothing'} there")

for failure in failures:
    print(f"FAIL {failure}")
if failures:
    print(f"PINOUT FAIL: {len(failures)} differences in {arguments.odb}")
    sys.exit(1)

# TABLE
rows = []
for pad in ordered:
    if pad["direction"] == "supply":
        cell, text = SUPPLY_PAD[pad["name"]]
        functions = (text, text, text)
        supply = pad["name"]
    else:
        functions = function_of(pad["name"])
        supply = "IOVDD, VDD"
    rows.append((str(pad["number"]), pad["edge"], f"{pad['x']:.1f}", f"{pad['y']:.1f}", pad["name"],
                 pad["direction"], pad["inst"], pad["master"], supply) + functions)
header = ("pad", "edge", "x (um)", "y (um)", "name", "dir", "instance", "pad cell", "supply", "functional",
          "scan shift", "BIST")
widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
rule = "  ".join("=" * width for width in widths)


def line(cells):
    return "  ".join(f"{cell:<{width}}" for cell, width in zip(cells, widths)).rstrip()


database = os.path.relpath(os.path.abspath(arguments.odb), ROOT)
if database.startswith(".."):
    database = os.path.abspath(arguments.odb)
counts = {kind: sum(1 for pad in pads if pad["direction"] == kind) for kind in ("in", "out", "supply")}
text = [
    f".. Generated by scripts/pinout.py from {database}.",
    ".. Do not edit. Run make pinout to write it again.",
    "",
    "Ruffe-C2C pinout",
    "================",
    "",
    f"The die is {width:.1f} um by {height:.1f} um with 22 pads on each edge: {counts['in']} inputs,",
    f"{counts['out']} outputs and {counts['supply']} supply pads. Pads are numbered clockwise seen from above,",
    "starting at the south end of the west edge. The position is the centre of the bond pad, measured",
    "from the lower left corner of the die. Every signal pad has its I/O cell powered from IOVDD and",
    "VDD. Scan shift runs with ``test_mode`` and ``scan_en`` at 1, and the BIST column holds while a",
    "memory BIST run started over SPI is in progress.",
    "",
    rule,
    line(header),
    rule,
] + [line(row) for row in rows] + [rule, ""]
if arguments.out != "-":
    with open(arguments.out, "w") as file:
        file.write("\n".join(text))
print(f"PINOUT PASS: {len(pads)} pads of {arguments.odb} match the interface and the floorplan"
      + ("" if arguments.out == "-" else f", written to {arguments.out}"))
