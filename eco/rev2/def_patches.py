"""Lists the patch rectangles (RECT) of each routed net in a DEF's NETS section: one line
'net layer x0 y0 x1 y1' in database units. The router writes them to widen short wire ends,
and OpenROAD's wire path iterator leaves them out, so eco/rev2/route.tcl adds them to the
held nets' shapes from this list."""
import re
import sys

source, out = sys.argv[1:3]
pattern = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s+RECT\s+"
                     r"\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")
count = 0
inside = False
net = None
with open(out, "w") as stream:
    for line in open(source):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*- (\S+)", line)
        if match:
            net = match.group(1)
        for layer, x, y, dx0, dy0, dx1, dy1 in pattern.findall(line):
            x, y = int(x), int(y)
            stream.write(f"{net} {layer} {x + int(dx0)} {y + int(dy0)} {x + int(dx1)} {y + int(dy1)}\n")
            count += 1
if not inside:
    sys.exit(f"def_patches: no NETS section in {source}")
print(f"def_patches: {count} patch rectangles in {source}")
