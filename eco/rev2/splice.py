"""Puts the routed nets of the scratch route into the patched DEF."""
import re
import sys

def net_entries(path, wanted=None):
    """Each NETS entry of a DEF file by net name, as its lines (only the wanted names, if given)."""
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
            if wanted is not None and current not in wanted:
                if not line.rstrip().endswith(";"):
                    current = ""
                else:
                    current = None
                continue
            entries[current] = []
        if current == "":
            if line.rstrip().endswith(";"):
                current = None
            continue
        if current is not None:
            entries[current].append(line)
            if line.rstrip().endswith(";"):
                current = None
    return entries



def main():
    patched_def, routed_sources, spliced_def, wire_report = sys.argv[1:5]
    # each routed net and the DEF of the route pass that routed it last
    sources = {}
    for line in open(routed_sources):
        if line.strip():
            name, path = line.split()
            sources[name] = path
    names = list(sources)
    routed = {}
    for path in sorted(set(sources.values())):
        wanted_here = {name for name, source in sources.items() if source == path}
        entries = net_entries(path, wanted_here)
        missing = sorted(wanted_here - set(entries))
        if missing:
            sys.exit(f"splice: {len(missing)} routed nets missing from {path}: {missing[:5]}")
        routed.update(entries)
        print(f"splice: {len(wanted_here)} nets from {path}")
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
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(patched_def).read(4096)).group(1))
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
