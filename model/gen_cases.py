"""Generates the testbench cases into tests/cases/<case>/.

Run as ``python3 model/gen_cases.py [folder] [case ...]``. Every case is
rebuilt from fixed seeds, so a second run gives identical files. Without a
folder the cases go to tests/cases/.
"""

import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import c2c_model as model  # noqa: E402

REPOSITORY = Path(__file__).resolve().parent.parent
CASES_FOLDER = REPOSITORY / "tests" / "cases"

# Pixel data is built from IEEE basic operations (add, multiply, divide,
# square root, floor) only. Library exp, log and cos differ between machines in
# the last bit and would move quantization boundaries, so they are kept out of
# every per-pixel path.

SOFTNESS = 2.0                       # edge width of strokes and dots in pixels
CHANNEL_GAIN = (400.0, 380.0, 420.0)  # density codes per unit optical density, R G B
LADDER_RATIO = (11, 12)              # reflectance ratio between scanner output levels
LADDER_FLOOR = 30                    # darkest scanner output level
NOISE_STEP = 1.0                     # density codes per step of the triangular noise


# TEST FORM

def smoothstep(value):
    value = np.clip(value, 0.0, 1.0)
    return value * value * (3.0 - 2.0 * value)


def triangle(value):
    return np.abs(2.0 * (value - np.floor(value)) - 1.0)


@dataclass
class InkLayer:
    segments: np.ndarray             # rows of x0, y0, x1, y1, half width
    screen_period: float = 0.0
    screen_direction: tuple = (1.0, 0.0)
    screen_tone: tuple = (0.0, 0.0)  # base and swing of the dot area
    screen_weight: float = 0.0
    tone_frequency: tuple = (0.011, 0.023)
    stripe_period: float = 0.0       # nonzero: stripes only, a function of x + slope * y
    stripe_slope: float = 1.0
    ramp_length: float = 0.0         # nonzero: a ramp only, from 0 at ramp_origin to 1 along x
    ramp_origin: float = 0.0


def random_segments(rng, count, width, top, bottom, length, half_width):
    x0 = rng.uniform(-4.0, width + 4.0, count)
    y0 = rng.uniform(top, bottom, count)
    angle_x = rng.uniform(-1.0, 1.0, count)
    angle_y = rng.uniform(-1.0, 1.0, count)
    norm = np.sqrt(angle_x * angle_x + angle_y * angle_y) + 1e-3
    size = rng.uniform(length[0], length[1], count)
    x1 = x0 + size * angle_x / norm
    y1 = y0 + size * angle_y / norm
    half = rng.uniform(half_width[0], half_width[1], count)
    return np.stack([x0, y0, x1, y1, half], axis=1)


def fine_lines(rng, width, top, bottom, horizontal, vertical):
    rows = []
    for _ in range(horizontal):
        y = rng.uniform(top, bottom)
        start = rng.uniform(-8.0, width * 0.6)
        rows.append([start, y, start + rng.uniform(60.0, 400.0), y + rng.uniform(-0.5, 0.5),
                     rng.uniform(0.5, 0.8)])
    for _ in range(vertical):
        x = rng.uniform(-2.0, width + 2.0)
        rows.append([x, top - 4.0, x + rng.uniform(-2.0, 2.0), bottom + 4.0,
                     rng.uniform(0.5, 0.8)])
    return np.array(rows, dtype=np.float64).reshape(-1, 5)


# Screen directions are Pythagorean pairs so that they are exact
SCREEN_DIRECTIONS = [(12 / 13, 5 / 13), (3 / 5, 4 / 5), (1.0, 0.0), (4 / 5, 3 / 5)]


def high_detail_form(rng, width, top, bottom, density=1.0):
    """Text-like strokes, fine lines and a dot screen for C, M and Y, text in K."""
    area = width * (bottom - top)
    layers = []
    for ink in range(3):
        strokes = random_segments(rng, int(area * density / 55), width, top, bottom,
                                  (3.0, 9.0), (0.6, 1.4))
        lines = fine_lines(rng, width, top, bottom, int(width / 200 + 2), int(width / 40 + 2))
        layers.append(InkLayer(segments=np.concatenate([strokes, lines]),
                               screen_period=rng.uniform(5.5, 7.5),
                               screen_direction=SCREEN_DIRECTIONS[ink],
                               screen_tone=(rng.uniform(0.15, 0.3), rng.uniform(0.1, 0.3)),
                               screen_weight=rng.uniform(0.5, 0.8),
                               tone_frequency=(rng.uniform(0.004, 0.02), rng.uniform(0.01, 0.04))))
    text = random_segments(rng, int(area * density / 90), width, top, bottom, (3.0, 8.0), (0.5, 1.1))
    layers.append(InkLayer(segments=text))
    return layers


