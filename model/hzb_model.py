# ----------------------------------------------------------------
# hzb_model.py  Bit-exact reference model of Ymir-HZB
# ----------------------------------------------------------------

from dataclasses import dataclass
from typing import NamedTuple

MASK32 = 0xFFFF_FFFF
ADDRESS_SPACE = 1 << 32

# ================================================================
# FP32 constants
# ================================================================

SIGN = 0x8000_0000
QUIET = 0x0040_0000
ZERO = 0x0000_0000
ONE = 0x3F80_0000
MAX_FINITE = 0x7F7F_FFFF
INFINITY = 0x7F80_0000
DEFAULT_NAN = 0x7FC0_0000


def is_nan(word):
    return (word & 0x7FFF_FFFF) > INFINITY


def is_infinite(word):
    return (word & 0x7FFF_FFFF) == INFINITY


def is_zero(word):
    return (word & 0x7FFF_FFFF) == 0


# ================================================================
# Exact FP32 arithmetic
# ================================================================
# Every finite FP32 value is an integer multiple of 2^-149, so sums and
# the product by 8 are exact integers in that unit before rounding.

def to_units(word):
    exponent = (word >> 23) & 0xFF
    fraction = word & 0x7F_FFFF
    if exponent == 0:
        magnitude = fraction
    else:
        magnitude = (fraction | 0x80_0000) << (exponent - 1)
    return -magnitude if word & SIGN else magnitude


def from_units(units, away):
    """Round a nonzero multiple of 2^-149, away from zero or toward it."""
    sign = SIGN if units < 0 else 0
    magnitude = abs(units)

    # subnormals and the lowest binade have the integer as their encoding
    if magnitude < 1 << 24:
        return sign | magnitude

    shift = magnitude.bit_length() - 24
    mantissa = magnitude >> shift
    if away and magnitude & ((1 << shift) - 1):
        mantissa += 1
        if mantissa == 1 << 24:
            mantissa >>= 1
            shift += 1

    exponent = shift + 1
    if exponent >= 0xFF:
        return sign | (INFINITY if away else MAX_FINITE)
    return sign | (exponent << 23) | (mantissa & 0x7F_FFFF)


def add(a, b, round_up):
    """IEEE binary32 addition rounded toward plus (round_up) or minus infinity."""
    if is_nan(a):
        return a | QUIET
    if is_nan(b):
        return b | QUIET

    if is_infinite(a) and is_infinite(b):
        return a if a == b else DEFAULT_NAN
    if is_infinite(a):
        return a
    if is_infinite(b):
        return b

    units = to_units(a) + to_units(b)
    if units == 0:
        if is_zero(a) and a == b:
            return a
        return ZERO if round_up else SIGN

    # toward plus infinity moves positive sums away from zero, negative ones toward it
    return from_units(units, away=(units > 0) == round_up)


def add_down(a, b):
    return add(a, b, round_up=False)


def add_up(a, b):
    return add(a, b, round_up=True)


def times8(word):
    if is_nan(word) or is_infinite(word) or is_zero(word):
        return word
    return from_units(to_units(word) * 8, away=True)


def neg_part(word):
    if is_nan(word) or (word & SIGN and not is_zero(word)):
        return word
    return ZERO


def pos_part(word):
    if is_nan(word) or not (word & SIGN or is_zero(word)):
        return word
    return ZERO


def clamp_lo(word):
    if is_nan(word) or word & SIGN or is_zero(word):
        return ZERO
    if word >= ONE:
        return ONE
    return word


def clamp_hi(word):
    if is_nan(word):
        return ONE
    return clamp_lo(word)


def order_key(word):
    if word & SIGN:
        return ~word & MASK32
    return word ^ SIGN


# ================================================================
# Tile ranges
# ================================================================

FULL_RANGE = (ZERO, ONE)


def clear_range(clear):
    return (clamp_lo(clear), clamp_hi(clear))


def plane_range(z0, gx, gy):
    step_x = times8(gx)
    step_y = times8(gy)
    lo = add_down(add_down(z0, neg_part(step_x)), neg_part(step_y))
    hi = add_up(add_up(z0, pos_part(step_x)), pos_part(step_y))
    return (clamp_lo(lo), clamp_hi(hi))


