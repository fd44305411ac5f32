#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : writes the tile and scheduler test vectors
# ============================================================================

import argparse
import os
import random
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from bconv_model import BankScheduler, ModelError, Tile
from bconv_workload import (Constants, Driver, LaneRule, XposeDriver, config_beat,
                            constant_beats, covering_moduli, measure, settings_beat,
                            spread)

COMMAND = 'python3 model/gen_cases.py'
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SEED = 20261225
MODULI_SETS = 4


def package_value(name, default):
    path = os.path.join(ROOT, 'rtl', 'bconv_pkg.sv')
    try:
        text = open(path).read()
    except OSError:
        return default
    found = re.search(r'\b%s\s*=\s*(\d+)' % name, text)
    return int(found.group(1)) if found else default


def formula(s, t, m):
    return max(-(-s * (1 + t) // m), t)


# ----------------------------------------------------------------------------
# Tile cases
# ----------------------------------------------------------------------------

class TileCase:

    def __init__(self, options, name, s, t):
        self.name = name
        self.s = s
        self.t = t
        self.m = options.multipliers
        self.tile = Tile(options.multipliers, options.oldest_first,
                         trace=options.trace_tile == name,
                         hold_per_multiplier=not options.hold_per_lane)
        self.driver = Driver(self.tile)
        self.rng = random.Random('%s-%d' % (name, SEED))
        self.constants = Constants(SEED)
        self.info = {'S': s, 'T': t, 'M': self.m,
                     'policy': 'oldest_first' if options.oldest_first else 'rotation',
                     'hold': 'lane' if options.hold_per_lane or self.m == 1 else 'per_multiplier'}
        self.blocks = 0

    def start(self, s=None, t=None, tables=True):
        s = self.s if s is None else s
        t = self.t if t is None else t
        beats = constant_beats(self.constants) if tables else []
        self.driver.send(beats + [settings_beat(s, t)])

    def blocks_of(self, count, s=None, t=None, inject_beat=None):
        s = self.s if s is None else s
        t = self.t if t is None else t
        for _ in range(count):
            self.driver.send_block(self.rng, self.constants, s, t, inject_beat)
            self.blocks += 1

    def finish(self):
        stalled = self.driver.drain()
        if stalled is not None:
            self.info['deadlock_after_cycle'] = stalled
            print('  %s: no progress after cycle %d' % (self.name, stalled))
        self.info['blocks'] = self.blocks
        self.info['cycles'] = len(self.driver.lines)
        self.info['output_beats'] = self.driver.beats_seen
        self.info.update(self.tile.stats())

    def measure(self, first, last):
        starts = self.driver.block_starts
        if len(starts) <= last:
            return
        per_coefficient = measure(self.driver, first, last)
        self.info['cycles_per_coefficient'] = round(per_coefficient, 4)
        self.info['period'] = round(4 * per_coefficient, 4)
        self.info['period_formula'] = formula(self.s, self.t, self.m)


def case_workload(options):
    case = TileCase(options, 'workload', 16, 24)
    case.driver.reset(5)
    case.start()
    case.blocks_of(4)
    case.finish()
    case.measure(1, 3)
    return case


def case_backpressure(options):
    case = TileCase(options, 'backpressure', 4, 6)
    rng = random.Random('out_ready-%d' % SEED)
    pattern = []
    while len(pattern) < 40000:
        pattern += [True] * rng.randint(1, 40)
        pattern += [False] * rng.choice((rng.randint(1, 8), rng.randint(100, 600)))
    case.driver.out_ready = lambda cycle: pattern[cycle % len(pattern)]
    case.driver.reset(5)
    case.start()
    case.blocks_of(3)
    case.finish()
    return case


def case_reconfig(options):
    case = TileCase(options, 'reconfig', 4, 6)
    driver = case.driver
    driver.reset(5)
    case.start()
    case.blocks_of(2)

    # new constants for targets 0 and 1 between blocks of one workload
    case.constants.redraw(case.rng, [(i, j) for i in range(16) for j in (0, 1)])
    driver.send(spread(1, [case.constants.table_word(0, a) for a in range(16, 32)], 16))
    driver.send(spread(2, [case.constants.table_word(1, a) for a in range(16, 32)], 16))
    case.blocks_of(1)

    # change of S and T straight behind the last beat of a workload
    driver.send([settings_beat(6, 8)])
    case.blocks_of(2, 6, 8)
    driver.send([settings_beat(2, 2)])
    case.blocks_of(2, 2, 2)

    # Moduli sets that, with the workload's, show every descriptor bit both
    # ways. S = 16 uses every source modulus and T = 24 every target one. The
    # beats behind each configuration beat keep in_ready low, so a barrier that
    # opens early shows at the port.
    sets = covering_moduli(case.constants, MODULI_SETS)
    for number, moduli in enumerate(sets):
        constants = Constants(SEED + 1 + number, moduli)
        driver.send(constant_beats(constants) + [settings_beat(16, 1)])
        driver.send_block(case.rng, constants, 16, 1)
        driver.send([settings_beat(1, 24)])
        driver.send_block(case.rng, constants, 1, 24)
        case.blocks += 2
    case.info['workloads'] = ('S=4 T=6 3 blocks; S=6 T=8 2 blocks; S=2 T=2 2 blocks; '
                              '%d moduli sets, S=16 T=1 and S=1 T=24 1 block each'
                              % len(sets))
    case.finish()
    return case


def case_reset(options):
    case = TileCase(options, 'reset', 4, 6)
    driver = case.driver
    driver.reset(5)
    case.start()
    case.blocks_of(5)

    # minimum reset in mid-traffic, then a longer one while results wait
    driver.run_until(lambda: driver.beats_seen >= 6 * 32 + 40)
    first = driver.reset_in_traffic(1, lambda: (case.start(tables=False), case.blocks_of(5)))
    case.info['reset_1'] = 'cycle %d, 1 cycle' % first
    restart_beats = driver.beats_seen
    driver.run_until(lambda: driver.beats_seen >= restart_beats + 6 * 32 + 100)
    driver.out_ready = lambda cycle: False
    driver.run(60)
    driver.out_ready = lambda cycle: True
    first = driver.reset_in_traffic(3, lambda: (case.start(tables=False), case.blocks_of(2)))
    case.info['reset_2'] = 'cycle %d, 3 cycles' % first

    # A one-cycle reset whose edge meets a release of lane 1 in the top's
    # channel register. Data follow at the reset settings (S = 16, T = 24) with
    # no settings write, because that write would realign the credits and hide
    # a release counted across the reset.
    restart_beats = driver.beats_seen
    driver.run_until(lambda: driver.beats_seen >= restart_beats + 6 * 40)
    first = driver.reset_at_release(1, lambda: case.blocks_of(1, 16, 24))
    case.info['reset_3'] = 'cycle %d, 1 cycle, release of lane 1 in flight' % first
    restart_beats = driver.beats_seen
    driver.run_until(lambda: driver.beats_seen >= restart_beats + 3 * 24)
    driver.reset_quiet(2, lambda: (case.start(tables=False), case.blocks_of(1)))
    case.finish()
    return case


def case_small(options, name, s, t):
    case = TileCase(options, name, s, t)
    case.driver.reset(5)
    case.start()
    case.blocks_of(8)
    case.finish()
    case.measure(1, 7)
    return case


def case_parity(options):
    case = TileCase(options, 'parity', 2, 2)
    driver = case.driver
    driver.reset(5)
    case.start()
    case.blocks_of(1, inject_beat=(1, 5))
    case.finish()

    # table word C_00 rewritten with its parity inverted
    driver.reset_quiet(4, lambda: None)
    driver.send([settings_beat(2, 2),
                 config_beat(1, 16, [case.constants.table_word(0, 16)], inject=1)])
    case.blocks_of(1)
    case.info['inject'] = 'data beat limb 1 group 5 of block 0; table 0 word 16 after reset'
    case.finish()
    return case


def case_config_inside(options):
    case = TileCase(options, 'config_inside', 4, 6)
    driver = case.driver
    driver.reset(5)
    case.start()
    case.blocks_of(1)

    # a settings beat after 20 of the 64 beats of the second block
    case.blocks_of(1)
    beats = list(driver.source)
    split = len(beats) - 64 + 20
    driver.source.clear()
    driver.send(beats[:split] + [settings_beat(4, 6)] + beats[split:])
    driver.expected = type(driver.expected)(list(driver.expected)[:32 * 6])
    stalled = driver.drain(tail=200, stall=400)
    case.info['stall_after_cycle'] = stalled

    driver.reset_quiet(2, lambda: (case.start(tables=False), case.blocks_of(2)))
    case.finish()
    return case


def case_m2_s3t2(options):
    # Two blocks in limb-major order at two multipliers, S odd and T even: the
    # second block's writes hold one limb parity for 16 beats, so one
    # multiplier's scale pointer runs ahead of the other's
    two = argparse.Namespace(**vars(options))
    two.multipliers = 2
    case = TileCase(two, 'm2_s3t2', 3, 2)
    case.driver.reset(5)
    case.start()
    case.blocks_of(2)
    case.finish()
    case.measure(0, 1)
    return case


def case_config_past_end(options):
    # Configuration beats that run past address 255; their later words lie
    # outside every space and must be dropped
    case = TileCase(options, 'config_past_end', 16, 6)
    driver = case.driver
    rng = case.rng
    driver.reset(5)
    case.start()

    def words(count):
        return [rng.randrange(1 << 28) for _ in range(count)]

    driver.send([config_beat(1, 252, words(8))])
    case.blocks_of(1)
    driver.send([config_beat(space, 250, words(8)) for space in (3, 4, 5, 6)])
    case.blocks_of(1)
    driver.send([config_beat(0, 255, [6 << 8 | 16, 2 << 8 | 1])])
    case.blocks_of(1)
    case.info['beats'] = ('space 1 at 252, count 8; spaces 3 to 6 at 250, count 8; '
                          'space 0 at 255, count 2 (word 1 S = 1, T = 2); a block at '
                          'S = 16, T = 6 after each')
    case.finish()
    return case


# ----------------------------------------------------------------------------
# Scheduler cases
# ----------------------------------------------------------------------------

def sched_line(rst_n, settings_valid, settings_s, wreq_valid, wreq_block, wreq_limb,
               stat_free, check, wgrant, rgrant):
    line = rst_n << 38 | settings_valid << 37 | settings_s << 32
    line |= wreq_valid << 31 | wreq_block << 30 | wreq_limb << 26 | stat_free << 22
    line |= check << 9 | wgrant << 8 | rgrant
    return '%010x' % line


def sched_text(trace):
    lines = []
    previous = (0, 0)
    checked = False
    for entry in trace:
        rst_n, settings_valid, settings_s, wreq_valid, wreq_block, wreq_limb, \
            stat_free, wgrant, rgrant = entry
        lines.append(sched_line(int(rst_n), int(settings_valid), settings_s,
                                int(wreq_valid), wreq_block, wreq_limb, stat_free,
                                int(checked), int(previous[0]), previous[1]))
        previous = (wgrant, rgrant)
        checked = checked or not rst_n
    lines.append('%010x' % (1 << 39))
    return '\n'.join(lines) + '\n'


def directed_trace(oldest_first):
    """Both buffers kept full while the lanes release entries at different rates."""
    scheduler = BankScheduler(oldest_first)
    rng = random.Random('directed-%d' % SEED)
    trace = []
    phases = [
        (4, [(1, 9), (2, 9), (3, 12), (5, 15)], 5),
        (3, [(3, 10), (1, 9), (4, 11), (2, 20)], 4),
    ]
    for s, lanes, blocks in phases:
        for _ in range(4):
            scheduler.step(False)
            trace.append((False, False, 0, False, 0, 0, 0, False, 0))
        scheduler.step(True, True, s)
        trace.append((True, True, s, False, 0, 0, 0, scheduler.wgrant, scheduler.rgrant))

        writes = []
        for n in range(blocks):
            writes += [(n & 1, limb) for limb in range(s) for _ in range(16)]
        outstanding = [[] for _ in range(4)]
        cycle = 0
        while writes or not scheduler.idle() or any(outstanding):
            stat_free = 0
            for k, (every, delay) in enumerate(lanes):
                due = outstanding[k] and outstanding[k][0] <= cycle - delay
                if due and cycle % every == 0 and rng.random() < 0.9:
                    outstanding[k].pop(0)
                    stat_free |= 1 << k
            head = writes[0] if writes else None
            wpop, reads = scheduler.step(True, False, 0, head is not None,
                                         head[0] if head else 0, head[1] if head else 0,
                                         stat_free)
            trace.append((True, False, 0, head is not None, head[0] if head else 0,
                          head[1] if head else 0, stat_free, scheduler.wgrant,
                          scheduler.rgrant))
            if wpop:
                writes.pop(0)
            for r, bank, address, limb, index in reads:
                outstanding[r >> 1].append(cycle)
            cycle += 1
            if cycle > 100000:
                raise ModelError('directed scheduler case does not finish')
    return trace, scheduler


# ----------------------------------------------------------------------------
# Transpose partition cases
# ----------------------------------------------------------------------------

def xpose_info(driver, extra):
    scheduler = driver.model.scheduler
    info = {'source': 'transpose model, lane stand-ins releasing unevenly'}
    info.update(extra)
    info.update({'cycles': len(driver.lines), 'words_read': driver.words_read,
                 'bank_conflicts': scheduler.bank_conflicts,
                 'write_blocked_reads': scheduler.write_blocked,
                 'longest_wait': scheduler.longest_wait,
                 'lowest_distance': driver.lowest_distance})
    return info


def case_xpose_drift(options):
    """Lanes drift apart: contests, a lane a whole block ahead of another,
    S of every low bit pattern, writes with gaps and in mixed order."""
    driver = XposeDriver('xpose_drift-%d' % SEED, options.oldest_first)
    driver.reset(4)
    driver.run(3)
    slow = LaneRule(every=9, probability=0.9)
    phases = [
        (3, (LaneRule(), LaneRule(every=2), slow, LaneRule(every=3, delay=4))),
        (7, (slow, LaneRule(every=5), LaneRule(), LaneRule(every=2, probability=0.7))),
        (6, (LaneRule(every=2, delay=3), slow, LaneRule(every=4), LaneRule())),
        (13, (LaneRule(every=3), LaneRule(), LaneRule(every=2, delay=6), slow)),
    ]
    for s, rules in phases:
        driver.settings(s)
        driver.rules(*rules)
        driver.gap = 0.25
        first = driver.new_block(order='shuffle')
        second = driver.new_block(order='shuffle')
        driver.send(driver.interleave(first, second))
        driver.send(driver.new_block(inject=0.05))
        driver.send(driver.new_block())
        driver.run_until(lambda: len(driver.source) < 16 * s)
        driver.rules(*rules[1:], rules[0])
        driver.drain()
        driver.gap = 0.0
    return driver, xpose_info(driver, {'phases': 'S=3, 7, 6, 13; 4 blocks each'})


def case_xpose_credit(options):
    """Releases ahead of arrivals, long holds of one lane, S = 1, 2, 5 and 16."""
    driver = XposeDriver('xpose_credit-%d' % SEED, options.oldest_first)
    driver.reset(4)
    driver.run(3)

    # after reset S = 16 with no settings write; every lane runs ahead
    driver.rules(LaneRule(ahead=8), LaneRule(every=2, ahead=4), LaneRule(ahead=12),
                 LaneRule(every=3, ahead=20))
    for _ in range(3):
        driver.send(driver.new_block())
    driver.run_until(lambda: len(driver.source) < 64)
    driver.rules(LaneRule(every=2, ahead=16), LaneRule(ahead=3), LaneRule(every=3, ahead=6),
                 LaneRule(ahead=10))
    driver.drain()

    # one lane held for a long stretch while the others run on
    driver.settings(5)
    held = LaneRule(probability=0.0)
    driver.rules(LaneRule(ahead=5), held, LaneRule(every=2), LaneRule(ahead=3))
    for _ in range(4):
        driver.send(driver.new_block())
    driver.run(900)
    driver.rules(LaneRule(), LaneRule(ahead=9), LaneRule(every=2, ahead=7), held)
    driver.run(900)
    driver.rules(LaneRule(), LaneRule(), LaneRule(every=2), LaneRule(ahead=3))
    driver.drain()

    # S = 1 leaves port 1 of every lane idle; table and other words are ignored
    driver.settings(1, extra=[(1, 0, 5), (0, 1, 2)])
    driver.rules(LaneRule(every=2, ahead=4), LaneRule(ahead=2), LaneRule(ahead=6),
                 LaneRule(every=3, ahead=1))
    driver.gap = 0.4
    for _ in range(4):
        driver.send(driver.new_block())
    driver.drain()
    driver.gap = 0.0
    driver.settings(2)
    driver.rules(LaneRule(ahead=2), LaneRule(every=4, ahead=7), LaneRule(ahead=5),
                 LaneRule(every=2, ahead=11))
    for _ in range(3):
        driver.send(driver.new_block(order='shuffle'))
    driver.drain()
    return driver, xpose_info(driver, {'phases': 'S=16 ahead; S=5 lanes held; S=1; S=2'})


def case_xpose_reset(options):
    """Resets of one to three cycles in mid-traffic, while blocks are partly
    written and reads are in every stage of the read pipeline."""
    driver = XposeDriver('xpose_reset-%d' % SEED, options.oldest_first)
    driver.reset(4)
    driver.run(3)
    rules = (LaneRule(), LaneRule(every=2), LaneRule(every=3, probability=0.8), LaneRule())
    lengths = (1, 1, 2, 1, 3, 1, 1, 2)
    for number, length in enumerate(lengths):
        s = 16 if number % 2 == 0 else (4, 9, 11, 4)[number // 2]
        if s != 16:
            driver.settings(s)
        driver.rules(*rules)
        driver.gap = 0.2 if number % 3 else 0.0
        for _ in range(3):
            driver.send(driver.new_block())
        target = driver.rng.randrange(16 * s + 40, 16 * s * 2 + 200)
        driver.run_until(lambda: driver.words_read >= target and driver.source)
        driver.run(driver.rng.randrange(4))
        driver.words_read = 0
        driver.reset(length)
        rules = rules[1:] + rules[:1]
    driver.gap = 0.0
    driver.send(driver.new_block())
    driver.send(driver.new_block())
    driver.drain()
    return driver, xpose_info(driver, {'resets': ' '.join(str(n) for n in lengths)})


XPOSE_CASES = [
    ('xpose_drift', case_xpose_drift),
    ('xpose_credit', case_xpose_credit),
    ('xpose_reset', case_xpose_reset),
]


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def write_info(path, info):
    with open(path, 'w') as handle:
        handle.write('# Generated by %s; do not edit.\n' % COMMAND)
        for key, value in info.items():
            handle.write('%s %s\n' % (key, value))


def write_tile(options, case):
    base = os.path.join(options.out, case.name)
    with open(base + '.vec', 'w') as handle:
        handle.write(case.driver.vector_text())
    write_info(base + '.info', case.info)


def main():
    parser = argparse.ArgumentParser(description='Write the test vectors.')
    parser.add_argument('--out', default=os.path.join(ROOT, 'tests', 'cases'))
    parser.add_argument('--multipliers', type=int,
                        default=package_value('LANE_MULTIPLIERS', 2))
    parser.add_argument('--oldest-first', type=int,
                        default=package_value('SCHED_OLDEST_FIRST', 0))
    parser.add_argument('--hold-per-lane', action='store_true',
                        help='one res_ready for the whole lane (former rule)')
    parser.add_argument('--only', nargs='*')
    parser.add_argument('--trace-tile', default='workload')
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)

    tile_cases = [
        ('workload', case_workload),
        ('backpressure', case_backpressure),
        ('reconfig', case_reconfig),
        ('reset', case_reset),
        ('small_s2t1', lambda o: case_small(o, 'small_s2t1', 2, 1)),
        ('small_s2t3', lambda o: case_small(o, 'small_s2t3', 2, 3)),
        ('port_s1t24', lambda o: case_small(o, 'port_s1t24', 1, 24)),
        ('parity', case_parity),
        ('config_inside', case_config_inside),
        ('config_past_end', case_config_past_end),
        ('m2_s3t2', case_m2_s3t2),
    ]
    for name, build in tile_cases:
        if options.only and name not in options.only:
            continue
        began = time.time()
        case = build(options)
        write_tile(options, case)
        print('%-14s %6d cycles %6.1f s' % (name, case.info['cycles'], time.time() - began),
              flush=True)

        if name == 'workload':
            traces = {}
            for oldest_first in (0, 1):
                if oldest_first == options.oldest_first:
                    trace = case.tile.trace
                    stats = case.tile.stats()
                else:
                    opposite = argparse.Namespace(**vars(options))
                    opposite.oldest_first = oldest_first
                    other = case_workload(opposite)
                    trace = other.tile.trace
                    stats = other.tile.stats()
                suffix = 'oldest' if oldest_first else 'rot'
                traces[suffix] = trace
                path = os.path.join(options.out, 'sched_workload_%s' % suffix)
                with open(path + '.vec', 'w') as handle:
                    handle.write(sched_text(trace))
                info = {'source': 'tile model, workload case', 'S': 16, 'T': 24,
                        'M': options.multipliers, 'cycles': len(trace)}
                info.update({key: value for key, value in stats.items()
                             if key != 'lane_held'})
                write_info(path + '.info', info)
            same = [a[7:] for a in traces['rot']] == [b[7:] for b in traces['oldest']]
            print('  sched_workload traces %s' % ('identical' if same else 'differ'))

    # The transpose partition's cases also run under oldest block first, for
    # the ECO revision's bench.
    xpose_runs = [(name, build, options) for name, build in XPOSE_CASES]
    if not options.oldest_first:
        oldest = argparse.Namespace(**vars(options))
        oldest.oldest_first = 1
        xpose_runs += [(name + '_oldest', build, oldest) for name, build in XPOSE_CASES]
    for name, build, policy in xpose_runs:
        if options.only and name not in options.only:
            continue
        began = time.time()
        driver, info = build(policy)
        if name.endswith('_oldest'):
            info['policy'] = 'oldest_first'
        base = os.path.join(options.out, name)
        with open(base + '.vec', 'w') as handle:
            handle.write(driver.vector_text())
        write_info(base + '.info', info)
        print('%-20s %6d cycles %6.1f s' % (name, info['cycles'], time.time() - began),
              flush=True)

    if not options.only or 'sched_directed' in options.only:
        traces = {}
        for oldest_first, suffix in ((0, 'rot'), (1, 'oldest')):
            trace, scheduler = directed_trace(oldest_first)
            traces[suffix] = [entry[7:] for entry in trace]
            path = os.path.join(options.out, 'sched_directed_%s' % suffix)
            with open(path + '.vec', 'w') as handle:
                handle.write(sched_text(trace))
            write_info(path + '.info', {
                'source': 'scheduler model, directed stimulus',
                'phases': 'S=4 5 blocks; reset; S=3 4 blocks',
                'cycles': len(trace),
                'bank_conflicts': scheduler.bank_conflicts,
                'write_blocked_reads': scheduler.write_blocked,
                'longest_wait': scheduler.longest_wait})
            print('sched_directed_%-6s %6d cycles' % (suffix, len(trace)))
        if traces['rot'] == traces['oldest']:
            raise ModelError('directed scheduler traces do not differ between policies')


if __name__ == '__main__':
    main()
