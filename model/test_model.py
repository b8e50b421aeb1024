# ----------------------------------------------------------------
# test_model.py  Self-test of the reference model
# ----------------------------------------------------------------

import random
import sys
import unittest
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import hzb_model as hzb  # noqa: E402

TWO_M24 = 0x3380_0000
TWO_M30 = 0x3080_0000
NEG_ZERO = 0x8000_0000
NEG_INF = 0xFF80_0000
NEG_MAX = 0xFF7F_FFFF


# ================================================================
# Independent rounding reference
# ================================================================
# Searches the ordered FP32 encodings for the neighbour of the exact
# sum, without the bit arithmetic of the model.

def value(word):
    exponent = (word >> 23) & 0xFF
    fraction = word & 0x7F_FFFF
    if exponent == 0:
        magnitude = Fraction(fraction, 1 << 149)
    else:
        magnitude = Fraction(fraction | 0x80_0000) * Fraction(2) ** (exponent - 150)
    return -magnitude if word & hzb.SIGN else magnitude


def key_word(key):
    return key ^ hzb.SIGN if key & hzb.SIGN else ~key & hzb.MASK32


FINITE_KEYS = (hzb.order_key(NEG_MAX), hzb.order_key(hzb.MAX_FINITE))


def reference_round(exact, round_up):
    low, high = FINITE_KEYS
    if exact > value(hzb.MAX_FINITE):
        return hzb.INFINITY if round_up else hzb.MAX_FINITE
    if exact < value(NEG_MAX):
        return NEG_MAX if round_up else NEG_INF

    # least key whose value is >= exact (round up) or greatest <= exact
    if round_up:
        while low < high:
            middle = (low + high) // 2
            if value(key_word(middle)) >= exact:
                high = middle
            else:
                low = middle + 1
        return key_word(low)
    while low < high:
        middle = (low + high + 1) // 2
        if value(key_word(middle)) <= exact:
            low = middle
        else:
            high = middle - 1
    return key_word(low)


def random_finite(rng):
    while True:
        word = rng.getrandbits(32)
        if rng.random() < 0.3:
            word = (word & 0x807F_FFFF) | (rng.choice((0, 1, 2, 126, 127, 128, 253, 254)) << 23)
        if not (hzb.is_nan(word) or hzb.is_infinite(word)):
            return word


# ================================================================
# Arithmetic
# ================================================================

