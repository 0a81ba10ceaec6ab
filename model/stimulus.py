# Stimulus builder for the testbench runs

import random

from block import (CTRL, CW_LEN, CW_SHORT, LAND_LATE_SLOW, IDLE_AFTER_LAND, NBITS0, NTONES0,
                   Stimulus)

# Ring cycles between requests that the node answers without waiting for a table. The node
# must be idle again within this many ring cycles of such a request.
FAST_GAP = 16
# The same while the datapath runs, where a request can land up to 20 ring cycles late
SLOW_GAP = 32


class Builder:
    def __init__(self, name, seed, branches):
        self.name = name
        self.rng = random.Random(seed)
        self.branches = branches
        self.discard = (branches - 1) * branches
        self.rst_low = set()
        self.ready_low = set()
        self.beats = {}
        self.junk = {}
        self.ring_junk = {}
        self.ring_low = set()
        self.slots = {}
        self.meta = {}
        self.seq = 0
        self.ring_free = 0
        self.active = False
        self.end = 0
        self.flags = 0
        self.bank_state = None
        self.situations = []

    # Time

    @staticmethod
    def ring_of(cycle):
        """First ring line whose request is sampled after clk cycle `cycle`."""
        return max(0, (cycle - 6 + 4) // 5)

    @staticmethod
    def clk_of(line):
        """Clk cycle in which a request on ring line `line` is sampled."""
        return 5 * line + 6

    def at_least(self, cycle):
        self.end = max(self.end, cycle)

    # Resets

    def core_reset(self, cycle, length=20):
        for n in range(cycle, cycle + length):
            self.rst_low.add(n)
        self.at_least(cycle + length)

    def ring_reset(self, line, length=4):
        for k in range(line, line + length):
            self.ring_low.add(k)
        self.at_least(5 * (line + length))

    def prologue(self):
        self.core_reset(0, 30)
        self.ring_reset(0, 6)
        self.ring_free = 12

    # Ring requests

    def request(self, write, addr, data=0, at=None, gap=None, label=None, open=False, slow=None,
                busy=False, exact=False):
        line = self.ring_free if at is None else at
        if line < self.ring_free and not busy:
            raise ValueError('request on ring line %d before the node is idle (%d)' % (line, self.ring_free))
        if line in self.slots:
            raise ValueError('ring line %d already used' % line)
        slow = self.active if slow is None else slow
        word = (1 << 35) | (self.seq << 34) | (write << 33) | ((addr & 0xFFFF) << 16) | (data & 0xFFFF)
        self.seq ^= 1
        self.slots[line] = word
        self.meta[line] = {'slow': slow, 'open': open, 'label': label, 'exact': exact}
        if gap is None:
            gap = SLOW_GAP if slow else FAST_GAP
            if slow and 0x4000 <= addr <= 0x4FFF:
                gap = max(gap, self.bs_wait(line) + IDLE_AFTER_LAND + 2)
        self.ring_free = max(self.ring_free, line + gap)
        self.at_least(5 * line + 5 * gap)
        return line

    def bs_wait(self, line):
        """Ring cycles until a late tab_bs access of ring line `line` lands."""
        edge = 5 * (line + 1) + 1 + LAND_LATE_SLOW
        while any(self.beats.get(n) is not None for n in range(edge - 4, edge - 1)):
            edge += 1
        return (edge + 4) // 5 - line

    def write(self, addr, data, **kw):
        return self.request(1, addr, data, **kw)

    def read(self, addr, **kw):
        return self.request(0, addr, 0, **kw)

    def foreign(self, line, word):
        if line in self.slots:
            raise ValueError('ring line %d already used' % line)
        self.slots[line] = word & ((1 << 40) - 1)
        self.meta[line] = {}

    def wait_ring(self, line):
        self.ring_free = max(self.ring_free, line)

    # Tables

    def load_copy(self, copy, positions, entries, extra_bits=None):
        """Writes one copy: tab_bs entries (tone -> entry), tab_to positions, NTONES and NBITS."""
        for tone in sorted(entries):
            self.write(0x4000 | (copy << 11) | tone, entries[tone])
        for p, tone in enumerate(positions):
            self.write(0x8000 | (copy << 11) | p, tone)
        self.write(NTONES0 + copy, len(positions))
        bits = table_bits(positions, entries) if extra_bits is None else extra_bits
        self.write(NBITS0 + copy, bits)
        return bits

    def enable(self, start_copy=0, **kw):
        line = self.write(CTRL, 1 | (start_copy << 1), slow=True, **kw)
        self.active = True
        return line

    def codeword(self, length, short):
        self.codeword_setting = (length, short)
        self.write(CW_LEN, length)
        self.write(CW_SHORT, short)

    # FEQ beats

    def beat(self, cycle, pair, start=False, swap=False, data=None):
        if cycle in self.beats:
            raise ValueError('clk cycle %d already has a beat' % cycle)
        if data is None:
            data = [self.rng.getrandbits(12) for _ in range(4)]
        self.beats[cycle] = (pair, data[0], data[1], data[2], data[3], int(start), int(swap))
        self.at_least(cycle + 1)

    def symbol(self, start, span=1024, swap=False, tones=None, pairs=None, end=None):
        """1,024 beats in pair order from clk cycle `start`, spread over `span` cycles with random
        gaps. Returns the cycle of the last beat."""
        if span < 1024:
            raise ValueError('span too short')
        if end is not None:
            start = end - span + 1
        cycles = sorted(self.rng.sample(range(start + 1, start + span - 1), 1022)) if span > 1024 \
            else list(range(start + 1, start + 1023))
        cycles = [start] + cycles + [start + span - 1]
        for k, cycle in enumerate(cycles):
            data = None
            if tones is not None:
                data = list(tones(2 * k)) + list(tones(2 * k + 1))
            pair = k if pairs is None else pairs[k]
            self.beat(cycle, pair, start=(k == 0), swap=swap and k == 0, data=data)
        return cycles[-1]

    def short_symbol(self, cycle, pair=1, swap=False):
        """A single flagged beat with a pair index other than 0, dropped at once."""
        self.beat(cycle, pair, start=True, swap=swap)

    def junk_idle(self, first, last):
        for n in range(first, last):
            if n not in self.beats:
                self.junk[n] = self.rng.getrandbits(58) & ((1 << 48) - 1 | (0x3FF << 48))

    # LDPC backpressure

    def hold_ready(self, first, last):
        for n in range(first, last):
            self.ready_low.add(n)

    # Result

    def stimulus(self, margin=400):
        n = self.end + margin
        n += (-n) % 5
        k = n // 5
        stim = Stimulus(n, k)
        for cycle in self.rst_low:
            if cycle < n:
                stim.rst[cycle] = 0
        for cycle in self.ready_low:
            if cycle < n:
                stim.ready[cycle] = 0
        stim.beats = dict(self.beats)
        stim.junk = dict(self.junk)
        for line in self.ring_low:
            if line < k:
                stim.ring_rst[line] = 0
        stim.slots = dict(self.slots)
        stim.ring_junk = {line: value for line, value in self.ring_junk.items() if line < k}
        stim.meta = dict(self.meta)
        if any(line >= k - 40 for line in self.slots):
            raise ValueError('ring request too close to the end of the run')
        return stim


def table_bits(positions, entries):
    total = 0
    for tone in positions:
        b = (entries[tone] >> 12) & 0xF
        total += b if b <= 12 else 0
    return total


def entry(bits, exp, mant):
    return ((bits & 0xF) << 12) | ((exp & 0xF) << 8) | (mant & 0xFF)


def point(rng, b, axis_bits):
    """Received value of a random constellation point of an axis with `axis_bits` bits, plus noise."""
    if axis_bits == 0:
        return rng.getrandbits(12)
    n = rng.randrange(-(1 << (axis_bits - 1)), 1 << (axis_bits - 1))
    value = (2 * n + 1) << (11 - axis_bits)
    value += int(rng.gauss(0, 1 << (10 - axis_bits)))
    return max(-2048, min(2047, value)) & 0xFFF


def tone_source(rng, entries, noise_free_share=0.0):
    """I and Q for a tone: a noisy point of its constellation when its tab_bs entry is known,
    else uniform."""
    def source(tone):
        value = entries.get(tone)
        if value is None or rng.random() < noise_free_share:
            return rng.getrandbits(12), rng.getrandbits(12)
        b = (value >> 12) & 0xF
        if b > 12 or b == 0:
            return rng.getrandbits(12), rng.getrandbits(12)
        return near(rng, b, (b + 1) // 2), near(rng, b, b // 2)
    return source


def near(rng, b, axis_bits):
    """A noisy point, or one in five times a value within one point of the axis origin, where
    the sign bit's LLR stays below its limit and the metric's low bits reach the output."""
    if axis_bits and rng.random() < 0.2:
        reach = 1 << (12 - axis_bits)
        return rng.randrange(-reach, reach) & 0xFFF
    return point(rng, b, axis_bits)
