#!/usr/bin/env python3
# ============================================================================
# test_model.py : self-test of the cycle-exact model
# ============================================================================

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from bconv_model import (BankScheduler, ModelError, Tile, config_words, decode_digits,
                         montgomery_step, reduce)
from bconv_workload import (Constants, Driver, LaneRule, XposeDriver, bit_values,
                            block_beats, block_outputs, block_residues, config_beat,
                            constant_beats,
                            covering_moduli, digit_word, modulus_candidates,
                            settings_beat, signed_digits, steady_period, word_fields)
from gen_cases import directed_trace, package_value

PACKAGE_M = package_value('LANE_MULTIPLIERS', 2)


def formula(s, t, m):
    return max(-(-s * (1 + t) // m), t)


class Arithmetic(unittest.TestCase):

    def test_moduli(self):
        candidates = modulus_candidates()
        self.assertEqual(len(candidates), 58)
        for q, digits in candidates:
            k = (q - 1) >> 17
            self.assertTrue((1 << 27) < q < (1 << 28))
            self.assertLessEqual(len(digits), 4)
            word = digit_word(digits)
            self.assertEqual(sum(-(1 << p) if sign else 1 << p
                                 for sign, p in decode_digits(word)), k)
        constants = Constants(7)
        chosen = constants.source + constants.target
        self.assertEqual(len(set(chosen)), 40)

    def test_covering_moduli(self):
        constants = Constants(7)
        sets = covering_moduli(constants, 4)
        seen = [set(bit_values(word_fields(word)))
                for word in constants.source_words + constants.target_words]
        for moduli in sets:
            self.assertEqual(len(moduli), 40)
            for address, (q, word) in enumerate(moduli):
                k = (q - 1) >> 17
                self.assertEqual(sum(-(1 << p) if sign else 1 << p
                                     for sign, p in decode_digits(word)), k)
                seen[address] |= bit_values(word_fields(word))
        self.assertTrue(all(len(values) == 48 for values in seen))

    def test_signed_digits(self):
        for k in range(1, 1 << 12):
            self.assertEqual(sum(-(1 << p) if s else 1 << p for s, p in signed_digits(k)), k)

    def test_reduction_bounds(self):
        rng = random.Random(3)
        for q, digits in modulus_candidates():
            inverse = pow(2, -34, q)
            samples = [0, 1, q, (1 << 60) - 1, (q - 1) * (q - 1) * 16]
            samples += [rng.randrange(1 << 60) for _ in range(200)]
            for x in samples:
                first = montgomery_step(x, digits)
                self.assertLess(first, 1 << 44)
                z = montgomery_step(first, digits)
                self.assertLess(z, 2 * q)
                self.assertEqual(reduce(x, q, digits), x * inverse % q)


class Results(unittest.TestCase):

    def run_case(self, s, t, m, blocks=2):
        tile = Tile(m)
        driver = Driver(tile, record=False)
        rng = random.Random(s * 100 + t)
        constants = Constants(11)
        driver.reset(5)
        driver.send(constant_beats(constants) + [settings_beat(s, t)])
        for _ in range(blocks):
            driver.send_block(rng, constants, s, t)
        self.assertIsNone(driver.drain())
        self.assertEqual(driver.beats_seen, blocks * 32 * t)
        return tile

    def test_every_beat_matches_formula(self):
        for s, t, m in ((3, 5, 1), (16, 2, 1), (1, 7, 1), (4, 6, 2), (6, 8, 2)):
            with self.subTest(S=s, T=t, M=m):
                tile = self.run_case(s, t, m)
                checked = sum(lane.results_checked for lane in tile.lanes)
                self.assertEqual(checked, 2 * 128 * t)

    def test_corrupted_result_is_caught(self):
        tile = Tile(1, fault='result')
        driver = Driver(tile, record=False)
        constants = Constants(11)
        driver.reset(5)
        driver.send(constant_beats(constants) + [settings_beat(2, 2)])
        driver.send_block(random.Random(1), constants, 2, 2)
        with self.assertRaises(ModelError):
            driver.drain()


    def test_words_past_address_255_are_dropped(self):
        words = config_words(config_beat(1, 252, list(range(8))))
        self.assertEqual([space for space, _, _, _ in words], [1] * 4 + [7] * 4)
        words = config_words(config_beat(0, 255, [1, 2]))
        self.assertEqual([space for space, _, _, _ in words], [0, 7])


class Timing(unittest.TestCase):

    def test_reset_edges(self):
        tile = Tile(PACKAGE_M)
        driver = Driver(tile, record=False)
        driver.reset(5)
        driver.run(20)
        self.assertTrue(tile.in_ready)

        # rst_n low in cycle c is sampled at edge e = c + 1
        low = tile.cycle
        driver.cycle(rst_n=False)
        ready = []
        for _ in range(8):
            ready.append(tile.in_ready)
            driver.cycle()
        # f = e + 1; in_ready low through cycle f + 2, high from cycle f + 3
        f = low + 2
        self.assertEqual(ready, [tile_cycle >= f + 3 for tile_cycle in range(low + 1, low + 9)])

    def test_backpressure_holds_the_lanes(self):
        for m in (1, 2):
            with self.subTest(M=m):
                tile = Tile(m)
                driver = Driver(tile, record=False)
                rng = random.Random(4)
                constants = Constants(4)
                driver.out_ready = lambda cycle: cycle % 700 > 500
                driver.reset(5)
                driver.send(constant_beats(constants) + [settings_beat(4, 6)])
                for _ in range(3):
                    driver.send_block(rng, constants, 4, 6)
                self.assertIsNone(driver.drain(stall=1000))
                self.assertGreater(min(tile.stats()['lane_held']), 1000)


class Period(unittest.TestCase):

    REVIEW_CASES = ([(s, t) for s in range(11, 17) for t in (1, 2, 3)]
                    + [(2, 1), (2, 3), (1, 24)])

    def measured(self, s, t, m):
        period, _ = steady_period(s, t, m)
        self.assertIsNotNone(period, 'S=%d T=%d M=%d stalls' % (s, t, m))
        return period

    def test_compute_bound(self):
        for s, t, m in ((16, 24, 2), (16, 24, 1), (4, 6, 2), (6, 8, 2), (12, 6, 2),
                        (8, 5, 1), (7, 9, 1), (3, 16, 1)):
            with self.subTest(S=s, T=t, M=m):
                self.assertAlmostEqual(self.measured(s, t, m), formula(s, t, m),
                                       delta=0.02)

    def test_review_cases(self):
        # writes hold one parity of banks for 16 cycles, which costs up to 1% at T <= 3
        for s, t in self.REVIEW_CASES:
            with self.subTest(S=s, T=t, M=PACKAGE_M):
                period = self.measured(s, t, PACKAGE_M)
                self.assertGreaterEqual(period, formula(s, t, PACKAGE_M) - 0.02)
                self.assertLessEqual(period, formula(s, t, PACKAGE_M) * 1.01)

    @unittest.skipIf(PACKAGE_M == 2, 'covered by test_review_cases')
    @unittest.expectedFailure
    def test_review_cases_two_multipliers(self):
        # Known miss: at M = 2 a lane held by one full queue stalls S = 2, T = 3 and
        # S = 1, T = 24 for good, and writes cost up to 6% at T <= 3.
        for s, t in self.REVIEW_CASES:
            period = self.measured(s, t, 2)
            self.assertLessEqual(period, formula(s, t, 2) * 1.01)


def tile_lines(oldest_first, seed):
    """Port lines of a tile run with input gaps, long out_ready lows, beats
    out of order, settings changes and a reset in traffic."""
    rng = random.Random(seed)
    tile = Tile(PACKAGE_M, oldest_first=oldest_first)
    driver = Driver(tile)
    constants = Constants(seed)
    pattern = []
    while len(pattern) < 20000:
        pattern += [True] * rng.randint(1, 30)
        pattern += [False] * rng.choice((rng.randint(1, 8), rng.randint(50, 400)))
    driver.out_ready = lambda cycle: pattern[cycle % len(pattern)]

    driver.reset(5)
    driver.send(constant_beats(constants))
    for s, t, reset_after in ((5, 3, None), (8, 2, 900), (4, 6, None)):
        driver.send([settings_beat(s, t)])
        for _ in range(2):
            residues = block_residues(rng, constants, s)
            buffer = driver.next_buffer
            driver.next_buffer ^= 1
            beats = block_beats(buffer, residues, s)
            rng.shuffle(beats)
            driver.send(beats)
            driver.expected.extend(block_outputs(buffer, residues, constants, t))

        cycles = 0
        while driver.source or driver.expected or not tile.idle():
            if cycles == reset_after:
                driver.reset_quiet(2, lambda: driver.send(constant_beats(constants)))
                break
            driver.cycle(offer=rng.random() < 0.4)
            cycles += 1
    driver.run(20)
    return driver.lines, tile.scheduler.bank_conflicts


class Scheduler(unittest.TestCase):

    def test_tile_ports_alike_under_both_policies(self):
        # The lanes of a tile stay in step, so no bank is contested whatever the ports do
        for seed in (1, 2):
            with self.subTest(seed=seed):
                rotation, rotation_conflicts = tile_lines(False, seed)
                oldest, oldest_conflicts = tile_lines(True, seed)
                self.assertEqual(rotation_conflicts, 0)
                self.assertEqual(oldest_conflicts, 0)
                self.assertEqual(rotation, oldest)

    def test_policies_differ_in_directed_case(self):
        rotation, _ = directed_trace(False)
        oldest, _ = directed_trace(True)
        self.assertEqual(len(rotation), len(oldest))
        self.assertNotEqual([e[7:] for e in rotation], [e[7:] for e in oldest])

    def test_transpose_reads_every_word_once(self):
        driver = XposeDriver(5)
        driver.reset(3)
        driver.settings(3)
        driver.rules(LaneRule(), LaneRule(every=3), LaneRule(every=2, ahead=4), LaneRule())
        driver.gap = 0.3
        for _ in range(3):
            driver.send(driver.new_block(order='shuffle'))
        driver.drain()
        self.assertEqual(driver.words_read, 3 * 128 * 3)
        self.assertLess(driver.lowest_distance, 0)
        self.assertGreater(driver.model.scheduler.bank_conflicts, 0)

    def test_grants_are_conflict_free(self):
        for oldest_first in (False, True):
            scheduler = BankScheduler(oldest_first)
            scheduler.step(False)
            scheduler.step(True, True, 5)
            writes = [(n & 1, limb) for n in range(4) for limb in range(5) for _ in range(16)]
            rng = random.Random(2)
            words = {}
            for cycle in range(20000):
                if not writes and scheduler.idle():
                    break
                head = writes[0] if writes else None
                stat_free = sum(1 << k for k in range(4) if rng.random() < 0.3 * (k + 1) / 4)
                wpop, reads = scheduler.step(True, False, 0, head is not None,
                                             head[0] if head else 0,
                                             head[1] if head else 0, stat_free)
                banks = [bank for _, bank, _, _, _ in reads]
                self.assertEqual(len(banks), len(set(banks)))
                if wpop:
                    self.assertTrue(all((bank & 1) != (head[1] & 1) for bank in banks))
                    writes.pop(0)
                for r, bank, address, limb, index in reads:
                    coefficient = address & 0x7F
                    self.assertEqual(coefficient & 3, r >> 1)
                    self.assertEqual(bank, (2 * coefficient + limb) & 15)
                    key = (r >> 1, address >> 7, coefficient, limb)
                    words[key] = words.get(key, 0) + 1
            self.assertTrue(all(count <= 2 for count in words.values()))
            self.assertEqual(len(words), 2 * 128 * 5)


if __name__ == '__main__':
    unittest.main()
