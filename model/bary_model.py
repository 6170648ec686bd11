# Vitoria-BARY reference model

import struct
from dataclasses import dataclass
from fractions import Fraction

CANONICAL_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000

FRACTION_BITS = 23
EXPONENT_BIAS = 127
HIDDEN_BIT = 1 << FRACTION_BITS


# FP32 fields

def sign_of(bits):
    return (bits >> 31) & 1


def exponent_of(bits):
    return (bits >> 23) & 0xFF


def fraction_of(bits):
    return bits & 0x7FFFFF


def is_nan(bits):
    return exponent_of(bits) == 0xFF and fraction_of(bits) != 0


def is_infinity(bits):
    return exponent_of(bits) == 0xFF and fraction_of(bits) == 0


def is_zero(bits):
    """True for both zeros and for denormals, which every unit reads as zero."""
    return exponent_of(bits) == 0


def signed_zero(sign):
    return sign << 31


def signed_infinity(sign):
    return NEGATIVE_INFINITY if sign else POSITIVE_INFINITY


def significand_and_exponent(bits):
    """Return (integer significand with hidden bit, exponent of its LSB) of a normal FP32 value."""
    return HIDDEN_BIT | fraction_of(bits), exponent_of(bits) - EXPONENT_BIAS - FRACTION_BITS


def to_fraction(bits):
    """Exact value of a finite FP32 pattern, denormals read as zero."""
    if is_zero(bits):
        return Fraction(0)
    significand, lsb_exponent = significand_and_exponent(bits)
    value = Fraction(significand) * Fraction(2) ** lsb_exponent
    return -value if sign_of(bits) else value


def round_and_pack(sign, magnitude, lsb_exponent):
    """Round sign * magnitude * 2**lsb_exponent to FP32, nearest even, flush to zero below 2**-126.

    The rounding is done at unbounded exponent first, so a value that rounds up to 2**-126 is kept
    and one that stays below it becomes a zero of the given sign.
    """
    if magnitude == 0:
        return signed_zero(sign)

    # round to 24 significant bits
    drop = magnitude.bit_length() - (FRACTION_BITS + 1)
    if drop > 0:
        kept = magnitude >> drop
        remainder = magnitude - (kept << drop)
        half = 1 << (drop - 1)
        if remainder > half or (remainder == half and kept & 1):
            kept += 1
        if kept >> (FRACTION_BITS + 1):
            kept >>= 1
            drop += 1
    else:
        kept = magnitude << -drop
    lsb_exponent += drop

    # pack with flush to zero and overflow
    biased = lsb_exponent + FRACTION_BITS + EXPONENT_BIAS
    if biased < 1:
        return signed_zero(sign)
    if biased > 254:
        return signed_infinity(sign)
    return (sign << 31) | (biased << 23) | (kept - HIDDEN_BIT)


# Reciprocal seed table


def rcp_seed(index):
    """Seed for mantissas 1 + index/128 up to 1 + (index+1)/128: round(2**17 / (257 + 2*index)).

    The value is 1/m at the middle of the interval in units of 2**-9. All 128 entries lie in
    257..510, so bit 8 is always one and an RTL table can hold the low 8 bits only.
    """
    divisor = 257 + 2 * index
    return ((1 << 18) + divisor) // (2 * divisor)


RCP_SEED_TABLE = tuple(rcp_seed(index) for index in range(128))


def rcp_seed_table_sv(signal="rcp_seed"):
    """Return the seed table as SystemVerilog case items, one per line.

    The RTL may hold the table as a case statement pasted from this output, for example
    `7'h00: rcp_seed = 9'h1FE;`. A file that holds the output must name this generator.
    """
    lines = []
    for index, seed in enumerate(RCP_SEED_TABLE):
        lines.append(f"7'h{index:02X}: {signal} = 9'h{seed:03X};")
    return "\n".join(lines)


def rcp_seed_table_hex():
    """Return the seed table as 128 lines of 3-digit hex, entry 0 first ($readmemh layout)."""
    return "\n".join(f"{seed:03X}" for seed in RCP_SEED_TABLE)