def render(layer, columns, rows):
    """Coverage 0..1 of one ink at the given column and row positions."""
    columns = np.asarray(columns, dtype=np.float64)
    rows = np.asarray(rows, dtype=np.float64)

    # Ramp
    if layer.ramp_length > 0.0:
        ramp = np.clip((columns - layer.ramp_origin) / layer.ramp_length, 0.0, 1.0)
        return np.broadcast_to(ramp[None, :], (rows.size, columns.size)).copy()

    # Stripes
    if layer.stripe_period > 0.0:
        position = (columns[None, :] + layer.stripe_slope * rows[:, None]) / layer.stripe_period
        distance = np.abs(position - np.floor(position) - 0.5) * layer.stripe_period
        return smoothstep((layer.stripe_period * 0.25 - distance) / SOFTNESS + 0.5)

    clear = np.ones((rows.size, columns.size))

    # Strokes and lines
    for x0, y0, x1, y1, half in layer.segments:
        reach = half + SOFTNESS
        first_column = np.searchsorted(columns, min(x0, x1) - reach)
        last_column = np.searchsorted(columns, max(x0, x1) + reach, side="right")
        first_row = np.searchsorted(rows, min(y0, y1) - reach)
        last_row = np.searchsorted(rows, max(y0, y1) + reach, side="right")
        if first_column >= last_column or first_row >= last_row:
            continue
        x = columns[None, first_column:last_column]
        y = rows[first_row:last_row, None]
        dx = x1 - x0
        dy = y1 - y0
        position = np.clip(((x - x0) * dx + (y - y0) * dy) / (dx * dx + dy * dy), 0.0, 1.0)
        px = x - (x0 + position * dx)
        py = y - (y0 + position * dy)
        distance = np.sqrt(px * px + py * py)
        coverage = smoothstep((half - distance) / SOFTNESS + 0.5)
        clear[first_row:last_row, first_column:last_column] *= 1.0 - coverage

    # Dot screen
    if layer.screen_weight > 0.0:
        x = columns[None, :]
        y = rows[:, None]
        cosine, sine = layer.screen_direction
        period = layer.screen_period
        u = (x * cosine + y * sine) / period
        v = (y * cosine - x * sine) / period
        fu = u - np.floor(u) - 0.5
        fv = v - np.floor(v) - 0.5
        distance = np.sqrt(fu * fu + fv * fv) * period
        base, swing = layer.screen_tone
        fx, fy = layer.tone_frequency
        tone = base + swing * triangle(x * fx + y * fy)
        radius = period * 0.56 * np.sqrt(tone)
        dots = smoothstep((radius - distance) / SOFTNESS + 0.5) * layer.screen_weight
        clear *= 1.0 - dots
    return 1.0 - clear


# SCANNER AND LUT

def scanner_ladder():
    """Reflectance codes of the scanner output levels, brightest first.

    The scanner output is quantized to a geometric ladder of about 40 levels
    so that a case loads only that many LUT words over SPI.
    """
    levels = [1022]
    while True:
        following = levels[-1] * LADDER_RATIO[0] // LADDER_RATIO[1]
        following -= following & 1
        following = min(following, levels[-1] - 2)
        if following < LADDER_FLOOR:
            return levels
        levels.append(following)


def ladder_density():
    """LUT density of every ladder level per channel, shape (levels, 3)."""
    levels = scanner_ladder()
    table = np.zeros((len(levels), 3), dtype=np.int64)
    for k, reflectance in enumerate(levels):
        optical = np.log10(1023.0 / (reflectance + 0.5))
        for channel in range(3):
            value = CHANNEL_GAIN[channel] * optical
            assert abs(value - np.floor(value) - 0.5) > 1e-6
            table[k, channel] = min(1023, int(np.floor(value + 0.5)))
    assert (np.diff(table, axis=0) > 0).all()
    return np.array(levels, dtype=np.int64), table


