import random
import sys
import tempfile
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import pcx_model as m

VECTOR_FILE = Path(__file__).resolve().parent.parent / "tests" / "cases" / "factor_vectors.hex"


def f(value):
    return m.float_to_bits(value)


def processed(value, partitioning):
    bits = value if isinstance(value, int) else f(value)
    return m.bits_to_float(m.process_factor(bits, partitioning))


def patch(domain, partitioning, factors, id0_high=0, id1=0, constants=None):
    id0 = (id0_high << 4) | (partitioning << 2) | domain
    constants = constants or [0] * 8
    factor_bits = [value if isinstance(value, int) else f(value) for value in factors]
    return m.join_record([id0, id1] + factor_bits + constants)


class ClampTest(unittest.TestCase):

    def test_limits_per_partitioning(self):
        for partitioning, (lo, hi) in m.LIMITS.items():
            self.assertEqual(processed(-5.0, partitioning), lo)
            self.assertEqual(processed(1000.0, partitioning), hi)
            self.assertEqual(processed(0x7F800000, partitioning), hi)

    def test_special_values_go_to_lo(self):
        specials = [0x00000000, 0x80000000, 0xFF800000, 0x7FC00000, 0xFFC00000,
                    0x7F800001, 0x00000001, 0x007FFFFF, 0x80000001, 0x807FFFFF]
        for partitioning, (lo, _) in m.LIMITS.items():
            for bits in specials:
                self.assertEqual(processed(bits, partitioning), lo, hex(bits))

    def test_fractional_even_minimum(self):
        self.assertEqual(processed(1.0, m.FRACTIONAL_EVEN), 2.0)
        self.assertEqual(processed(1.999, m.FRACTIONAL_EVEN), 2.0)

    def test_fractional_odd_maximum(self):
        self.assertEqual(processed(63.5, m.FRACTIONAL_ODD), 63.0)
        self.assertEqual(processed(63.0 + 511.0 / 512, m.FRACTIONAL_ODD), 63.0)


class RoundTest(unittest.TestCase):

    def test_integer_rounds_up(self):
        self.assertEqual(processed(1.0, m.INTEGER), 1.0)
        self.assertEqual(processed(1.0 + 2.0 ** -23, m.INTEGER), 2.0)
        self.assertEqual(processed(1.5, m.INTEGER), 2.0)
        self.assertEqual(processed(63.001, m.INTEGER), 64.0)
        self.assertEqual(processed(0.5, m.INTEGER), 1.0)

    def test_pow2_rounds_up(self):
        self.assertEqual(processed(1.0, m.POW2), 1.0)
        self.assertEqual(processed(1.5, m.POW2), 2.0)
        self.assertEqual(processed(4.0, m.POW2), 4.0)
        self.assertEqual(processed(4.0 + 2.0 ** -21, m.POW2), 8.0)
        self.assertEqual(processed(33.0, m.POW2), 64.0)
        self.assertEqual(processed(64.5, m.POW2), 64.0)

    def test_fractional_ties_go_to_even(self):
        self.assertEqual(processed(1.0 + 1.0 / 512, m.FRACTIONAL_ODD), 1.0)
        self.assertEqual(processed(1.0 + 3.0 / 512, m.FRACTIONAL_ODD), 1.0 + 2.0 / 256)
        self.assertEqual(processed(2.5 + 1.0 / 512, m.FRACTIONAL_EVEN), 2.5)
        self.assertEqual(processed(63.0 + 511.0 / 512, m.FRACTIONAL_EVEN), 64.0)

    def test_fractional_nearest(self):
        self.assertEqual(processed(1.0 + 1.0 / 512 + 2.0 ** -20, m.FRACTIONAL_ODD), 1.0 + 1.0 / 256)
        self.assertEqual(processed(3.0 + 3.0 / 512 - 2.0 ** -20, m.FRACTIONAL_EVEN), 3.0 + 1.0 / 256)
        self.assertEqual(processed(1.3, m.FRACTIONAL_ODD), 333.0 / 256)

    def test_results_stay_in_range_and_on_grid(self):
        generator = random.Random(7)
        for _ in range(20000):
            bits = generator.getrandbits(32)
            for partitioning, (lo, hi) in m.LIMITS.items():
                value = processed(bits, partitioning)
                self.assertTrue(lo <= value <= hi)
                self.assertEqual(value * 256, int(value * 256))
                if partitioning in (m.INTEGER, m.POW2):
                    self.assertEqual(value, int(value))


