"""Bit-exact reference model of the Ruffe-C2C core.

The model sees the chip as the testbench does: register writes in SPI order,
then non-idle link words with their codes. It returns the offset frames that
the offset port must send and keeps every solved band for debugging::

    chip = Chip()
    for address, data in writes:
        chip.write(address, data)
    for code, word in words:
        chip.link(code, word)
    chip.frames    # one list of byte values per frame
    chip.bands     # Band records: zone sums, solver results, sent offsets

Timing is not modelled, so FIFO overflow, the bank interlock and the moment
at which a frame leaves the port are outside it. Every band that the link
stream completes is solved and sent. A frame carries the check byte when
CONTROL[3] is set as its band closes. Where a CONTROL write falls against the
frames on the port is timing, which the testbench judges.
"""

import math
import struct
from dataclasses import dataclass, field

import numpy as np


# FP32 ARITHMETIC

# Values are Python floats that always hold an FP32 value. Products of two
# FP32 values are exact in float64, and a float64 sum or quotient rounded once
# more to 24 bits equals the exactly rounded result because 53 >= 2 * 24 + 2.

FP32_MIN_NORMAL = 2.0 ** -126
FP32_OVERFLOW = 2.0 ** 128


def round24(value):
    if value == 0.0 or math.isnan(value):
        return 0.0 if value == 0.0 else value
    if math.isinf(value):
        return value
    mantissa, exponent = math.frexp(value)
    rounded = math.ldexp(round(math.ldexp(mantissa, 24)), exponent - 24)
    if abs(rounded) < FP32_MIN_NORMAL:
        return 0.0
    if abs(rounded) >= FP32_OVERFLOW:
        return math.copysign(math.inf, rounded)
    return rounded


def fp32_from_int(number):
    assert abs(number) < 2 ** 53
    return round24(float(number))


def fp32_add(a, b):
    # an infinite operand wins, the first one if both are
    if math.isinf(a):
        return a
    if math.isinf(b):
        return b
    return round24(a + b)


def fp32_sub(a, b):
    return fp32_add(a, -b)


def fp32_mul(a, b):
    if a == 0.0 or b == 0.0:
        return 0.0
    return round24(a * b)


def fp32_div(a, b):
    return round24(a / b)


def exponent_field(value):
    if value == 0.0:
        return 0
    if math.isinf(value):
        return 255
    return math.frexp(value)[1] + 126


def fp32_bits(value):
    return struct.unpack(">I", struct.pack(">f", value))[0]


# REGISTER MAP

ID = 0x00
CONTROL = 0x01
COMMAND = 0x02
STATUS = 0x03
IRQ_MASK = 0x04
BIST_FAIL = 0x05
LINE_ZONES = 0x06
BAND_HEIGHT = 0x07
SOLVER = 0x08
BAND_COUNT = 0x09
INK_RA = 0x10
INK_RB = 0x11
INK_GA = 0x12
INK_GB = 0x13
INK_BA = 0x14
INK_BB = 0x15
LUT_ADDR = 0x18
LUT_WDATA_LO = 0x19
LUT_WDATA_HI = 0x1A
LUT_RDATA_LO = 0x1B
LUT_RDATA_HI = 0x1C
DESIGN_ID = 0xC2C2

INK_REGISTERS = (INK_RA, INK_RB, INK_GA, INK_GB, INK_BA, INK_BB)
CONFIG_REGISTERS = (LINE_ZONES, BAND_HEIGHT, SOLVER) + INK_REGISTERS

RESET_VALUES = {
    LINE_ZONES: 8,
    BAND_HEIGHT: 64,
    SOLVER: 0x1402,
    INK_RA: 0x0840,
    INK_RB: 0x4002,
    INK_GA: 0x400A,
    INK_GB: 0x4008,
    INK_BA: 0x0C02,
    INK_BB: 0x4040,
}

