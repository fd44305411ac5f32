# ============================================================================
# bconv_workload.py : moduli, constants, beats and the stimulus driver
# ============================================================================

import collections
import random

from bconv_model import BLOCK_GROUPS, RESIDUE_MASK, ModelError, Tile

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
    """Moduli and conversion constants drawn from one seed."""

    def __init__(self, seed):
        rng = random.Random(seed)
        candidates = modulus_candidates()
        chosen = rng.sample(candidates, SOURCE_LIMBS + TARGET_LIMBS)
        self.source = [q for q, _ in chosen[:SOURCE_LIMBS]]
        self.source_digits = [d for _, d in chosen[:SOURCE_LIMBS]]
        self.target = [p for p, _ in chosen[SOURCE_LIMBS:]]
        self.target_digits = [d for _, d in chosen[SOURCE_LIMBS:]]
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
    beats += spread(4, [digit_word(d) for d in constants.source_digits])
    beats += spread(5, constants.target)
    beats += spread(6, [digit_word(d) for d in constants.target_digits])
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
