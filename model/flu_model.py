# ----------------------------------------------------------------------------
# flu_model.py : bit-exact reference model of the lighting unit
# ----------------------------------------------------------------------------
import math

# Formats
UNIT = 1 << 14            # 1.0 in s1.14 vectors and s2.14 dot products
TABLE_MAX = 4095          # largest interpolated table value (u0.12)
COLOR_MAX = 255

# Thresholds
QUAT_MIN_NORM2 = 1 << 20  # |q|^2 below this gives N = (0, 0, 1)
VECTOR_MIN_NORM2 = 1 << 16  # |v|^2 below this gives v = (0, 0, 1)
HALF_MIN = 1 << 8         # 2 + 2 L.V below this gives N.H = V.H = 0

# Table numbers
TABLE_D0 = 0
TABLE_D1 = 1
TABLE_FR = 2
TABLE_RR = 3

# Table input selects
SEL_NH = 0
SEL_VH = 1
SEL_NV = 2
SEL_NL = 3
SEL_LV = 4

MAX_LIGHTS = 8


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


# ----------------------------------------------------------------------------
# Reciprocal square root
# ----------------------------------------------------------------------------
def rsqrt_seed(index):
    """Seed table entry for mantissa index 64..255 (u1.15)."""
    return int(math.floor(32768.0 / math.sqrt((index + 0.5) / 64.0) + 0.5))


RSQRT_SEED = {index: rsqrt_seed(index) for index in range(64, 256)}


def rsqrt(x):
    """Return (y, k) with 1/sqrt(x) ~ y * 2**(-17 - k); x >= 2**14."""
    assert x >= 1 << 14
    msb = x.bit_length() - 1
    k = msb // 2
    mantissa = x >> (2 * k - 14)
    y0 = RSQRT_SEED[mantissa >> 8]
    square = (y0 * y0) >> 14
    product = (mantissa * square) >> 12
    correction = 3 * (1 << 18) - product
    y1 = (y0 * correction) >> 17
    return y1, k


def round_shift(value, shift):
    """Arithmetic shift right by shift >= 1, rounding half up."""
    return (value + (1 << (shift - 1))) >> shift


# ----------------------------------------------------------------------------
# Vector units
# ----------------------------------------------------------------------------
def normalize(vector):
    """Normalize a vector of three s16 components to s1.14."""
    x, y, z = vector
    norm2 = x * x + y * y + z * z
    if norm2 < VECTOR_MIN_NORM2:
        return (0, 0, UNIT)
    y1, k = rsqrt(norm2)
    return tuple(clamp(round_shift(c * y1, k + 3), -UNIT, UNIT) for c in vector)


def quat_normal(quat):
    """Rotate +Z by the quaternion (x, y, z, w), divided by its squared norm."""
    x, y, z, w = quat
    xx = x * x
    yy = y * y
    zz = z * z
    ww = w * w
    norm2 = xx + yy + zz + ww
    if norm2 < QUAT_MIN_NORM2:
        return (0, 0, UNIT)
    m = (2 * (x * z + w * y), 2 * (y * z - w * x), ww + zz - xx - yy)
    y1, k = rsqrt(norm2)
    reciprocal = (y1 * y1) >> 17
    shift = 2 * k - 17
    return tuple(clamp(round_shift((c >> shift) * reciprocal, 20), -UNIT, UNIT) for c in m)


def dot(a, b):
    return (a[0] * b[0] + a[1] * b[1] + a[2] * b[2]) >> 14


def half_terms(nl, nv, lv):
    """Return (N.H, V.H) from N.L, N.V and L.V."""
    s = 2 * UNIT + 2 * lv
    if s < HALF_MIN:
        return 0, 0
    y1, k = rsqrt(s << 8)
    nh = round_shift((nl + nv) * y1, k + 6)
    vh = round_shift((UNIT + lv) * y1, k + 6)
    return clamp(nh, -(1 << 16), (1 << 16) - 1), clamp(vh, -(1 << 16), (1 << 16) - 1)


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def table_position(value, mode):
    """Clamp a dot product into the table range; return (index, fraction)."""
    if mode:
        value = (value + UNIT) >> 1
    position = clamp(value, 0, UNIT - 1)
    return position >> 6, position & 63


def interpolate(base, delta, fraction):
    return clamp(base + ((delta * fraction) >> 6), 0, TABLE_MAX)


def scalar_entry(word, fraction):
    return interpolate(word & 0xFFF, signed(word >> 12, 12), fraction)


def rgb_entry(word, fraction):
    result = []
    for channel in range(3):
        field = word >> (20 * channel)
        result.append(interpolate(field & 0xFFF, signed(field >> 12, 8), fraction))
    return tuple(result)


def select_input(select, terms):
    if select < len(terms):
        return terms[select]
    return 0