# Reciprocal mantissa datapath

def rcp_steps(mantissa, table=RCP_SEED_TABLE):
    """Every intermediate value of the reciprocal of m = mantissa / 2**23 (24 bits, bit 23 set).

    Returns a dict whose entry "result" is R, a 24-bit integer with bit 23 set, such that R / 2**24
    is within 0.55 ulp of 1/m for every fraction but 0, which rcp() takes apart. Every product is
    exact and every right shift truncates (drops bits). Only the final step rounds, half up.
    Widths are noted with the scale, for example Y1 is 26 bits and stands for Y1 / 2**26.
    mantissa may also be a numpy int64 array if table is a numpy array, as the tests use it.
    """
    # look up the seed: Y0, 9 bits, Y0 / 2**9
    seed = table[(mantissa >> 16) & 0x7F]

    # step 1: M1 = m rounded up to 15 fraction bits, 17 bits, M1 / 2**15.
    # Rounding up keeps y1 at or below 1/m, so the error term of step 2 is never negative.
    m1 = (mantissa >> 8) + 1

    # step 1: A1 = M1 * Y0, 17 x 9 bits, 25 bits, A1 / 2**24
    a1 = m1 * seed

    # step 1: B1 = 2 - A1, 25 bits, B1 / 2**24
    b1 = (1 << 25) - a1

    # step 1: Y1 = Y0 * B1 >> 7, 9 x 25 bits, 26 bits, Y1 / 2**26
    y1 = (seed * b1) >> 7

    # step 2: P2 = M * Y1, 24 x 26 bits, P2 / 2**49 just below 1
    p2 = mantissa * y1

    # step 2: E2 = 1 - P2, always 1..2**35 - 1, so only the low 36 bits of P2 are needed
    e2 = (1 << 49) - p2

    # step 2: D2 = E2 >> 19, 16 bits, D2 / 2**30
    d2 = e2 >> 19

    # step 2: Y2 = Y1 + (Y1 * D2 >> 26), 26 x 16 bits, 30 bits, Y2 / 2**30
    y2 = (y1 << 4) + ((y1 * d2) >> 26)

    # round to 24 bits, half up: R = (Y2 + 2**5) >> 6, R / 2**24
    result = (y2 + (1 << 5)) >> 6

    return {"seed": seed, "m1": m1, "a1": a1, "b1": b1, "y1": y1, "p2": p2, "e2": e2, "d2": d2,
            "y2": y2, "result": result}


def rcp_mantissa(mantissa):
    """24-bit reciprocal mantissa R (R / 2**24 close to 2**23 / mantissa) of a mantissa with fraction not 0."""
    return rcp_steps(mantissa)["result"]


def rcp(v):
    """Reciprocal RCP(v) of an FP32 pattern.

    A zero or denormal v gives infinity of its sign, infinity gives zero of its sign and NaN gives
    the canonical NaN. A fraction of 0 gives the exact power of two. Every |v| above 2**126 has a
    reciprocal below 2**-126, which is flushed to a zero of v's sign (2**126 itself gives 2**-126).
    No finite v can overflow.
    """
    sign = sign_of(v)
    if is_nan(v):
        return CANONICAL_NAN
    if is_infinity(v):
        return signed_zero(sign)
    if is_zero(v):
        return signed_infinity(sign)

    exponent = exponent_of(v)
    fraction = fraction_of(v)

    # take powers of two exactly
    if fraction == 0:
        biased = 254 - exponent
        result_fraction = 0
    else:
        biased = 253 - exponent
        result_fraction = rcp_mantissa(HIDDEN_BIT | fraction) - HIDDEN_BIT

    # flush underflow
    if biased < 1:
        return signed_zero(sign)
    return (sign << 31) | (biased << 23) | result_fraction


# Final product

