# ============================================================================
# bconv_workload.py : moduli, constants, beats and the stimulus driver
# ============================================================================

import collections
import copy
import itertools
import random

from bconv_model import BLOCK_GROUPS, RESIDUE_MASK, ModelError, Tile, Transpose

SOURCE_LIMBS = 16
TARGET_LIMBS = 24
TABLE_WORDS = 16 + 16 * (TARGET_LIMBS // 2)


# ----------------------------------------------------------------------------
# Moduli
# ----------------------------------------------------------------------------

def is_prime(n):
    if n < 2:
        return False
    for small in (2, 3, 5, 7):
        if n % small == 0:
            return n == small
    d, r = n - 1, 0
    while d % 2 == 0:
        d //= 2
        r += 1
    # bases 2, 3, 5 and 7 decide every n below 3,215,031,751
    for a in (2, 3, 5, 7):
        x = pow(a, d, n)
        if x in (1, n - 1):
            continue
        for _ in range(r - 1):
            x = x * x % n
            if x == n - 1:
                break
        else:
            return False
    return True


def signed_digits(k):
    """Non-adjacent form of k as (sign, position) pairs, least weight first."""
    digits = []
    position = 0
    while k:
        if k & 1:
            digit = 2 - (k & 3)
            k -= digit
            digits.append((1 if digit < 0 else 0, position))
        k >>= 1
        position += 1
    return digits


def digit_word(digits):
    word = 0
    for d, (sign, position) in enumerate(digits):
        word |= (0x20 | sign << 4 | position) << (6 * d)
    return word


def modulus_candidates():
    found = []
    for k in range(1 << 10, 1 << 11):
        q = k << 17 | 1
        if not (1 << 27) < q < (1 << 28):
            continue
        digits = signed_digits(k)
        if len(digits) <= 4 and max(p for _, p in digits) <= 11 and is_prime(q):
            found.append((q, digits))
    return found


class Constants:
    """Moduli and conversion constants drawn from one seed.

    The moduli are drawn from the candidates unless a list of 40 (modulus,
    digit word) pairs is given, sources first.
    """

    def __init__(self, seed, moduli=None):
        rng = random.Random(seed)
        if moduli is None:
            chosen = [(q, digit_word(d)) for q, d in
                      rng.sample(modulus_candidates(), SOURCE_LIMBS + TARGET_LIMBS)]
        else:
            chosen = list(moduli)
        self.source = [q for q, _ in chosen[:SOURCE_LIMBS]]
        self.source_words = [word for _, word in chosen[:SOURCE_LIMBS]]
        self.target = [p for p, _ in chosen[SOURCE_LIMBS:]]
        self.target_words = [word for _, word in chosen[SOURCE_LIMBS:]]
        self.w = [rng.randrange(1, q) for q in self.source]
        self.c = [[rng.randrange(1, p) for p in self.target] for _ in self.source]

    def redraw(self, rng, pairs):
        """New constants c_ij for the given (i, j) pairs."""
        for i, j in pairs:
            self.c[i][j] = rng.randrange(1, self.target[j])

    def table_word(self, table, address):
        if address < SOURCE_LIMBS:
            return self.w[address] * (1 << 34) % self.source[address]
        i = (address - 16) % 16
        j = 2 * ((address - 16) // 16) + table
        return self.c[i][j] * (1 << 34) % self.target[j]

    def convert(self, residues, t):
        scaled = [x * w % q for x, w, q in zip(residues, self.w, self.source)]
        return [sum(y * self.c[i][j] for i, y in enumerate(scaled)) % self.target[j]
                for j in range(t)]


def field_word(fields):
    """Digit word of four fields, each None (not valid) or (sign, position)."""
    word = 0
    for d, field in enumerate(fields):
        if field is not None:
            sign, position = field
            word |= (0x20 | sign << 4 | position) << (6 * d)
    return word


def word_fields(word):
    fields = []
    for d in range(4):
        field = (word >> (6 * d)) & 0x3F
        fields.append((field >> 4 & 1, field & 0xF) if field & 0x20 else None)
    return tuple(fields)


def bit_values(fields):
    """The (field, bit, value) pairs that a digit word shows to the tile.
    Sign and position bits count only in a valid field."""
    seen = set()
    for d, field in enumerate(fields):
        if field is None:
            seen.add((d, 5, 0))
            continue
        sign, position = field
        seen.add((d, 5, 1))
        seen.add((d, 4, sign))
        for bit in range(4):
            seen.add((d, bit, position >> bit & 1))
    return frozenset(seen)


def digit_layouts():
    """Every layout of every prime modulus: up to four signed digits at
    positions 0 to 11, in any of the four fields."""
    layouts = []
    for count in range(1, 5):
        for positions in itertools.combinations(range(12), count):
            for signs in itertools.product((0, 1), repeat=count):
                k = sum(-(1 << p) if sign else 1 << p for sign, p in zip(signs, positions))
                if not 1 << 10 <= k < 1 << 11 or not is_prime(k << 17 | 1):
                    continue
                for fields in itertools.permutations(range(4), count):
                    layout = [None] * 4
                    for field, sign, position in zip(fields, signs, positions):
                        layout[field] = (sign, position)
                    layout = tuple(layout)
                    layouts.append((k << 17 | 1, layout, bit_values(layout)))
    return layouts


def covering_moduli(constants, sets):
    """Moduli sets whose digit words, with those of the given constants, show
    both values of every bit of every field at every descriptor address.
    Within a set the moduli are distinct where the choice allows."""
    every = frozenset((d, bit, value) for d in range(4) for bit in range(6)
                      for value in (0, 1))
    layouts = digit_layouts()
    chosen = [[] for _ in range(sets)]
    for word in constants.source_words + constants.target_words:
        seen = set(bit_values(word_fields(word)))
        for number in range(sets):
            used = {q for q, _ in chosen[number]}
            q, layout, values = max(layouts, key=lambda item: (
                len(item[2] - seen), item[0] not in used, -item[0]))
            seen |= values
            chosen[number].append((q, field_word(layout)))
        if seen != every:
            raise ModelError('%d moduli sets leave bits %s unseen' % (sets, sorted(every - seen)))
    return chosen


# ----------------------------------------------------------------------------
# Beats
# ----------------------------------------------------------------------------

def pack_words(words):
    beat = 0
    for w, value in enumerate(words):
        beat |= (value & RESIDUE_MASK) << (28 * w)
    return beat


def data_beat(block, limb, group, words, inject=0):
    tag = block << 29 | limb << 25 | group << 21 | inject << 20
    return tag << 224 | pack_words(words)


def config_beat(space, first, words, inject=0):
    tag = 1 << 30 | space << 27 | inject << 26 | first << 18 | (len(words) - 1) << 15
    return tag << 224 | pack_words(words)


def spread(space, words, first=0):
    return [config_beat(space, first + a, words[a:a + 8])
            for a in range(0, len(words), 8)]


def settings_beat(s, t):
    return config_beat(0, 0, [t << 8 | s])


def constant_beats(constants):
    beats = []
    beats += spread(3, constants.source)
    beats += spread(4, constants.source_words)
    beats += spread(5, constants.target)
    beats += spread(6, constants.target_words)
    for table in (0, 1):
        words = [constants.table_word(table, a) for a in range(TABLE_WORDS)]
        beats += spread(1 + table, words)
    return beats


def block_residues(rng, constants, s):
    return [[rng.randrange(constants.source[l]) for l in range(s)] for _ in range(128)]


def block_beats(buffer, residues, s, inject_beat=None):
    beats = []
    for limb in range(s):
        for group in range(16):
            words = [residues[8 * group + i][limb] for i in range(8)]
            inject = 1 if inject_beat == (limb, group) else 0
            beats.append(data_beat(buffer, limb, group, words, inject))
    return beats


def block_outputs(buffer, residues, constants, t):
    expected = []
    converted = [constants.convert(x, t) for x in residues]
    for m in range(BLOCK_GROUPS):
        for j in range(t):
            data = 0
            for k in range(4):
                data |= converted[4 * m + k][j] << (28 * k)
            address = m | j << 5 | buffer << 10
            expected.append(data | address << 112)
    return expected


# ----------------------------------------------------------------------------
# Stimulus driver
# ----------------------------------------------------------------------------

class Driver:
    """Offers beats to a Tile, checks output beats, records vector lines."""

    def __init__(self, tile, record=True):
        self.tile = tile
        self.record = record
        self.source = collections.deque()
        self.expected = collections.deque()
        self.lines = []
        self.out_ready = lambda cycle: True
        self.next_buffer = 0
        self.check_from = None
        self.beats_seen = 0
        self.block_starts = []

    # stimulus
    def send(self, beats):
        self.source.extend(beats)

    def send_block(self, rng, constants, s, t, inject_beat=None):
        residues = block_residues(rng, constants, s)
        buffer = self.next_buffer
        self.next_buffer ^= 1
        self.send(block_beats(buffer, residues, s, inject_beat))
        self.expected.extend(block_outputs(buffer, residues, constants, t))

    # one cycle
    def cycle(self, rst_n=True, offer=True):
        tile = self.tile
        now = tile.cycle
        in_ready, out_valid, err_parity, out_data = tile.outputs()
        in_valid = offer and bool(self.source)
        in_data = self.source[0] if in_valid else 0
        out_ready = bool(self.out_ready(now))
        tile.step(rst_n, in_valid, in_data, out_ready)
        if in_valid and in_ready:
            self.source.popleft()
        if out_valid and out_ready:
            self._check_beat(now, out_data)
        if not rst_n and self.check_from is None:
            self.check_from = now + 4
        if self.record:
            check = self.check_from is not None and now >= self.check_from
            line = (1 << 414 if rst_n else 0) | (1 << 413 if in_valid else 0)
            line |= (1 << 412 if out_ready else 0) | (1 << 411 if in_ready else 0)
            line |= (1 << 410 if out_valid else 0) | (1 << 409 if err_parity else 0)
            line |= (1 << 408 if check else 0) | in_data << 144
            if out_valid:
                line |= out_data
            self.lines.append(line)

    def _check_beat(self, now, data):
        if not self.expected:
            raise ModelError('unexpected output beat at cycle %d' % now)
        want = self.expected.popleft()
        if data != want:
            raise ModelError('output beat at cycle %d is %036x, formula gives %036x'
                             % (now, data, want))
        if (data >> 112) & 0x3FF == 0:
            self.block_starts.append(now)
        self.beats_seen += 1

    # phases
    def reset(self, cycles, offer=False):
        for _ in range(cycles):
            self.cycle(rst_n=False, offer=offer)
        self.next_buffer = 0

    def reset_in_traffic(self, cycles, restart):
        """Reset of the given length whose first edge takes a beat; restart()
        refills the source, which is offered through the rest of the reset."""
        self.run_until(lambda: self.tile.in_ready and self.source, 100000)
        first = self.tile.cycle
        self.cycle(rst_n=False)
        self.source.clear()
        self.expected.clear()
        self.next_buffer = 0
        restart()
        for _ in range(cycles - 1):
            self.cycle(rst_n=False)
        return first

    def reset_at_release(self, lane, restart):
        """One-cycle reset timed so that the partitions' reset edge meets a
        release of the given lane in the top's channel register. restart()
        refills the source after the reset cycle."""
        shadow = copy.deepcopy(self)
        shadow.record = False
        start = self.tile.cycle
        while True:
            shadow.cycle()
            # stat_free of the lane is high in the next cycle, in the channel the one after
            if shadow.tile.lanes[lane].stat_free and shadow.tile.cycle - 1 >= start + 2:
                break
            if shadow.tile.cycle - start > 100000:
                raise ModelError('lane %d makes no release' % lane)
        # rst_n low in cycle c reaches stage 3 at the edge that ends cycle c + 3
        low = shadow.tile.cycle - 1 - 2
        while self.tile.cycle < low:
            self.cycle()
        self.cycle(rst_n=False)
        self.source.clear()
        self.expected.clear()
        self.next_buffer = 0
        restart()
        return low

    def reset_quiet(self, cycles, restart):
        """Reset with the source withdrawn, as when the scratchpad is reset too."""
        self.source.clear()
        self.expected.clear()
        for _ in range(cycles):
            self.cycle(rst_n=False)
        self.next_buffer = 0
        restart()

    def run(self, cycles):
        for _ in range(cycles):
            self.cycle()

    def run_until(self, condition, limit=1_000_000):
        start = self.tile.cycle
        while not condition():
            if self.tile.cycle - start > limit:
                raise ModelError('no progress within %d cycles' % limit)
            self.cycle()

    def drain(self, tail=16, stall=3000):
        """Runs until every beat is out and the tile is idle. Returns the cycle
        at which progress stopped, or None."""
        last = self.tile.cycle
        seen = (len(self.source), self.beats_seen)
        while self.source or self.expected or not self.tile.idle():
            self.cycle()
            now = (len(self.source), self.beats_seen)
            if now != seen:
                seen = now
                last = self.tile.cycle
            elif self.tile.cycle - last > stall:
                self.run(tail)
                return last
        self.run(tail)
        return None

    def vector_text(self):
        text = ['%0104x' % line for line in self.lines]
        text.append('%0104x' % (1 << 415))
        return '\n'.join(text) + '\n'


def measure(driver, first_block, last_block):
    """Tile cycles per coefficient between the first beats of two blocks."""
    starts = driver.block_starts
    return (starts[last_block] - starts[first_block]) / ((last_block - first_block) * 128)


def steady_period(s, t, multipliers, blocks=None, seed=1, **options):
    """Lane cycles per coefficient over the blocks after the first, with the
    input offered every cycle and out_ready high; None when the tile stalls."""
    if blocks is None:
        # short periods get more blocks so that the start-up jitter averages out
        period = max(-(-s * (1 + t) // multipliers), t)
        blocks = min(16, max(5, 2 + -(-4000 // (32 * period))))
    tile = Tile(multipliers, **options)
    driver = Driver(tile, record=False)
    rng = random.Random(seed)
    constants = Constants(seed)
    driver.reset(5)
    driver.send(constant_beats(constants) + [settings_beat(s, t)])
    for _ in range(blocks):
        driver.send_block(rng, constants, s, t)
    if driver.drain(tail=0) is not None:
        return None, tile
    return 4 * measure(driver, 1, blocks - 1), tile


# ----------------------------------------------------------------------------
# Transpose partition driver
# ----------------------------------------------------------------------------

class LaneRule:
    """How one lane stand-in releases its entries.

    A release is offered every 'every' cycles with the given probability, for
    the oldest entry whose word arrived at least 'delay' cycles ago.  With
    'ahead' above 0 the lane may also release entries whose words have not
    arrived yet, up to that many more than the words that did arrive, which
    drives the ports' distances below zero.
    """

    def __init__(self, every=1, delay=0, probability=1.0, ahead=0):
        self.every = every
        self.delay = delay
        self.probability = probability
        self.ahead = ahead


class LaneStub:

    def __init__(self):
        self.rule = LaneRule()
        self.reset()

    def reset(self):
        self.arrival = {}
        self.arrived = 0
        self.released = 0

    def arrive(self, index, cycle):
        self.arrived += 1
        if index >= self.released:
            self.arrival[index] = cycle

    def release(self, rng, cycle):
        rule = self.rule
        if cycle % rule.every or rng.random() >= rule.probability:
            return False
        index = self.released
        arrived = self.arrival.get(index)
        if arrived is None:
            if not rule.ahead or self.released >= self.arrived + rule.ahead:
                return False
        elif arrived + rule.delay > cycle:
            return False
        self.arrival.pop(index, None)
        self.released += 1
        return True

    def settled(self):
        return not self.arrival


class XposeDriver:
    """Drives a Transpose model and records one vector line per cycle."""

    # field positions of a vector line, least significant bit first
    FIELDS = (
        ('wr_data', 224), ('rd_data', 232), ('rd_limb', 32), ('cfg_data', 28),
        ('cfg_addr', 8), ('cfg_space', 3), ('cfg_inject', 1), ('wr_limb', 4),
        ('wr_group', 4), ('stat_free', 4), ('rd_valid', 8), ('known', 8),
        ('wr_block', 1), ('wr_inject', 1), ('wr_valid', 1), ('cfg_valid', 1),
        ('rst_n', 1), ('wr_ready', 1), ('wr_idle', 1), ('check', 1), ('spare', 3),
        ('end', 1),
    )

    def __init__(self, seed, oldest_first=False):
        self.model = Transpose(oldest_first)
        self.rng = random.Random(seed)
        self.lanes = [LaneStub() for _ in range(4)]
        self.source = collections.deque()
        self.config = collections.deque()
        self.gap = 0.0
        self.quiet = False
        self.lines = []
        self.check_from = None
        self.next_buffer = 0
        self.s = 16
        self.words_read = 0
        self.lowest_distance = 0

    def rules(self, *rules):
        for lane, rule in zip(self.lanes, rules):
            lane.rule = rule

    # stimulus
    def new_block(self, s=None, inject=0.0, order='limb'):
        """Beats of one block for the next buffer, limb-major or shuffled."""
        s = self.s if s is None else s
        buffer = self.next_buffer
        self.next_buffer ^= 1
        beats = []
        for limb in range(s):
            for group in range(16):
                words = tuple(self.rng.randrange(1 << 28) for _ in range(8))
                flag = 1 if self.rng.random() < inject else 0
                beats.append((buffer, limb, group, flag, words))
        if order == 'shuffle':
            self.rng.shuffle(beats)
        return beats

    def send(self, beats):
        self.source.extend(beats)

    def interleave(self, first, second):
        """Merges the beats of two blocks at random, each in its own order."""
        merged = []
        first, second = list(first), list(second)
        while first or second:
            take = first if (first and (not second or self.rng.random() < 0.5)) else second
            merged.append(take.pop(0))
        return merged

    # one cycle
    def cycle(self, rst_n=True):
        model = self.model
        now = model.cycle
        wr_ready, wr_idle, rd_valid, rd_data, rd_limb = model.outputs()
        # nothing is offered while the partition's own reset stage is low,
        # because a beat taken then is lost
        in_reset = not model.reset_n
        live = rst_n and not in_reset
        beat = None
        if live and self.source and not self.quiet and self.rng.random() >= self.gap:
            beat = self.source[0]
        stat_free = 0
        if live and not self.quiet:
            for k, lane in enumerate(self.lanes):
                if lane.release(self.rng, now):
                    stat_free |= 1 << k
        cfg = self.config.popleft() if live and self.config else None

        loaded = model.step(rst_n, beat, stat_free, cfg)
        if beat is not None and wr_ready:
            self.source.popleft()
        for r, index in loaded.items():
            self.lanes[r >> 1].arrive(index, now + 1)
            self.words_read += 1
            if model.rd_data[r] is None:
                raise ModelError('port %d read a word never written at cycle %d' % (r, now))
        for r, distance in enumerate(model.distances()):
            if (r & 1) and model.scheduler.s == 1:
                continue
            if not -64 <= distance < 64:
                raise ModelError('port %d distance %d out of range at cycle %d'
                                 % (r, distance, now))
            self.lowest_distance = min(self.lowest_distance, distance)

        if not rst_n and self.check_from is None:
            self.check_from = now + 2
        if in_reset:
            for lane in self.lanes:
                lane.reset()
        self.lines.append(self._line(now, rst_n, beat, stat_free, cfg, wr_ready, wr_idle,
                                     rd_valid, rd_data, rd_limb))

    def _line(self, now, rst_n, beat, stat_free, cfg, wr_ready, wr_idle, rd_valid,
              rd_data, rd_limb):
        values = {'rst_n': int(rst_n), 'stat_free': stat_free,
                  'check': int(self.check_from is not None and now >= self.check_from)}
        if beat is not None:
            block, limb, group, inject, words = beat
            values.update(wr_valid=1, wr_block=block, wr_limb=limb, wr_group=group,
                          wr_inject=inject, wr_data=pack_words(words))
        if cfg is not None:
            space, address, data = cfg
            values.update(cfg_valid=1, cfg_space=space, cfg_addr=address, cfg_data=data)
        values.update(wr_ready=int(wr_ready), wr_idle=int(wr_idle), rd_valid=rd_valid)
        known = 0
        data = 0
        limbs = 0
        for r in range(8):
            if rd_data[r] is not None:
                known |= 1 << r
                data |= rd_data[r] << (29 * r)
                limbs |= rd_limb[r] << (4 * r)
        values.update(known=known, rd_data=data, rd_limb=limbs)
        line = 0
        shift = 0
        for name, width in self.FIELDS:
            line |= (values.get(name, 0) & ((1 << width) - 1)) << shift
            shift += width
        return line

    # phases
    def reset(self, cycles):
        self.source.clear()
        self.config.clear()
        for _ in range(cycles):
            self.cycle(rst_n=False)
        self.next_buffer = 0
        self.s = 16

    def run(self, cycles):
        for _ in range(cycles):
            self.cycle()

    def run_until(self, condition, limit=200000):
        start = self.model.cycle
        while not condition():
            if self.model.cycle - start > limit:
                raise ModelError('no progress within %d cycles' % limit)
            self.cycle()

    def idle(self):
        model = self.model
        return (not self.source and model.wr_idle and model.scheduler.idle()
                and not model.staging and all(lane.settled() for lane in self.lanes))

    def drain(self):
        """Runs until every block is read and every entry released."""
        saved = [lane.rule for lane in self.lanes]
        self.run_until(lambda: not self.source and self.model.scheduler.idle())
        self.rules(*[LaneRule() for _ in range(4)])
        self.run_until(self.idle)
        self.rules(*saved)
        self.run(8)

    def settings(self, s, extra=()):
        """A settings write on a quiet partition, as the tile's barrier leaves it."""
        self.drain()
        if self.next_buffer != self.model.scheduler.oldest:
            raise ModelError('buffer order lost before a settings write')
        self.quiet = True
        self.run(2)
        self.config.extend(list(extra) + [(0, 0, settings_word(s))])
        self.run_until(lambda: not self.config)
        self.run(2)
        self.quiet = False
        self.s = s

    def vector_text(self):
        width = sum(w for _, w in self.FIELDS)
        digits = width // 4
        text = ['%0*x' % (digits, line) for line in self.lines]
        text.append('%0*x' % (digits, 1 << (width - 1)))
        return '\n'.join(text) + '\n'


def settings_word(s, t=24):
    return t << 8 | s