# ----------------------------------------------------------------------------
# Shading
# ----------------------------------------------------------------------------
def unpack_rgb(word):
    return ((word >> 16) & 0xFF, (word >> 8) & 0xFF, word & 0xFF)


def light_terms(normal, view, light, config, tables):
    """Primary and secondary RGB terms of one light, before accumulation."""
    nl = dot(normal, light["dir"])
    nv = dot(normal, view)
    lv = dot(light["dir"], view)
    nh, vh = half_terms(nl, nv, lv)
    terms = (nh, vh, nv, nl, lv)

    lookups = []
    for table in range(4):
        select, mode = config["sel"][table]
        index, fraction = table_position(select_input(select, terms), mode)
        lookups.append((tables[table][index], fraction))
    d0 = scalar_entry(*lookups[TABLE_D0])
    d1 = scalar_entry(*lookups[TABLE_D1])
    fr = scalar_entry(*lookups[TABLE_FR])
    rr = rgb_entry(*lookups[TABLE_RR])

    nl_clamped = clamp(nl, 0, UNIT)
    ambient = unpack_rgb(light["ambient"])
    diffuse = unpack_rgb(light["diffuse"])
    specular0 = unpack_rgb(light["specular0"])
    specular1 = unpack_rgb(light["specular1"])
    primary = []
    secondary = []
    for c in range(3):
        primary.append(ambient[c] + ((diffuse[c] * nl_clamped) >> 14))
        spec0 = (specular0[c] * d0) >> 12
        reflection = (rr[c] * d1) >> 12
        spec1 = (specular1[c] * reflection) >> 12
        term = ((spec0 + spec1) * fr) >> 12
        secondary.append(term if nl > 0 else 0)
    return primary, secondary


def shade(quat, view_vector, config, lights, tables):
    """Color of one fragment: 48 bits, primary RGB then secondary RGB."""
    normal = quat_normal(quat)
    view = normalize(view_vector)
    primary = [0, 0, 0]
    secondary = [0, 0, 0]
    for light in lights[: config["light_count"]]:
        p, s = light_terms(normal, view, light, config, tables)
        for c in range(3):
            primary[c] += p[c]
            secondary[c] += s[c]
    color = 0
    for value in primary + secondary:
        color = (color << 8) | min(value, COLOR_MAX)
    return color


# ----------------------------------------------------------------------------
# Packing of the link fields
# ----------------------------------------------------------------------------
def unpack_quat(bits):
    return tuple(signed(bits >> (16 * i), 16) for i in range(4))


def unpack_vector(bits):
    return tuple(signed(bits >> (16 * i), 16) for i in range(3))


def pack_vector(vector):
    bits = 0
    for i, c in enumerate(vector):
        bits |= (c & 0xFFFF) << (16 * i)
    return bits


# ----------------------------------------------------------------------------
# Register state
# ----------------------------------------------------------------------------
CTRL_ADDR = 0x0000
STATUS_ADDR = 0x0004
LIGHT_BASE = 0x0100
LIGHT_STRIDE = 0x20
TABLE_BASE = 0x2000


# ----------------------------------------------------------------------------
# STATUS register
# ----------------------------------------------------------------------------
# Fragments held: the input register, 256 FIFO entries and the two words of
# the read pipeline and skid buffer before the dealer, the 32 results that
# the output queue holds and the output register after it.
FIFO_CAPACITY = 258
IN_FLIGHT_CAPACITY = 33
UNIT_CAPACITY = FIFO_CAPACITY + IN_FLIGHT_CAPACITY
FULL_SEEN = 1 << 1


def status_word(fifo_level, in_flight, color_valid, full_seen=0):
    """STATUS as read: IDLE in [0], FULL_SEEN in [1], FIFO_LEVEL in [12:4],
    IN_FLIGHT in [21:16]."""
    assert 0 <= fifo_level <= FIFO_CAPACITY and 0 <= in_flight <= IN_FLIGHT_CAPACITY
    idle = int(fifo_level == 0 and in_flight == 0 and not color_valid)
    return (in_flight << 16) | (fifo_level << 4) | (int(full_seen) << 1) | idle


def stalled_status(accepted, full_seen=0):
    """STATUS once a unit with color_ready held low has taken `accepted`
    fragments since its core reset and dealt all it can."""
    held = min(accepted, UNIT_CAPACITY)
    in_flight = min(held, IN_FLIGHT_CAPACITY)
    return status_word(held - in_flight, in_flight, held > 0, full_seen)


def stalled_full(accepted):
    """The FIFO of such a unit is full, so frag_ready is low for lack of
    space, only once the whole unit is. Two entries short of that, the read
    pipeline and skid buffer hold two words and the level count is 255."""
    return accepted >= UNIT_CAPACITY


def full_seen_next(full_seen, full, clear):
    """FULL_SEEN after one clk edge: set by a full FIFO at that edge, cleared
    by the decode of a STATUS read unless the FIFO is also full."""
    return int(bool(full or (full_seen and not clear)))