def mul(u, r):
    """FP32 product u * r, rounded once to nearest even, denormal inputs read as zero, flush to zero.

    A zero result, exact or flushed, has the sign sign(u) xor sign(r). Any NaN gives the canonical
    NaN, and so does zero times infinity.
    """
    sign = sign_of(u) ^ sign_of(r)
    if is_nan(u) or is_nan(r):
        return CANONICAL_NAN
    if is_infinity(u) or is_infinity(r):
        if is_zero(u) or is_zero(r):
            return CANONICAL_NAN
        return signed_infinity(sign)
    if is_zero(u) or is_zero(r):
        return signed_zero(sign)

    u_significand, u_exponent = significand_and_exponent(u)
    r_significand, r_exponent = significand_and_exponent(r)
    return round_and_pack(sign, u_significand * r_significand, u_exponent + r_exponent)


# Plane evaluation

def plane_eval(a, b, c, x, y):
    """E = RNE(a*X/16 + b*Y/16 + c) for FP32 patterns a, b, c and integer positions X, Y in 0..1023.

    The sum is formed exactly and rounded once, with flush to zero and overflow to infinity.
    An exact zero sum is +0 unless every term a*x, b*y and c is a zero of negative sign. A term
    a*x that is zero carries the sign of a, because x is never negative. Any NaN input, an
    infinite coefficient at a zero position, or infinite terms of both signs give the canonical
    NaN. Otherwise an infinite term gives its infinity.
    """
    if not (0 <= x < 1024 and 0 <= y < 1024):
        raise ValueError("position out of range")
    if is_nan(a) or is_nan(b) or is_nan(c):
        return CANONICAL_NAN

    terms = ((a, x), (b, y), (c, 16))

    # resolve infinite terms
    infinity_signs = set()
    for coefficient, position in terms:
        if is_infinity(coefficient):
            if position == 0:
                return CANONICAL_NAN
            infinity_signs.add(sign_of(coefficient))
    if len(infinity_signs) == 2:
        return CANONICAL_NAN
    if infinity_signs:
        return signed_infinity(infinity_signs.pop())

    # form the exact sum as total * 2**lowest
    parts = []
    all_negative_zero = True
    for coefficient, position in terms:
        if is_zero(coefficient) or position == 0:
            if not sign_of(coefficient):
                all_negative_zero = False
            continue
        all_negative_zero = False
        significand, lsb_exponent = significand_and_exponent(coefficient)
        product = significand * position
        parts.append((-product if sign_of(coefficient) else product, lsb_exponent - 4))
    lowest = min((exponent for _, exponent in parts), default=0)
    total = sum(value << (exponent - lowest) for value, exponent in parts)

    # round once
    if total == 0:
        return signed_zero(1 if all_negative_zero else 0)
    return round_and_pack(1 if total < 0 else 0, abs(total), lowest)


# Conversions for testbenches

def float_to_bits(value):
    """FP32 pattern of a Python float, rounded to nearest even by the host."""
    return struct.unpack("<I", struct.pack("<f", value))[0]


def bits_to_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def signed_nibble(value):
    value &= 0xF
    return value - 16 if value & 0x8 else value


# Quad word

@dataclass(frozen=True)
class Quad:
    coverage: int
    slot: int
    quad_x: int
    quad_y: int
    samples_code: int
    center: bool
    centroid: bool
    all_samples: bool
    tag: int

    @property
    def samples(self):
        return 1 << self.samples_code


def pack_quad(quad):
    """Return the 96-bit quad_data word of a Quad, reserved bits 0."""
    return (
        (quad.coverage & 0xFFFFFFFF)
        | (quad.slot & 0xFF) << 32
        | (quad.quad_x & 0x1F) << 40
        | (quad.quad_y & 0x1F) << 48
        | (quad.samples_code & 0x3) << 56
        | int(quad.center) << 58
        | int(quad.centroid) << 59
        | int(quad.all_samples) << 60
        | (quad.tag & 0xFFFF) << 64
    )


def unpack_quad(word):
    """Return the Quad held in a 96-bit quad_data word, ignoring reserved bits."""
    return Quad(
        coverage=field(word, 0, 32),
        slot=field(word, 32, 8),
        quad_x=field(word, 40, 5),
        quad_y=field(word, 48, 5),
        samples_code=field(word, 56, 2),
        center=bool(field(word, 58, 1)),
        centroid=bool(field(word, 59, 1)),
        all_samples=bool(field(word, 60, 1)),
        tag=field(word, 64, 16),
    )