class TestArithmetic(unittest.TestCase):

    def test_rounding_direction(self):
        self.assertEqual(hzb.add_down(hzb.ONE, TWO_M24), hzb.ONE)
        self.assertEqual(hzb.add_up(hzb.ONE, TWO_M24), 0x3F80_0001)
        self.assertEqual(hzb.add_down(hzb.ONE, TWO_M30 | hzb.SIGN), 0x3F7F_FFFF)
        self.assertEqual(hzb.add_up(hzb.ONE, TWO_M30 | hzb.SIGN), hzb.ONE)

    def test_signed_zero(self):
        self.assertEqual(hzb.add_down(0x3F00_0000, 0xBF00_0000), NEG_ZERO)
        self.assertEqual(hzb.add_up(0x3F00_0000, 0xBF00_0000), hzb.ZERO)
        self.assertEqual(hzb.add_down(0x0000_0001, 0x8000_0001), NEG_ZERO)
        self.assertEqual(hzb.add_up(NEG_ZERO, NEG_ZERO), NEG_ZERO)
        self.assertEqual(hzb.add_down(hzb.ZERO, hzb.ZERO), hzb.ZERO)
        self.assertEqual(hzb.add_down(NEG_ZERO, hzb.ZERO), NEG_ZERO)
        self.assertEqual(hzb.add_up(NEG_ZERO, hzb.ZERO), hzb.ZERO)
        self.assertEqual(hzb.add_down(NEG_ZERO, 0x3F00_0000), 0x3F00_0000)

    def test_overflow(self):
        self.assertEqual(hzb.add_up(hzb.MAX_FINITE, hzb.MAX_FINITE), hzb.INFINITY)
        self.assertEqual(hzb.add_down(hzb.MAX_FINITE, hzb.MAX_FINITE), hzb.MAX_FINITE)
        self.assertEqual(hzb.add_down(NEG_MAX, NEG_MAX), NEG_INF)
        self.assertEqual(hzb.add_up(NEG_MAX, NEG_MAX), NEG_MAX)
        self.assertEqual(hzb.add_up(hzb.MAX_FINITE, 0x0000_0001), hzb.INFINITY)
        self.assertEqual(hzb.add_down(hzb.MAX_FINITE, 0x0000_0001), hzb.MAX_FINITE)

    def test_infinities_and_nans(self):
        self.assertEqual(hzb.add_down(hzb.INFINITY, NEG_INF), hzb.DEFAULT_NAN)
        self.assertEqual(hzb.add_up(NEG_INF, hzb.INFINITY), hzb.DEFAULT_NAN)
        self.assertEqual(hzb.add_down(hzb.INFINITY, NEG_MAX), hzb.INFINITY)
        self.assertEqual(hzb.add_up(0x7F80_0001, hzb.ONE), 0x7FC0_0001)
        self.assertEqual(hzb.add_down(hzb.ONE, 0xFF80_0005), 0xFFC0_0005)

    def test_subnormals(self):
        self.assertEqual(hzb.add_down(0x0000_0001, 0x0000_0001), 0x0000_0002)
        self.assertEqual(hzb.add_up(0x007F_FFFF, 0x0000_0001), 0x0080_0000)
        self.assertEqual(hzb.add_down(0x0080_0000, 0x8000_0001), 0x007F_FFFF)

    def test_times8(self):
        self.assertEqual(hzb.times8(0x0000_0001), 0x0000_0008)
        self.assertEqual(hzb.times8(0x0040_0000), 0x0180_0000)
        self.assertEqual(hzb.times8(0x7F7F_FFFF), hzb.INFINITY)
        self.assertEqual(hzb.times8(0xFF7F_FFFF), NEG_INF)
        self.assertEqual(hzb.times8(0x7E80_0000), hzb.INFINITY)
        self.assertEqual(hzb.times8(0x7E00_0000), hzb.INFINITY)
        self.assertEqual(hzb.times8(0x7D80_0000), 0x7F00_0000)
        self.assertEqual(hzb.times8(NEG_ZERO), NEG_ZERO)
        self.assertEqual(hzb.times8(hzb.ZERO), hzb.ZERO)
        self.assertEqual(hzb.times8(0x7F80_0001), 0x7F80_0001)
        self.assertEqual(hzb.times8(NEG_INF), NEG_INF)

    def test_random_products_against_reference(self):
        rng = random.Random(11)
        for _ in range(2000):
            g = random_finite(rng)
            if hzb.is_zero(g):
                continue
            exact = 8 * value(g)
            with self.subTest(g=f"{g:08x}"):
                if abs(exact) > value(hzb.MAX_FINITE):
                    self.assertEqual(hzb.times8(g), hzb.INFINITY | (g & hzb.SIGN))
                else:
                    self.assertEqual(value(hzb.times8(g)), exact)

    def test_random_sums_against_reference(self):
        rng = random.Random(7)
        for _ in range(1500):
            a = random_finite(rng)
            b = random_finite(rng)
            if rng.random() < 0.3:
                b = (a ^ hzb.SIGN) + rng.randint(-3, 3) & hzb.MASK32
                if hzb.is_nan(b) or hzb.is_infinite(b):
                    continue
            exact = value(a) + value(b)
            if exact == 0:
                continue
            for round_up in (False, True):
                with self.subTest(a=f"{a:08x}", b=f"{b:08x}", up=round_up):
                    self.assertEqual(hzb.add(a, b, round_up), reference_round(exact, round_up))


# ================================================================
# Tile ranges
# ================================================================

