"""Puts the routed nets of the scratch route into the patched DEF."""
import re
import sys

def net_entries(path):
    """Each NETS entry of a DEF file by net name, as its lines."""
    entries = {}
    inside = False
    current = None
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*- (\S+)", line)
        if current is None and match:
            current = match.group(1)
            entries[current] = []
        if current is not None:
            entries[current].append(line)
            if line.rstrip().endswith(";"):
                current = None
    return entries



def main():
    patched_def, routed_def, routed_list, spliced_def, wire_report = sys.argv[1:6]
    names = [line.strip() for line in open(routed_list) if line.strip()]


    routed = net_entries(routed_def)
    missing = [name for name in names if name not in routed]
    if missing:
        sys.exit(f"splice: {len(missing)} routed nets missing from {routed_def}: {missing[:5]}")
    wanted = set(names)
    replaced = 0
    inside = False
    skipping = False
    with open(spliced_def, "w") as out:
        for line in open(patched_def):
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            if inside and not skipping:
                match = re.match(r"\s*- (\S+)", line)
                if match and match.group(1) in wanted:
                    out.writelines(routed[match.group(1)])
                    replaced += 1
                    skipping = not line.rstrip().endswith(";")
                    continue
            elif skipping:
                skipping = not line.rstrip().endswith(";")
                continue
            out.write(line)
    if replaced != len(wanted):
        sys.exit(f"splice: replaced {replaced} of {len(wanted)} nets")
    print(f"splice: {replaced} nets from the scratch route")

    # WIRE OF THE ROUTED NETS
    # The length of each routed net's segments, from the DEF's points, where *
    # repeats the coordinate before it.
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(routed_def).read(4096)).group(1))
    total = 0.0
    with open(wire_report, "w") as out:
        for name in names:
            length = 0.0
            for statement in re.split(r"\b(?:ROUTED|NEW)\b", "".join(routed[name]))[1:]:
                points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)", statement)
                previous = None
                for x, y in points:
                    if previous is not None:
                        x = previous[0] if x == "*" else int(x)
                        y = previous[1] if y == "*" else int(y)
                        length += (abs(x - previous[0]) + abs(y - previous[1])) / units
                    else:
                        x, y = int(x), int(y)
                    previous = (x, y)
            total += length
            out.write(f"{name} {length:.1f}\n")
        out.write(f"total {total:.1f}\n")
    print(f"splice: {total:.1f} um of wire on the routed nets ({wire_report})")


if __name__ == "__main__":
    main()