# Sample-position table

PIXELS = 4
TABLE_SAMPLES = 8

STANDARD_PATTERNS = {
    1: ((0, 0),),
    2: ((4, 4), (-4, -4)),
    4: ((-2, -6), (6, -2), (-6, 2), (2, 6)),
    8: ((1, -3), (-1, 3), (5, 1), (-3, -5), (-5, 5), (-7, -1), (3, 7), (7, -7)),
}


def standard_table(samples=8):
    """Table with the usual pattern for 1, 2, 4 or 8 samples in every pixel, unused entries (0, 0).

    A table is a tuple of 4 pixels, each a tuple of 8 (dx, dy) offsets in 1/16 pixel (-8..7).
    """
    pattern = STANDARD_PATTERNS[samples] + ((0, 0),) * (TABLE_SAMPLES - samples)
    return tuple(pattern for _ in range(PIXELS))


DEFAULT_TABLE = standard_table(8)


def pack_table_byte(offset):
    dx, dy = offset
    return (dy & 0xF) << 4 | (dx & 0xF)


def unpack_table_byte(byte):
    return signed_nibble(byte), signed_nibble(byte >> 4)


def table_register(table, address):
    """16-bit value of ring register 0x00..0x0F: pixel address[3:2], samples 2*address[1:0] and +1."""
    pixel = (address >> 2) & 0x3
    sample = 2 * (address & 0x3)
    return pack_table_byte(table[pixel][sample]) | pack_table_byte(table[pixel][sample + 1]) << 8


def table_registers(table):
    return [table_register(table, address) for address in range(16)]


def write_table_register(table, address, data):
    """Return the table after a ring write of data to register address (0x00..0x0F)."""
    pixel = (address >> 2) & 0x3
    sample = 2 * (address & 0x3)
    rows = [list(row) for row in table]
    rows[pixel][sample] = unpack_table_byte(data & 0xFF)
    rows[pixel][sample + 1] = unpack_table_byte((data >> 8) & 0xFF)
    return tuple(tuple(row) for row in rows)


def table_from_registers(registers):
    table = tuple(((0, 0),) * TABLE_SAMPLES for _ in range(PIXELS))
    for address, data in enumerate(registers):
        table = write_table_register(table, address, data)
    return table


# Centroid

def centroid(coverage, samples, table):
    """Centroid offsets (dx, dy) of the four pixels for 32-bit coverage and 1, 2, 4 or 8 samples.

    A pixel with all or none of its samples covered takes the center (0, 0). Otherwise it takes
    the covered sample nearest the center by dx*dx + dy*dy, ties to the lower sample index.
    Coverage bits of samples at or above the sample count are ignored.
    """
    offsets = []
    for pixel in range(PIXELS):
        covered = [s for s in range(samples) if coverage >> (8 * pixel + s) & 1]
        if len(covered) in (0, samples):
            offsets.append((0, 0))
            continue
        best = min(covered, key=lambda s: (table[pixel][s][0] ** 2 + table[pixel][s][1] ** 2, s))
        offsets.append(table[pixel][best])
    return offsets


# Points of a quad

CENTER = "center"
CENTROID = "centroid"
SAMPLE = "sample"


@dataclass(frozen=True)
class Point:
    pixel: int
    kind: str
    sample: int
    x: int
    y: int


def position(quad, pixel, offset):
    """Point position (X, Y) in 1/16 pixel for a pixel of the quad and an offset from its center."""
    dx, dy = offset
    x = 16 * (2 * quad.quad_x + (pixel & 1)) + 8 + dx
    y = 16 * (2 * quad.quad_y + (pixel >> 1)) + 8 + dy
    return x, y


