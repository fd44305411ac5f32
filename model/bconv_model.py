# ============================================================================
# bconv_model.py : cycle-exact reference model of bconv_tile
# ============================================================================

import collections
import os

RESIDUE_MASK = (1 << 28) - 1
STEP_MASK = (1 << 17) - 1
LATENCY = 11

# Cycles from a read's grant decision to the cycle in which its word is in the
# lane's input register. The grant register is loaded at the end of the
# decision cycle, so this is one more than the read latency, which starts there.
READ_LATENCY = 6

RING = 32
QUEUE_DEPTH = 16
READY_LIMIT = 3
BLOCK_GROUPS = 32


class ModelError(Exception):
    pass


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def parity(value):
    return value.bit_count() & 1


def decode_digits(word):
    digits = []
    for d in range(4):
        field = (word >> (6 * d)) & 0x3F
        if field & 0x20:
            digits.append((field >> 4 & 1, field & 0xF))
    return tuple(digits)


def montgomery_step(x, digits):
    m = -x & STEP_MASK
    z = (x >> 17) + (1 if m else 0)
    for sign, position in digits:
        if sign:
            z -= m << position
        else:
            z += m << position
    return z


def reduce(x, modulus, digits):
    z = montgomery_step(montgomery_step(x, digits), digits)
    return z - modulus if z >= modulus else z


def plain_inverse(modulus):
    try:
        return pow(2, -34, modulus)
    except ValueError:
        return None


class Modulus:
    __slots__ = ('value', 'digits', 'inverse')

    def __init__(self):
        self.value = 0
        self.digits = ()
        self.inverse = None

    def set_value(self, value):
        self.value = value
        self.inverse = plain_inverse(value)

    def reduce(self, x):
        return reduce(x, self.value, self.digits)

    def plain(self, x):
        if self.inverse is None:
            raise ModelError('modulus %d has no inverse of 2^34' % self.value)
        return x * self.inverse % self.value


# ----------------------------------------------------------------------------
# Bank scheduler
# ----------------------------------------------------------------------------

class BankScheduler:
    """Grants of bconv_sched, one call of step() per clock cycle."""

    def __init__(self, oldest_first=False):
        self.oldest_first = oldest_first
        self.bank_conflicts = 0
        self.write_blocked = 0
        self.longest_wait = 0
        self.reset()

    def reset(self):
        self.s = 16
        self.counts = [0, 0]
        self.oldest = 0
        self.rot = 0
        self.buffer = [0] * 8
        self.group = [0] * 8
        self.limb = [r & 1 for r in range(8)]
        self.base = [0] * 8
        self.passed = [[False, False] for _ in range(8)]
        self.released = [0] * 4
        self.wait = [0] * 8
        self.wgrant = False
        self.rgrant = 0

    def idle(self):
        return self.counts[0] == 0 and self.counts[1] == 0

    def step(self, rst_n, settings_valid=False, settings_s=0, wreq_valid=False,
             wreq_block=0, wreq_limb=0, stat_free=0):
        """Returns (wpop, reads); reads holds (port, bank, address, limb, index)."""
        if not rst_n:
            self.reset()
            return False, ()

        s = self.s
        full = 16 * s
        counts = self.counts
        stride = 1 if s > 1 else 2

        # release check on registered state
        release = [all(self.passed[r][b] for r in range(0, 8, stride))
                   for b in (0, 1)]

        # write first
        wpop = bool(wreq_valid) and counts[wreq_block] < full
        write_parity = wreq_limb & 1 if wpop else -1

        # read requests by bank
        requests = {}
        for r in range(0, 8, stride):
            b = self.buffer[r]
            if counts[b] != full or self.passed[r][b]:
                continue
            k = r >> 1
            limb = self.limb[r]
            if self.base[r] + limb - self.released[k] >= RING:
                continue
            bank = (8 * self.group[r] + 2 * k + limb) & 15
            requests.setdefault(bank, []).append(r)

        # arbitration
        granted = []
        rot = self.rot
        for bank, ports_in in requests.items():
            if (bank & 1) == write_parity:
                self.write_blocked += len(ports_in)
                for r in ports_in:
                    self._refuse(r)
                continue
            if len(ports_in) == 1:
                winner = ports_in[0]
            elif self.oldest_first:
                winner = min(ports_in, key=lambda r: (
                    self.buffer[r] != self.oldest, ((r >> 1) - rot) & 3))
            else:
                winner = min(ports_in, key=lambda r: ((r >> 1) - rot) & 3)
            for r in ports_in:
                if r != winner:
                    self.bank_conflicts += 1
                    self._refuse(r)
            granted.append((winner, bank))

        # grant registers and port advance
        reads = []
        rgrant = 0
        for r, bank in granted:
            rgrant |= 1 << r
            self.wait[r] = 0
            b = self.buffer[r]
            k = r >> 1
            limb = self.limb[r]
            address = (b << 7) | (self.group[r] << 2) | k
            reads.append((r, bank, address, limb, self.base[r] + limb))
            limb += 2
            if limb >= s:
                limb = r & 1
                self.base[r] += s
                self.group[r] += 1
                if self.group[r] == BLOCK_GROUPS:
                    self.passed[r][b] = True
                    self.buffer[r] = b ^ 1
                    self.group[r] = 0
            self.limb[r] = limb
        self.wgrant = wpop
        self.rgrant = rgrant

        # block state
        if wpop:
            counts[wreq_block] += 1
        for b in (0, 1):
            if release[b]:
                counts[b] = 0
                for r in range(8):
                    self.passed[r][b] = False
                self.oldest ^= 1

        # credits
        for k in range(4):
            if stat_free >> k & 1:
                self.released[k] += 1
        self.rot = (rot + 1) & 3

        # settings write realigns every port
        if settings_valid:
            self.s = settings_s
            for r in range(8):
                self.buffer[r] = self.oldest
                self.group[r] = 0
                self.limb[r] = r & 1
                self.base[r] = self.released[r >> 1]
                self.passed[r] = [False, False]
        return wpop, reads

    def _refuse(self, r):
        self.wait[r] += 1
        if self.wait[r] > self.longest_wait:
            self.longest_wait = self.wait[r]