STATUS_BITS = {
    "band_sent": 4,
    "band_dropped": 5,
    "pivot_failed": 6,
    "interlock": 7,
    "refused": 8,
    "bist_refused": 9,
    "link_overflow": 10,
    "frame_error": 11,
}

CONTROL_ENABLE = 0x1
CONTROL_LINK_RESET = 0x2
CONTROL_PIPE_RESET = 0x4
CONTROL_FRAME_CHECK = 0x8

# Link codes
LINK_IDLE = 0
LINK_DATA = 1
LINK_LINE = 2
LINK_PAGE = 3

ZONE_WIDTH = 256
MAX_ZONES = 8
PRODUCTS = 39
S_COUNT = 21

# Product index of g[a] * g[b] for a <= b
PAIRS = [(a, b) for a in range(6) for b in range(a, 6)]


@dataclass
class Config:
    line_zones: int = 8
    band_height: int = 64
    smooth_shift: int = 2
    pivot_shift: int = 20
    ink: list = field(default_factory=lambda: ink_from_registers(RESET_VALUES))

    @property
    def width(self):
        return ZONE_WIDTH * self.line_zones

    def register_values(self):
        values = {
            LINE_ZONES: self.line_zones,
            BAND_HEIGHT: self.band_height,
            SOLVER: (self.pivot_shift << 8) | self.smooth_shift,
        }
        for channel in range(3):
            low, high = INK_REGISTERS[2 * channel], INK_REGISTERS[2 * channel + 1]
            row = self.ink[channel]
            values[low] = row[0] | (row[1] << 8)
            values[high] = row[2] | (row[3] << 8)
        return values


def ink_from_registers(values):
    ink = []
    for channel in range(3):
        low = values[INK_REGISTERS[2 * channel]]
        high = values[INK_REGISTERS[2 * channel + 1]]
        ink.append([low & 0xFF, low >> 8, high & 0xFF, high >> 8])
    return ink


def lut_word(density_r, density_g, density_b):
    for value in (density_r, density_g, density_b):
        assert 0 <= value <= 1023
    return (density_r << 20) | (density_g << 10) | density_b


def config_writes(config, lut, control=CONTROL_ENABLE):
    """Register writes that load config and the given LUT words, then CONTROL.

    lut maps LUT index to 30-bit word. Each run of consecutive indices costs
    one LUT_ADDR write and a LO and HI write per word.
    """
    writes = [(address, value) for address, value in sorted(config.register_values().items())]
    indices = sorted(lut)
    previous = None
    for index in indices:
        word = lut[index]
        if previous is None or index != previous + 1:
            writes.append((LUT_ADDR, index))
        writes.append((LUT_WDATA_LO, word & 0xFFFF))
        writes.append((LUT_WDATA_HI, word >> 16))
        previous = index
    writes.append((CONTROL, control))
    return writes


# LINK WORDS

def scan_word(red, green, blue):
    return (red << 20) | (green << 10) | blue


def reference_word(cyan, magenta, yellow, black):
    return (cyan << 24) | (magenta << 16) | (yellow << 8) | black


def line_words(scan, reference, page_start=False):
    """Link words of one line from scan (W, 3) and reference (W, 4) arrays."""
    scan = np.asarray(scan, dtype=np.int64)
    reference = np.asarray(reference, dtype=np.int64)
    scan_words = (scan[:, 0] << 20) | (scan[:, 1] << 10) | scan[:, 2]
    reference_words = ((reference[:, 0] << 24) | (reference[:, 1] << 16)
                       | (reference[:, 2] << 8) | reference[:, 3])
    words = []
    for scan_value, reference_value in zip(scan_words.tolist(), reference_words.tolist()):
        words.append((LINK_DATA, scan_value))
        words.append((LINK_DATA, reference_value))
    words[0] = (LINK_PAGE if page_start else LINK_LINE, words[0][1])
    return words


# ZONE SUMS