def quad_points(quad, table):
    """Requested points in record order: pixels 0..3, and in each center, centroid, samples 0..S-1."""
    offsets = centroid(quad.coverage, quad.samples, table)
    points = []
    for pixel in range(PIXELS):
        if quad.center:
            points.append(Point(pixel, CENTER, 0, *position(quad, pixel, (0, 0))))
        if quad.centroid:
            points.append(Point(pixel, CENTROID, 0, *position(quad, pixel, offsets[pixel])))
        if quad.all_samples:
            for s in range(quad.samples):
                points.append(Point(pixel, SAMPLE, s, *position(quad, pixel, table[pixel][s])))
    return points


# Plane evaluations of one point

PLANE_I_W = 0
PLANE_J_W = 1
PLANE_ONE_W = 2
PLANE_LINEAR_I = 3
PLANE_LINEAR_J = 4

# planes in issue order 0..4 of the point unit
ISSUE_PLANES = (PLANE_ONE_W, PLANE_I_W, PLANE_J_W, PLANE_LINEAR_I, PLANE_LINEAR_J)


def plane_coefficients(coefficients, plane):
    """(a, b, c) of a plane from the 15 coefficients w = 3*plane + q."""
    return tuple(coefficients[3 * plane + q] for q in range(3))


def point_planes(coefficients, x, y):
    """The five plane values of a point, indexed by plane number (0 i/w .. 4 linear j)."""
    return [plane_eval(*plane_coefficients(coefficients, plane), x, y) for plane in range(5)]


def point_record(coefficients, x, y):
    """128-bit point record: perspective i, perspective j, linear i and linear j from bit 0 up."""
    planes = point_planes(coefficients, x, y)
    reciprocal = rcp(planes[PLANE_ONE_W])
    values = (
        mul(planes[PLANE_I_W], reciprocal),
        mul(planes[PLANE_J_W], reciprocal),
        planes[PLANE_LINEAR_I],
        planes[PLANE_LINEAR_J],
    )
    return sum(value << (32 * k) for k, value in enumerate(values))


def unpack_record(record):
    return tuple(field(record, 32 * k, 32) for k in range(4))


# Records of a quad

def header_record(quad, offsets):
    """128-bit header record. The centroid offsets are filled whether or not the centroid is requested."""
    record = (
        (quad.coverage & 0xFFFFFFFF)
        | quad.tag << 32
        | quad.quad_x << 48
        | quad.quad_y << 56
        | quad.samples_code << 64
        | int(quad.center) << 66
        | int(quad.centroid) << 67
        | int(quad.all_samples) << 68
    )
    for pixel, offset in enumerate(offsets):
        record |= pack_table_byte(offset) << (96 + 8 * pixel)
    return record


def quad_records(quad_word, coefficients, table=DEFAULT_TABLE):
    """Records of one quad as a list of (record, last): the header, then one record per point."""
    quad = unpack_quad(quad_word)
    offsets = centroid(quad.coverage, quad.samples, table)
    records = [header_record(quad, offsets)]
    for point in quad_points(quad, table):
        records.append(point_record(coefficients, point.x, point.y))
    return [(record, index == len(records) - 1) for index, record in enumerate(records)]


# Setup beats and packets

def setup_beats(slot, coefficients, reserved=0):
    """Four 128-bit setup beats for a slot and its 15 FP32 coefficients (reserved is beat 0 bits [31:8])."""
    if len(coefficients) != 15:
        raise ValueError("a primitive has 15 coefficients")
    beats = [(slot & 0xFF) | (reserved & 0xFFFFFF) << 8]
    for j in range(3):
        beats[0] |= (coefficients[j] & 0xFFFFFFFF) << (32 + 32 * j)
    for k in range(1, 4):
        beats.append(sum((coefficients[4 * k - 1 + j] & 0xFFFFFFFF) << (32 * j) for j in range(4)))
    return beats


def unpack_setup_beats(beats):
    """Return (slot, coefficients) of four setup beats."""
    coefficients = [field(beats[0], 32 + 32 * j, 32) for j in range(3)]
    for k in range(1, 4):
        coefficients.extend(field(beats[k], 32 * j, 32) for j in range(4))
    return field(beats[0], 0, 8), coefficients


