"""Draws the revision 2 change on the die: the macros, the spare cells it uses and the nets it routed again."""
import re
import struct
import sys
import zlib

final_def, routed_list, cleared_list, cell_record, picture = sys.argv[1:6]
SIZE = 1200
KINDS = {"inv", "buf", "nand2", "nor2", "aoi21", "oai21", "mux2", "xor2", "flop"}

text = open(final_def).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
scale = SIZE / max(die[2] - die[0], die[3] - die[1])

# COMPONENTS
macros = []
places = {}
for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text, re.M):
    places[name] = (int(x), int(y))
    if master.startswith("RM_IHPSG13"):
        width = 784.48 if "512x64" in master else 416.64
        macros.append((int(x), int(y), width))
used = {line.split()[1] for line in open(cell_record)
        if len(line.split()) == 5 and line.split()[1].startswith("spare_") and line.split()[2] in KINDS}
routed = [line.strip() for line in open(routed_list) if line.strip()]
cleared = {line.strip() for line in open(cleared_list) if line.strip()}

# NETS
nets = text[text.index("\nNETS "):text.index("END NETS")]
entries = {}
for entry in re.split(r"\n\s*- ", nets)[1:]:
    entries[entry.split()[0]] = entry

pixels = [[(255, 255, 255)] * SIZE for _ in range(SIZE)]


def plot(x, y, colour, width=1):
    column = int((x - die[0]) * scale)
    row = SIZE - 1 - int((y - die[1]) * scale)
    for dx in range(-width, width + 1):
        for dy in range(-width, width + 1):
            if 0 <= column + dx < SIZE and 0 <= row + dy < SIZE:
                pixels[row + dy][column + dx] = colour


def box(x0, y0, x1, y1, colour):
    for x in range(int((x0 - die[0]) * scale), int((x1 - die[0]) * scale)):
        for y in range(int((y0 - die[1]) * scale), int((y1 - die[1]) * scale)):
            if 0 <= x < SIZE and 0 <= y < SIZE:
                pixels[SIZE - 1 - y][x] = colour


box(die[0], die[1], die[2], die[3], (245, 245, 245))
# the macros' outlines from their LEF (512x32 and 512x64, 191.34 um high)
for x, y, width in macros:
    box(x, y, x + width * units, y + 191.34 * units, (200, 200, 200))
for name in routed:
    colour = (40, 160, 40) if name in cleared else (200, 30, 30) if name.startswith("rev2_") else (40, 80, 220)
    entry = entries.get(name, "")
    for statement in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
        previous = None
        for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+-?\d+)?\s*\)", statement):
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)) if previous else (int(x), int(y))
            if previous:
                steps = max(1, int(max(abs(point[0] - previous[0]), abs(point[1] - previous[1])) * scale))
                for step in range(steps + 1):
                    plot(previous[0] + (point[0] - previous[0]) * step / steps,
                         previous[1] + (point[1] - previous[1]) * step / steps, colour, 0)
            previous = point
for name in used:
    if name in places:
        plot(*places[name], (0, 0, 0), 3)

# PNG
rows = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)
chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
with open(picture, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", SIZE, SIZE, 8, 2, 0, 0, 0))
              + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))
print(f"picture: {len(used)} spare cells, {len(routed)} nets ({len(cleared)} moved off spare outputs) in {picture}")