def line_sums(previous_ref, current_ref, next_ref, current_scan, ink, lut, line_zones):
    """Integer sums S[0..20], T[21..38] of one accumulated line, per zone.

    Arrays are (W, 4) references and a (W, 3) scan. Returns (zones, 39) int64.
    """
    width = ZONE_WIDTH * line_zones
    previous_ref = np.asarray(previous_ref, dtype=np.int64)
    current_ref = np.asarray(current_ref, dtype=np.int64)
    next_ref = np.asarray(next_ref, dtype=np.int64)
    current_scan = np.asarray(current_scan, dtype=np.int64)
    assert current_ref.shape == (width, 4) and current_scan.shape == (width, 3)

    # Gradients of interior pixels
    gradient = np.empty((width - 2, 6), dtype=np.int64)
    gradient[:, 0::2] = next_ref[1:-1, :3] - previous_ref[1:-1, :3]
    gradient[:, 1::2] = current_ref[2:, :3] - current_ref[:-2, :3]

    # Density and residuals
    index = current_scan[1:-1] >> 1
    words = lut[index]
    if (words < 0).any():
        missing = sorted(set(index[words < 0].tolist()))
        raise ValueError(f"LUT read at unwritten index {missing[:8]}")
    density = np.stack([(words[:, 0] >> 20) & 1023,
                        (words[:, 1] >> 10) & 1023,
                        words[:, 2] & 1023], axis=1)
    prediction = (current_ref[1:-1] @ np.asarray(ink, dtype=np.int64).T + 32) >> 6
    residual = density - prediction
    assert (np.abs(gradient) <= 255).all()
    assert (residual >= -32768).all() and (residual <= 32767).all()

    # Products by zone
    products = np.empty((width - 2, PRODUCTS), dtype=np.int64)
    for p, (a, b) in enumerate(PAIRS):
        products[:, p] = gradient[:, a] * gradient[:, b]
    for a in range(6):
        for c in range(3):
            products[:, S_COUNT + 3 * a + c] = gradient[:, a] * residual[:, c]
    zone = np.arange(1, width - 1) >> 8
    sums = np.zeros((line_zones, PRODUCTS), dtype=np.int64)
    np.add.at(sums, zone, products)
    return sums


# SOLVER

@dataclass
class ZoneResult:
    offsets: list
    valid: list
    x: list
    diagonal: list
    a_diagonal: list
    removed: list