class Unit:
    """Programmer's view: registers, tables and the color of a fragment."""

    def __init__(self):
        self.reset_core()
        self.tables = [[0] * 256 for _ in range(4)]
        self.staging = 0

    # FULL_SEEN as software sees it between accesses: 0, 1, or None where
    # the clk edges that decide it are not known. fifo_full says whether the
    # FIFO is full at the edges from now on (True, False, or None when it
    # may be either).
    def fifo(self, full):
        self.fifo_full = full
        if full:
            self.full_seen = 1
        elif full is None and self.full_seen != 1:
            self.full_seen = None

    def clear_full_seen(self):
        """The clearing edge of a STATUS read, which a full FIFO sets again."""
        self.full_seen = None if self.fifo_full is None else full_seen_next(self.full_seen, self.fifo_full, True)

    def reset_apb(self, cut_status=False):
        """An APB reset keeps FULL_SEEN, but a STATUS read that the core has
        decoded and the reset then cuts off has cleared it (cut_status True,
        or None when the decode may or may not have come)."""
        if cut_status is None:
            kept = self.full_seen
            self.clear_full_seen()
            if self.full_seen != kept:
                self.full_seen = None
        elif cut_status:
            self.clear_full_seen()

    def reset_core(self):
        self.full_seen = 0
        self.fifo_full = False
        self.config = {"light_count": 0, "sel": [(0, 0)] * 4}
        self.lights = [
            {"dir": (0, 0, 0), "ambient": 0, "diffuse": 0, "specular0": 0, "specular1": 0}
            for _ in range(MAX_LIGHTS)
        ]
        self.staging = 0

    def ctrl_word(self):
        word = self.config["light_count"]
        for table, (select, mode) in enumerate(self.config["sel"]):
            word |= (select | (mode << 3)) << (4 + 4 * table)
        return word

    def write(self, addr, data):
        """APB write; returns True when the access ends without an error."""
        addr &= 0x3FFC
        data &= 0xFFFFFFFF
        if addr == CTRL_ADDR:
            count = min(data & 0xF, MAX_LIGHTS)
            sel = []
            for table in range(4):
                field = (data >> (4 + 4 * table)) & 0xF
                sel.append((field & 7, field >> 3))
            self.config = {"light_count": count, "sel": sel}
            return True
        if LIGHT_BASE <= addr < LIGHT_BASE + MAX_LIGHTS * LIGHT_STRIDE:
            light = self.lights[(addr - LIGHT_BASE) // LIGHT_STRIDE]
            offset = (addr - LIGHT_BASE) % LIGHT_STRIDE
            x, y, z = light["dir"]
            if offset == 0x00:
                light["dir"] = (signed(data, 16), signed(data >> 16, 16), z)
            elif offset == 0x04:
                light["dir"] = normalize((x, y, signed(data, 16)))
            elif offset in (0x08, 0x0C, 0x10, 0x14):
                key = {0x08: "ambient", 0x0C: "diffuse", 0x10: "specular0", 0x14: "specular1"}[offset]
                light[key] = data & 0xFFFFFF
            else:
                return False
            return True
        if addr >= TABLE_BASE:
            table = (addr >> 11) & 3
            entry = (addr >> 3) & 0xFF
            word = (addr >> 2) & 1
            if table == TABLE_RR:
                if word == 0:
                    self.staging = data
                else:
                    self.tables[table][entry] = (data << 32) | self.staging
                return True
            if word == 1:
                return False
            self.tables[table][entry] = data
            return True
        return False

    def read(self, addr, occupancy=(0, 0, False)):
        """APB read; returns (data, error). STATUS reads the occupancy given as
        (fifo_level, in_flight, color_valid) and FULL_SEEN, which it clears.
        FULL_SEEN reads 0 where it is not known."""
        addr &= 0x3FFC
        if addr == CTRL_ADDR:
            return self.ctrl_word(), False
        if addr == STATUS_ADDR:
            word = status_word(*occupancy, full_seen=self.full_seen == 1)
            self.clear_full_seen()
            return word, False
        if LIGHT_BASE <= addr < LIGHT_BASE + MAX_LIGHTS * LIGHT_STRIDE:
            light = self.lights[(addr - LIGHT_BASE) // LIGHT_STRIDE]
            offset = (addr - LIGHT_BASE) % LIGHT_STRIDE
            x, y, z = light["dir"]
            if offset == 0x00:
                return ((y & 0xFFFF) << 16) | (x & 0xFFFF), False
            if offset == 0x04:
                return z & 0xFFFF, False
            key = {0x08: "ambient", 0x0C: "diffuse", 0x10: "specular0", 0x14: "specular1"}.get(offset)
            if key:
                return light[key], False
        return 0, True

    def color(self, quat_bits, view_bits):
        return shade(unpack_quat(quat_bits), unpack_vector(view_bits), self.config, self.lights, self.tables)
