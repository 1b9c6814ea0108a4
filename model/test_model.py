import random
import unittest

import bist
import lane
from channel import Channel, PrbsGenerator, Stimulus, pack_word, prbs_bits, split_words, unpack_word
from lane import ADAPT_CTRL, CTLE_CFG, LEVEL, MU, TAP1, TAP2, CheckResult, LaneModel


def period(order, limit):
    generator = PrbsGenerator(order)
    start = tuple(generator.history)
    for step in range(1, limit + 1):
        generator.next_bit()
        if tuple(generator.history) == start:
            return step
    return None


class PrbsTest(unittest.TestCase):
    def test_prbs7_period(self):
        self.assertEqual(period(7, 200), 127)

    def test_prbs15_period(self):
        self.assertEqual(period(15, 40000), 32767)

    def test_prbs31_recurrence(self):
        bits = prbs_bits(31, 500)
        for n in range(31, 500):
            self.assertEqual(bits[n], bits[n - 31] ^ bits[n - 28])

    def test_word_packing(self):
        samples = [(ui * 7) % 64 - 32 for ui in range(32)]
        self.assertEqual(unpack_word(pack_word(samples)), samples)
        self.assertEqual(pack_word([1] + [0] * 31)[-2:], "01")
        self.assertEqual(pack_word([0] * 31 + [-1])[:2], "FC")


class DecisionTest(unittest.TestCase):
    def test_hand_worked_dfe(self):
        # h1 = 8, h2 = -4, previous decisions 0, so T(0) = -8 + 4 = -4
        model = LaneModel()
        model.write(TAP1, 8)
        model.write(TAP2, 0x7C)
        samples = [-3, 11, -12, 12, 3] + [0] * 27
        model.accept(samples)
        expected = [1, 0, 1, 1, 0] + [1, 0] * 13 + [1]
        self.assertEqual(model.decisions[0], expected)

    def test_hand_worked_error_slicer(self):
        # taps 0 and level 10: e = 1 where x >= 10 for d = 1 and x >= -10 for d = 0
        model = LaneModel()
        model.write(LEVEL, 10)
        model.write(ADAPT_CTRL, 0x08)
        model.write(MU, 10 << 8)
        model.accept([12, 9, -9, -11] + [20] * 28)
        model.accept([-5] * 32)
        # s = +1, -1, +1, -1 then +1 for 28 UIs, all against c = +1, +1, -1, -1, +1...
        self.assertEqual(model.correlate(0)[1], 1 - 1 - 1 + 1 + 28)
        self.assertEqual(model.correlate(0)[2], 1 + 1 - 1 - 1 + 27 - 1)

    def test_adaptation_latency(self):
        words = split_words(Channel(cursor=20, post=[8, -4], noise=1, seed=3).samples(prbs_bits(15, 20 * 32)))
        adapted = LaneModel()
        adapted.write(MU, 0x0A0A)
        adapted.write(ADAPT_CTRL, 0x0B)
        fixed = LaneModel()
        for samples in words:
            adapted.accept(samples)
            fixed.accept(samples)
        self.assertEqual(adapted.decisions[:7], fixed.decisions[:7])
        self.assertNotEqual(adapted.states[0].taps, [0, 0, 0])


class SaturationTest(unittest.TestCase):
    def adapt_run(self, correlations, words, ctle_cfg=0xFFFF):
        model = LaneModel()
        model.write(MU, 0x0A0A)
        model.write(CTLE_CFG, ctle_cfg)
        model.write(ADAPT_CTRL, 0x1B)
        for word in range(words):
            model.adapt(word, correlations)
        return model.states[-1]

    def test_accumulators_saturate(self):
        high = self.adapt_run(([32, -32], 32, 32), 5)
        self.assertEqual(high.taps[:2], [65535, -65536])
        self.assertEqual((high.tap(1), high.tap(2)), (63, -64))
        self.assertEqual(high.level, 131071)
        self.assertEqual(high.data_level(), 127)
        self.assertEqual(high.code, 8)
        low = self.adapt_run(([-32, 32], -32, -32), 5)
        self.assertEqual(low.level, 0)
        self.assertEqual(self.adapt_run(([0, 0], 0, 32), 1100).pre, 32767)

    def test_ctle_code_holds_at_limit(self):
        state = self.adapt_run(([0, 0], 0, 32), 20, ctle_cfg=0)
        self.assertEqual(state.code, 15)
        self.assertEqual((state.pre, state.interval), (0, 0))

    def test_counters_wrap_and_saturate(self):
        model = LaneModel()
        model.checks = [CheckResult(lane.LOCKED, lane.LOCKED, True, 5, [5, 0, 0, 0, 0, 0, 0, 0])]
        model.states = [lane.AdaptState()]
        model.classes[0] = (1 << 32) - 3
        model.errors = (1 << 48) - 2
        model.checked = (1 << 56) - 16
        model.finish(0)
        self.assertEqual(model.classes[0], (1 << 32) - 1)
        self.assertEqual(model.errors, 3)
        self.assertEqual(model.checked, 16)
        self.assertEqual(model.snap_errors, 5)