def solve_zone(sums, ink, pivot_shift):
    """FP32 normal equations, LDL^T with pivot check and solve for one zone."""
    sums = [int(value) for value in sums]
    assert len(sums) == PRODUCTS
    s = [fp32_from_int(value) for value in sums[:S_COUNT]]
    t = [fp32_from_int(value) for value in sums[S_COUNT:]]
    matrix = [[float(ink[c][i]) for i in range(3)] for c in range(3)]
    weight = [[float(sum(ink[c][i] * ink[c][j] for c in range(3))) for j in range(3)]
              for i in range(3)]

    # Normal equations
    a_matrix = [[0.0] * 6 for _ in range(6)]
    for p, (a, b) in enumerate(PAIRS):
        a_matrix[a][b] = fp32_mul(weight[a >> 1][b >> 1], s[p])
        a_matrix[b][a] = a_matrix[a][b]
    rhs = []
    for a in range(6):
        i = a >> 1
        value = fp32_add(fp32_mul(matrix[0][i], t[3 * a]), fp32_mul(matrix[1][i], t[3 * a + 1]))
        rhs.append(fp32_add(value, fp32_mul(matrix[2][i], t[3 * a + 2])))

    # LDL^T factor with pivot check
    lower = [[0.0] * 6 for _ in range(6)]
    upper = [[0.0] * 6 for _ in range(6)]
    diagonal = [0.0] * 6
    reciprocal = [0.0] * 6
    removed = [False] * 6
    for j in range(6):
        for i in range(j, 6):
            value = a_matrix[i][j]
            for k in range(j):
                value = fp32_sub(value, fp32_mul(lower[i][k], upper[j][k]))
            if i == j:
                diagonal[j] = value
            else:
                upper[i][j] = value
        fails = not diagonal[j] > 0.0
        fails = fails or exponent_field(diagonal[j]) + pivot_shift < exponent_field(a_matrix[j][j])
        if fails:
            removed[j] = True
            reciprocal[j] = 0.0
            for i in range(j + 1, 6):
                lower[i][j] = 0.0
                upper[i][j] = 0.0
        else:
            reciprocal[j] = fp32_div(1.0, diagonal[j])
            for i in range(j + 1, 6):
                lower[i][j] = fp32_mul(upper[i][j], reciprocal[j])

    # Forward, diagonal and back substitution
    z = [0.0] * 6
    for i in range(6):
        z[i] = rhs[i]
        for k in range(i):
            z[i] = fp32_sub(z[i], fp32_mul(lower[i][k], z[k]))
    y = [fp32_mul(z[i], reciprocal[i]) for i in range(6)]
    x = [0.0] * 6
    for i in range(5, -1, -1):
        x[i] = y[i]
        for k in range(i + 1, 6):
            x[i] = fp32_sub(x[i], fp32_mul(lower[k][i], x[k]))

    # Offsets in 1/256 pixel
    offsets = []
    for i in range(6):
        if removed[i]:
            offsets.append(0)
            continue
        scaled = math.ldexp(x[i], 15)
        if math.isinf(scaled):
            offsets.append(32767 if scaled > 0 else -32768)
        else:
            offsets.append(max(-32768, min(32767, round(scaled))))
    return ZoneResult(offsets=offsets, valid=[not r for r in removed], x=x,
                      diagonal=diagonal, a_diagonal=[a_matrix[j][j] for j in range(6)],
                      removed=removed)


# SMOOTHER AND FRAME

class Smoother:
    def __init__(self):
        self.state = [[0] * 6 for _ in range(MAX_ZONES)]
        self.started = [[False] * 6 for _ in range(MAX_ZONES)]

    def update(self, zone, k, valid, offset, shift):
        if valid:
            target = offset << 8
            if self.started[zone][k]:
                self.state[zone][k] += (target - self.state[zone][k]) >> shift
            else:
                self.state[zone][k] = target
                self.started[zone][k] = True
            assert -(1 << 23) <= self.state[zone][k] < (1 << 23)
        return self.state[zone][k] >> 8


def frame_bytes(band_number, zones, valid, offsets, check=False):
    data = [band_number & 0xFF, zones & 0x0F]
    for zone in range(zones):
        data.append(sum(1 << k for k in range(6) if valid[zone][k]))
        for k in range(6):
            value = offsets[zone][k] & 0xFFFF
            data.append(value >> 8)
            data.append(value & 0xFF)
    assert len(data) == 2 + 13 * zones
    if check:
        data.append(check_byte(data))
    return data


def check_byte(data):
    value = 0
    for byte in data:
        value ^= byte
    return value


# CHIP

@dataclass
class Band:
    number: int
    lines: list
    sums: np.ndarray
    results: list
    sent_offsets: list
    sent_valid: list
    frame: list