class TestRanges(unittest.TestCase):

    def test_clamps(self):
        self.assertEqual(hzb.clamp_lo(NEG_ZERO), hzb.ZERO)
        self.assertEqual(hzb.clamp_lo(NEG_INF), hzb.ZERO)
        self.assertEqual(hzb.clamp_lo(hzb.DEFAULT_NAN), hzb.ZERO)
        self.assertEqual(hzb.clamp_hi(hzb.DEFAULT_NAN), hzb.ONE)
        self.assertEqual(hzb.clamp_hi(0xFFC0_0000), hzb.ONE)
        self.assertEqual(hzb.clamp_lo(0x4000_0000), hzb.ONE)
        self.assertEqual(hzb.clamp_hi(hzb.INFINITY), hzb.ONE)
        self.assertEqual(hzb.clamp_hi(0x3F7F_FFFF), 0x3F7F_FFFF)
        self.assertEqual(hzb.clamp_lo(0x0000_0001), 0x0000_0001)

    def test_plane(self):
        self.assertEqual(hzb.plane_range(0x3F00_0000, 0x3D00_0000, 0xBD00_0000),
                         (0x3E80_0000, 0x3F40_0000))
        self.assertEqual(hzb.plane_range(0x3E80_0000, 0xBD00_0000, hzb.ZERO),
                         (hzb.ZERO, 0x3E80_0000))
        self.assertEqual(hzb.plane_range(0x3F7F_FFFF, 0x2C00_0000, hzb.ZERO),
                         (0x3F7F_FFFF, hzb.ONE))
        self.assertEqual(hzb.plane_range(0x3F00_0000, hzb.DEFAULT_NAN, hzb.ZERO),
                         (hzb.ZERO, hzb.ONE))
        self.assertEqual(hzb.plane_range(0x3F00_0000, 0x7E80_0000, 0xFE80_0000),
                         (hzb.ZERO, hzb.ONE))
        self.assertEqual(hzb.plane_range(0x0000_0001, 0x0000_0001, NEG_ZERO),
                         (0x0000_0001, 0x0000_0009))

    def test_raw_order(self):
        words = [0x3F00_0000] * 62 + [NEG_ZERO, 0x3E00_0000]
        self.assertEqual(hzb.raw_range(words), (hzb.ZERO, 0x3F00_0000))
        words = [0x3F00_0000] * 62 + [0x3E00_0000, 0x3F40_0000]
        self.assertEqual(hzb.raw_range(words), (0x3E00_0000, 0x3F40_0000))
        words = [0x3F00_0000] * 63 + [0x7FC0_0000]
        self.assertEqual(hzb.raw_range(words), (0x3F00_0000, hzb.ONE))
        words = [0x3F00_0000] * 63 + [0xFFC0_0000]
        self.assertEqual(hzb.raw_range(words), (hzb.ZERO, 0x3F00_0000))
        self.assertLess(hzb.order_key(0xFFC0_0000), hzb.order_key(NEG_INF))
        self.assertLess(hzb.order_key(NEG_ZERO), hzb.order_key(hzb.ZERO))
        self.assertGreater(hzb.order_key(0x7F80_0001), hzb.order_key(hzb.INFINITY))


# ================================================================
# Geometry and descriptor checks
# ================================================================