def raw_range(words):
    least = min(words, key=order_key)
    greatest = max(words, key=order_key)
    return (clamp_lo(least), clamp_hi(greatest))


def fold(ranges):
    present = [r for r in ranges if r is not None]
    if not present:
        return None
    return (min(r[0] for r in present), max(r[1] for r in present))


# ================================================================
# Descriptor
# ================================================================

@dataclass(frozen=True)
class Descriptor:
    depth: int
    meta: int
    pyr: int
    width: int
    height: int
    clear: int
    tag: int
    reserved: int = 0

    FIELDS = (
        ("depth", 0, 20),
        ("meta", 20, 26),
        ("pyr", 46, 20),
        ("width", 66, 12),
        ("height", 78, 12),
        ("clear", 90, 32),
        ("tag", 122, 4),
        ("reserved", 126, 2),
    )

    @classmethod
    def decode(cls, value):
        fields = {name: (value >> low) & ((1 << size) - 1) for name, low, size in cls.FIELDS}
        return cls(**fields)

    def encode(self):
        value = 0
        for name, low, size in self.FIELDS:
            field = getattr(self, name)
            if field >> size:
                raise ValueError(f"descriptor field {name} out of range: {field:#x}")
            value |= field << low
        return value

    @property
    def tiles_x(self):
        return self.width + 1

    @property
    def tiles_y(self):
        return self.height + 1


# ================================================================
# Surface geometry
# ================================================================

LEVELS = 7


@dataclass(frozen=True)
class Geometry:
    tiles_x: int
    tiles_y: int
    blocks_x: int
    blocks_y: int
    blocks: int
    widths: tuple
    heights: tuple
    counts: tuple
    offsets: tuple

    @property
    def depth_size(self):
        return 256 * 64 * self.blocks

    @property
    def meta_lines(self):
        return (self.blocks + 1) // 2

    @property
    def meta_size(self):
        return 64 * self.meta_lines

    @property
    def pyramid_size(self):
        return self.offsets[LEVELS]


