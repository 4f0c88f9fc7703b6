import csv
import json
import statistics
import sys

# REGIONS
# Channels between the macro rows' pin halos, the gap, the wall's two ends
# and the outer bands, from the floorplan's plan.
with open(sys.argv[2]) as file:
    plan = json.load(file)
core = plan["core"]
macros = plan["macros"]


def row_box(row):
    names = plan["rows"][row]
    return (min(macros[name]["x"] for name in names),
            min(macros[name]["y"] for name in names),
            max(macros[name]["x"] + macros[name]["width"] for name in names),
            max(macros[name]["y"] + macros[name]["height"] for name in names))


rows = {row: row_box(row) for row in "ABCD"}
wall = plan["wall"]
regions = {
    "channel 1": (core[0], rows["B"][3], core[2], rows["A"][1]),
    "channel 1, west 400 um": (core[0], rows["B"][3], core[0] + 400.0, rows["A"][1]),
    "channel 1, east 400 um": (core[2] - 400.0, rows["B"][3], core[2], rows["A"][1]),
    "channel 2": (core[0], rows["D"][3], core[2], rows["C"][1]),
    "gap": tuple(plan["gap"]),
    "wall, west end": (core[0], wall[1], wall[0], wall[3]),
    "wall, east end": (wall[2], wall[1], core[2], wall[3]),
    "row A and north band": (core[0], rows["A"][1], core[2], core[3]),
    "row D and south band": (core[0], core[1], core[2], rows["D"][3]),
}

# HEAT MAP
tiles = []
with open(sys.argv[1]) as file:
    for row in csv.DictReader(file):
        tiles.append([float(row[key]) for key in ("x0", "y0", "x1", "y1", "value (%)")])
if not tiles:
    raise SystemExit("congestion_regions: the heat map holds no tile")

print(f"{'region':26s} {'tiles':>6s} {'mean %':>7s} {'max %':>7s} {'over 90%':>9s} {'over 100%':>10s}")
for name, (x0, y0, x1, y1) in regions.items():
    if x1 - x0 < 1.0 or y1 - y0 < 1.0:
        print(f"{name:26s} {'-':>6s}  (no width)")
        continue
    values = [tile[4] for tile in tiles
              if x0 <= (tile[0] + tile[2]) / 2 <= x1 and y0 <= (tile[1] + tile[3]) / 2 <= y1]
    if not values:
        raise SystemExit(f"congestion_regions: no tile in the region {name}")
    print(f"{name:26s} {len(values):6d} {statistics.mean(values):7.1f} {max(values):7.1f} "
          f"{sum(value > 90 for value in values):9d} {sum(value > 100 for value in values):10d}")