def scan_lines(rng, layers, ink, columns, rows, shifts, clear_masks=(), replace=(), scale_masks=()):
    """Scan reflectance (rows, W, 3) of the form seen with per-zone ink shifts.

    shifts[zone][2 * i] is the in-track and shifts[zone][2 * i + 1] the
    cross-track shift of ink i in pixels. Scan pixel x shows the ink that the
    reference holds at x + shift, so the solved offset equals the shift.
    """
    width = columns.size
    zones = width // model.ZONE_WIDTH
    coverage = np.zeros((4, rows.size, width))
    for zone in range(zones):
        span = slice(zone * model.ZONE_WIDTH, (zone + 1) * model.ZONE_WIDTH)
        for i in range(4):
            in_track = shifts[zone][2 * i] if i < 3 else 0.0
            cross_track = shifts[zone][2 * i + 1] if i < 3 else 0.0
            coverage[i, :, span] = render(layers[i], columns[span] + cross_track, rows + in_track)
            for replaced_ink, column_slice, layer in replace:
                if replaced_ink != i:
                    continue
                overlap = range(width)[span][column_slice.start - span.start:column_slice.stop - span.start]
                if len(overlap) == 0:
                    continue
                part = slice(overlap.start, overlap.stop)
                coverage[i, :, part] = render(layer, columns[part] + cross_track, rows + in_track)
    for i, mask in clear_masks:
        coverage[i][mask] = 0.0
    for i, mask, factor in scale_masks:
        coverage[i][mask] *= factor
    return reflectance_from_coverage(rng, coverage, ink)


def reflectance_from_coverage(rng, coverage, ink):
    levels, table = ladder_density()
    shape = coverage.shape[1:]
    scan = np.zeros(shape + (3,), dtype=np.int64)
    for channel in range(3):
        density = np.zeros(shape)
        for j in range(4):
            density += coverage[j] * (ink[channel][j] * 255.0 / 64.0)
        noise = rng.integers(0, 5, shape) + rng.integers(0, 5, shape) - 4
        density += noise * NOISE_STEP
        midpoints = (table[1:, channel] + table[:-1, channel]) * 0.5
        level = np.searchsorted(midpoints, density)
        scan[..., channel] = levels[level] | rng.integers(0, 2, shape)
    return scan


def case_lut(scans):
    """LUT words at every index that the scans read."""
    levels, table = ladder_density()
    word_of_index = {int(levels[k] >> 1): model.lut_word(*table[k].tolist())
                     for k in range(len(levels))}
    used = set()
    for scan in scans:
        used.update(np.unique(scan >> 1).tolist())
    return {index: word_of_index[index] for index in sorted(used)}


def reference_codes(coverage):
    return np.floor(coverage * 255.0 + 0.5).astype(np.int64)


# CASES

@dataclass
class Case:
    name: str
    config: model.Config
    pages: list                      # per page: list of (scan, reference) line arrays
    lut: dict
    leading_words: list = field(default_factory=list)
    first_code: int = model.LINK_PAGE
    shifts: list = None
    note: str = ""
    control: int = model.CONTROL_ENABLE

    def words(self):
        words = list(self.leading_words)
        for page_number, page in enumerate(self.pages):
            for line_number, (scan, reference) in enumerate(page):
                line = model.line_words(scan, reference, page_start=line_number == 0)
                if line_number == 0 and page_number == 0:
                    line[0] = (self.first_code, line[0][1])
                words.extend(line)
        return words

    def writes(self):
        return model.config_writes(self.config, self.lut, self.control)


def shift_table(rng, zones, low, high):
    magnitude = rng.uniform(low, high, (zones, 6))
    sign = np.where(rng.integers(0, 2, (zones, 6)) == 1, 1.0, -1.0)
    return np.round(magnitude * sign * 20.0) / 20.0