class TestGeometry(unittest.TestCase):

    def test_one_tile(self):
        shape = hzb.geometry(1, 1)
        self.assertEqual(shape.counts, (64, 16, 4, 1, 1, 1, 1))
        self.assertEqual(shape.offsets, (0, 512, 640, 704, 768, 832, 896, 960))

    def test_nine_tiles(self):
        shape = hzb.geometry(9, 9)
        self.assertEqual(shape.blocks, 4)
        self.assertEqual(shape.counts, (256, 64, 16, 4, 1, 1, 1))
        self.assertEqual(shape.offsets, (0, 2048, 2560, 2688, 2752, 2816, 2880, 2944))

    def test_walk_order(self):
        shape = hzb.geometry(9, 9)
        positions = list(hzb.walk(shape))
        self.assertEqual(positions[1][2:4], (1, 0))
        self.assertEqual(positions[2][2:4], (0, 1))
        self.assertEqual(positions[63][2:4], (7, 7))
        self.assertEqual(positions[64][2:4], (8, 0))
        self.assertEqual(sum(p[4] for p in positions), 81)

    def descriptor(self, width, height, depth=0, meta=0, pyr=0):
        return hzb.Descriptor(depth, meta, pyr, width - 1, height - 1, hzb.ONE, 0)

    def test_depth_range_limit(self):
        self.assertTrue(hzb.descriptor_accepted(self.descriptor(4096, 4096)))
        self.assertFalse(hzb.descriptor_accepted(self.descriptor(4096, 4096, depth=1)))
        self.assertTrue(hzb.descriptor_accepted(self.descriptor(9, 9, depth=(1 << 20) - 16)))
        self.assertFalse(hzb.descriptor_accepted(self.descriptor(9, 9, depth=(1 << 20) - 15)))

    def test_meta_range_limit(self):
        top = (1 << 26) - 1
        self.assertTrue(hzb.descriptor_accepted(self.descriptor(1, 1, meta=top)))
        self.assertTrue(hzb.descriptor_accepted(self.descriptor(9, 9, meta=top - 1)))
        self.assertFalse(hzb.descriptor_accepted(self.descriptor(9, 9, meta=top)))

    def test_pyramid_range_limit(self):
        # 113 blocks in one row is the smallest pyramid of whole 4 KB pages
        self.assertEqual(hzb.geometry(904, 8).pyramid_size, 19 * 4096)
        top = (1 << 20) - 19
        self.assertTrue(hzb.descriptor_accepted(self.descriptor(904, 8, pyr=top)))
        self.assertTrue(hzb.descriptor_accepted(self.descriptor(897, 1, pyr=top)))
        self.assertFalse(hzb.descriptor_accepted(self.descriptor(905, 1, pyr=top)))
        self.assertFalse(hzb.descriptor_accepted(self.descriptor(904, 8, pyr=top + 1)))
        self.assertTrue(hzb.descriptor_accepted(self.descriptor(9, 9, pyr=(1 << 20) - 1)))
        self.assertFalse(hzb.descriptor_accepted(self.descriptor(240, 135, pyr=(1 << 20) - 1)))

    def test_descriptor_fields(self):
        desc = hzb.Descriptor(0xABCDE, 0x3123456, 0x54321, 0xFFF, 0x001, 0x7FC00000, 0xA, 3)
        self.assertEqual(hzb.Descriptor.decode(desc.encode()), desc)
        self.assertEqual(desc.tiles_x, 4096)
        self.assertEqual(desc.encode() >> 126, 3)


# ================================================================
# Commands and registers
# ================================================================

