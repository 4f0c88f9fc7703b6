"""Self-test of the reference model.

Runs under ``python3 -m pytest model`` or as ``python3 model/test_model.py``.
"""

import math
import sys
import tempfile
from fractions import Fraction
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import c2c_model as model  # noqa: E402
import gen_cases  # noqa: E402


# FP32 ROUNDING

def exact_round24(value):
    """Independent rounding of an exact Fraction to the FP32 rules."""
    if value == 0:
        return 0.0
    sign = -1 if value < 0 else 1
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    unit = Fraction(2) ** (exponent - 23)
    quotient, remainder = divmod(magnitude, unit)
    if remainder * 2 > unit or (remainder * 2 == unit and quotient % 2 == 1):
        quotient += 1
    rounded = quotient * unit
    if rounded < Fraction(2) ** -126:
        return 0.0
    if rounded >= Fraction(2) ** 128:
        return sign * math.inf
    return sign * float(rounded)


KNOWN_VALUES = [
    (1.0 + 2.0 ** -24, 1.0),
    (1.0 + 3 * 2.0 ** -24, 1.0 + 2.0 ** -22),
    (1.0 + 2.0 ** -24 + 2.0 ** -40, 1.0 + 2.0 ** -23),
    (-(1.0 + 2.0 ** -24), -1.0),
    (1.0 - 2.0 ** -25, 1.0),
    (1.0 - 2.0 ** -25 - 2.0 ** -45, 1.0 - 2.0 ** -24),
    (2.0 ** -127, 0.0),
    (-(2.0 ** -127), 0.0),
    (2.0 ** -126, 2.0 ** -126),
    (2.0 ** -126 * (1.0 - 2.0 ** -25), 2.0 ** -126),
    (2.0 ** -126 * (1.0 - 2.0 ** -23), 0.0),
    (2.0 ** 128 - 2.0 ** 104, 2.0 ** 128 - 2.0 ** 104),
    (2.0 ** 128 - 2.0 ** 103, math.inf),
    (-(2.0 ** 129), -math.inf),
]

KNOWN_INTEGERS = [
    (2 ** 24 + 1, 2.0 ** 24),
    (2 ** 24 + 3, 2.0 ** 24 + 4),
    (-(2 ** 24 + 1), -(2.0 ** 24)),
    (2 ** 39 + 2 ** 15, 2.0 ** 39),
    (2 ** 39 + 3 * 2 ** 15, 2.0 ** 39 + 2 ** 17),
    (-(2 ** 39) + 1, -(2.0 ** 39)),
    (16777215, 16777215.0),
]


def rounding_failures(round_function):
    failures = []
    for value, expected in KNOWN_VALUES:
        got = round_function(value)
        if got != expected or (got == 0.0 and math.copysign(1.0, got) < 0):
            failures.append((value, expected, got))
    for number, expected in KNOWN_INTEGERS:
        got = round_function(float(number))
        if got != expected:
            failures.append((number, expected, got))
    return failures


def test_rounding_known_values():
    assert rounding_failures(model.round24) == []
    for number, expected in KNOWN_INTEGERS:
        assert model.fp32_from_int(number) == expected


def truncating_round24(value):
    if value == 0.0 or math.isinf(value):
        return value
    mantissa, exponent = math.frexp(value)
    rounded = math.ldexp(math.trunc(math.ldexp(mantissa, 24)), exponent - 24)
    return 0.0 if abs(rounded) < 2.0 ** -126 else rounded


def ties_away_round24(value):
    if value == 0.0 or math.isinf(value):
        return value
    mantissa, exponent = math.frexp(value)
    scaled = math.ldexp(mantissa, 24)
    rounded = math.copysign(math.floor(abs(scaled) + 0.5), scaled)
    return model.round24(math.ldexp(rounded, exponent - 24))


def gradual_underflow_round24(value):
    with np.errstate(over="ignore"):
        return float(np.float32(value))


def test_planted_rounding_errors_are_caught():
    assert rounding_failures(truncating_round24)
    assert rounding_failures(ties_away_round24)
    assert rounding_failures(gradual_underflow_round24)


