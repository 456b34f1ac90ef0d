"""Checks of the reference model against hand-worked results. Run as `python3 -m model.selftest`."""

import struct
import sys
import unittest

from . import fp32
from .cluster import Cluster
from .isa import CFG, FMA, LD, MMA_READ, MMA_STEP, MMA_ZERO, ST, encode

# a, b, c, a * b + c as binary32 patterns
FMA_VECTORS = [
    (0x3F800000, 0x3F800000, 0x3F800000, 0x40000000),   # 1 * 1 + 1
    (0x40400000, 0x40A00000, 0xC1700000, 0x00000000),   # 3 * 5 - 15 is +0
    (0x3F800001, 0x3F7FFFFF, 0xBF800000, 0x337FFFFE),   # the product's low bits survive
    (0x7F7FFFFF, 0x40000000, 0xFF7FFFFF, 0x7F7FFFFF),   # no overflow before the addition
    (0x7F7FFFFF, 0x40000000, 0x00000000, 0x7F800000),   # overflow to +inf
    (0x00000001, 0x3F000000, 0x00000000, 0x00000000),   # half the smallest subnormal ties to even
    (0x00000003, 0x3F000000, 0x00000000, 0x00000002),   # 1.5 ulp ties to even, up
    (0x00000001, 0x00000001, 0x80000000, 0x00000000),   # underflow of a positive exact result is +0
    (0x80000001, 0x00000001, 0x00000000, 0x80000000),   # and of a negative one -0
    (0x00800000, 0x3F000000, 0x00000000, 0x00400000),   # normal to subnormal
    (0x007FFFFF, 0x40000000, 0x00000001, 0x00FFFFFF),   # subnormal to normal
    (0x3F800000, 0x3F800000, 0xBF800000, 0x00000000),   # exact cancellation is +0
    (0xBF800000, 0x3F800000, 0x3F800000, 0x00000000),
    (0x80000000, 0x00000000, 0x80000000, 0x80000000),   # -0 + -0 keeps its sign
    (0x80000000, 0x00000000, 0x00000000, 0x00000000),
    (0x7F800000, 0x00000000, 0x3F800000, 0x7FC00000),   # inf * 0
    (0x7F800000, 0x3F800000, 0xFF800000, 0x7FC00000),   # inf - inf
    (0x7F800000, 0x3F800000, 0x7F800000, 0x7F800000),
    (0x3F800000, 0x3F800000, 0x7F800001, 0x7FC00000),   # a signalling NaN comes out canonical
    (0xFFC00000, 0x3F800000, 0x3F800000, 0x7FC00000),
    (0x4B800000, 0x3F800000, 0x3F800000, 0x4B800000),   # 2^24 + 1 ties to even, down
    (0x4B800001, 0x3F800000, 0x3F800000, 0x4B800002),   # and up
    (0x4B800000, 0x3F800000, 0x3F800001, 0x4B800001),   # just above the tie
    (0x3FFFFFFF, 0x3FFFFFFF, 0x00000000, 0x407FFFFE),
    (0xC0490FDB, 0x402DF854, 0x3EAAAAAB, 0xC1034D6B),   # -pi * e + 1/3
    (0x0DA24260, 0x0DA24260, 0x00000000, 0x00000000),   # 1e-30 squared underflows
]


def bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def value(pattern):
    return struct.unpack("<f", struct.pack("<I", pattern))[0]


def fill(cluster, warp, register, values):
    for thread, word in enumerate(values):
        cluster.write_register(warp, register, thread, word)


class Arithmetic(unittest.TestCase):
    def test_vectors(self):
        for a, b, c, result in FMA_VECTORS:
            with self.subTest(a=hex(a), b=hex(b), c=hex(c)):
                self.assertEqual(fp32.fma(a, b, c), result)

    def test_single_rounding(self):
        # (1 + 2^-23)^2 - 1 needs the unrounded product: 2^-22 + 2^-46
        one_plus = 0x3F800001
        self.assertEqual(fp32.fma(one_plus, one_plus, 0xBF800000), bits(2.0 ** -22 + 2.0 ** -46))


class Mapping(unittest.TestCase):
    def test_reset_bases_and_banks(self):
        cluster = Cluster()
        self.assertEqual(cluster.address(3, 5), 389)
        self.assertEqual([cluster.bank(0, r) for r in range(5)], [0, 1, 2, 3, 0])

    def test_mode_one_permutes_inside_a_row(self):
        cluster = Cluster()
        cluster.execute(encode(CFG, warp=0, imm=1 << 10))
        self.assertEqual([cluster.bank(0, r) for r in range(1, 5)], [1, 2, 3, 1])
        rows = {r: cluster.row(0, r) for r in range(8)}
        self.assertEqual(sorted(cluster.bank(0, r) for r in range(4, 8)), [0, 1, 2, 3])
        self.assertEqual(set(rows[r] for r in range(4, 8)), {1})

    def test_configuration_packet(self):
        cluster = Cluster()
        cluster.execute(encode(CFG, warp=5, imm=0x7FF))
        self.assertEqual((cluster.base[5], cluster.mode[5]), (0x3FC, 1))
        self.assertEqual(cluster.address(5, 4), 0)

    def test_read_wraps_inside_the_warp(self):
        cluster = Cluster()
        cluster.execute(encode(MMA_ZERO, warp=1, tile=0))
        fill(cluster, 2, 0, [7] * 16)
        cluster.execute(encode(MMA_READ, warp=1, tile=0, dst=126))
        for register in (126, 127, 0, 1):
            self.assertEqual(cluster.read(1, register), [0] * 16)
        self.assertEqual(cluster.read(2, 0), [7] * 16)