def render_page(rng, layers, config, row_start, line_count, shifts, reference_override=None,
                clear=(), replace=(), scale=()):
    """Lines (scan, reference) of one page built from rows row_start onwards."""
    columns = np.arange(config.width, dtype=np.float64)
    rows = np.arange(row_start, row_start + line_count, dtype=np.float64)
    coverage = np.stack([render(layer, columns, rows) for layer in layers])
    for ink, column_slice, layer in replace:
        coverage[ink][:, column_slice] = render(layer, columns[column_slice], rows)
    masks = []
    for ink, row_slice, column_slice in clear:
        mask = np.zeros((line_count, config.width), dtype=bool)
        mask[row_slice, column_slice] = True
        coverage[ink][mask] = 0.0
        masks.append((ink, mask))
    scale_masks = []
    for ink, row, column, factor in scale:
        mask = np.zeros((line_count, config.width), dtype=bool)
        mask[row, column] = True
        coverage[ink][mask] *= factor
        scale_masks.append((ink, mask, factor))
    if reference_override is not None:
        reference_override(coverage)
        overridden = coverage.copy()
    scan = scan_lines(rng, layers, config.ink, columns, rows, shifts, masks, replace, scale_masks)
    if reference_override is not None:
        # Solid areas are solid in the scan too
        solid_scan = reflectance_from_coverage(rng, overridden, config.ink)
        solid = (overridden >= 1.0).any(axis=0)
        scan[solid] = solid_scan[solid]
    reference = reference_codes(coverage)
    return [(scan[n], reference[:, n, :].T) for n in range(line_count)]


def build_workload():
    rng = np.random.default_rng(20411)
    config = model.Config(line_zones=8, band_height=2)
    layers = high_detail_form(rng, config.width, -4.0, 12.0)
    shifts = shift_table(rng, config.line_zones, 0.2, 1.2)
    page = render_page(rng, layers, config, 0, 8, shifts)
    return Case("workload", config, [page], case_lut([s for s, _ in page]), shifts=shifts,
                note="high-detail form, misregistration injected per zone")


def build_short():
    rng = np.random.default_rng(20412)
    config = model.Config(line_zones=1, band_height=2, smooth_shift=1)
    layers = high_detail_form(rng, config.width, -4.0, 14.0)
    shifts = shift_table(rng, config.line_zones, 0.2, 0.8)
    page = render_page(rng, layers, config, 0, 10, shifts)
    # Words before the first line start are dropped by the resynchronization
    leading = [(model.LINK_DATA, 0x0ABCDEF0), (model.LINK_DATA, 0x12345678)]
    return Case("short", config, [page], case_lut([s for s, _ in page]), leading_words=leading,
                first_code=model.LINK_LINE, shifts=shifts,
                note="one zone, two-line bands, stray words before the first line start")


def build_solid_edges():
    rng = np.random.default_rng(20413)
    config = model.Config(line_zones=2, band_height=2)
    layers = high_detail_form(rng, config.width, -4.0, 10.0)
    shifts = shift_table(rng, config.line_zones, 0.2, 0.6)

    def solid(coverage):
        coverage[0, :, 0] = 1.0
        coverage[2, :, 0] = 1.0
        coverage[1, :, -1] = 1.0
        coverage[3, :, -1] = 1.0
        coverage[0, 0, :] = 1.0
        coverage[3, 0, :] = 1.0

    page = render_page(rng, layers, config, 0, 6, shifts, reference_override=solid)
    return Case("solid_edges", config, [page], case_lut([s for s, _ in page]), shifts=shifts,
                note="page start first, solid C and Y at x=0, M and K at x=W-1, solid C and K line 0")


def build_singular():
    rng = np.random.default_rng(20414)
    config = model.Config(line_zones=4, band_height=2, pivot_shift=6)
    layers = high_detail_form(rng, config.width, -4.0, 10.0)
    shifts = shift_table(rng, config.line_zones, 0.2, 0.8)

    # Zone 0 cyan varies along x + y only, so its in-track and cross-track
    # gradients are nearly equal. One cleared pixel leaves the second cyan
    # pivot 6 exponents under its diagonal in band 0 (kept, at the limit) and
    # 8 under it in band 1 (removed by the exponent test).
    stripes = InkLayer(segments=np.zeros((0, 5)), stripe_period=9.0)
    replace = [(0, slice(0, 257), stripes)]
    clear = [(0, slice(2, 3), slice(100, 101))]

    # Zone 2 loses cyan after line 1 and zone 3 is blank, with a one-pixel margin
    clear += [(0, slice(2, None), slice(511, 769))]
    clear += [(ink, slice(None), slice(766, 1024)) for ink in range(4)]
    page = render_page(rng, layers, config, 0, 6, shifts, clear=clear, replace=replace)
    return Case("singular", config, [page], case_lut([s for s, _ in page]), shifts=shifts,
                note="zone 0 cyan in diagonal stripes, zone 2 without cyan from line 2, "
                     "zone 3 without any ink, PIVOT_SHIFT 6")