# ----------------------------------------------------------------------------
# Transpose partition at its ports
# ----------------------------------------------------------------------------

class Transpose:
    """bconv_xpose seen at its ports; step() is one clock cycle.

    The partition registers rst_n once more, so a reset low at the port in
    cycle c clears every register at the end of cycle c + 1.  The settings
    word is registered once on its way to the scheduler.
    """

    def __init__(self, oldest_first=False):
        self.scheduler = BankScheduler(oldest_first)
        self.banks = [[None] * 256 for _ in range(16)]
        self.cycle = 0
        self.reset_n = False
        self.settings_valid = False
        self.settings_s = 0
        self.rd_data = [None] * 8
        self.rd_limb = [None] * 8
        self._reset_state()

    def _reset_state(self):
        self.scheduler.reset()
        self.staging = collections.deque()
        self.wr_ready = False
        self.wr_idle = True
        self.settings_valid = False
        self.write_grant = None
        self.write_drive = None
        self.read_grant = []
        self.read_drive = []
        self.read_sram = []
        self.rd_valid = 0

    def outputs(self):
        """wr_ready, wr_idle, rd_valid, held rd_data and rd_limb (None until loaded)."""
        return self.wr_ready, self.wr_idle, self.rd_valid, list(self.rd_data), list(self.rd_limb)

    def distances(self):
        """Next index less released count of every active port."""
        scheduler = self.scheduler
        return [scheduler.base[r] + scheduler.limb[r] - scheduler.released[r >> 1]
                for r in range(8)]

    def step(self, rst_n, wr_beat=None, stat_free=0, cfg=None):
        """wr_beat is (block, limb, group, inject, words) or None; cfg is
        (space, address, data) or None.  Returns the indices of the words that
        reach rd_ at the end of this cycle as {port: index}."""
        reset = not self.reset_n
        scheduler = self.scheduler

        # SRAM accesses at the end of this cycle
        if self.write_drive is not None:
            block, limb, group, inject, words = self.write_drive
            for i, value in enumerate(words):
                bank = (2 * i + limb) & 15
                self.banks[bank][(block << 7) | (group << 3) | i] = (
                    (parity(value) ^ inject) << 28 | value)
        sram = [(r, self.banks[bank][address], limb, index)
                for r, bank, address, limb, index in self.read_drive]

        # crossbar output registers load whatever the SRAM stage holds, even in reset
        loaded = {}
        for r, word, limb, index in self.read_sram:
            self.rd_data[r] = word
            self.rd_limb[r] = limb
            loaded[r] = index

        if reset:
            self._reset_state()
            self._finish(rst_n, cfg)
            return {}

        # scheduler
        busy = bool(self.read_grant or self.read_drive or self.read_sram or self.rd_valid)
        idle_next = scheduler.idle() and not self.staging and not busy
        if self.staging:
            head = self.staging[0]
            wreq = (True, head[0], head[1])
        else:
            wreq = (False, 0, 0)
        wpop, reads = scheduler.step(True, self.settings_valid, self.settings_s, wreq[0],
                                     wreq[1], wreq[2], stat_free)

        # pipeline registers
        self.rd_valid = 0
        for r, _, _, _ in self.read_sram:
            self.rd_valid |= 1 << r
        self.read_sram = sram
        self.read_drive = self.read_grant
        self.read_grant = list(reads)
        self.write_drive = self.write_grant
        self.write_grant = self.staging[0] if wpop else None

        # staging
        push = wr_beat is not None and self.wr_ready
        if wpop:
            self.staging.popleft()
        if push:
            self.staging.append(wr_beat)
        if len(self.staging) > 2:
            raise ModelError('write staging overflows at cycle %d' % self.cycle)
        self.wr_ready = len(self.staging) != 2
        self.wr_idle = idle_next
        self._finish(rst_n, cfg)
        return loaded

    def _finish(self, rst_n, cfg):
        if self.reset_n:
            self.settings_valid = cfg is not None and cfg[0] == 0 and cfg[1] == 0
        self.settings_s = cfg[2] & 0x1F if cfg is not None else 0
        self.reset_n = bool(rst_n)
        self.cycle += 1