def test_operations_against_exact_rounding():
    rng = np.random.default_rng(7)
    for _ in range(3000):
        a = model.round24(float(rng.standard_normal()) * 2.0 ** int(rng.integers(-60, 60)))
        b = model.round24(float(rng.standard_normal()) * 2.0 ** int(rng.integers(-60, 60)))
        assert model.fp32_add(a, b) == exact_round24(Fraction(a) + Fraction(b))
        assert model.fp32_mul(a, b) == exact_round24(Fraction(a) * Fraction(b))
        if b != 0.0:
            assert model.fp32_div(a, b) == exact_round24(Fraction(a) / Fraction(b))
    # Near-cancelling sums and far-apart exponents
    for _ in range(3000):
        a = model.round24(float(rng.uniform(1.0, 2.0)))
        b = model.round24(-a * (1.0 + float(rng.integers(-4, 5)) * 2.0 ** -23))
        c = model.round24(float(rng.uniform(1.0, 2.0)) * 2.0 ** int(rng.integers(-30, -20)))
        assert model.fp32_add(a, b) == exact_round24(Fraction(a) + Fraction(b))
        assert model.fp32_add(a, c) == exact_round24(Fraction(a) + Fraction(c))


def test_operations_match_ieee_single_in_normal_range():
    rng = np.random.default_rng(8)
    a = rng.standard_normal(5000).astype(np.float32) * np.float32(1000.0)
    b = rng.standard_normal(5000).astype(np.float32)
    for x, y in zip(a.tolist(), b.tolist()):
        assert model.fp32_mul(x, y) == float(np.float32(x) * np.float32(y))
        assert model.fp32_add(x, y) == float(np.float32(x) + np.float32(y))
        assert model.fp32_div(x, y) == float(np.float32(x) / np.float32(y))


def test_zero_and_exponent_field():
    total = model.fp32_add(3.0, -3.0)
    assert total == 0.0 and math.copysign(1.0, total) > 0
    assert model.fp32_sub(0.0, 0.0) == 0.0
    assert model.exponent_field(1.0) == 127
    assert model.exponent_field(2.0 ** -126) == 1
    assert model.exponent_field(1.5 * 2.0 ** 20) == 147
    assert model.exponent_field(0.0) == 0
    assert model.exponent_field(math.inf) == 255
    assert model.fp32_bits(model.round24(-0.1)) == 0xBDCCCCCD


# SOLVER

EXACT_INK = [[64, 0, 128, 64], [0, 128, 64, 64], [64, 64, 0, 64]]