class TestCommand(unittest.TestCase):

    def test_one_tile_clear(self):
        desc = hzb.Descriptor(0x100, 0x40000, 0x200, 0, 0, 0x3F00_0000, 5)
        writes, status, reads, counters = hzb.run_command(desc, {})
        self.assertEqual(status, 5)
        self.assertEqual(len(writes), 15)
        self.assertEqual(reads, [hzb.Read(0x100_0000, 1, 1, 6)])
        self.assertEqual(writes[0], hzb.Write(0x20_0000, 0xFF, 0x3F00_0000_3F00_0000))
        self.assertEqual([w.strobe for w in writes[1:]], [0] * 7 + [0xFF, 0] + [0xFF] * 5)
        self.assertEqual(counters["TILES"], 1)
        self.assertEqual(counters["CLEAR_TILES"], 1)

    def test_nine_tiles_fold(self):
        desc = hzb.Descriptor(0x100, 0x40000, 0x200, 8, 8, hzb.ONE, 1)
        meta = 0x40000 * 64
        tile = 0x100 * 4096
        sector = 0x3E80_0000 | 0x3D00_0000 << 32
        memory = {meta: 1 << (4 * 64 * 1), tile + 256 * 64: sector}
        writes, status, reads, counters = hzb.run_command(desc, memory)
        self.assertEqual(status, 1)
        self.assertEqual(counters["TILES"], 81)
        self.assertEqual(counters["PLANE_TILES"], 1)
        self.assertEqual(len(reads), 3)
        self.assertEqual(len(writes), 32 + 8 + 2 + 1 + 3)
        top = writes[-1]
        self.assertEqual(top.address, 0x200 * 4096 + 2880)
        self.assertEqual(top.data, 0x3E80_0000 | hzb.ONE << 32)

    def test_levels_against_tile_regions(self):
        rng = random.Random(3)
        desc = hzb.Descriptor(0x100, 0x40000, 0x200, 20, 12, 0x3F00_0000, 0)
        shape = hzb.geometry(21, 13)
        memory = {0x40000 * 64 + 64 * k: rng.getrandbits(512) for k in range(shape.meta_lines)}
        for block in range(shape.blocks):
            for m in range(64):
                address = hzb.tile_address(desc, block, m)
                for beat in range(4):
                    words = [rng.randint(0, hzb.ONE) for _ in range(16)]
                    memory[address + 64 * beat] = sum(w << (32 * i) for i, w in enumerate(words))

        leaves, _, _, _ = hzb.tile_ranges(desc, memory)
        by_tile = {(tx, ty): leaves[64 * block + m]
                   for block, m, tx, ty, present in hzb.walk(shape) if present}
        writes = {w.address: w for w in hzb.run_command(desc, memory).writes}
        self.assertEqual(len(writes), sum(-(-n // 8) for n in shape.counts))

        # every node is the fold of the tiles inside its square
        for level in range(hzb.LEVELS):
            side = 1 << level
            for index in range(shape.counts[level]):
                if level < 3:
                    per_block = 64 >> (2 * level)
                    block, quarter = divmod(index, per_block)
                    x, y = hzb.tile_xy(block, quarter << (2 * level), shape.blocks_x)
                else:
                    y, x = divmod(index, shape.widths[level])
                    x, y = x * side, y * side
                tiles = [by_tile.get((x + i, y + j)) for i in range(side) for j in range(side)]
                expected = hzb.fold(tiles)
                address = 0x200 * 4096 + shape.offsets[level] + 8 * index
                line = writes[address & ~63]
                place = (address & 63) // 8
                present = (line.strobe >> (8 * place)) & 0xFF
                node = (line.data >> (64 * place)) & ((1 << 64) - 1)
                with self.subTest(level=level, index=index):
                    if expected is None:
                        self.assertEqual(present, 0)
                    else:
                        self.assertEqual(present, 0xFF)
                        self.assertEqual(node, expected[0] | expected[1] << 32)

    def test_rejected(self):
        desc = hzb.Descriptor(1, 0, 0, 4095, 4095, hzb.ONE, 9)
        writes, status, reads, counters = hzb.run_command(desc.encode(), {})
        self.assertEqual((writes, status, reads), ([], 0x49, []))
        self.assertEqual(counters["ERRORS"], 1)

    def test_fill_error(self):
        desc = hzb.Descriptor(0x100, 0x40000, 0x200, 15, 7, 0x3F00_0000, 2)
        meta = 0x40000 * 64
        memory = {meta: (1 << 512) - 1}
        writes, status, reads, counters = hzb.run_command(desc, memory, read_errors={meta: 3})
        self.assertEqual(status, 0x12)
        self.assertEqual(len(reads), 1)
        self.assertEqual(counters["TILES"], 128)
        self.assertEqual(counters["RAW_TILES"], 0)
        self.assertEqual(writes[0].data, (hzb.ONE << 32) * sum(1 << (64 * i) for i in range(8)))

    def test_write_error(self):
        desc = hzb.Descriptor(0x100, 0x40000, 0x200, 0, 0, hzb.ONE, 0)
        _, status, _, _ = hzb.run_command(desc, {}, write_errors={0x200 * 4096 + 896: 2})
        self.assertEqual(status, 0x20)

    def test_registers(self):
        registers = hzb.Registers()
        desc = hzb.Descriptor(0x100, 0x40000, 0x200, 8, 8, hzb.ONE, 1)
        registers.complete(hzb.run_command(desc, {}))
        self.assertEqual(registers.read(0x010), (81, False))
        self.assertEqual(registers.read(0x000), (hzb.REGISTER_ID, False))
        self.assertEqual(registers.read(0x028), (0, True))
        self.assertFalse(registers.write(0x024, 1))
        self.assertEqual(registers.read(0x010), (0, False))
        header, data = hzb.ring_response(registers, 0x4000_0020, 0x1234)
        self.assertEqual((header, data), (0xC000_0020, 0))
        header, data = hzb.ring_response(registers, 0x0000_0020, 0)
        self.assertEqual((header, data), (0x8000_0020, 0x1234))


if __name__ == "__main__":
    unittest.main()