class CullTest(unittest.TestCase):

    def test_zero_or_nan_outer_culls(self):
        for domain in (m.QUAD, m.TRI, m.ISOLINE):
            for index in m.OUTER[domain]:
                for bits in (0x00000000, 0x80000000, 0x7FC00000, 0xFF800001):
                    factors = [3.0] * 6
                    factors[index] = bits
                    _, cull, work = m.process_record(patch(domain, m.INTEGER, factors))
                    self.assertTrue(cull)
                    self.assertEqual(work, 0)

    def test_other_outer_values_do_not_cull(self):
        for bits in (0x00000001, 0x80000001, 0xFF800000, 0x7F800000, f(-1.0)):
            _, cull, _ = m.process_record(patch(m.QUAD, m.INTEGER, [bits, 1.0, 1.0, 1.0, 1.0, 1.0]))
            self.assertFalse(cull, hex(bits))

    def test_inner_zero_or_nan_clamps(self):
        beats, cull, work = m.process_record(patch(m.QUAD, m.INTEGER, [1.0] * 4 + [0x80000000, 0x7FC00000]))
        self.assertFalse(cull)
        self.assertEqual(work, 1)
        self.assertEqual(m.beat_dwords(beats[1])[2:4], [f(1.0), f(1.0)])

    def test_reserved_domain_culls(self):
        _, cull, work = m.process_record(patch(m.RESERVED, m.INTEGER, [3.0] * 6))
        self.assertTrue(cull)
        self.assertEqual(work, 0)

    def test_unused_factor_is_not_tested(self):
        _, cull, _ = m.process_record(patch(m.ISOLINE, m.INTEGER, [2.0, 2.0, 0, 0x7FC00000, 0, 0]))
        self.assertFalse(cull)


class RecordTest(unittest.TestCase):

    def test_layout_and_pass_through(self):
        constants = list(range(0x100, 0x108))
        beats = patch(m.TRI, m.INTEGER, [1.5, 2.5, 3.5, 4.5, 0x7FC00000, -7.0],
                      id0_high=0xABCDEF1, id1=0x12345678, constants=constants)
        output, cull, work = m.process_record(beats)
        self.assertFalse(cull)
        dwords = m.split_record(output)
        self.assertEqual(dwords[0], beats[0] & m.DWORD_MASK)
        self.assertEqual(dwords[1], 0x12345678)
        self.assertEqual(dwords[2:6], [f(2.0), f(3.0), f(4.0), f(5.0)])
        self.assertEqual(dwords[6:8], [0x7FC00000, f(-7.0)])
        self.assertEqual(dwords[8:16], constants)
        self.assertEqual(output[2:4], beats[2:4])
        self.assertEqual(work, 25)

    def test_dword_order_in_beat(self):
        beats = patch(m.QUAD, m.INTEGER, [1.0] * 6)
        self.assertEqual((beats[0] >> 64) & m.DWORD_MASK, f(1.0))
        self.assertEqual(beats[0] & 0xF, 0)

    def test_work_estimates(self):
        cases = [
            (m.QUAD, m.INTEGER, [1.0, 1.0, 1.0, 1.0, 2.5, 3.2], 12),
            (m.QUAD, m.FRACTIONAL_EVEN, [1.0, 1.0, 1.0, 1.0, 2.1, 0x7F800000], 3 * 64),
            (m.QUAD, m.POW2, [1.0, 1.0, 1.0, 1.0, 64.0, 64.0], 4096),
            (m.TRI, m.FRACTIONAL_ODD, [1.0, 1.0, 1.0, 5.01, 0, 0], 36),
            (m.ISOLINE, m.POW2, [3.0, 9.0, 0, 0, 0, 0], 64),
        ]
        for domain, partitioning, factors, expected in cases:
            _, cull, work = m.process_record(patch(domain, partitioning, factors))
            self.assertFalse(cull)
            self.assertEqual(work, expected)