class GapTest(unittest.TestCase):
    def test_valid_gaps_change_no_result(self):
        words = split_words(Channel(cursor=20, post=[8, -4], pre=[2], noise=2, seed=5)
                            .samples(prbs_bits(15, 80 * 32, skip=9)))
        plain = Stimulus()
        gapped = Stimulus()
        for stimulus in (plain, gapped):
            stimulus.write(MU, 0x0505)
            stimulus.write(CTLE_CFG, 4 << 16 | 20)
            stimulus.write(ADAPT_CTRL, 0x1B)
        plain.words(words)
        gapped.words_with_gaps(words, seed=11)
        self.assertGreater(len(gapped.lines), len(plain.lines))
        reads = [TAP1, TAP2, LEVEL, lane.CTLE_CODE, lane.STATUS] + lane.COUNTER_REGISTERS
        self.assertEqual(lane.run_case(plain.lines, reads)[1], lane.run_case(gapped.lines, reads)[1])


class CheckerTest(unittest.TestCase):
    def test_dead_lane_never_locks(self):
        model = LaneModel()
        for value in [-32] * 10 + [31] * 10:
            model.accept([value] * 32)
        self.assertFalse(any(model.locked_after))
        self.assertEqual(set(result.state for result in model.checks), {lane.HUNT})

    def test_zero_reference_returns_to_hunt(self):
        checker = lane.Checker()
        checker.state = lane.LOCKED
        checker.history = [0] * 32
        result = checker.process([0] * 32, [0] * 32, 0, 0, 16)
        self.assertTrue(result.locked)
        self.assertEqual(checker.state, lane.HUNT)

    def test_inverted_prbs31_counts_errors(self):
        bits = prbs_bits(31, 40 * 32, inverted=True)
        errors = [20 * 32 + 3, 25 * 32 + 31, 30 * 32]
        model = LaneModel()
        for samples in split_words(Channel(cursor=16).samples(bits, errors)):
            model.accept(samples)
        self.assertEqual(model.locks[0][1:], (2, 1))
        self.assertEqual(sum(model.error_counts), 3)

    def test_programmed_sequence_waits_for_its_own_fit(self):
        bits = prbs_bits(7, 2 * 32)
        bits += PrbsGenerator(15, bits[-15:]).bits(3 * 32)
        words = [bits[start:start + 32] for start in range(0, len(bits), 32)]
        for poly, expected in ((1, [lane.HUNT, lane.HUNT, lane.VERIFY, lane.LOCKED, lane.LOCKED]),
                               (3, [lane.HUNT, lane.VERIFY, lane.HUNT, lane.VERIFY, lane.LOCKED])):
            checker = lane.Checker()
            previous = [0] * 32
            states = []
            for word in words:
                checker.process(word, previous, poly, 0, 16)
                states.append(checker.state)
                previous = word
            self.assertEqual(states, expected)
            self.assertEqual(checker.sequence, 1)

    def test_snap_events(self):
        bits = prbs_bits(7, 60 * 32)
        errors = [20 * 32 + ui for ui in range(0, 32, 2)] + [21 * 32 + ui for ui in range(1, 32, 2)]
        model = LaneModel()
        model.write(lane.LOL_CFG, 4 << 16)
        model.write(lane.CHK_CTRL, 3)
        model.write(lane.CHK_CTRL, 0)
        self.assertEqual(model.snap_event_count(), 1)
        for samples in split_words(Channel(cursor=16).samples(bits, errors)):
            model.accept(samples)
        self.assertEqual(len(model.locks), 2)
        self.assertEqual(model.snap_event_count(), 2)


class BistTest(unittest.TestCase):
    def test_operation_order(self):
        order = list(bist.operations())
        self.assertEqual(len(order), bist.OPERATION_COUNT)
        self.assertEqual(bist.OPERATION_COUNT, 2560)
        self.assertEqual([step[0] for step in order], list(range(2560)))
        element3 = [step[2] for step in order if step[1] == 3 and step[3] == "r"]
        self.assertEqual(element3, list(range(255, -1, -1)))

    def test_point_order_and_repeat(self):
        model = bist.MemoryBist()
        for address in range(1, 8):
            model.add_fault(address % 4, address, address, 1)
        model.add_fault(0, 40, 1, 1)
        model.add_fault(3, 40, 2, 1)
        model.run("new")
        points = [entry.point() for entry in model.log]
        self.assertEqual(points, sorted(points))
        self.assertEqual(points[-1], (336, 0))
        self.assertEqual(model.stored_point, (336, 0))
        model.run("repeat")
        self.assertEqual(model.log[0].point(), (336, 3))
        self.assertEqual(model.status() >> 8, 2)

    def test_repeat_runs_log_every_failure_once(self):
        faults = [(random.Random(seed).randrange(4), seed * 9 % 256, seed, seed % 2) for seed in range(12)]
        model = bist.MemoryBist()
        for fault in faults:
            model.add_fault(*fault)
        seen = []
        model.run("new")
        while True:
            seen += [entry.point() for entry in model.log]
            if len(model.log) < bist.LOG_DEPTH:
                break
            model.run("repeat")
        self.assertEqual(len(seen), len(set(seen)))
        self.assertEqual(set(seen), bist.failure_points(0, faults))


if __name__ == "__main__":
    unittest.main()
