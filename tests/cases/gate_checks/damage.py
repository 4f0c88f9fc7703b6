#!/usr/bin/env python3
import re
import sys

CASES = {
    "cut_chain": "the scan data input of the first scan flop in the file is tied low, so its chain shifts zeros",
    "skip_flop": "one scan flop takes its scan data from the flop two places up its chain, so the chain is one short",
    "unreset_sync": "the core reset synchronizer flops lose their reset, so the core never sees rst_n asserted",
    "missing_model": "one NAND2 instance names a master that neither the kit nor the checks model",
    "truncated": "the netlist is cut off in the middle of the module",
}

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def instances(text):
    for match in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        yield match, pins


def set_pin(text, match, pin, net):
    # An escaped name ends at white space, which must stay before the bracket.
    connection = f".{pin}({net} )" if net.startswith("\\") else f".{pin}({net})"
    body, count = re.subn(rf"\.{pin}\([^()]*\)", lambda _found: connection, match.group(0))
    if count != 1:
        sys.exit(f"damage failed: pin {pin} not found on {match.group(2)}")
    return text[:match.start()] + body + text[match.end():]


# Spare flops are scan flops outside the chains, so no case damages them.
def scan_flops(text):
    return [(match, pins) for match, pins in instances(text)
            if match.group(1).startswith("sg13g2_sdf") and not match.group(2).lstrip("\\").startswith("spare_")]


def cut_chain(text):
    for match, pins in scan_flops(text):
        if "'b" not in pins.get("SCD", "'b"):
            print(f"{match.group(2)}: SCD {pins['SCD']} tied low")
            return set_pin(text, match, "SCD", "1'b0")
    sys.exit("damage failed: no scan flop with a connected SCD")


def skip_flop(text):
    flops = scan_flops(text)
    by_data = {pins.get("SCD"): (match, pins) for match, pins in flops}
    for match, pins in flops:
        follower = by_data.get(pins.get("Q"))
        if follower and "'b" not in pins.get("SCD", "'b"):
            print(f"{follower[0].group(2)}: SCD {pins['Q']} replaced by {pins['SCD']}, bypassing {match.group(2)}")
            return set_pin(text, follower[0], "SCD", pins["SCD"])
    sys.exit("damage failed: no two scan flops connected Q to SCD")


def unreset_sync(text):
    count = 0
    for match, _pins in reversed(list(scan_flops(text))):
        if "u_core_rst_sync" in match.group(2):
            text = set_pin(text, match, "RESET_B", "1'b1")
            count += 1
    if count != 2:
        sys.exit(f"damage failed: {count} core reset synchronizer flops instead of 2")
    print(f"{count} core reset synchronizer flops without reset")
    return text


def missing_model(text):
    damaged, count = re.subn(r"^(\s*)sg13g2_nand2_1(\s)", r"\1sg13g2_nand2_3\2", text, count=1, flags=re.M)
    if count != 1:
        sys.exit("damage failed: no sg13g2_nand2_1 instance")
    print("one sg13g2_nand2_1 renamed sg13g2_nand2_3")
    return damaged


def truncated(text):
    print(f"kept {len(text) // 2} of {len(text)} characters")
    return text[:len(text) // 2]


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in CASES:
        sys.exit(f"usage: damage.py {{{','.join(CASES)}}} NETLIST DAMAGED_NETLIST")
    case, source, target = sys.argv[1:]
    with open(source) as netlist:
        text = netlist.read()
    print(f"{case}: {CASES[case]}")
    damaged = globals()[case](text)
    with open(target, "w") as netlist:
        netlist.write(damaged)


if __name__ == "__main__":
    main()