def build_pages():
    rng = np.random.default_rng(20415)
    ink = [[60, 10, 4, 66], [12, 58, 10, 62], [3, 14, 62, 64]]
    config = model.Config(line_zones=2, band_height=4, smooth_shift=3, pivot_shift=16, ink=ink)
    layers = high_detail_form(rng, config.width, -4.0, 26.0)
    shifts = shift_table(rng, config.line_zones, 0.2, 0.8)
    first = render_page(rng, layers, config, 0, 5, shifts)
    second = render_page(rng, layers, config, 16, 5, shifts)
    scans = [s for s, _ in first + second]
    return Case("pages", config, [first, second], case_lut(scans), shifts=shifts,
                note="two pages of five lines, written ink matrix and solver settings")


def build_small():
    rng = np.random.default_rng(20416)
    config = model.Config(line_zones=2, band_height=2)
    layers = high_detail_form(rng, config.width, -4.0, 10.0)
    shifts = shift_table(rng, config.line_zones, 0.2, 0.8)
    page = render_page(rng, layers, config, 0, 6, shifts)
    return Case("small", config, [page], case_lut([s for s, _ in page]), shifts=shifts,
                note="short generic case")


def band_sums(page, config, lut):
    """Zone sums of one band made of every line of the page but the first and last."""
    table = np.full(512, -1, dtype=np.int64)
    for index, word in lut.items():
        table[index] = word
    total = np.zeros((config.line_zones, model.PRODUCTS), dtype=np.int64)
    for n in range(1, len(page) - 1):
        total += model.line_sums(page[n - 1][1], page[n][1], page[n + 1][1], page[n][0],
                                 config.ink, table, config.line_zones)
    return total


def even_tie(value):
    """True if rounding |value| to 24 bits is a tie whose lower neighbour is even."""
    magnitude = abs(int(value))
    dropped = magnitude.bit_length() - 24
    return dropped > 0 and magnitude % (1 << (dropped + 1)) == 1 << (dropped - 1)


def tie_level(page, total, weight):
    """First blue level change in zone 0 after which weight * T[17] is an even tie.

    T[17] sums g[5] * res[B], so moving the blue level of one pixel adds its
    cross-track yellow gradient times the change in blue density. The product
    must also carry into the top bit of the multiplier's significand product.
    """
    levels, table = ladder_density()
    for n in range(1, len(page) - 1):
        scan, reference = page[n]
        for x in range(1, model.ZONE_WIDTH - 1):
            level = int(np.searchsorted(-levels, -(scan[x, 2] & ~1)))
            gradient = int(reference[x + 1, 2] - reference[x - 1, 2])
            for other in (level - 1, level + 1):
                if not 0 <= other < len(levels):
                    continue
                value = abs(total + gradient * int(table[other, 2] - table[level, 2]))
                product = weight * value
                if even_tie(product) and product.bit_length() == weight.bit_length() + value.bit_length():
                    return n, x, int(levels[other])
    raise AssertionError("no blue level makes the product a tie")