def exact_zone(rng, steps):
    """Zone sums whose least-squares solution is x = steps / 64 with no residue."""
    gradient = rng.integers(-60, 61, (1500, 6))
    ink = np.array(EXACT_INK, dtype=np.int64)[:, :3]
    residual = np.zeros((1500, 3), dtype=np.int64)
    for c in range(3):
        for a in range(6):
            residual[:, c] += (ink[c][a >> 1] // 64) * gradient[:, a] * steps[a]
    sums = [int((gradient[:, a] * gradient[:, b]).sum()) for a, b in model.PAIRS]
    sums += [int((gradient[:, a] * residual[:, c]).sum()) for a in range(6) for c in range(3)]
    return sums


def test_exactly_solvable_zone():
    rng = np.random.default_rng(9)
    for steps in ([1, -2, 3, 1, 0, -1], [0, 0, 5, -5, 2, 1], [-3, 1, 1, 1, -2, 4]):
        result = model.solve_zone(exact_zone(rng, steps), EXACT_INK, 20)
        assert result.valid == [True] * 6
        assert result.offsets == [512 * step for step in steps]


def test_single_unknown_by_hand():
    sums = [0] * model.PRODUCTS
    sums[0] = 1000
    sums[21:24] = [300, 40, 7]
    ink = model.Config().ink
    result = model.solve_zone(sums, ink, 20)
    weight = float(sum(ink[c][0] * ink[c][0] for c in range(3)))
    a = model.fp32_mul(weight, 1000.0)
    r = model.fp32_add(model.fp32_add(model.fp32_mul(64.0, 300.0), model.fp32_mul(10.0, 40.0)),
                       model.fp32_mul(2.0, 7.0))
    x = model.fp32_mul(r, model.fp32_div(1.0, a))
    assert result.valid == [True] + [False] * 5
    assert result.offsets == [round(x * 2 ** 15), 0, 0, 0, 0, 0]


def test_output_saturates():
    sums = [0] * model.PRODUCTS
    sums[0] = 1
    sums[21] = 2 ** 30
    result = model.solve_zone(sums, model.Config().ink, 20)
    assert result.offsets[0] == 32767
    sums[21] = -(2 ** 30)
    assert model.solve_zone(sums, model.Config().ink, 20).offsets[0] == -32768


def test_planted_solver_error_changes_results():
    case = gen_cases.build_small()
    reference = model.run(case.writes(), case.words()).bands
    original = model.round24
    try:
        model.round24 = truncating_round24
        planted = model.run(case.writes(), case.words()).bands
    finally:
        model.round24 = original
    changed = [a.x != b.x for band, other in zip(reference, planted)
               for a, b in zip(band.results, other.results)]
    assert any(changed)


# PLANTED SOLVER FAULTS
# Each fault changes one FP32 step only in its last bits, at ties or on a special
# path, so well-conditioned zones rarely show it.

def unit_exponent(value):
    return math.frexp(value)[1] - 1


def even_tie(value):
    """True if |value| lies exactly halfway between FP32 neighbours and rounds down to even."""
    scaled = math.ldexp(math.frexp(abs(value))[0], 25)
    return scaled == math.floor(scaled) and int(scaled) % 4 == 1


def away_from_zero(value):
    mantissa, exponent = math.frexp(abs(value))
    rounded = math.ldexp(math.floor(math.ldexp(mantissa, 24)) + 1, exponent - 24)
    return model.round24(math.copysign(rounded, value))


def short_normalizing_add(a, b):
    """A cancellation of 15 or more places, by an odd count, is normalized one place short."""
    if math.isinf(a) or math.isinf(b):
        return a if math.isinf(a) else b
    total = a + b
    if a == 0.0 or b == 0.0 or total == 0.0:
        return model.round24(total)
    top = unit_exponent(max(abs(a), abs(b)))
    shift = top - unit_exponent(abs(total))
    if shift < 15 or shift % 2 == 0:
        return model.round24(total)
    units = int(math.ldexp(abs(total), 26 - top))
    fraction = ((units << (shift - 1)) >> 3) & ((1 << 23) - 1)
    biased = top + 128 - shift
    if biased <= 0:
        return 0.0
    return math.copysign(math.ldexp(1.0 + math.ldexp(fraction, -23), biased - 127), total)


def sticky_multiply(a, b):
    """A product whose significands carry into the top bit rounds every tie away from zero."""
    if a == 0.0 or b == 0.0:
        return 0.0
    carry = math.frexp(abs(a))[0] * math.frexp(abs(b))[0] >= 0.5
    if carry and not math.isinf(a * b) and even_tie(a * b):
        return away_from_zero(a * b)
    return model.round24(a * b)


def tie_up_conversion(number):
    if even_tie(float(number)):
        return away_from_zero(float(number))
    return model.round24(float(number))


def power_reciprocal(a, b):
    """The reciprocal of a power of two loses bit 1 of its exponent field."""
    field = model.exponent_field(b)
    if a == 1.0 and math.frexp(b)[0] == 0.5 and field <= 253:
        power = (254 - field) & ~2
        return math.ldexp(1.0, power - 127) if power else 0.0
    return model.round24(a / b)


PLANTED_FAULTS = {
    "fp32_add": short_normalizing_add,
    "fp32_mul": sticky_multiply,
    "fp32_from_int": tie_up_conversion,
    "fp32_div": power_reciprocal,
}


def frames_with_fault(name, writes, words):
    original = getattr(model, name)
    setattr(model, name, PLANTED_FAULTS[name])
    try:
        return model.run(writes, words).frames
    finally:
        setattr(model, name, original)


def test_planted_faults_are_faults():
    assert short_normalizing_add(1.0 + 2.0 ** -23, -1.0) == 3.0 * 2.0 ** -23
    assert short_normalizing_add(1.0 + 2.0 ** -22, -1.0) == 2.0 ** -22
    assert sticky_multiply(3.0, 5592407.0) == 16777222.0
    assert model.fp32_mul(3.0, 5592407.0) == 16777220.0
    assert sticky_multiply(3.0, 5592405.0) == model.fp32_mul(3.0, 5592405.0)
    assert tie_up_conversion(2 ** 25 + 2) == 2.0 ** 25 + 4 and model.fp32_from_int(2 ** 25 + 2) == 2.0 ** 25
    assert power_reciprocal(1.0, 2.0 ** 28) == 2.0 ** -30
    assert power_reciprocal(1.0, 3.0) == model.fp32_div(1.0, 3.0)


def test_conditioning_case_shows_every_planted_fault():
    case = gen_cases.build_conditioning()
    writes, words = case.writes(), case.words()
    reference = model.run(writes, words).frames
    for name in PLANTED_FAULTS:
        assert frames_with_fault(name, writes, words) != reference, name


def test_conditioning_case_design():
    case = gen_cases.build_conditioning()
    chip = model.run(case.writes(), case.words())
    assert len(chip.bands) == 1
    results = chip.bands[0].results
    assert all(all(result.valid) for result in results)
    assert all(abs(offset) < 32767 for result in results for offset in result.offsets)

    # Nearly collinear pairs keep their second pivot
    for zone, unknown in ((0, 5), (2, 3)):
        margin = (model.exponent_field(results[zone].a_diagonal[unknown])
                  - model.exponent_field(results[zone].diagonal[unknown]))
        assert 15 <= margin <= case.config.pivot_shift
    assert results[1].diagonal[0] == 2.0 ** 28

    # The conditions that the faults need
    sums = chip.bands[0].sums
    assert any(even_tie(float(value)) for value in sums[2][:model.S_COUNT])
    product = case.config.ink[2][2] * float(sums[0][model.S_COUNT + 17])
    assert even_tie(product)


# SMOOTHER AND FRAME

def test_smoother_floor_shift():
    smoother = model.Smoother()
    assert smoother.update(0, 0, True, -3, 2) == -3
    assert smoother.update(0, 0, True, 0, 2) == -3
    assert smoother.state[0][0] == -576
    assert smoother.update(0, 0, False, 1000, 2) == -3
    assert smoother.update(0, 1, False, 1000, 2) == 0
    assert smoother.update(0, 1, True, 1000, 0) == 1000
    assert smoother.update(0, 1, True, -1000, 0) == -1000


def test_frame_layout():
    valid = [[True, False, True, False, True, False]]
    offsets = [[1, -1, 256, -32768, 32767, 0]]
    data = model.frame_bytes(300, 1, valid, offsets)
    assert data == [0x2C, 0x01, 0x15, 0x00, 0x01, 0xFF, 0xFF, 0x01, 0x00, 0x80, 0x00,
                    0x7F, 0xFF, 0x00, 0x00]


# FRAME CHECK BYTE

def test_check_byte_layout():
    valid = [[True] * 6, [False, True] * 3]
    offsets = [[1, -1, 256, -32768, 32767, 0], [5, 6, 7, 8, 9, 10]]
    plain = model.frame_bytes(7, 2, valid, offsets)
    checked = model.frame_bytes(7, 2, valid, offsets, check=True)
    assert len(plain) == 28 and len(checked) == 29
    assert checked[:-1] == plain
    value = 0
    for byte in checked:
        value ^= byte
    assert value == 0
    assert model.frame_bytes(0, 1, [[False] * 6], [[0] * 6], check=True)[-1] == 0x01


def test_frame_check_register():
    chip = model.Chip()
    assert chip.read(model.ID) == 0xC2C2 and chip.read(model.CONTROL) == 0
    chip.write(model.CONTROL, 0xFFF8)
    assert chip.read(model.CONTROL) == 0x0008 and chip.frame_check
    chip.write(model.CONTROL, 0x000C)
    chip.write(model.CONTROL, 0x000A)
    chip.write(model.COMMAND, 1)
    assert chip.read(model.CONTROL) == 0x000A and chip.frame_check
    chip.write(model.CONTROL, 0x0001)
    assert chip.read(model.CONTROL) == 0x0001 and not chip.frame_check
    assert model.Chip().read(model.CONTROL) == 0


def test_frame_check_cases():
    for builder, zones in ((gen_cases.build_frame_check_1zone, 1), (gen_cases.build_frame_check_8zones, 8)):
        case = builder()
        writes, words = case.writes(), case.words()
        assert writes[-1] == (model.CONTROL, model.CONTROL_ENABLE | model.CONTROL_FRAME_CHECK)
        checked = model.run(writes, words).frames
        plain = model.run(writes[:-1] + [(model.CONTROL, model.CONTROL_ENABLE)], words).frames
        assert len(checked) == 2 and all(len(frame) == 3 + 13 * zones for frame in checked)
        assert [frame[:-1] for frame in checked] == plain
        assert all(len(frame) == 2 + 13 * zones for frame in plain)

        # The bit changes from the next band that closes
        chip = model.Chip()
        for address, data in writes:
            chip.write(address, data)
        for code, word in words:
            chip.link(code, word)
            if len(chip.frames) == 1 and chip.frame_check:
                chip.write(model.CONTROL, model.CONTROL_ENABLE)
        assert chip.frames == [checked[0], plain[1]]


def test_planted_check_byte_errors_are_caught():
    """A check byte that leaves out the band number or the zone count differs in the cases."""
    for builder in (gen_cases.build_frame_check_1zone, gen_cases.build_frame_check_8zones):
        case = builder()
        frames = model.run(case.writes(), case.words()).frames
        for first in (1, 2):
            planted = [model.check_byte(frame[first:-1]) for frame in frames]
            assert planted != [frame[-1] for frame in frames], first


# LINK AND BAND RULES

def random_line(rng, width):
    scan = rng.integers(0, 1024, (width, 3))
    reference = rng.integers(0, 256, (width, 4))
    return scan, reference


def full_lut_writes(config):
    lut = {index: model.lut_word(index, 1023 - index, index // 2) for index in range(512)}
    return model.config_writes(config, lut)


def band_lines(config, stream):
    return [band.lines for band in model.run(full_lut_writes(config), stream).bands]


def test_line_and_band_rules():
    rng = np.random.default_rng(10)
    config = model.Config(line_zones=1, band_height=2)
    lines = [random_line(rng, 256) for _ in range(12)]

    # Stray words, first line after resynchronization, bands across pages
    stream = [(model.LINK_DATA, 5), (model.LINK_DATA, 6)]
    for n in range(5):
        stream += model.line_words(*lines[n])
    for n in range(5, 10):
        stream += model.line_words(*lines[n], page_start=n == 5)
    assert band_lines(config, stream) == [[(-1, 1), (-1, 2)], [(-1, 3), (0, 1)], [(0, 2), (0, 3)]]

    # A broken line drops the open band and restarts the history
    stream = []
    for n in range(4):
        stream += model.line_words(*lines[n], page_start=n == 0)
    stream += model.line_words(*lines[4])[:100]
    for n in range(5, 10):
        stream += model.line_words(*lines[n])
    chip = model.run(full_lut_writes(config), stream)
    assert [band.lines for band in chip.bands] == [[(0, 1), (0, 2)], [(0, 6), (0, 7)]]
    assert {"frame_error", "band_dropped"} <= chip.status

    # Words beyond the line length are dropped and flagged
    stream = []
    for n in range(5):
        words = model.line_words(*lines[n], page_start=n == 0)
        stream += words + ([(model.LINK_DATA, word) for _, word in words[:6]] if n == 2 else [])
    chip = model.run(full_lut_writes(config), stream)
    reference = model.run(full_lut_writes(config), [w for n in range(5)
                          for w in model.line_words(*lines[n], page_start=n == 0)])
    assert chip.frames == reference.frames and "frame_error" in chip.status


def test_writes_configure_the_model():
    config = model.Config(line_zones=3, band_height=5, smooth_shift=6, pivot_shift=17,
                          ink=[[1, 2, 3, 4], [5, 6, 7, 8], [9, 10, 11, 12]])
    lut = {7: 0x3FFFFFFF, 8: 0x12345678, 200: 0x00000001}
    chip = model.Chip()
    for address, data in model.config_writes(config, lut):
        chip.write(address, data)
    assert chip.config == config and chip.enable
    assert [int(chip.lut[i]) for i in (7, 8, 200)] == [0x3FFFFFFF, 0x12345678, 1]
    assert (chip.lut >= 0).sum() == 3
    chip.write(model.BAND_HEIGHT, 9)
    assert chip.config.band_height == 5 and "refused" in chip.status
    assert chip.read(model.SOLVER) == 0x1106 and chip.read(model.ID) == 0xC2C2
    assert chip.read(model.STATUS) == 0x0100 and not chip.irq
    chip.write(model.IRQ_MASK, 0x0100)
    assert chip.irq
    chip.write(model.STATUS, 0x0100)
    assert not chip.irq and chip.read(model.STATUS) == 0
    chip.write(model.COMMAND, 1)
    assert chip.read(model.STATUS) == 0x0200


def test_pixel_path_exact_offsets():
    """A whole chip run whose residuals are exactly linear in the gradients."""
    rng = np.random.default_rng(11)
    config = model.Config(line_zones=1, band_height=2, ink=EXACT_INK)
    ink = np.array(EXACT_INK, dtype=np.int64)
    steps = [1, -1, 2, 0, -2, 1]
    lines = [rng.integers(0, 31, (256, 4)) for _ in range(4)]
    for line in lines:
        line[:, 3] = 250  # keeps every density above zero
    scans = [np.zeros((256, 3), dtype=np.int64) for _ in range(4)]

    # One LUT word for each accumulated pixel
    lut = {}
    for n in (1, 2):
        for x in range(1, 255):
            gradient = []
            for i in range(3):
                gradient += [lines[n + 1][x, i] - lines[n - 1][x, i],
                             lines[n][x + 1, i] - lines[n][x - 1, i]]
            prediction = (ink @ lines[n][x] + 32) >> 6
            density = [int(prediction[c]) + sum(int(ink[c][a >> 1] // 64) * int(gradient[a]) * steps[a]
                                                for a in range(6)) for c in range(3)]
            index = len(lut)
            lut[index] = model.lut_word(*density)
            scans[n][x] = 2 * index + (x & 1)

    stream = []
    for n in range(4):
        stream += model.line_words(scans[n], lines[n], page_start=n == 0)
    chip = model.run(model.config_writes(config, lut), stream)
    assert len(chip.frames) == 1
    result = chip.bands[0].results[0]
    assert result.valid == [True] * 6
    assert result.offsets == [512 * step for step in steps]
    expected = [0, 1, 0x3F]
    for step in steps:
        expected += [(512 * step) >> 8 & 0xFF, 0]
    assert chip.frames[0] == expected


# TEST CASES

def test_workload_offsets_near_injected():
    case = gen_cases.build_workload()
    chip = model.run(case.writes(), case.words())
    assert len(chip.frames) == 3
    solved = np.mean([[result.offsets for result in band.results] for band in chip.bands],
                     axis=0) / 256.0
    injected = np.array(case.shifts)
    print("zone  injected / solved (pixels, band average)")
    for zone in range(8):
        print(f"{zone:4d}  " + "  ".join(f"{injected[zone][k]:+.2f}/{solved[zone][k]:+.2f}"
                                        for k in range(6)))
    error = solved - injected
    rms = float(np.sqrt((error ** 2).mean()))
    print(f"rms error {rms:.3f} px, largest {np.abs(error).max():.3f} px")
    assert (np.sign(solved) == np.sign(injected)).all()
    assert rms < 0.2 and np.abs(error).max() < 0.5


def test_singular_case_removes_only_the_expected_unknowns():
    case = gen_cases.build_singular()
    chip = model.run(case.writes(), case.words())
    valid = [[result.valid for result in band.results] for band in chip.bands]
    every = [True] * 6
    assert valid[0] == [every, every, every, [False] * 6]
    assert valid[1] == [[True, False] + [True] * 4, every, [False, False] + [True] * 4, [False] * 6]
    zone0 = chip.bands[0].results[0]
    assert (model.exponent_field(zone0.diagonal[1]) + case.config.pivot_shift
            == model.exponent_field(zone0.a_diagonal[1]))
    held = chip.bands[1].sent_offsets
    assert held[2][:2] == chip.bands[0].sent_offsets[2][:2] != [0, 0]
    assert held[3] == [0] * 6


def test_generated_cases_are_reproducible():
    folder = gen_cases.CASES_FOLDER
    assert (folder / "workload" / "frames.hex").exists(), "run model/gen_cases.py first"
    with tempfile.TemporaryDirectory() as scratch:
        gen_cases.main([scratch])
        for name in gen_cases.BUILDERS:
            for file_name in ("counts.hex", "writes.hex", "link.hex", "frames.hex", "summary.txt"):
                fresh = (Path(scratch) / name / file_name).read_bytes()
                assert fresh == (folder / name / file_name).read_bytes(), f"{name}/{file_name}"


def test_case_files_agree_with_model():
    folder = gen_cases.CASES_FOLDER
    for name in gen_cases.BUILDERS:
        path = folder / name
        counts = [int(v, 16) for v in (path / "counts.hex").read_text().split()]
        writes = [int(v, 16) for v in (path / "writes.hex").read_text().split()]
        words = [int(v, 16) for v in (path / "link.hex").read_text().split()]
        frames = [int(v, 16) for v in (path / "frames.hex").read_text().split()]
        assert counts[:3] == [len(writes), len(words), len(frames)]
        assert writes[-1] >> 16 == model.CONTROL and writes[-1] & model.CONTROL_ENABLE
        chip = model.run([(w >> 16, w & 0xFFFF) for w in writes], [(w >> 32, w & 0xFFFFFFFF)
                                                                     for w in words])
        assert [b for frame in chip.frames for b in frame] == frames
        assert counts[3] == len(chip.frames)


def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}")
        except Exception as error:  # noqa: BLE001
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
