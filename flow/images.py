import csv
import json
import os
import struct
import sys
import zlib

import klayout.db
import klayout.lay

images = os.environ["FLOW_IMAGES"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

# PLACED LAYOUT
options = klayout.db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", name) for name in
                    ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
config.lef_files += [os.path.join(sram, f"RM_IHPSG13_1P_{size}_c2_bm_bist.lef") for size in ("512x32", "512x64")]
layout = klayout.db.Layout()
layout.read(os.path.join(images, "layout.def"), options)
view = klayout.lay.LayoutView()
view.show_layout(layout, False)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.max_hier()
view.zoom_fit()
view.save_image(os.path.join(images, "placed.png"), 1600, 1600)


# CONGESTION MAP
def colour(value):
    """Blue through green and yellow to red for 0 to 100% and above."""
    stops = [(0, (20, 30, 120)), (40, (30, 160, 80)), (70, (240, 220, 40)), (100, (220, 30, 30))]
    value = max(0.0, min(value, 100.0))
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(first, second))
    return stops[-1][1]


tiles = []
with open(os.path.join(images, "congestion.csv")) as file:
    for row in csv.DictReader(file):
        tiles.append([float(row[key]) for key in ("x0", "y0", "x1", "y1", "value (%)")])
extent = max(tile[2] for tile in tiles), max(tile[3] for tile in tiles)
pixels = 1000
scale = pixels / max(extent)
image = [[(255, 255, 255)] * pixels for _ in range(pixels)]
for x0, y0, x1, y1, value in tiles:
    shade = colour(value)
    for row in range(int(y0 * scale), min(pixels, int(y1 * scale) + 1)):
        line = image[pixels - 1 - row]
        for column in range(int(x0 * scale), min(pixels, int(x1 * scale) + 1)):
            line[column] = shade

# Macro outlines from the layout and the aligned gap from the plan.
top = layout.top_cell()
outlines = []
for instance in top.each_inst():
    if instance.cell.name.startswith("RM_IHPSG13"):
        box = instance.bbox().to_dtype(layout.dbu)
        outlines.append((box.left, box.bottom, box.right, box.top))
with open(sys.argv[1]) as file:
    outlines.append(tuple(json.load(file)["gap"]))
for x0, y0, x1, y1 in outlines:
    left, right = int(x0 * scale), min(pixels - 1, int(x1 * scale))
    bottom, top = int(y0 * scale), min(pixels - 1, int(y1 * scale))
    for column in range(left, right + 1):
        image[pixels - 1 - bottom][column] = image[pixels - 1 - top][column] = (0, 0, 0)
    for row in range(bottom, top + 1):
        image[pixels - 1 - row][left] = image[pixels - 1 - row][right] = (0, 0, 0)

raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in image)
chunks = [(b"IHDR", struct.pack(">IIBBBBB", pixels, pixels, 8, 2, 0, 0, 0)), (b"IDAT", zlib.compress(raw, 9)),
          (b"IEND", b"")]
with open(os.path.join(images, "congestion.png"), "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n")
    for kind, data in chunks:
        file.write(struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data)))