def ceil_div(a, b):
    return -(-a // b)


def geometry(tiles_x, tiles_y):
    blocks_x = ceil_div(tiles_x, 8)
    blocks_y = ceil_div(tiles_y, 8)
    blocks = blocks_x * blocks_y

    widths = [None, None, None, blocks_x]
    heights = [None, None, None, blocks_y]
    for level in range(4, LEVELS):
        widths.append(ceil_div(widths[level - 1], 2))
        heights.append(ceil_div(heights[level - 1], 2))

    counts = [64 * blocks, 16 * blocks, 4 * blocks]
    counts += [widths[level] * heights[level] for level in range(3, LEVELS)]

    offsets = [0]
    for count in counts:
        offsets.append(offsets[-1] + 64 * ceil_div(8 * count, 64))

    return Geometry(tiles_x, tiles_y, blocks_x, blocks_y, blocks,
                    tuple(widths), tuple(heights), tuple(counts), tuple(offsets))


def descriptor_accepted(desc):
    shape = geometry(desc.tiles_x, desc.tiles_y)
    if desc.depth * 4096 + shape.depth_size > ADDRESS_SPACE:
        return False
    if desc.meta * 64 + shape.meta_size > ADDRESS_SPACE:
        return False
    if desc.pyr * 4096 + shape.pyramid_size > ADDRESS_SPACE:
        return False
    return True


# ================================================================
# Walk order and addresses
# ================================================================

def morton_xy(m):
    x = (m & 1) | ((m >> 1) & 2) | ((m >> 2) & 4)
    y = ((m >> 1) & 1) | ((m >> 2) & 2) | ((m >> 3) & 4)
    return x, y


MORTON = tuple(morton_xy(m) for m in range(64))


def tile_xy(block, m, blocks_x):
    x, y = MORTON[m]
    return 8 * (block % blocks_x) + x, 8 * (block // blocks_x) + y


def walk(shape):
    """Yield (block, m, tx, ty, present) for every position in walk order."""
    for block in range(shape.blocks):
        base_x = 8 * (block % shape.blocks_x)
        base_y = 8 * (block // shape.blocks_x)
        for m, (x, y) in enumerate(MORTON):
            tx = base_x + x
            ty = base_y + y
            yield block, m, tx, ty, tx < shape.tiles_x and ty < shape.tiles_y


def tile_address(desc, block, m):
    return desc.depth * 4096 + 256 * (64 * block + m)


def meta_line_address(desc, block):
    return desc.meta * 64 + 64 * (block // 2)


def state_nibble(line, block, m):
    nibble = 64 * (block % 2) + m
    return (line >> (4 * nibble)) & 0xF


def word(line, index):
    return (line >> (32 * index)) & MASK32


# ================================================================
# Command
# ================================================================

CLEAR = "clear"
PLANE1 = "plane1"
PLANE2 = "plane2"
RAW = "raw"

STATUS_READ_ERROR = 0x10
STATUS_WRITE_ERROR = 0x20
STATUS_REJECTED = 0x40

COUNTERS = ("COMMANDS", "ERRORS", "TILES", "CLEAR_TILES", "PLANE_TILES", "RAW_TILES")


@dataclass(frozen=True)
class Read:
    address: int
    ident: int
    beats: int
    size: int

    @property
    def lines(self):
        return [self.address + 64 * beat for beat in range(self.beats)]


@dataclass(frozen=True)
class Write:
    address: int
    strobe: int
    data: int


class Result(NamedTuple):
    writes: list
    status: int
    reads: list
    counters: dict


def classify(state):
    if state == 0:
        return CLEAR
    if state == 1:
        return PLANE1
    if state == 2:
        return PLANE2
    return RAW


def tile_ranges(desc, memory, read_errors=None):
    """Return (leaf ranges in walk order, reads, read error, tile counts)."""
    read_errors = read_errors or {}
    shape = geometry(desc.tiles_x, desc.tiles_y)
    counts = dict.fromkeys(("TILES", "CLEAR_TILES", "PLANE_TILES", "RAW_TILES"), 0)

    # metadata lines, each filled once in order on ID 1
    fills = []
    lines = []
    for index in range(shape.meta_lines):
        address = desc.meta * 64 + 64 * index
        fills.append(Read(address, 1, 1, 6))
        lines.append((memory.get(address, 0), address in read_errors))
    read_error = any(failed for _, failed in lines)

    # depth reads on ID 0
    depth_reads = []
    leaves = []
    clear = clear_range(desc.clear)
    for block, m, tx, ty, present in walk(shape):
        if not present:
            leaves.append(None)
            continue

        counts["TILES"] += 1
        line, line_failed = lines[block // 2]
        if line_failed:
            leaves.append(FULL_RANGE)
            continue

        kind = classify(state_nibble(line, block, m))
        address = tile_address(desc, block, m)
        if kind == CLEAR:
            counts["CLEAR_TILES"] += 1
            leaves.append(clear)
            continue

        if kind == RAW:
            counts["RAW_TILES"] += 1
            request = Read(address, 0, 4, 6)
        else:
            counts["PLANE_TILES"] += 1
            request = Read(address, 0, 1, 5)
        depth_reads.append(request)

        if any(beat in read_errors for beat in request.lines):
            read_error = True
            leaves.append(FULL_RANGE)
            continue

        if kind == RAW:
            words = [word(memory.get(beat, 0), i) for beat in request.lines for i in range(16)]
            leaves.append(raw_range(words))
            continue

        sector = memory.get(address, 0)
        plane_a = plane_range(word(sector, 0), word(sector, 1), word(sector, 2))
        if kind == PLANE1:
            leaves.append(plane_a)
        else:
            plane_b = plane_range(word(sector, 3), word(sector, 4), word(sector, 5))
            leaves.append(fold([plane_a, plane_b]))

    return leaves, fills + depth_reads, read_error, counts


def build_levels(shape, leaves):
    """Fold the leaves into the seven levels, each in its storage order."""
    levels = [leaves]
    for _ in (1, 2, 3):
        below = levels[-1]
        levels.append([fold(below[4 * i:4 * i + 4]) for i in range(len(below) // 4)])

    for level in range(4, LEVELS):
        below = levels[-1]
        width_below = shape.widths[level - 1]
        height_below = shape.heights[level - 1]
        nodes = []
        for y in range(shape.heights[level]):
            for x in range(shape.widths[level]):
                children = [below[cy * width_below + cx]
                            for cy in (2 * y, 2 * y + 1) if cy < height_below
                            for cx in (2 * x, 2 * x + 1) if cx < width_below]
                nodes.append(fold(children))
        levels.append(nodes)

    for level, nodes in enumerate(levels):
        assert len(nodes) == shape.counts[level]
    return levels


def line_writes(desc, shape, levels):
    writes = []
    for level, nodes in enumerate(levels):
        base = desc.pyr * 4096 + shape.offsets[level]
        for first in range(0, len(nodes), 8):
            strobe = 0
            data = 0
            for place, node in enumerate(nodes[first:first + 8]):
                if node is None:
                    continue
                strobe |= 0xFF << (8 * place)
                data |= (node[0] | node[1] << 32) << (64 * place)
            writes.append(Write(base + 8 * first, strobe, data))
    return writes


def run_command(desc, memory, read_errors=None, write_errors=None):
    """Run one build command.

    desc is a Descriptor or the 128-bit integer. memory maps 64-byte aligned
    addresses to 512-bit integers (byte i in bits 8i+7:8i), absent lines read
    as zero. read_errors and write_errors map line addresses to a response.
    """
    if isinstance(desc, int):
        desc = Descriptor.decode(desc)
    write_errors = write_errors or {}
    counters = dict.fromkeys(COUNTERS, 0)
    counters["COMMANDS"] = 1

    if not descriptor_accepted(desc):
        counters["ERRORS"] = 1
        return Result([], desc.tag | STATUS_REJECTED, [], counters)

    shape = geometry(desc.tiles_x, desc.tiles_y)
    leaves, reads, read_error, tile_counts = tile_ranges(desc, memory, read_errors)
    writes = line_writes(desc, shape, build_levels(shape, leaves))

    status = desc.tag
    if read_error:
        status |= STATUS_READ_ERROR
    if any(write.address in write_errors for write in writes):
        status |= STATUS_WRITE_ERROR

    counters.update(tile_counts)
    if status & (STATUS_READ_ERROR | STATUS_WRITE_ERROR):
        counters["ERRORS"] = 1
    return Result(writes, status, reads, counters)


# ================================================================
# Registers
# ================================================================

REGISTER_ID = 0x485A_4201

REGISTER_MAP = {
    0x000: "ID",
    0x004: "STATUS",
    0x008: "COMMANDS",
    0x00C: "ERRORS",
    0x010: "TILES",
    0x014: "CLEAR_TILES",
    0x018: "PLANE_TILES",
    0x01C: "RAW_TILES",
    0x020: "SCRATCH",
    0x024: "CONTROL",
}


class Registers:
    """Register file of an idle block, updated one completed command at a time."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.values = dict.fromkeys(COUNTERS, 0)
        self.scratch = 0

    def clear_counters(self):
        self.values = dict.fromkeys(COUNTERS, 0)

    def complete(self, result):
        for name in COUNTERS:
            self.values[name] = (self.values[name] + result.counters[name]) & MASK32

    def read(self, address):
        """Return (data, error) of a read at a byte address."""
        name = REGISTER_MAP.get(address)
        if name is None:
            return 0, True
        if name == "ID":
            return REGISTER_ID, False
        if name == "SCRATCH":
            return self.scratch, False
        if name in ("STATUS", "CONTROL"):
            return 0, False
        return self.values[name], False

    def write(self, address, data):
        """Return the error flag of a write. Writes to read-only registers are dropped."""
        name = REGISTER_MAP.get(address)
        if name is None:
            return True
        if name == "SCRATCH":
            self.scratch = data & MASK32
        if name == "CONTROL" and data & 1:
            self.clear_counters()
        return False


def ring_response(registers, header, data):
    """Response packet (header, data) of a request that has reached this node."""
    write = (header >> 30) & 1
    address = header & 0xFFC
    if write:
        error = registers.write(address, data)
        read_data = 0
    else:
        read_data, error = registers.read(address)
    response = SIGN | write << 30 | int(error) << 29 | address
    return response, 0 if error else read_data
