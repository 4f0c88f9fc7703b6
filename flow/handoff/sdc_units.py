import argparse
import collections
import re
import sys

SCALE = {"fF": 1e-15, "pF": 1e-12}

parser = argparse.ArgumentParser()
parser.add_argument("--effective", required=True, help="the sign-off run's effective SDC")
parser.add_argument("--effective-unit", default="fF", choices=sorted(SCALE))
parser.add_argument("--converted", required=True, help="the same SDC written again in the Liberty's units")
parser.add_argument("--out", required=True)
parser.add_argument("--mode", required=True)
arguments = parser.parse_args()
factor = SCALE[arguments.effective_unit] / SCALE["pF"]
NUMBER = re.compile(r"(?<![\w\[.])-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?(?![\w\]])")


def statements(path):
    """Statements with their continuation lines joined, comments left out."""
    with open(path) as file:
        text = file.read().replace("\\\n", " ")
    result = []
    for line in text.splitlines():
        line = " ".join(line.split())
        if line and not line.startswith("#"):
            result.append(line)
    return result


def normal(statement, scale):
    """The statement's words with each number as a float (set_load values scaled)."""
    numbers = [float(value) for value in NUMBER.findall(statement)]
    if statement.startswith("set_load"):
        numbers = [value * scale for value in numbers]
    return NUMBER.sub("#", statement), tuple(round(value, 6) for value in numbers)


# COMPARISON
# The copy must hold the same statements as the effective SDC, with every
# set_load value divided by the factor between the two units and every other
# number unchanged. Only then is it written out, with a set_units line.
effective = collections.Counter(normal(statement, factor) for statement in statements(arguments.effective))
converted = collections.Counter(normal(statement, 1.0) for statement in statements(arguments.converted))
problems = []
for key in effective - converted:
    problems.append(f"only in the effective SDC: {key[0]} {key[1]}")
for key in converted - effective:
    problems.append(f"only in the converted SDC: {key[0]} {key[1]}")
if not effective:
    problems.append("the effective SDC holds no statement")
if problems:
    print(f"SDC UNITS FAIL {arguments.mode}: {len(problems)} differences; {problems[0]}")
    sys.exit(1)
loads = sum(count for key, count in effective.items() if key[0].startswith("set_load"))
with open(arguments.converted) as file:
    body = file.read()
with open(arguments.out, "w") as file:
    file.write(f"# Hand-off SDC of mode {arguments.mode}: the sign-off run's effective SDC,\n"
               f"# written again by flow/handoff/convert_sdc.tcl in the units of the kit's\n"
               f"# Liberty and compared with it by flow/handoff/sdc_units.py. Generated;\n"
               f"# do not edit. Only times and capacitances occur in it.\n"
               f"set_units -time ns -capacitance pF\n")
    file.write(body)
print(f"SDC UNITS PASS {arguments.mode}: {sum(effective.values())} statements equal, "
      f"{loads} loads from {arguments.effective_unit} to pF")