class OrderTest(unittest.TestCase):

    def test_interleaved_streams(self):
        streams = [[0, 3, 4], [1, 2, 6], [5]]
        order, heads = m.retirement_order(streams)
        self.assertEqual([(seq, engine) for seq, engine, _ in order],
                         [(0, 0), (1, 1), (2, 1), (3, 0), (4, 0), (5, 2), (6, 1)])
        self.assertEqual(heads, [3, 3, 1])

    def test_missing_number_stalls(self):
        order, heads = m.retirement_order([[0, 1, 3], [4]])
        self.assertEqual(len(order), 2)
        self.assertEqual(heads, [2, 0])

    def test_repeated_tag_lowest_engine_first(self):
        order, heads = m.retirement_order([[0, 2], [1, 3], [1, 4]])
        self.assertEqual([engine for _, engine, _ in order], [0, 1, 0, 1])
        self.assertEqual(heads, [2, 2, 0])

    def test_wrap(self):
        order, _ = m.retirement_order([[65534, 0], [65535, 1]], next_seq=65534)
        self.assertEqual([seq for seq, _, _ in order], [65534, 65535, 0, 1])

    def test_rising_tags(self):
        self.assertTrue(m.tag_rising(65535, 0))
        self.assertTrue(m.tag_rising(10, 10 + 32767))
        self.assertFalse(m.tag_rising(10, 10))
        self.assertFalse(m.tag_rising(10, 10 + 32768))


class AcceptanceErrorTest(unittest.TestCase):

    def test_reserved_domain_sets_bit_3_in_every_mode(self):
        for partitioning in m.LIMITS:
            beats = patch(m.RESERVED, partitioning, [3.0] * 6)
            self.assertEqual(m.acceptance_errors(beats, 7, 6), m.DOMAIN_ERROR)
            self.assertEqual(m.process_record(beats), (None, True, 0))

    def test_reserved_domain_with_zero_or_nan_factors(self):
        for bits in (0x00000000, 0x80000000, 0x7FC00000, 0xFF800001):
            beats = patch(m.RESERVED, m.FRACTIONAL_ODD, [bits] * 4 + [3.0, 3.0])
            self.assertEqual(m.acceptance_errors(beats, 1), m.DOMAIN_ERROR)
            self.assertEqual(m.process_record(beats), (None, True, 0))

    def test_other_domains_never_set_bit_3(self):
        for domain in (m.QUAD, m.TRI, m.ISOLINE):
            for partitioning in m.LIMITS:
                for factors in ([3.0] * 6, [0x00000000] * 4 + [3.0, 3.0], [0x7FC00000] * 6):
                    beats = patch(domain, partitioning, factors, id0_high=0xFFFFFFF)
                    self.assertEqual(m.acceptance_errors(beats, 5, 4), 0)

    def test_tag_error_beside_domain_error(self):
        beats = patch(m.RESERVED, m.INTEGER, [3.0] * 6)
        self.assertEqual(m.acceptance_errors(beats, 4, 4), m.TAG_ERROR | m.DOMAIN_ERROR)
        self.assertEqual(m.acceptance_errors(beats, 4), m.DOMAIN_ERROR)
        self.assertEqual(m.acceptance_errors(patch(m.QUAD, m.INTEGER, [3.0] * 6), 3, 4), m.TAG_ERROR)


class VectorFileTest(unittest.TestCase):

    def test_committed_file_matches_generator(self):
        with tempfile.TemporaryDirectory() as folder:
            path = Path(folder) / "factor_vectors.hex"
            m.main(["vectors", "--out", str(path)])
            self.assertEqual(path.read_text(), VECTOR_FILE.read_text())

    def test_every_combination_present(self):
        seen = set()
        lines = [line for line in VECTOR_FILE.read_text().splitlines() if not line.startswith("//")]
        for line in lines:
            fields = line.split()
            self.assertEqual(len(fields), 6)
            beat0 = int(fields[0], 16)
            seen.add(beat0 & 0xF)
        self.assertEqual(seen, set(range(16)))

    def test_lines_agree_with_model(self):
        for line in VECTOR_FILE.read_text().splitlines():
            if line.startswith("//"):
                continue
            words = [int(field, 16) for field in line.split()]
            output, cull, work = m.process_record([words[0], words[1], 0, 0])
            self.assertEqual(bool(words[4]), cull)
            self.assertEqual(words[5], work)
            if not cull:
                self.assertEqual(output[0:2], words[2:4])
            else:
                self.assertEqual(words[2:4], [0, 0])


if __name__ == "__main__":
    unittest.main()
