import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODES = ["func", "bist", "shift", "capture"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
MACROS = ["u_ref_a0", "u_ref_a1", "u_ref_a2", "u_ref_a3", "u_ref_b0", "u_ref_b1", "u_ref_b2",
          "u_scan0", "u_scan1", "u_lut", "u_zone0", "u_zone1"]
MISSING = "missing"

parser = argparse.ArgumentParser()
parser.add_argument("--build", default="build")
parser.add_argument("--limits", default="signoff/ruffe_c2c.limits.toml")
parser.add_argument("--commit", help="commit of the run, when the build is not inside its checkout")
parser.add_argument("--out", default="doc/checklist.rst", help="'-' prints without writing")
parser.add_argument("--allow-missing", action="store_true", help="exit 0 although figures are missing")
parser.add_argument("--variant", default="eco", help="the flow variant that the sign-off run read (rev2 for release 1.4)")
parser.add_argument("--name", default="ruffe_c2c", help="the sign-off configuration's name (ruffe_c2c_compact for the derivative)")
parser.add_argument("--prefix", default="build",
                    help="the build folder as the sign-off report names it (build/compact for the derivative)")
arguments = parser.parse_args()
os.chdir(ROOT)
build = arguments.build
report_path = os.path.join(build, f"signoff/{arguments.name}/report.json")
logs = os.path.join(build, "signoff_log")
variant = arguments.variant
results = os.path.join(build, f"flow/results/ihp-sg13g2/ruffe_c2c/{variant}")
rows = []
timing_rows = []
notes = []
faults = []


def read(path):
    if not os.path.isfile(path):
        return None
    with open(path, errors="replace") as file:
        return file.read()


def search(text, pattern):
    found = re.search(pattern, text or "", re.M)
    return found.groups() if found else None


def row(target, requirement, figure, check, status, cause=""):
    """status is met, not met or missing."""
    if figure is None or figure == MISSING:
        figure, status = MISSING, MISSING
    rows.append(dict(target=target, requirement=requirement, figure=figure, check=check, status=status,
                     cause=cause))


def verdict(passed):
    return "met" if passed else "not met"


# INPUTS
report = json.loads(read(report_path) or "null")
if report is None:
    faults.append(f"no sign-off report at {report_path}, so every sign-off figure is missing")
    report = {"checks": {}, "figures": {}, "inputs": {}}
checks = report.get("checks", {})
figures = {name: value for name, value in report.get("figures", {}).items()}
with open(arguments.limits, "rb") as file:
    limits = tomllib.load(file)
goals = {goal["figure"]: goal for goal in limits.get("goal", [])}


def check(name):
    return checks.get(name)


def items(name, prefix=""):
    return [item for item in (checks.get(name) or {}).get("items", []) if item["name"].startswith(prefix)]


def item(name, key):
    return next((entry for entry in items(name) if entry["name"] == key), None)


# The report must be of the database and GDS in the build.
prefix = arguments.prefix
for relative in (f"{prefix}/flow/results/ihp-sg13g2/ruffe_c2c/{variant}/6_final.odb",
                 f"{prefix}/flow/results/ihp-sg13g2/ruffe_c2c/{variant}/6_final_filled.gds"):
    path = os.path.join(build, relative[len(prefix) + 1:])
    recorded = report.get("inputs", {}).get(relative)
    if recorded is None:
        faults.append(f"the sign-off report does not list {relative} among its inputs")
        continue
    digest = hashlib.sha256()
    with open(path, "rb") if os.path.isfile(path) else open(os.devnull, "rb") as file:
        for block in iter(lambda: file.read(1 << 24), b""):
            digest.update(block)
    if digest.hexdigest() != recorded:
        faults.append(f"{relative} is not the file that the sign-off run read, so its figures may be of another layout")

# COMMIT
commit = arguments.commit
if commit is None:
    checkout = os.path.dirname(os.path.abspath(build)) if not os.path.islink(build) else ROOT
    try:
        commit = subprocess.run(["git", "-C", checkout, "rev-parse", "--short", "HEAD"], capture_output=True,
                                text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "-C", checkout, "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.split("\n")
        changed = [line[3:] for line in changed if line.strip()]
        if changed:
            commit += f" with local changes to {', '.join(changed)}"
    except (subprocess.CalledProcessError, FileNotFoundError):
        commit = None
if commit is None:
    faults.append("the commit of the run is not known")

# TIMING
slack_check = check("slack")
for mode in MODES:
    for corner in CORNERS:
        cells = []
        passed = True
        for side in ("setup", "hold"):
            entry = item("slack", f"{side}/{mode}/{corner}")
            value = figures.get(f"{side}_slack_{mode}_{corner}_ns")
            if entry is None or value is None:
                cells.append(MISSING)
                passed = None if passed is not False else passed
                continue
            cells.append(f"{value:.3f}")
            if entry["status"] != "pass":
                passed = False
        timing_rows.append((mode, corner, *cells, MISSING if passed is None else verdict(passed)))
setup_worst = [entry for entry in items("slack", "setup/") if entry["status"] != "pass"]
hold_worst = [entry for entry in items("slack", "hold/") if entry["status"] != "pass"]
missing_timing = sum(1 for entry in timing_rows if entry[-1] == MISSING)
if slack_check is None or missing_timing:
    row("timing, every mode and corner", "setup and hold slack at least 0 ns", None, "signoff run, slack", MISSING)
else:
    failing = setup_worst + hold_worst
    figure = (f"setup {figures['setup_slack_ns']:.3f} ns, hold {figures['hold_slack_ns']:.3f} ns "
              f"worst over {len(MODES)} modes and {len(CORNERS)} corners")
    cause = "; ".join(f"{entry['name']}: {entry['text']}" for entry in failing[:3])
    row("timing, every mode and corner", "setup and hold slack at least 0 ns (table below)", figure,
        "signoff run, slack", verdict(not failing), cause)
other = [entry for entry in items("slack") if not entry["name"].startswith(("setup/", "hold/"))]
if slack_check is not None:
    failing = [entry for entry in other if entry["status"] != "pass"]
    row("output, recovery, removal and pulse width", "slack at least 0 ns",
        f"{len(other) - len(failing)} of {len(other)} items pass", "signoff run, slack", verdict(not failing),
        "; ".join(f"{entry['name']}: {entry['text']}" for entry in failing[:3]))
else:
    row("output, recovery, removal and pulse width", "slack at least 0 ns", None, "signoff run, slack", MISSING)
for name, target, requirement in (("electrical", "slew, capacitance and fanout", "within the Liberty limits"),
                                  ("clocks", "clock tree, slew and port skew", "within the sign-off limits")):
    entries = items(name)
    if check(name) is None or not entries:
        row(target, requirement, None, f"signoff run, {name}", MISSING)
        continue
    failing = [entry for entry in entries if entry["status"] != "pass"]
    row(target, requirement, f"{len(entries) - len(failing)} of {len(entries)} items pass",
        f"signoff run, {name}", verdict(not failing),
        "; ".join(f"{entry['name']}: {entry['text']}" for entry in failing[:2]))

# IR DROP
ir_limit = limits.get("limits", {}).get("ir_drop_pct")
drops = items("ir", "drop/")
if ir_limit is None or not drops or "ir_drop_pct" not in figures:
    row("IR drop at 1.25 times the workload power", "2% per rail", None, "signoff run, ir", MISSING)
else:
    texts = ", ".join(f"{entry['name'][5:]} {entry['text'].split(' (')[0]}" for entry in drops)
    power = figures.get("power_mw")
    row("IR drop at 1.25 times the workload power",
        f"2% per rail, so {ir_limit}% at the workload power", f"{texts} at {power:.1f} mW" if power else texts,
        "signoff run, ir", verdict(all(entry["status"] == "pass" for entry in drops)))

# ANTENNAS
layout_log = read(os.path.join(logs, "layout_checks.log"))
entry = item("antenna", "nets")
markers = search(layout_log, r"^markers in all: (\d+)")
strict = search(layout_log, r"^ANTENNA CHECK (PASS|FAIL): (\S+)")
if entry is None or markers is None or strict is None:
    row("antennas on the final GDS", "no violation", None, "signoff run, antenna; make check-antenna-strict",
        MISSING)
else:
    row("antennas on the final GDS", "no violation",
        f"{entry['text']}; strict deck on {os.path.basename(strict[1])}: {markers[0]} markers",
        "signoff run, antenna; make check-antenna-strict",
        verdict(entry["status"] == "pass" and strict[0] == "PASS" and markers[0] == "0"))

# DRC, FILL AND LVS
drc = check("drc")
deck = item("drc", "deck")
if drc is None or deck is None or "drc_violations" not in figures:
    row("DRC on the filled GDS with pad ring and seal ring", "0 violations, no waiver", None,
        "signoff run, drc", MISSING)
    row("fill density", "every layer's density rule", None, "signoff run, drc (density deck)", MISSING)
else:
    violations = int(figures["drc_violations"])
    cause = "" if drc["status"] == "pass" else "; ".join(f"{entry['name']}: {entry['text']}"
                                                         for entry in items("drc") if entry["status"] != "pass")
    row("DRC on the filled GDS with pad ring and seal ring", "0 violations, no waiver",
        f"{violations} violations; {deck['text'].split(';')[0]}", "signoff run, drc",
        verdict(drc["status"] == "pass" and violations == 0), cause)
    density = "density" in deck["text"] and limits.get("decks", {}).get("density")
    row("fill density", "every layer's density rule",
        "density rules run, 0 violations" if density and violations == 0 else deck["text"],
        "signoff run, drc (density deck)", verdict(bool(density) and drc["status"] == "pass" and violations == 0))
    notes.extend(note for note in drc.get("notes", []) if "extra rules" in note)
# The kit's rule TM2.bR, which the sign-off command's deck run does not report
tm2 = search(layout_log, r"^TOPMETAL2 CHECK (PASS|FAIL): (?:\d+ TM2.bR violations in )?(\S+)$")
tm2_count = search(layout_log, r"^spaces under [\d.]+ um with a run over [\d.]+ um: \d+, on a wide part: (\d+)$")
row("TopMetal2 space beside wide lines (kit rule TM2.bR)", "5 um beside a line over 5 um wide, no violation",
    tm2 and tm2_count and f"{tm2_count[0]} violations on {os.path.basename(tm2[1])}", "make check-topmetal2",
    tm2 and tm2_count and verdict(tm2[0] == "PASS" and tm2_count[0] == "0"))
lvs = check("lvs")
top = item("lvs", "top/ruffe_c2c")
if lvs is None or top is None:
    row("LVS on the filled GDS", "clean", None, "signoff run, lvs", MISSING)
else:
    passed = sum(1 for entry in items("lvs") if entry["status"] == "pass")
    row("LVS on the filled GDS", "clean", f"{passed} of {len(items('lvs'))} items pass, {top['text']}",
        "signoff run, lvs", verdict(lvs["status"] == "pass"))

# DECAP AND SPARES
decap = search(layout_log, r"^decap share ([\d.]+)% .*\(minimum (\d+)%\)")
share = search(layout_log, r"^spare share ([\d.]+)% \((\d+) of (\d+) instances, minimum (\d+)%\)")
distance = search(layout_log, r"^worst spare distance ([\d.]+) um .*\(limit (\d+) um\)")
layout = search(layout_log, r"^LAYOUT CHECK (PASS|FAIL): (?:\d+ failures? in )?(\S+)$")
if layout and os.path.realpath(layout[1]) != os.path.realpath(os.path.join(results, "6_final.odb")):
    faults.append(f"the layout checks read {layout[1]}, not the {variant} variant of this build")
row("decap share", "at least 50% of the free row area after placement",
    decap and f"{decap[0]}%", "make check-layout", decap and verdict(float(decap[0]) >= 50))
row("spare share", "2% of instances", share and f"{share[0]}% ({share[1]} of {share[2]} instances)",
    "make check-layout", share and verdict(float(share[0]) >= 2))
row("spare distance", "every cell within 250 um of a spare group", distance and f"worst {distance[0]} um",
    "make check-layout", distance and verdict(float(distance[0]) <= 250))

# MEMORY BIST ON THE FINAL NETLIST
# revision 2's bench runs the BIST with a fault case beside it (mbist,bist_fault)
entry = item("gatesim", "final/test=mbist") or next(
    (entry for entry in items("gatesim") if entry["name"].startswith("final/test=mbist,")), None)
row("memory BIST on the final netlist", "passes on all 12 macros", entry and entry["text"],
    "signoff run, gatesim (bench run mbist)", entry and verdict(entry["status"] == "pass"))
bist_log = read(os.path.join(logs, "gate_bist_faults.log"))
for index, macro in enumerate(MACROS):
    line = next((line for line in (bist_log or "").splitlines()
                 if re.search(rf"\b{macro}\b", line) and re.search(r"\b(PASS|FAIL)\b", line)), None)
    row(f"BIST fault run, {macro}", f"a fault in the macro sets bist_fail[{index}] alone",
        line and " ".join(line.split()[1:]), "make gate-bist-faults on the final netlist",
        line and verdict(re.search(r"\bPASS\b", line) is not None and "FAIL" not in line))
line = next((line for line in (bist_log or "").splitlines() if line.startswith("clean run")), None)
row("BIST fault runs, clean run", "no bist_fail bit set without a fault", line and " ".join(line.split()[2:]),
    "make gate-bist-faults on the final netlist",
    line and verdict(re.search(r"\bPASS\b", line) is not None and "FAIL" not in line))

# THROUGHPUT AND OUTLINE
for figure, target, unit in (("bench_mpixel_per_s", "throughput", "Mpixel/s"), ("die_area_um2", "outline", "um2")):
    goal = goals.get(figure)
    value = figures.get(figure)
    if goal is None:
        row(target, MISSING, value, "signoff run, goals", MISSING)
        notes.append(f"the limits hold no goal for {figure}")
        continue
    bounds = [f"at least {goal['min']:,}" if "min" in goal else "", f"at most {goal['max']:,}" if "max" in goal else ""]
    requirement = " and ".join(bound for bound in bounds if bound) + f" {unit}"
    if value is None:
        row(target, requirement, None, "signoff run, goals", MISSING)
        continue
    passed = goal.get("min", value) <= value <= goal.get("max", value)
    entry = item("goals", figure)
    cause = entry["text"] if entry and entry["status"] != "pass" else ""
    if not passed and not cause:
        side = "below the minimum" if value < goal.get("min", value) else "above the maximum"
        cause = f"{value:,.0f} {unit} lies {side}, and the goals check of this run did not judge it"
    if figure == "die_area_um2":
        figure_text = (f"{value:,.0f} {unit} ({figures['die_width_um']:.1f} x "
                       f"{figures['die_height_um']:.1f} um)")
    else:
        figure_text = f"{value} {unit}"
    row(target, requirement, figure_text, "signoff run, goals", verdict(passed), cause)

# OWN GATE-LEVEL CHECKS
gate_log = read(os.path.join(logs, "gate_scan_reset.log"))
scan = search(gate_log, r"^GATE SCAN-SHIFT (PASS|FAIL): (chains \S+ flops)")
reset = search(gate_log, r"^GATE RESET-X (PASS|FAIL): (\d+ output pins)")
row("scan shift on the final netlist", "every chain shifts, balanced within 1%", scan and scan[1],
    "make gate", scan and verdict(scan[0] == "PASS"))
row("outputs known after reset", "no control output unknown", reset and f"{reset[1]} known",
    "make gate", reset and verdict(reset[0] == "PASS"))

# RECORD
missing = [entry for entry in rows if entry["status"] == MISSING]
unmet = [entry for entry in rows if entry["status"] == "not met"]
source = os.path.relpath(os.path.abspath(report_path), ROOT)
if source.startswith(".."):
    source = os.path.abspath(report_path)


def table(header, body):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for cells in [header] + body:
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" for cell in cells[1:])
    return lines + [""]


# Names with brackets, stars or underscores go in literals, and punctuation
# after them stays outside.
def literal(text):
    if not text:
        return text
    text = str(text)
    return re.sub(r"(\S*[\[\]$*_|`]\S*?)([:;,.]?)(?=\s|$)",
                  lambda match: f"``{match.group(1).strip('`')}``{match.group(2)}", text)


text = [
    f".. Generated by scripts/checklist.py from {source} and the logs of make signoff.",
    ".. Do not edit. Run make checklist to write it again.",
    "",
    "Ruffe-C2C tapeout checklist",
    "===========================",
    "",
    f"This record holds every tapeout target of the layout built from commit {commit or MISSING}. "
    f"The sign-off verdict was {report.get('verdict', MISSING)}. Of {len(rows)} rows, "
    f"{sum(1 for entry in rows if entry['status'] == 'met')} are met, {len(unmet)} are not met and "
    f"{len(missing)} have no figure in the inputs.",
    "",
]
text += table(("target", "requirement", "measured", "check", "status"),
              [(entry["target"], entry["requirement"], literal(entry["figure"]), entry["check"], entry["status"])
               for entry in rows])
text += ["Timing by mode and corner", "-------------------------", "",
         "Worst slack in ns from the sign-off extraction, with 5% OCV.", ""]
text += table(("mode", "corner", "setup", "hold", "status"), timing_rows)
if unmet:
    text += ["Targets not met", "---------------", ""]
    text += [f"- {entry['target']}: {literal(entry['figure'])}. {literal(entry['cause']) or 'No cause is given by the check.'}"
             for entry in unmet] + [""]
if missing or notes or faults:
    text += ["Missing figures and notes", "-------------------------", ""]
    text += [f"- {entry['target']}: no figure in the inputs ({entry['check']})." for entry in missing]
    text += [f"- {literal(fault)}." for fault in faults]
    text += [f"- {literal(note)}" for note in notes] + [""]
document = "\n".join(text)
if arguments.out == "-":
    print(document)
else:
    with open(arguments.out, "w") as file:
        file.write(document)
summary = (f"CHECKLIST: {len(rows)} rows, {len(rows) - len(unmet) - len(missing)} met, {len(unmet)} not met, "
           f"{len(missing)} missing")
for entry in missing:
    print(f"MISSING {entry['target']} ({entry['check']})")
for fault in faults:
    print(f"FAULT {fault}")
for entry in unmet:
    print(f"NOT MET {entry['target']}: {entry['figure']}")
print(summary)
sys.exit(1 if (missing or faults) and not arguments.allow_missing else 0)
