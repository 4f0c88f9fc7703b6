#!/usr/bin/env python3
import re
import sys

from damage import instances, set_pin

CASES = {
    "flag_lost": "the BIST failure flag of u_zone1 has its data input tied low, so it never sets",
    "pads_swapped": "the bist_fail[4] and bist_fail[5] pads take each other's flag",
    "missing_macro": "the u_lut macro instance is renamed, so no fault can reach it",
    "rtl_flag_lost": "the wrapper's comparator writes 0 into its failure flag on a mismatch",
}


def flag_lost(text):
    for match, _pins in instances(text):
        if match.group(2).startswith("\\u_core.u_mac_array.u_zone1.bist_fail$"):
            print(f"{match.group(2)}: D tied low")
            return set_pin(text, match, "D", "1'b0")
    sys.exit("damage failed: no flop for u_core.u_mac_array.u_zone1.bist_fail")


def pads_swapped(text):
    nets = {}
    for match, pins in instances(text):
        if match.group(2) in ("u_pad_bist_fail_4", "u_pad_bist_fail_5"):
            nets[match.group(2)] = pins["c2p"]
    if len(nets) != 2:
        sys.exit(f"damage failed: found the pads {' '.join(sorted(nets)) or 'none'} of bist_fail[4] and [5]")
    for pad, other in (("u_pad_bist_fail_4", "u_pad_bist_fail_5"), ("u_pad_bist_fail_5", "u_pad_bist_fail_4")):
        match = next(found for found, _pins in instances(text) if found.group(2) == pad)
        text = set_pin(text, match, "c2p", nets[other])
    print(f"c2p nets {nets['u_pad_bist_fail_4']} and {nets['u_pad_bist_fail_5']} swapped")
    return text


def missing_macro(text):
    damaged, count = re.subn(r"(\\u_core\.u_density\.u_lut\.)u_macro(\s)", r"\1u_ram\2", text, count=1)
    if count != 1:
        sys.exit("damage failed: no instance u_core.u_density.u_lut.u_macro")
    print("u_core.u_density.u_lut.u_macro renamed u_core.u_density.u_lut.u_ram")
    return damaged


def rtl_flag_lost(text):
    damaged, count = re.subn(r"(\bbist_fail\s*<=\s*)1'b1;", r"\g<1>1'b0;", text)
    if count != 1:
        sys.exit(f"damage failed: {count} assignments of 1 to bist_fail instead of 1")
    print("bist_fail <= 1'b1 replaced by bist_fail <= 1'b0")
    return damaged


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in CASES:
        sys.exit(f"usage: bist_damage.py {{{','.join(CASES)}}} SOURCE DAMAGED")
    case, source, target = sys.argv[1:]
    with open(source) as original:
        text = original.read()
    print(f"{case}: {CASES[case]}")
    damaged = globals()[case](text)
    with open(target, "w") as output:
        output.write(damaged)


if __name__ == "__main__":
    main()