def packet_beats(quad_word, beats):
    """Four 160-bit packet data beats: quad word bits [32k+31:32k] (0 in beat 3) and setup beat k above."""
    packet = []
    for k in range(4):
        quad_part = field(quad_word, 32 * k, 32) if k < 3 else 0
        packet.append(quad_part | (beats[k] & ((1 << 128) - 1)) << 32)
    return packet


def unpack_packet_beats(packet):
    """Return (quad word, setup beats) of four packet data beats."""
    quad_word = sum(field(packet[k], 0, 32) << (32 * k) for k in range(3))
    return quad_word, [field(beat, 32, 128) for beat in packet]


# Ring frames

RING_WRITE = 0
RING_READ = 1

RING_REQUEST = 0
RING_DONE = 1
RING_BUSY = 2
RING_ERROR = 3

RING_BROADCAST = 31


@dataclass(frozen=True)
class Frame:
    operation: int
    status: int
    count: int
    address: int
    data: int


def pack_frame(frame):
    return (
        (frame.data & 0xFFFF)
        | (frame.address & 0x7F) << 16
        | (frame.count & 0x1F) << 23
        | (frame.status & 0x3) << 28
        | (frame.operation & 0x3) << 30
    )


def unpack_frame(word):
    return Frame(
        operation=field(word, 30, 2),
        status=field(word, 28, 2),
        count=field(word, 23, 5),
        address=field(word, 16, 7),
        data=field(word, 0, 16),
    )


def top_identity_register(lanes=2):
    """Value of the top node's read-only register 0x00: tile count 16 above the lane count."""
    return 16 << 8 | (lanes & 0xFF)



# Top node and tile enable register

TILE_COUNT = 16
ROW_TILES = 8
ALL_TILES = (1 << TILE_COUNT) - 1
TOP_IDENTITY_ADDRESS = 0x00
TILE_ENABLE_ADDRESS = 0x01