class Chip:
    def __init__(self):
        self.registers = dict(RESET_VALUES)
        self.control = 0
        self.lut = np.full(512, -1, dtype=np.int64)
        self.lut_address = 0
        self.lut_low = 0
        self.irq_mask = 0
        self.status = set()
        self.frames = []
        self.bands = []
        self._pipe_reset()

    # Configuration
    @property
    def config(self):
        solver = self.registers[SOLVER]
        return Config(line_zones=self.registers[LINE_ZONES],
                      band_height=self.registers[BAND_HEIGHT],
                      smooth_shift=solver & 0x7,
                      pivot_shift=(solver >> 8) & 0x1F,
                      ink=ink_from_registers(self.registers))

    @property
    def enable(self):
        return bool(self.control & CONTROL_ENABLE)

    @property
    def frame_check(self):
        return bool(self.control & CONTROL_FRAME_CHECK)

    def write(self, address, data):
        assert 0 <= address < 128 and 0 <= data < 65536
        configurable = address in CONFIG_REGISTERS or address == LUT_WDATA_HI
        if configurable and self.enable:
            # Timing is not modelled, so only a running pipeline counts as busy
            self.status.add("refused")
            return
        if address == CONTROL:
            self._write_control(data & 0xF)
        elif address == LINE_ZONES:
            if not 1 <= data & 0xF <= 8:
                raise ValueError("LINE_ZONES outside 1 to 8")
            self.registers[address] = data & 0xF
        elif address == BAND_HEIGHT:
            if not 2 <= data & 0x7F <= 64:
                raise ValueError("BAND_HEIGHT outside 2 to 64")
            self.registers[address] = data & 0x7F
        elif address == SOLVER:
            self.registers[address] = data & 0x1F07
        elif address in INK_REGISTERS:
            self.registers[address] = data
        elif address == LUT_ADDR:
            self.lut_address = data & 0x1FF
        elif address == LUT_WDATA_LO:
            self.lut_low = data
        elif address == LUT_WDATA_HI:
            self.lut[self.lut_address] = ((data & 0x3FFF) << 16) | self.lut_low
            self.lut_address = (self.lut_address + 1) & 0x1FF
        elif address == IRQ_MASK:
            self.irq_mask = data & 0xFFF0
        elif address == COMMAND and data & 1:
            self._bist_start()
        elif address == STATUS:
            for name, bit in STATUS_BITS.items():
                if data >> bit & 1:
                    self.status.discard(name)

    def _write_control(self, value):
        was_enabled = self.enable
        self.control = value
        if value & CONTROL_PIPE_RESET:
            self._pipe_reset()
        if value & CONTROL_LINK_RESET or not value & CONTROL_ENABLE:
            self._resync(broken=False)
        if value & CONTROL_ENABLE and not was_enabled:
            self._resync(broken=False)

    def _bist_start(self):
        if self.enable:
            self.status.add("bist_refused")
            return
        # March C- leaves every macro at zero, including the LUT and the line history
        self.lut[:] = 0
        self._resync(broken=False)

    def status_word(self):
        word = 0 if self.enable else 1
        for name in self.status:
            word |= 1 << STATUS_BITS[name]
        return word

    def read(self, address):
        """Register value once every band of the stream has been sent.

        BIST results are not modelled, so STATUS bits 1 to 3 and BIST_FAIL
        read as after reset.
        """
        lut_word = int(self.lut[self.lut_address])
        values = {
            ID: DESIGN_ID,
            CONTROL: self.control,
            STATUS: self.status_word(),
            IRQ_MASK: self.irq_mask,
            BIST_FAIL: 0,
            BAND_COUNT: (self.band_number - 1) & 0xFF if self.frames else 0,
            LUT_ADDR: self.lut_address,
            LUT_WDATA_LO: self.lut_low,
            LUT_RDATA_LO: lut_word & 0xFFFF if lut_word >= 0 and not self.enable else 0,
            LUT_RDATA_HI: lut_word >> 16 if lut_word >= 0 and not self.enable else 0,
        }
        values.update({register: self.registers[register] for register in CONFIG_REGISTERS})
        return values.get(address, 0)

    @property
    def irq(self):
        return bool(self.status_word() & self.irq_mask)

    # Pipeline state
    def _pipe_reset(self):
        self.smoother = Smoother()
        self.band_number = 0
        self.page = -1
        self.line_in_page = 0
        self.segment = []
        self._clear_band()
        self._resync(broken=False)

    def _clear_band(self):
        self.band_sums = None
        self.band_lines = []

    def _discard_band(self):
        if self.band_lines:
            self.status.add("band_dropped")
        self._clear_band()

    def _resync(self, broken):
        if broken:
            self.status.add("frame_error")
        self.synchronized = False
        self.line_scan = []
        self.line_ref = []
        self.pending_scan = None
        self.line_open = False
        self.segment = []
        self._discard_band()

    # Link receiver
    def link(self, code, word):
        assert 0 <= code <= 3 and 0 <= word < 2 ** 32
        if code == LINK_IDLE:
            return
        if not self.enable or self.control & (CONTROL_LINK_RESET | CONTROL_PIPE_RESET):
            return
        width = self.config.width

        if code in (LINK_LINE, LINK_PAGE):
            if self.line_open and len(self.line_ref) < width:
                # A line waiting in the history is processed while this one
                # streams, so its band is open once a pixel has arrived.
                if len(self.segment) >= 2 and self.line_ref:
                    self.status.add("band_dropped")
                # The cutting line start opens the first line after the resynchronization
                self._resync(broken=True)
            self.synchronized = True
            if code == LINK_PAGE:
                self.segment = []
                self.page += 1
                self.line_in_page = 0
            self.line_number = (self.page, self.line_in_page)
            self.line_in_page += 1
            self.line_open = True
            self.line_scan = []
            self.line_ref = []
            self.pending_scan = None
        elif not self.synchronized or not self.line_open:
            return
        elif len(self.line_ref) == width:
            self.status.add("frame_error")
            return

        if self.pending_scan is None:
            self.pending_scan = word
            return
        self.line_scan.append(self.pending_scan)
        self.line_ref.append(word)
        self.pending_scan = None
        if len(self.line_ref) == width:
            self._line_complete()

    def _line_complete(self):
        scan_values = np.array(self.line_scan, dtype=np.int64)
        ref_values = np.array(self.line_ref, dtype=np.int64)
        scan = np.stack([(scan_values >> 20) & 1023, (scan_values >> 10) & 1023,
                         scan_values & 1023], axis=1)
        reference = np.stack([(ref_values >> 24) & 255, (ref_values >> 16) & 255,
                              (ref_values >> 8) & 255, ref_values & 255], axis=1)
        self.segment.append((scan, reference, self.line_number))
        if len(self.segment) == 3:
            previous, current, following = self.segment
            self._accumulate(previous, current, following)
            self.segment = self.segment[1:]

    def _accumulate(self, previous, current, following):
        config = self.config
        sums = line_sums(previous[1], current[1], following[1], current[0],
                         config.ink, self.lut, config.line_zones)
        if self.band_sums is None:
            self.band_sums = sums
        else:
            self.band_sums = self.band_sums + sums
        self.band_lines.append(current[2])
        if len(self.band_lines) == config.band_height:
            self._close_band()

    def _close_band(self):
        config = self.config
        sums = self.band_sums
        assert (np.abs(sums[:, :S_COUNT]) < 2 ** 31).all()
        assert (np.abs(sums[:, S_COUNT:]) < 2 ** 39).all()
        results = []
        sent_offsets = []
        sent_valid = []
        for zone in range(config.line_zones):
            result = solve_zone(sums[zone], config.ink, config.pivot_shift)
            if not all(result.valid):
                self.status.add("pivot_failed")
            offsets = [self.smoother.update(zone, k, result.valid[k], result.offsets[k],
                                            config.smooth_shift) for k in range(6)]
            results.append(result)
            sent_offsets.append(offsets)
            sent_valid.append(result.valid)
        frame = frame_bytes(self.band_number, config.line_zones, sent_valid, sent_offsets,
                            check=self.frame_check)
        self.bands.append(Band(number=self.band_number, lines=list(self.band_lines), sums=sums,
                               results=results, sent_offsets=sent_offsets,
                               sent_valid=sent_valid, frame=frame))
        self.frames.append(frame)
        self.status.add("band_sent")
        self.band_number = (self.band_number + 1) & 0xFF
        self._clear_band()


def run(writes, words):
    chip = Chip()
    for address, data in writes:
        chip.write(address, data)
    for code, word in words:
        chip.link(code, word)
    return chip
