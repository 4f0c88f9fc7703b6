import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LIBERTY = [
    ("-ignore_miss_func ", KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"),
    ("", KIT / "sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib"),
    ("", KIT / "sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"),
    ("", KIT / "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"),
]

# The decode's view, where the late idle terms meet the central part's own enable
DECODE_VIEW = "u_core.u_regs.idle"
CENTRAL = "c2c_regs.sv"
COMBINING = {"c2c_core.sv", "c2c_regs.sv"}
UNITS = ["c2c_linebuf.sv", "c2c_mac_array.sv", "c2c_solver.sv", "c2c_smoother.sv", "c2c_offset_tx.sv"]

FLOPS = {"$dff", "$adff", "$aldff", "$dffe", "$adffe", "$aldffe", "$sdff", "$sdffe", "$sdffce",
         "$dffsr", "$dffsre", "$ff"}
AND_CELLS = {"$and", "$logic_and", "$reduce_and"}
WIRE_CELLS = {"$pos", "$buf"}
BITWISE = {"$and", "$pos", "$buf"}
MAX_DEPTH = 8
# Hold masks (c2c_hold_mask) pass their data pin; the other pin is the register part's hold term.
HOLD_MASK = "c2c_hold_mask.sv"
HOLD_MASK_DATA = {"sg13g2_or2_1": "A", "sg13g2_nor2b_1": "B_N"}


class CheckFailed(Exception):
    pass


def source_file(cell):
    src = cell["attributes"].get("src", "")
    return Path(src.split("|")[0].split(":")[0]).name if src else ""


# ELABORATION
def elaborate(rtl, work):
    design = json.loads((ROOT / "design.json").read_text())
    files = [str(rtl / Path(name).name) for name in design["files"]]
    for _option, lib in LIBERTY:
        if not lib.is_file():
            raise CheckFailed(f"liberty {lib} not found")
    for name in files:
        if not Path(name).is_file():
            raise CheckFailed(f"RTL file {name} not found")
    script = [f"read_liberty -lib {option}{lib}" for option, lib in LIBERTY]
    script += [
        f"read_slang --top {design['top']} {' '.join(files)}",
        "chformal -remove",
        f"hierarchy -top {design['top']}",
        "proc",
        "flatten",
        # Enable muxes fold into their flops, so a register with an enable still counts as one.
        "opt_dff -nosdff",
        "opt_clean",
        f"write_json {work / 'design.json'}",
    ]
    (work / "elaborate.ys").write_text("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", str(work / "elaborate.log"), str(work / "elaborate.ys")],
                            stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    if result.returncode != 0:
        raise CheckFailed(f"yosys stopped ({result.returncode}), see {work / 'elaborate.log'}: "
                          f"{result.stderr.strip()[-400:]}")
    netlist = json.loads((work / "design.json").read_text())
    return netlist["modules"][design["top"]]


# TRACE
class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        # A register is named by its deepest visible net, the one in its own unit.
        self.names = {}
        # A hold mask's ports name the unit's bits only where nothing else does.
        netnames = sorted(module["netnames"].items(), key=lambda item: ".u_hold_" in item[0])
        for name, net in netnames:
            if net.get("hide_name", 0) or (".u_hold_" in name and any(
                    isinstance(bit, int) and bit in self.names for bit in net["bits"])):
                continue
            for bit in net["bits"]:
                if isinstance(bit, int) and name.count(".") > self.names.get(bit, "").count("."):
                    self.names[bit] = name
                elif isinstance(bit, int) and bit not in self.names:
                    self.names[bit] = name
        self.nets = module["netnames"]
        self.driver = {}
        for name, cell in self.cells.items():
            for port, direction in cell["port_directions"].items():
                if direction == "output":
                    for index, bit in enumerate(cell["connections"][port]):
                        self.driver[bit] = (name, port, index)

    def name(self, bit):
        return self.names.get(bit, f"net {bit}")

    def inputs(self, cell, index):
        kind = cell["type"]
        if kind in FLOPS:
            return [cell["connections"]["D"][index]]
        ports = [port for port, direction in cell["port_directions"].items() if direction == "input"]
        if kind in BITWISE:
            return [cell["connections"][port][index] for port in ports]
        return [bit for port in ports for bit in cell["connections"][port]]

    # Walk back through flops and the combining ANDs. Any other driver is the source of a term.
    def trace(self, bit, chain, terms):
        if len(chain) > MAX_DEPTH:
            raise CheckFailed(f"more than {MAX_DEPTH} registers behind {self.name(bit)}")
        if not isinstance(bit, int):
            terms.append(("constant", bit, chain))
            return
        if bit not in self.driver:
            terms.append(("input", self.name(bit), chain))
            return
        cell_name, _port, index = self.driver[bit]
        cell = self.cells[cell_name]
        kind = cell["type"]
        where = source_file(cell)
        if kind in FLOPS:
            for upstream in self.inputs(cell, index):
                self.trace(upstream, chain + [self.name(bit)], terms)
        elif kind in HOLD_MASK_DATA and where == HOLD_MASK:
            self.trace(cell["connections"][HOLD_MASK_DATA[kind]][0], chain, terms)
        elif kind in WIRE_CELLS or (kind in AND_CELLS and where in COMBINING):
            for upstream in self.inputs(cell, index):
                self.trace(upstream, chain, terms)
        else:
            location = cell["attributes"].get("src", "").split("|")[0]
            terms.append((where, f"{kind} at {Path(location).name}", chain))


def check(module, depth):
    netlist = Netlist(module)
    if DECODE_VIEW not in netlist.nets:
        raise CheckFailed(f"no net {DECODE_VIEW} in the elaborated top")
    terms = []
    for bit in netlist.nets[DECODE_VIEW]["bits"]:
        netlist.trace(bit, [], terms)

    errors = []
    found = {}
    for where, source, chain in terms:
        registers = list(reversed(chain))
        if where == CENTRAL and not chain:
            print(f"central part's own term: {source}")
            continue
        print(f"{where or 'unknown'}: {len(chain)} registers from {source}: {' -> '.join(registers)}")
        found.setdefault(where, []).append(len(chain))
        if where not in UNITS:
            errors.append(f"term from {where or source} is not one of the unit idle terms")
        elif len(chain) != depth:
            errors.append(f"idle term of {where} passes {len(chain)} registers, not {depth}")
    for unit in UNITS:
        if unit not in found:
            errors.append(f"no idle term of {unit} reaches {DECODE_VIEW}")
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl")
    parser.add_argument("--work", type=Path, default=ROOT / "build/formal/idle_depth")
    parser.add_argument("--depth", type=int, default=2)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)
    try:
        errors = check(elaborate(args.rtl.resolve(), args.work.resolve()), args.depth)
    except CheckFailed as error:
        print(f"IDLE DEPTH FAIL: {error}")
        return 1
    for error in errors:
        print(f"IDLE DEPTH FAIL: {error}")
    if errors:
        return 1
    print(f"IDLE DEPTH PASS: every unit idle term reaches the decode through {args.depth} registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
