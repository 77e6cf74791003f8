import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(__file__))

import shp_model as m


class CodeTest(unittest.TestCase):

    def test_rate_range(self):
        self.assertAlmostEqual(m.rate_bits_per_second(0) / 1e6, 2.34, places=2)
        self.assertEqual(m.rate_tokens_per_unit(m.rate_code(8, 0)), (256 << 8, 256))
        self.assertTrue(m.rate_is_whole(m.rate_code(0, 0)))
        self.assertFalse(m.rate_is_whole(m.rate_code(7, 1)))
        self.assertTrue(m.rate_is_whole(m.rate_code(8, 255)))

    def test_burst_range(self):
        self.assertEqual(m.burst_bytes(0), 128)
        self.assertEqual(m.burst_bytes(127), 7864320)
        self.assertEqual(m.burst_bytes(m.burst_code(1, 3)), 11 * 32)

    def test_hundred_gigabit(self):
        code = m.rate_code_nearest(100e9)
        self.assertLess(abs(m.rate_bits_per_second(code) - 100e9), 0.2e9)

    def test_refill_truncates(self):
        code = m.rate_code(0, 128)
        self.assertEqual(m.refill(1, code), 1)
        self.assertEqual(m.refill(3, code), 4)

    def test_record_fields(self):
        bucket = m.Bucket(m.rate_code(3, 4), m.burst_code(5, 6), -5, 20000)
        fields = m.record_fields(bucket.record())
        self.assertEqual(fields["tokens"], -5)
        self.assertEqual(fields["stamp"], 20000 & 0x3FFF)
        self.assertEqual(fields["rate"], bucket.rate)
        self.assertEqual(fields["burst"], bucket.burst)

    def test_tunnel_address(self):
        self.assertEqual(m.tunnel_address(2047), 0x7FF)
        self.assertEqual(m.tunnel_address(5), (1 << 9) | 1)


class DelayTest(unittest.TestCase):

    def test_ceiling(self):
        code = m.rate_code(8, 0)
        self.assertEqual(m.delay_units(256, code), 1)
        self.assertEqual(m.delay_units(257, code), 2)
        self.assertEqual(m.delay_units(1, code), 1)

    def test_reciprocal_never_short(self):
        rng = random.Random(1)
        for _ in range(20000):
            code = m.rate_code(rng.randrange(0, 24), rng.randrange(0, 256))
            debt = rng.randrange(1, 1 << 30)
            exact = m.delay_units(debt, code)
            table = m.delay_units_reciprocal(debt, code)
            self.assertGreaterEqual(table, exact)
            # the table's rounding reaches 1/2068 at mantissa 255, not the 1/4096 that the documents give
            self.assertLessEqual(table, exact + exact // 2048 + 1)

    def test_remaining_exact(self):
        for units in (0, 1, 65537, (1 << 20) - 1, 1 << 20, 536838146, (1 << 30) - 1):
            high, low = m.remaining_split(units)
            self.assertLess(high, 1 << (m.REM_BITS - m.REM_LOW_BITS))
            self.assertLess(low, 1 << m.REM_LOW_BITS)
            self.assertEqual(m.remaining_join(high, low), units)

    def test_largest_remaining_fits(self):
        debt = 512 * m.LENGTH_MAX * m.TOKENS_PER_BYTE
        delay = m.delay_units_reciprocal(debt, m.rate_code(0, 0))
        base = 2 * 255 + 2          # a lag of 255 slots and the phase within a slot
        beyond = 2 * 255            # the last slot's start
        self.assertEqual(delay, 536838144)
        self.assertLess(delay + base - beyond, 1 << m.REM_BITS)


class BucketTest(unittest.TestCase):

    def test_conform_then_defer(self):
        bucket = m.Bucket.configured(m.rate_code(8, 0), m.burst_code(0, 0), 0)
        self.assertEqual(bucket.decide(0, 100), (True, 0))
        self.assertEqual(bucket.tokens, 28 * 64)
        conforms, delay = bucket.decide(0, 100)
        self.assertFalse(conforms)
        self.assertEqual(bucket.tokens, -72 * 64)
        self.assertEqual(delay, 18)

    def test_clamp_to_burst(self):
        bucket = m.Bucket.configured(m.rate_code(20, 0), m.burst_code(0, 0), 0)
        bucket.decide(0, 200)
        self.assertEqual(bucket.level(10), m.burst_tokens(0))

    def test_debt_defers_next(self):
        bucket = m.Bucket.configured(m.rate_code(8, 0), m.burst_code(0, 0), 0)
        bucket.decide(0, 129)
        conforms, _ = bucket.decide(0, 1)
        self.assertFalse(conforms)

    def test_refresh_keeps_level(self):
        bucket = m.Bucket.configured(m.rate_code(8, 0), m.burst_code(4, 0), 0)
        bucket.decide(0, 1000)
        other = m.Bucket(bucket.rate, bucket.burst, bucket.tokens, bucket.stamp)
        bucket.refresh(5)
        self.assertEqual(bucket.level(9), other.level(9))

    def test_saturation(self):
        bucket = m.Bucket.configured(0, 0, 0)
        for _ in range(40000):
            bucket.charge(0, m.LENGTH_MAX)
        self.assertEqual(bucket.tokens, m.TOKENS_MIN)


class TenantTest(unittest.TestCase):

    def test_over_limit_changes(self):
        tenants = m.TenantModel()
        tenants.configure(3, m.rate_code(15, 0), m.burst_code(0, 0), 0)
        self.assertTrue(tenants.charge(3, 200, 0))
        self.assertTrue(tenants.over(3))
        self.assertTrue(tenants.charge(3, 10, 64))
        self.assertFalse(tenants.over(3))


class PipeTest(unittest.TestCase):

    def test_window_uncertainty(self):
        pipe = m.PipeModel(skew=16, latency=64)
        pipe.configure(1, m.rate_code(8, 0), m.burst_code(0, 0), 0)
        self.assertEqual(pipe.arrive(1, 100, 1000).outcome, "conform")
        self.assertEqual(pipe.arrive(1, 26, 1001).outcome, "unknown")

    def test_due_bounds(self):
        pipe = m.PipeModel(skew=0, latency=0)
        pipe.configure(1, m.rate_code(8, 0), m.burst_code(0, 0), 0)
        prediction = pipe.arrive(1, 192, 640)
        self.assertEqual(prediction.outcome, "defer")
        self.assertEqual(prediction.delay_low, 16)
        self.assertEqual(prediction.due_low, (10 + 16) * 64)

    def test_unserved(self):
        pipe = m.PipeModel(served=1024)
        self.assertEqual(pipe.arrive(2047, 64, 0).outcome, "dropped")

    def test_forwarding_steps_are_certain(self):
        for word in m.build_forwarding():
            if word >> 124 == m.KIND_DESC:
                self.assertNotEqual((word >> 102) & 3, m.OUTCOME_CODE["unknown"])

    def test_release_window(self):
        low, high = m.release_window(1000, 1100, 4096)
        self.assertEqual(low, 1000)
        self.assertEqual(high, 16 + 1100 + 64 + 128 + 128 + 112)

    def test_slot_target(self):
        self.assertEqual(m.target_slot_start(100, 1), 256)
        self.assertEqual(m.target_slot_start(64, 1), 128)


if __name__ == "__main__":
    unittest.main()