def build_conditioning():
    rng = np.random.default_rng(20417)
    ink = [[64, 8, 0, 64], [0, 64, 16, 64], [0, 10, 48, 64]]
    config = model.Config(line_zones=3, band_height=4, smooth_shift=0, pivot_shift=24, ink=ink)
    layers = high_detail_form(rng, config.width, -4.0, 10.0)
    shifts = shift_table(rng, config.line_zones, 0.2, 0.8)

    # Yellow in zone 0 and magenta in zone 2 vary along x + y only, so each ink's
    # in-track and cross-track gradients are equal but for one dented pixel.
    # The dent leaves the second pivot of the pair 17 exponents under its
    # diagonal, so the pair's offsets carry the last bits of every solver step.
    diagonal = InkLayer(segments=np.zeros((0, 5)), stripe_period=9.0)
    vertical = InkLayer(segments=np.zeros((0, 5)), stripe_period=7.0, stripe_slope=0.0)
    replace = [(2, slice(0, 257), diagonal), (0, slice(255, 513), vertical),
               (1, slice(511, 768), diagonal)]
    dents = [(2, 2, 100, 0.97), (1, 3, 603, 0.97)]
    page = render_page(rng, layers, config, 0, 6, shifts, replace=replace, scale=dents)

    # Cyan in zone 1 has no in-track gradient but for four steps of 128 into the
    # last line, so S[0] is 2^16 and the first pivot is 4096 * 2^16 = 2^28.
    last = page[-1][1]
    steps = [x for x in range(300, 500, 8) if last[x, 0] == 0][:4]
    assert len(steps) == 4
    last[steps, 0] = 128

    # One blue level in zone 0 makes Mx[B][Y] * T[17] a rounding tie
    sums = band_sums(page, config, case_lut([s for s, _ in page]))
    n, x, level = tie_level(page, int(sums[0][model.S_COUNT + 17]), ink[2][2])
    page[n][0][x, 2] = level | (page[n][0][x, 2] & 1)

    return Case("conditioning", config, [page], case_lut([s for s, _ in page]), shifts=shifts,
                note="yellow pair in zone 0 and magenta pair in zone 2 nearly collinear, "
                     "cyan pivot 2^28 in zone 1, one product tie, PIVOT_SHIFT 24")


def build_frame_check_1zone():
    rng = np.random.default_rng(20418)
    config = model.Config(line_zones=1, band_height=2, smooth_shift=1)
    layers = high_detail_form(rng, config.width, -4.0, 10.0)
    shifts = shift_table(rng, config.line_zones, 0.2, 0.8)
    page = render_page(rng, layers, config, 0, 6, shifts)
    return Case("frame_check_1zone", config, [page], case_lut([s for s, _ in page]), shifts=shifts,
                control=model.CONTROL_ENABLE | model.CONTROL_FRAME_CHECK,
                note="one zone, two-line bands, frames with the check byte")


def build_frame_check_8zones():
    rng = np.random.default_rng(20419)
    config = model.Config(line_zones=8, band_height=2)
    layers = high_detail_form(rng, config.width, -4.0, 10.0)
    shifts = shift_table(rng, config.line_zones, 0.2, 1.2)
    page = render_page(rng, layers, config, 0, 6, shifts)
    return Case("frame_check_8zones", config, [page], case_lut([s for s, _ in page]), shifts=shifts,
                control=model.CONTROL_ENABLE | model.CONTROL_FRAME_CHECK,
                note="eight zones, two-line bands, frames with the check byte")


def build_offset_limits():
    rng = np.random.default_rng(20420)
    config = model.Config(line_zones=4, band_height=2, smooth_shift=0)
    layers = high_detail_form(rng, config.width, -4.0, 10.0)
    shifts = shift_table(rng, config.line_zones, 0.2, 0.8)

    # Cyan is one ramp across the line, 0.22 codes a pixel, and is scanned
    # shifted cross-track by far more than a real misregistration, so that the
    # solved cyan cross-track unknown x lands on each side of the FP32 to
    # integer conversion's limits: 1.34 and 1.40 (exponent 127, saturates to
    # 32767) in zone 0, -1.27 and -1.34 (exponent 127, -32768) in zone 1, 0.74
    # and 0.65 (exponent 126, converted: 24172 and 21341) in zone 2 and -2.32
    # and -2.37 (exponent 128) in zone 3. The ramp has no in-track gradient, so
    # the cyan in-track pivot is zero and that unknown is removed in every zone.
    # Every scanned pixel stays on the ramp's slope.
    for zone, cross_track in enumerate([415.0, -375.0, 210.0, -690.0]):
        shifts[zone][1] = cross_track
    ramp = InkLayer(segments=np.zeros((0, 5)), ramp_length=1180.0, ramp_origin=-140.0)
    page = render_page(rng, layers, config, 0, 6, shifts, replace=[(0, slice(0, config.width), ramp)])
    return Case("offset_limits", config, [page], case_lut([s for s, _ in page]), shifts=shifts,
                note="cyan ramp scanned 415, -375, 210 and -690 pixels cross-track in zones 0 to 3, "
                     "solved offsets at and beyond the 16-bit limits, SMOOTH_SHIFT 0")


BUILDERS = {
    "workload": build_workload,
    "short": build_short,
    "solid_edges": build_solid_edges,
    "singular": build_singular,
    "pages": build_pages,
    "small": build_small,
    "conditioning": build_conditioning,
    "frame_check_1zone": build_frame_check_1zone,
    "frame_check_8zones": build_frame_check_8zones,
    "offset_limits": build_offset_limits,
}


