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

    def test_largest_lap_count_fits(self):
        debt = 512 * m.LENGTH_MAX * m.TOKENS_PER_BYTE
        delay = m.delay_units_reciprocal(debt, m.rate_code(0, 0))
        self.assertEqual(delay, 536838144)
        # a lag of 255 slots is the most that an insertion sees, with the phase at its largest
        distance = m.slot_distance(m.SLOTS - 1, m.SLOT_CYCLES - 1, delay)
        self.assertEqual(distance, 268419327)
        self.assertLess(distance, 1 << 28)
        self.assertEqual(m.placement(0, distance)[1], 1048512)


class CalendarTest(unittest.TestCase):

    def test_distance_follows_target_slot(self):
        rng = random.Random(3)
        for _ in range(5000):
            lag = rng.randrange(0, m.SLOTS)
            phase = rng.randrange(0, m.SLOT_CYCLES)
            delay = rng.choice([rng.randrange(0, 4), rng.randrange(0, 3000), rng.randrange(0, 1 << 29)])
            # the pointer at slot 0, which starts at cycle 128, with lag slots started since
            insert_cycle = lag * m.SLOT_CYCLES + phase
            first = m.target_slot_start(insert_cycle, delay) // m.SLOT_CYCLES - 1
            self.assertEqual(m.slot_distance(lag, phase, delay), max(0, first))

    def test_laps_of_distance(self):
        self.assertEqual(m.placement(10, 255), (9, 0))
        self.assertEqual(m.placement(10, 256), (10, 1))
        self.assertEqual(m.placement(10, 257), (11, 1))
        self.assertEqual(m.placement(0, 0), (0, 0))

    def test_lap_count_beyond_field(self):
        with self.assertRaises(AssertionError):
            m.placement(0, 1 << 28)

    def test_release_on_its_pass(self):
        rng = random.Random(5)
        calendar = m.CalendarModel()
        wanted = {}
        for name in range(300):
            distance = rng.choice([0, 1, 255, 256, 257, 511, 512, 513, rng.randrange(0, 5000)])
            calendar.insert(name, distance)
            wanted[name] = distance
        takes = 0
        while calendar.held():
            for name in calendar.take():
                self.assertEqual(takes, wanted.pop(name))
            takes += 1
        self.assertEqual(wanted, {})

    def test_replaced_in_walk_order(self):
        calendar = m.CalendarModel()
        for name in range(64):
            calendar.insert(name, m.SLOTS * (1 + name % 4))
        released = []
        for _ in range(5 * m.SLOTS + 1):
            released.extend(calendar.take())
        self.assertEqual(sorted(released), list(range(64)))
        # each pass pushes the walked entries back at the head, so the order turns round every lap
        self.assertEqual(released[:16], [name for name in range(64) if name % 4 == 0])
        self.assertEqual(released[16:32], [name for name in range(63, -1, -1) if name % 4 == 1])

    def test_slot_taken_before_commit(self):
        calendar = m.CalendarModel(pointer=7)
        computed = {name: calendar.compute(distance)
                    for name, distance in (("a", 256), ("b", 257), ("c", 255), ("d", 0), ("e", 512), ("f", 1))}
        calendar.take()
        self.assertEqual(calendar.commit("a", computed["a"]), (7, 0))
        self.assertEqual(calendar.commit("b", computed["b"]), (8, 1))
        self.assertEqual(calendar.commit("c", computed["c"]), (6, 0))
        self.assertEqual(calendar.commit("d", computed["d"]), (8, 0))
        self.assertEqual(calendar.commit("e", computed["e"]), (7, 1))
        calendar.take()
        self.assertEqual(calendar.commit("f", computed["f"]), (9, 0))

    def test_raced_release_exact(self):
        # entries with laps leave on the take of their due slot whatever takes fall between slot computation and
        # commit; those without leave at most as many slots late as there were takes
        rng = random.Random(11)
        calendar = m.CalendarModel()
        wanted = {}
        name = 0
        while calendar.takes < 4000:
            batch = []
            for _ in range(rng.randrange(1, 4)):
                distance = rng.choice([0, 1, 2, 255, 256, 257, 511, 512, 513, 768, rng.randrange(0, 3000)])
                batch.append((name, distance, calendar.compute(distance)))
                wanted[name] = (calendar.takes + distance, distance >= m.SLOTS)
                name += 1
            for _ in range(rng.randrange(0, 3)):
                self.check_released(calendar, wanted)
            for entry, _, computed in batch:
                calendar.commit(entry, computed)
            for _ in range(rng.randrange(0, 3)):
                self.check_released(calendar, wanted)
        while calendar.held():
            self.check_released(calendar, wanted)
        self.assertEqual(wanted, {})

    def check_released(self, calendar, wanted):
        at = calendar.takes
        for entry in calendar.take():
            due, with_laps = wanted.pop(entry)
            if with_laps:
                self.assertEqual(at, due)
            else:
                self.assertTrue(due <= at <= due + 2)

    def test_release_bound(self):
        self.assertEqual(m.release_bound(1000, 4096), 1000 + 256 + 1)
        self.assertEqual(m.release_bound(1000, 4097, ahead=3, walked_lagging=2, stall_cycles=50),
                         1000 + 256 + 2 + 10 + 50)
        self.assertEqual(m.release_bound(1000, 4096, ahead=1, held_takes=2), 1000 + 256 + 1 + 2 + 2)

    def test_release_bound_replaced_ahead(self):
        # calendar run replace_wait: a deferral of 2 units offered behind a walk of 126 entries going round again
        due = 40704
        self.assertEqual(m.release_bound(due, 2 * m.UNIT_CYCLES) - due, 257)
        self.assertLess(m.release_bound(due, 2 * m.UNIT_CYCLES), 40963)
        self.assertEqual(m.release_bound(due, 2 * m.UNIT_CYCLES, replaced_ahead=126) - due, 383)
        self.assertGreaterEqual(m.release_bound(due, 2 * m.UNIT_CYCLES, replaced_ahead=126), 40963)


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

    def test_reinsertion_released(self):
        pipe = m.PipeModel(skew=0, latency=0)
        pipe.configure(1, m.rate_code(0, 0), m.burst_code(0, 0), 0)
        pipe.arrive(1, m.LENGTH_MAX, 0)
        before = (pipe.early[1].tokens, pipe.early[1].stamp, pipe.late[1].tokens, pipe.late[1].stamp)
        self.assertEqual(pipe.reinsert(1).outcome, "release")
        self.assertEqual((pipe.early[1].tokens, pipe.early[1].stamp, pipe.late[1].tokens, pipe.late[1].stamp),
                         before)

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