class Operations(unittest.TestCase):
    def test_masked_fma(self):
        cluster = Cluster()
        fill(cluster, 0, 1, [bits(2.0)] * 16)
        fill(cluster, 0, 2, [bits(3.0)] * 16)
        fill(cluster, 0, 3, [bits(1.0)] * 16)
        fill(cluster, 0, 4, [bits(-1.0)] * 16)
        cluster.execute(encode(FMA, warp=0, mask=0x00F0, dst=4, src_a=1, src_b=2, src_c=3))
        expected = [bits(7.0) if 4 <= t < 8 else bits(-1.0) for t in range(16)]
        self.assertEqual(cluster.read(0, 4), expected)

    def test_two_by_two_step_by_hand(self):
        # Words 0..7 hold A's column, words 8..15 B's row. Lane 5 (p = 1, q = 1) takes A rows 2, 3
        # and B columns 2, 3.
        cluster = Cluster()
        row = [bits(float(k + 1)) for k in range(16)]
        fill(cluster, 0, 8, row)
        cluster.execute(encode(MMA_STEP, warp=0, tile=2, src_a=8, a_base=0, a_step=1, b_base=8, b_step=1,
                               imm=1))
        lane = cluster.accumulators[5][2]
        self.assertEqual([value(x) for x in lane], [3.0 * 11.0, 3.0 * 12.0, 4.0 * 11.0, 4.0 * 12.0])
        cluster.execute(encode(MMA_STEP, warp=0, tile=2, src_a=8, a_base=0, a_step=1, b_base=8, b_step=1))
        self.assertEqual([value(x) for x in lane], [66.0, 72.0, 88.0, 96.0])

    def test_outer_products_make_a_matrix_product(self):
        cluster = Cluster()
        a = [[(i * 3 + k) % 7 - 3 for k in range(4)] for i in range(8)]
        b = [[(k * 5 + j) % 5 - 2 for j in range(8)] for k in range(4)]
        for k in range(4):
            fill(cluster, 0, 8 + k, [bits(float(a[i][k])) for i in range(8)] + [bits(float(b[k][j]))
                                                                                 for j in range(8)])
            cluster.execute(encode(MMA_STEP, warp=0, tile=1, src_a=8 + k, a_base=0, a_step=1, b_base=8,
                                   b_step=1, imm=1 if k == 0 else 0))
        cluster.execute(encode(MMA_READ, warp=0, tile=1, dst=20))
        for i in range(8):
            for j in range(8):
                lane = (i // 2) * 4 + j // 2
                register = 20 + 2 * (i % 2) + j % 2
                product = sum(a[i][k] * b[k][j] for k in range(4))
                self.assertEqual(value(cluster.read(0, register)[lane]), float(product))

    def test_clearing_step_of_a_negative_zero_product(self):
        cluster = Cluster()
        fill(cluster, 0, 8, [0x80000000] * 16)
        cluster.execute(encode(MMA_STEP, warp=0, tile=0, src_a=8, a_step=0, b_base=0, b_step=0, imm=1))
        self.assertEqual(cluster.accumulators[0][0][0], 0x00000000)

    def test_load_store_offsets_wrap(self):
        cluster = Cluster({5: 0x12345678})
        fill(cluster, 0, 1, [8] * 16)
        cluster.execute(encode(LD, warp=0, mask=0x0001, dst=2, src_a=1, imm=0xFFFD))
        self.assertEqual(cluster.read(0, 2)[0], 0x12345678)
        cluster.execute(encode(ST, warp=0, mask=0x0001, src_a=1, src_b=2, imm=0x0002))
        self.assertEqual(cluster.memory[10], 0x12345678)
        self.assertEqual([r.mask for r in cluster.requests], [1, 1])

    def test_reset_keeps_a_register_written_with_its_own_value(self):
        cluster = Cluster({0: 1})
        fill(cluster, 0, 1, [0] * 16)
        cluster.begin_segment(may_be_cut=True)
        cluster.execute(encode(LD, warp=0, dst=2, src_a=1))
        cluster.execute(encode(LD, warp=0, dst=2, src_a=1))
        cluster.execute(encode(FMA, warp=0, dst=3, src_a=2, src_b=2, src_c=2))
        cluster.reset()
        self.assertEqual(cluster.read(0, 2), [None] * 16)
        fill(cluster, 0, 4, [1] * 16)
        cluster.begin_segment(may_be_cut=True)
        cluster.execute(encode(LD, warp=0, dst=4, src_a=1))
        cluster.reset()
        self.assertEqual(cluster.read(0, 4), [1] * 16)


if __name__ == "__main__":
    result = unittest.main(module=__name__, exit=False, verbosity=1).result
    sys.exit(0 if result.wasSuccessful() else 1)