# OUTPUT

def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def summary_text(case, chip, writes, words):
    config = case.config
    lines = [
        f"case {case.name}: {case.note}",
        f"line_zones {config.line_zones}  band_height {config.band_height}  "
        f"smooth_shift {config.smooth_shift}  pivot_shift {config.pivot_shift}",
        f"ink R {config.ink[0]}  G {config.ink[1]}  B {config.ink[2]}",
        f"spi writes {len(writes)}  lut words {len(case.lut)}  link words {len(words)}  "
        f"frames {len(chip.frames)}",
        "status bits set: " + (", ".join(sorted(chip.status)) or "none")
        + " (interlock and link_overflow depend on timing and are not modelled)",
    ]
    if case.shifts is not None:
        lines.append("injected shift in pixels per zone (C in, C cross, M in, M cross, Y in, Y cross):")
        for zone in range(config.line_zones):
            lines.append(f"  zone {zone}: " + " ".join(f"{v:+.2f}" for v in case.shifts[zone]))
    for band in chip.bands:
        lines.append("")
        covered = " ".join(f"p{page}l{line}" for page, line in band.lines)
        lines.append(f"band {band.number}  lines {covered}")
        for zone, result in enumerate(band.results):
            sums = band.sums[zone].tolist()
            lines.append(f"  zone {zone}")
            lines.append("    S " + " ".join(str(v) for v in sums[:model.S_COUNT]))
            lines.append("    T " + " ".join(str(v) for v in sums[model.S_COUNT:]))
            lines.append("    A " + " ".join(f"{model.fp32_bits(v):08x}" for v in result.a_diagonal))
            lines.append("    D " + " ".join(f"{model.fp32_bits(v):08x}" for v in result.diagonal))
            lines.append("    x " + " ".join(f"{model.fp32_bits(v):08x}" for v in result.x))
            lines.append("    solved " + " ".join(f"{v:6d}" for v in result.offsets)
                         + "  valid " + "".join(str(int(v)) for v in result.valid))
            lines.append("    sent   " + " ".join(f"{v:6d}" for v in band.sent_offsets[zone]))
        lines.append("  frame " + " ".join(f"{b:02x}" for b in band.frame))
    return "\n".join(lines) + "\n"


def generate(name, folder):
    case = BUILDERS[name]()
    writes = case.writes()
    words = case.words()
    chip = model.run(writes, words)
    frame_data = [b for frame in chip.frames for b in frame]

    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "counts.hex",
                [f"{len(writes):x}", f"{len(words):x}", f"{len(frame_data):x}", f"{len(chip.frames):x}"])
    write_lines(folder / "writes.hex", [f"{address:02x}{data:04x}" for address, data in writes])
    write_lines(folder / "link.hex", [f"{code:x}{word:08x}" for code, word in words])
    write_lines(folder / "frames.hex", [f"{b:02x}" for b in frame_data])
    (folder / "summary.txt").write_text(summary_text(case, chip, writes, words))
    return case, chip, writes, words


def print_summary(case, chip, writes, words):
    config = case.config
    valid = sum(sum(band.sent_valid[z][k] for z in range(config.line_zones) for k in range(6))
                for band in chip.bands)
    total = len(chip.bands) * config.line_zones * 6
    print(f"{case.name:18s} zones {config.line_zones}  band_height {config.band_height}  "
          f"writes {len(writes)}  words {len(words)}  bands {len(chip.bands)}  "
          f"frames {len(chip.frames)}  valid {valid}/{total}")
    if chip.bands:
        last = chip.bands[-1]
        for zone in range(min(config.line_zones, 3)):
            print(f"{'':18s} band {last.number} zone {zone} sent "
                  + " ".join(f"{v / 256:+.2f}" for v in last.sent_offsets[zone]))


def main(arguments):
    folder = CASES_FOLDER
    names = list(BUILDERS)
    if arguments and arguments[0] not in BUILDERS:
        folder = Path(arguments[0])
        arguments = arguments[1:]
    if arguments:
        names = arguments
    for name in names:
        print_summary(*generate(name, folder / name))


if __name__ == "__main__":
    main(sys.argv[1:])