# ----------------------------------------------------------------------------
# Lane partition
# ----------------------------------------------------------------------------

class Multiplier:
    __slots__ = ('targets', 'last_target', 'scale_limbs', 'scale_base',
                 'scale_position', 'cross_base', 'cross_position', 'cross_limb',
                 'accumulator', 'release')


class Lane:

    def __init__(self, number, multipliers, fault=None):
        self.number = number
        self.m = multipliers
        self.fault = fault
        self.table_value = [[0] * 256 for _ in range(2)]
        self.table_parity = [[0] * 256 for _ in range(2)]
        self.source = [Modulus() for _ in range(16)]
        self.target = [Modulus() for _ in range(24)]
        self.held_cycles = 0
        self.results_checked = 0
        self.reset()

    def reset(self):
        self.x = {}
        self.y = {}
        self.arrival = {}
        self.ready = {}
        self.released = 0
        self.stat_free = False
        self.enabled = [True] * self.m
        self.last_issue = -100
        self.results = collections.deque()
        self.error_cycles = set()
        self.settings(16, 24, 0)

    def settings(self, s, t, base):
        self.s = s
        self.t = t
        self.multipliers = []
        for p in range(self.m):
            unit = Multiplier()
            unit.targets = list(range(p, t, self.m))
            unit.last_target = unit.targets[-1] if unit.targets else -1
            if self.m == 1:
                unit.scale_limbs = list(range(s))
            elif t % 2:
                unit.scale_limbs = list(range(s)) if p == 1 else []
            else:
                unit.scale_limbs = [i for i in range(s) if i % 2 == p]
            unit.scale_base = base
            unit.scale_position = 0
            unit.cross_base = base
            unit.cross_position = 0
            unit.cross_limb = 0
            unit.accumulator = 0
            unit.release = base
            self.multipliers.append(unit)
        self.releasing = [u for u in self.multipliers if u.targets]

    def configure(self, space, address, data, inject):
        if space == 0:
            if address == 0:
                self.settings(data & 0x1F, data >> 8 & 0x1F, self.released)
        elif space in (1, 2):
            table = space - 1
            self.table_value[table][address] = data
            self.table_parity[table][address] = parity(data) ^ inject
        elif space == 3 and address < 16:
            self.source[address].set_value(data)
        elif space == 4 and address < 16:
            self.source[address].digits = decode_digits(data)
        elif space == 5 and address < 24:
            self.target[address].set_value(data)
        elif space == 6 and address < 24:
            self.target[address].digits = decode_digits(data)

    def load(self, cycle, index, word):
        if parity(word):
            self.error_cycles.add(cycle + 1)
        self.x[index] = word & RESIDUE_MASK
        self.arrival[index] = cycle + 1

    def idle(self, cycle):
        return not self.x and self.last_issue < cycle - LATENCY

    def _table(self, table, address, cycle):
        # the word is checked as it leaves the SRAM in cycle u + 2, so the pulse is in u + 3
        if parity(self.table_value[table][address]) != self.table_parity[table][address]:
            self.error_cycles.add(cycle + 3)
        return self.table_value[table][address]

    def issue(self, cycle):
        """Issue of one cycle; returns True when an entry is released."""
        enabled = self.enabled
        if not all(enabled):
            self.held_cycles += 1
        s = self.s
        for p, unit in enumerate(self.multipliers):
            if not enabled[p]:
                continue
            if unit.scale_limbs:
                limb = unit.scale_limbs[unit.scale_position]
                index = unit.scale_base + limb
                arrival = self.arrival.get(index)
                if arrival is not None and arrival <= cycle:
                    self._scale(p, index, limb, cycle)
                    unit.scale_position += 1
                    if unit.scale_position == len(unit.scale_limbs):
                        unit.scale_position = 0
                        unit.scale_base += s
                    continue
            if unit.targets:
                limb = unit.cross_limb
                index = unit.cross_base + limb
                ready = self.ready.get(index)
                if ready is not None and ready <= cycle:
                    self._cross(p, unit, index, limb, cycle)
        return self._release()

    def _scale(self, p, index, limb, cycle):
        table = 0 if self.m == 1 else p
        weight = self._table(table, limb, cycle)
        modulus = self.source[limb]
        product = self.x[index] * weight
        y = modulus.reduce(product)
        plain = modulus.plain(product)
        if y != plain:
            raise ModelError('lane %d: scaling of limb %d gives %d, plain %d'
                             % (self.number, limb, y, plain))
        self.y[index] = y
        self.ready[index] = cycle + LATENCY + 1
        self.last_issue = cycle

    def _cross(self, p, unit, index, limb, cycle):
        j = unit.targets[unit.cross_position]
        constant = self._table(j & 1, 16 + 16 * (j >> 1) + limb, cycle)
        product = self.y[index] * constant
        if limb == 0:
            unit.accumulator = product
        else:
            unit.accumulator += product
        self.last_issue = cycle
        if j == unit.last_target:
            unit.release = index + 1
        if limb == self.s - 1:
            modulus = self.target[j]
            value = modulus.reduce(unit.accumulator)
            if self.fault == 'result':
                value ^= 1
                self.fault = None
            plain = modulus.plain(unit.accumulator)
            if value != plain:
                raise ModelError('lane %d: target %d gives %d, plain %d at cycle %d'
                                 % (self.number, j, value, plain, cycle))
            self.results_checked += 1
            self.results.append((cycle + LATENCY, p, value, j))
            unit.cross_limb = 0
            unit.cross_position += 1
            if unit.cross_position == len(unit.targets):
                unit.cross_position = 0
                unit.cross_base += self.s
        else:
            unit.cross_limb = limb + 1

    def _release(self):
        if not self.releasing:
            return False
        count = min(u.release for u in self.releasing)
        if count == self.released:
            return False
        if count != self.released + 1:
            raise ModelError('lane %d released two entries in one cycle' % self.number)
        index = self.released
        for store in (self.x, self.y, self.arrival, self.ready):
            store.pop(index, None)
        self.released = count
        return True

    def take_results(self, cycle):
        due = []
        results = self.results
        while results and results[0][0] == cycle:
            due.append(results.popleft()[1:])
        return due


# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------

class Tile:
    """bconv_tile seen at its ports; step() is one clock cycle."""

    def __init__(self, multipliers=2, oldest_first=False, trace=False, fault=None,
                 hold_per_multiplier=True):
        if multipliers not in (1, 2):
            raise ModelError('LANE_MULTIPLIERS must be 1 or 2')
        if fault is None:
            fault = os.environ.get('BCONV_MODEL_FAULT') or None
        self.m = multipliers
        self.scheduler = BankScheduler(oldest_first)
        self.hold_per_multiplier = hold_per_multiplier
        self.lanes = [Lane(k, multipliers, fault if k == 0 else None) for k in range(4)]
        self.banks = [[0] * 256 for _ in range(16)]
        self.trace = [] if trace else None
        self.cycle = 0
        self.barrier_drain = 0

        # reset stages start low, like a tile whose reset is held from power-up
        self.stage1 = self.stage2 = self.stage3 = False
        self.in_ready = False
        self.out_valid = False
        self.out_data = 0
        self.err_parity = False
        self._reset_state()

    def _reset_state(self):
        self.queue = collections.deque()
        self.cfg_word = None
        self.cfg_rest = []
        self.staging = collections.deque()
        self.read_grants = collections.deque()
        self.arrivals = {}
        self.stat_channel = 0
        self.result_queues = [[collections.deque() for _ in range(self.m)]
                              for _ in range(4)]
        self.res_ready = [[True] * self.m for _ in range(4)]
        self.sequence_block = 0
        self.sequence_group = 0
        self.sequence_target = 0
        self.err_parity = False
        self.scheduler.reset()
        for lane in self.lanes:
            lane.reset()

    # ------------------------------------------------------------------------
    # Views used by the testbench vectors
    # ------------------------------------------------------------------------

    def outputs(self):
        return self.in_ready, self.out_valid, self.err_parity, self.out_data

    def settings(self):
        return self.lanes[0].s, self.lanes[0].t

    def idle(self):
        return (not self.queue and self.cfg_word is None and not self.staging
                and self.scheduler.idle() and not self.out_valid
                and all(not q for queues in self.result_queues for q in queues)
                and all(lane.idle(self.cycle) for lane in self.lanes)
                and not self.arrivals)

    def stats(self):
        return {
            'bank_conflicts': self.scheduler.bank_conflicts,
            'write_blocked_reads': self.scheduler.write_blocked,
            'longest_wait': self.scheduler.longest_wait,
            'lane_held': [lane.held_cycles for lane in self.lanes],
            'barrier_drain': self.barrier_drain,
        }

    # ------------------------------------------------------------------------
    # One clock cycle
    # ------------------------------------------------------------------------

    def step(self, rst_n, in_valid=False, in_data=0, out_ready=False):
        cycle = self.cycle
        live = rst_n and self.stage1 and self.stage2 and self.stage3
        if in_valid and self.in_ready:
            incoming = in_data
        else:
            incoming = None
        out_transfer = self.out_valid and out_ready

        if not self.stage3:
            self._reset_state()
            if self.trace is not None:
                self.trace.append((False, False, 0, False, 0, 0, 0, False, 0))
            self._finish(rst_n, live)
            return

        # signals of this cycle from registered state
        read_grants = self.read_grants
        while read_grants and read_grants[0] < cycle - 5:
            read_grants.popleft()
        channel_busy = bool(read_grants) and read_grants[0] == cycle - 5
        pipeline_busy = bool(read_grants) and read_grants[-1] >= cycle - 4
        wr_idle = self.scheduler.idle() and not self.staging and not pipeline_busy
        queues_empty = all(not q for queues in self.result_queues for q in queues)
        lanes_idle = (cycle not in self.arrivals
                      and all(lane.idle(cycle) for lane in self.lanes))
        releases_pending = self.stat_channel != 0 or any(lane.stat_free for lane in self.lanes)
        barrier = (wr_idle and not channel_busy and queues_empty and not self.out_valid
                   and lanes_idle and not releases_pending)
        wr_ready = len(self.staging) < 2
        cfg_word = self.cfg_word

        # input queue head
        head_pop = False
        wr_beat = None
        if self.queue and cfg_word is None:
            head = self.queue[0]
            kind = head >> 254
            if kind == 0:
                if wr_ready:
                    head_pop = True
                    wr_beat = head
            elif kind == 1:
                if barrier:
                    head_pop = True
                    self.cfg_rest = config_words(head)
                else:
                    self.barrier_drain += 1
            else:
                head_pop = True

        # transpose partition
        settings_valid = cfg_word is not None and cfg_word[0] == 0 and cfg_word[1] == 0
        settings_s = cfg_word[2] & 0x1F if settings_valid else 0
        if self.staging:
            wreq = self.staging[0]
            wreq_valid, wreq_block, wreq_limb = True, wreq[0], wreq[1]
        else:
            wreq_valid, wreq_block, wreq_limb = False, 0, 0
        stat_free = self.stat_channel
        wpop, reads = self.scheduler.step(True, settings_valid, settings_s, wreq_valid,
                                          wreq_block, wreq_limb, stat_free)
        if self.trace is not None:
            self.trace.append((True, settings_valid, settings_s, wreq_valid, wreq_block,
                               wreq_limb, stat_free, self.scheduler.wgrant,
                               self.scheduler.rgrant))
        if wpop:
            self._write_banks(self.staging.popleft())
        if reads:
            read_grants.append(cycle)
            arriving = []
            for r, bank, address, limb, index in reads:
                arriving.append((r >> 1, index, self.banks[bank][address]))
            self.arrivals[cycle + READ_LATENCY] = arriving
        if wr_beat is not None:
            self.staging.append(data_fields(wr_beat))

        # lanes
        for k, index, word in self.arrivals.pop(cycle, ()):
            self.lanes[k].load(cycle, index, word)
        stat_next = 0
        lane_error = False
        for k, lane in enumerate(self.lanes):
            if cycle in lane.error_cycles:
                lane.error_cycles.discard(cycle)
                lane_error = True
            if lane.stat_free:
                stat_next |= 1 << k
            lane.stat_free = lane.issue(cycle)

        # output sequencer, ahead of this cycle's results
        out_valid_next = self.out_valid and not out_transfer
        queues = self.result_queues
        j = self.sequence_target
        p = j % self.m
        if not out_valid_next and all(queues[k][p] for k in range(4)):
            data = 0
            for k in range(4):
                value, target = queues[k][p].popleft()
                if target != j:
                    raise ModelError('lane %d result for target %d, sequencer at %d'
                                     % (k, target, j))
                data |= value << (28 * k)
            address = self.sequence_group | j << 5 | self.sequence_block << 10
            self.out_data = data | address << 112
            out_valid_next = True
            self._advance_sequencer()

        # results into the queues
        for k, lane in enumerate(self.lanes):
            for p, value, target in lane.take_results(cycle):
                queue = queues[k][p]
                queue.append((value, target))
                if len(queue) > QUEUE_DEPTH:
                    raise ModelError('result queue %d.%d overflows at cycle %d'
                                     % (k, p, cycle))
        for k, lane in enumerate(self.lanes):
            lane.enabled = self.res_ready[k]
            ready = [len(q) <= READY_LIMIT for q in queues[k]]
            # hold_per_multiplier=False is the former rule, one res_ready for the
            # whole lane, kept to show its deadlock at M = 2
            if not self.hold_per_multiplier:
                ready = [all(ready)] * self.m
            self.res_ready[k] = ready

        # configuration reaches the lanes at the end of its cycle
        if cfg_word is not None:
            for lane in self.lanes:
                lane.configure(*cfg_word)
        self.cfg_word = self.cfg_rest.pop(0) if self.cfg_rest else None

        # input queue
        if head_pop:
            self.queue.popleft()
        if incoming is not None:
            self.queue.append(incoming)

        self.stat_channel = stat_next
        if lane_error:
            self.err_parity = True
        self.out_valid = out_valid_next
        self._finish(rst_n, live)

    def _finish(self, rst_n, live):
        self.in_ready = live and len(self.queue) < 2
        if not live:
            self.out_valid = False
        self.stage3 = self.stage2
        self.stage2 = self.stage1
        self.stage1 = bool(rst_n)
        self.cycle += 1

    def _advance_sequencer(self):
        s, t = self.settings()
        self.sequence_target += 1
        if self.sequence_target == t:
            self.sequence_target = 0
            self.sequence_group += 1
            if self.sequence_group == BLOCK_GROUPS:
                self.sequence_group = 0
                self.sequence_block ^= 1

    def _write_banks(self, beat):
        block, limb, group, inject, words = beat
        for i, value in enumerate(words):
            bank = (2 * i + limb) & 15
            self.banks[bank][(block << 7) | (group << 3) | i] = (
                (parity(value) ^ inject) << 28 | value)


# ----------------------------------------------------------------------------
# Beat fields
# ----------------------------------------------------------------------------

def data_fields(beat):
    tag = beat >> 224
    words = tuple((beat >> (28 * w)) & RESIDUE_MASK for w in range(8))
    return (tag >> 29 & 1, tag >> 25 & 0xF, tag >> 21 & 0xF, tag >> 20 & 1, words)


def config_words(beat):
    tag = beat >> 224
    space = tag >> 27 & 7
    inject = tag >> 26 & 1
    first = tag >> 18 & 0xFF
    count = (tag >> 15 & 7) + 1
    # A word past address 255 lies outside every space: it goes out in the
    # reserved space 7 and is dropped
    return [(space if first + w < 256 else 7, (first + w) & 0xFF,
             (beat >> (28 * w)) & RESIDUE_MASK, inject)
            for w in range(count)]