class TopNode:
    """The top's ring node with its tile enable register, at the level of whole handshakes.

    ring_enable is what a read returns and core_enable is what the scheduler uses. A value in
    crossing is open from the node's start until the handshake completes; served tells whether the
    core copy has loaded it. The caller advances the crossing with the step methods, in the order in
    which the two clock domains would act, or with settle().
    """

    def __init__(self, lanes=2):
        self.lanes = lanes
        self.ring_enable = ALL_TILES
        self.core_enable = ALL_TILES
        self.crossing = None
        self.served = False
        self.refresh = False
        self.reload = False
        self.reload_seen = False
        self.core_in_reset = False

    # node state as the status table names it

    @property
    def crossing_idle(self):
        return self.crossing is None

    @property
    def settled(self):
        return self.crossing_idle and not self.reload_seen and not self.refresh

    # ring frames

    def take(self, frame):
        """Return the frame as the node passes it on, acting on a request with count 0."""
        if frame.status != RING_REQUEST:
            return frame
        if frame.count == RING_BROADCAST:
            return frame
        if frame.count != 0:
            return Frame(frame.operation, frame.status, frame.count - 1, frame.address, frame.data)
        return self.answer(frame)

    def answer(self, frame):
        status, data = RING_ERROR, frame.data
        if frame.operation == RING_READ and frame.address == TOP_IDENTITY_ADDRESS:
            status, data = RING_DONE, top_identity_register(self.lanes)
        elif frame.address == TILE_ENABLE_ADDRESS and frame.operation == RING_READ:
            if self.settled:
                status, data = RING_DONE, self.ring_enable
            else:
                status = RING_BUSY
        elif frame.address == TILE_ENABLE_ADDRESS and frame.operation == RING_WRITE:
            if self.crossing_idle and not self.reload_seen:
                status = RING_DONE
                self.ring_enable = frame.data & ALL_TILES
                self.send(self.ring_enable)
            else:
                status = RING_BUSY
        return Frame(frame.operation, status, frame.count, frame.address, data)

    # crossing steps

    def send(self, value):
        self.crossing = value
        self.served = False
        self.refresh = False

    def start(self):
        """Start a reload or a refresh if the crossing is idle. Returns True if one started."""
        if not self.crossing_idle:
            return False
        if self.reload_seen or self.refresh:
            self.send(self.ring_enable)
            return True
        return False

    def serve(self):
        """Core side loads the value crossing. Returns True if it did."""
        if self.crossing is None or self.served or self.core_in_reset:
            return False
        self.core_enable = self.crossing
        self.served = True
        self.reload = False
        return True

    def complete(self):
        """Handshake ends after a served value. Returns True if it did."""
        if self.crossing is None or not self.served:
            return False

        # Take the reload flag's level here. It falls with the load, and the ring side sees that well before the
        # acknowledge falls again, even with the two synchronizers a ring cycle apart.
        self.crossing = None
        self.served = False
        self.reload_seen = self.reload
        return True

    def see_reload(self):
        """Ring side samples the core side's reload flag through its synchronizer."""
        self.reload_seen = self.reload

    def settle(self, limit=8):
        """Run the crossing until nothing more can happen. Returns the number of values that crossed."""
        crossed = 0
        for _ in range(limit):
            self.see_reload()
            self.start()
            self.serve()
            if self.complete():
                crossed += 1
                continue
            if self.crossing_idle and not self.reload and not self.refresh:
                return crossed
            if self.core_in_reset:
                return crossed
        raise RuntimeError("tile enable crossing did not settle")

    # resets

    def ring_reset(self, core_took=False):
        """Ring reset: the ring copy becomes all tiles and an open value is dropped.

        core_took says whether the core side loaded the dropped value before it saw the request fall.
        """
        if self.crossing is not None and not self.served and core_took and not self.core_in_reset:
            self.core_enable = self.crossing
            self.reload = False
        self.crossing = None
        self.served = False
        self.ring_enable = ALL_TILES
        self.refresh = True
        self.reload_seen = False

    def core_reset(self):
        """Start of a core reset: the core copy holds no tile, and the ring side is asked to reload it.

        The ring copy is kept. A served value whose handshake is still open stays served, because the core
        side's acknowledge has no reset.
        """
        self.core_in_reset = True
        self.core_enable = 0
        self.reload = True

    def core_reset_end(self):
        self.core_in_reset = False

    def power_up(self, ring_first=False):
        """Both resets, in either order, each for its minimum length."""
        if ring_first:
            self.ring_reset()
            self.core_reset()
        else:
            self.core_reset()
            self.ring_reset()
        self.core_reset_end()
        self.settle()


# Scheduler

def pick_tile(credits, row_free, tile_enable=ALL_TILES):
    """Tile that gets the oldest quad, or None if it must wait.

    credits holds the top's count (0 to 2) for each of the 16 tiles and row_free the state of the
    south (0) and north (1) launchers. Among enabled tiles with a credit in free rows the tile with
    two credits wins over one with one, and the lower index wins among equals.
    """
    has_two = 0
    has_one = 0
    for tile in range(TILE_COUNT):
        if not (tile_enable >> tile & 1) or not row_free[tile // ROW_TILES]:
            continue
        if credits[tile] >= 2:
            has_two |= 1 << tile
        if credits[tile] >= 1:
            has_one |= 1 << tile
    candidate = has_two or has_one
    if not candidate:
        return None
    return (candidate & -candidate).bit_length() - 1


def dispatch(queue, credits, row_free, tile_enable=ALL_TILES):
    """Dispatch the oldest quad of the queue. Returns (tile or None, quads left, credits left)."""
    if not queue:
        return None, list(queue), list(credits)
    tile = pick_tile(credits, row_free, tile_enable)
    if tile is None:
        return None, list(queue), list(credits)
    left = list(credits)
    left[tile] -= 1
    return tile, list(queue[1:]), left

# Seed table output for the RTL

if __name__ == "__main__":
    import argparse

    parser = argparse.ArgumentParser(description="Print the reciprocal seed table.")
    parser.add_argument("--seed-table", choices=("sv", "hex"), default="sv")
    arguments = parser.parse_args()
    print(rcp_seed_table_sv() if arguments.seed_table == "sv" else rcp_seed_table_hex())
