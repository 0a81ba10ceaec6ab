# Cycle-accurate model of basslet_deint at its ports

import collections

from demap import buffer_word, unpack_llrs

CTRL = 0x00
STATUS = 0x01
DROP_COUNT = 0x02
NTONES0 = 0x04
NTONES1 = 0x05
NBITS0 = 0x06
NBITS1 = 0x07
CW_LEN = 0x08
CW_SHORT = 0x09
ID = 0x0F
ID_VALUE = 0xB5D1

OVERRUN = 1
SHORT = 2
STRAY = 4
FILL_LOST = 8

CREDITS = 16
QUEUE_DEPTH = 4
INPUT_FIFO = 16
OUTPUT_FIFO = 4

# Edges from the input register to the symbol-buffer write and the queue events of a beat
WRITE_DELAY = 9

# Response flags of ring_expect.hex (bits 47:44)
IMMEDIATE = 1
MAYBE_MISSING = 2
OPEN = 4
NO_DATA = 8

# Transaction timing in clk edges after the ring edge that takes the request
LAND_EARLY = 4
LAND_LATE_FAST = 25
LAND_LATE_SLOW = 104
# An access marked exact lands at this clk edge after the ring edge that takes it, as the
# interface's response timing gives (register loaded at the fifth clk edge after the first one
# that follows the ring edge), or at the first later edge that ends a free cycle of its table
LAND_EXACT = 6
# Ring edges from the first one after ack rises until the response is ready
RESPONSE_READY = 6
# Ring cycles from the landing until the node is idle again
IDLE_AFTER_LAND = 10
# A request within this many ring edges of a taken one certainly finds the node busy
SURELY_BUSY = 3
# A reset within this many ring cycles of taking an open request leaves its outcome open
OPEN_WINDOW = 24

IDLE, OPEN_SYMBOL, DROPPED = range(3)


class ModelError(Exception):
    pass


class Stimulus:
    """Port inputs of one run: clk lines and ring lines, as the testbench applies them."""

    def __init__(self, clk_cycles, ring_cycles):
        self.n = clk_cycles
        self.k = ring_cycles
        self.rst = bytearray([1]) * clk_cycles
        self.ready = bytearray([1]) * clk_cycles
        self.beats = {}
        self.junk = {}
        self.ring_rst = bytearray([1]) * ring_cycles
        self.slots = {}
        self.meta = {}
        self.ring_junk = {}


class Transaction:
    __slots__ = ('line', 'edge', 'write', 'addr', 'data', 'seq', 'kind', 'early', 'late',
                 'landed', 'response', 'open', 'idle_ring', 'label', 'exact', 'ready', 'sent')

    def __init__(self, line, word, meta):
        self.line = line
        self.edge = line + 1
        self.seq = (word >> 34) & 1
        self.write = (word >> 33) & 1
        self.addr = (word >> 16) & 0xFFFF
        self.data = word & 0xFFFF
        self.open = meta.get('open', False)
        self.label = meta.get('label') or '%s 0x%04x' % ('write' if self.write else 'read', self.addr)
        if 0x4000 <= self.addr <= 0x4FFF:
            self.kind = 'bs'
        elif 0x8000 <= self.addr <= 0x8FFF:
            self.kind = 'to'
        else:
            self.kind = 'reg'
        clk = 5 * self.edge + 1
        self.early = clk + LAND_EARLY
        self.late = clk + (LAND_LATE_SLOW if meta.get('slow', True) else LAND_LATE_FAST)
        self.exact = bool(meta.get('exact'))
        if self.exact and self.kind == 'reg' and not self.write:
            # such a read returns the value of the cycle before its edge, which the model does not keep
            raise ModelError('%s: an exact register read is not modelled' % self.label)
        if self.exact:
            self.early = self.late = clk + LAND_EXACT
        self.landed = None
        self.response = None
        self.idle_ring = None
        # exact accesses only: first ring edge after ack rises, and the edge that sends the response
        self.ready = None
        self.sent = None

    def slot(self, error, data):
        word = (1 << 39) | (1 << 35) | (self.seq << 34) | (self.write << 33)
        word |= (error << 32) | (self.addr << 16) | (0 if error else data & 0xFFFF)
        return word


class Item:
    __slots__ = ('fill', 'bank', 'copy', 'position', 'count', 'tone', 'word', 'last', 'entry')

    def __init__(self):
        self.fill = False
        self.bank = 0
        self.copy = 0
        self.position = 0
        self.count = 0
        self.tone = None
        self.word = None
        self.last = False
        self.entry = None


class Entry:
    __slots__ = ('fill', 'bank', 'copy', 'bits', 'count', 'issued', 'symbol')

    def __init__(self, fill, bank, copy, bits, symbol):
        self.fill = fill
        self.bank = bank
        self.copy = copy
        self.bits = bits
        self.count = None
        self.issued = 0
        self.symbol = symbol


class Result:
    def __init__(self, n):
        self.ldpc = [0] * n
        self.responses = []
        self.symbols = []
        self.macros = {}
        self.log = []
        self.issues = 0


class Block:
    """One variant of the model. The early variant lands every ring access as soon as it can,
    the late one as late as the timing assumptions allow. A run's expected files are those on
    which both variants agree."""

    def __init__(self, branches=48, variant='late'):
        if branches % 2 or not 32 <= branches <= 64:
            raise ModelError('branch count must be even, 32 to 64')
        self.branches = branches
        self.discard = (branches - 1) * branches
        self.variant = variant
        self.tab_bs = [[None] * 2048 for _ in range(2)]
        self.tab_to = [[None] * 2048 for _ in range(2)]
        self.sb = [[[None] * 1024 for _ in range(2)] for _ in range(2)]
        self.unknown_regs = set()
        self.reset_registers()
        self.clear_datapath()
        self.transaction = None
        self.orphan = None
        self.node_idle_ring = 0
        self.answer_until = -1
        self.core_answer = None

    # Registers and datapath state

    def reset_registers(self):
        self.enable = 0
        self.start_copy = 0
        self.sticky = 0
        self.drop_count = 0
        self.ntones = [0, 0]
        self.nbits = [0, 0]
        self.cw_len = 0
        self.cw_short = 0
        self.cycle_drops = {}

    def clear_datapath(self):
        self.wcopy = self.start_copy
        self.wstate = IDLE
        self.wbank = 0
        self.wnext = 0
        self.wsymcopy = 0
        self.busy = [False, False]
        self.bank_copy = [0, 0]
        self.events = {}
        self.sb_writes = {}
        self.busy_clear = {}
        self.queue = []
        self.credit = CREDITS
        self.late_returns = {}
        self.pipe = {}
        self.in_flight = 0
        self.pack = []
        self.dwords = []
        self.e9 = {}
        self.e10 = {}
        self.infifo = collections.deque()
        self.fbuf = []
        self.fpos = 0
        self.outfifo = collections.deque()
        self.last_read_copy = 0
        self.position_issues = set()
        self.any_issues = set()
        self.retired = -1
        self.stopping = False

    def in_use(self, copy):
        if copy == self.wcopy:
            return True
        return any(self.busy[b] and self.bank_copy[b] == copy for b in (0, 1))

    def status_value(self):
        # Bits 9 and 10 have two readings while the reader is between banks, so such a read
        # is not compared.
        head = self.queue[0] if self.queue else None
        reading = head is not None and not head.fill and head.issued > 0
        copies = {head.copy} if reading else {self.last_read_copy, 0}
        busy = {1} if self.queue else ({0} if self.in_flight == 0 else {0, 1})
        base = self.sticky | (self.wcopy << 8) | (self.busy[0] << 11) | (self.busy[1] << 12)
        values = {base | (copy << 9) | (flag << 10) for copy in copies for flag in busy}
        return values.pop() if len(values) == 1 else None

    # Run

    def run(self, stim):
        self.stim = stim
        self.result = Result(stim.n)
        ring_low = True
        for c in range(stim.n):
            resetting = self.in_reset(c)
            if stim.rst[c] == 0 and (c == 0 or stim.rst[c - 1] == 1):
                self.core_reset(c)
            if c % 5 == 1:
                index = (c - 1) // 5
                if 1 <= index <= stim.k:
                    self.ring_edge(index)
                if index < stim.k:
                    low = stim.ring_rst[index] == 0
                    if low and not ring_low:
                        self.ring_reset(index, c)
                    ring_low = low
            if resetting:
                continue
            self.cycle(c)
        t = self.transaction
        if t is not None and t.landed is None:
            raise ModelError('%s never lands' % t.label)
        if self.queue or self.in_flight or self.e9 or self.e10 or self.infifo or self.outfifo:
            raise ModelError('run ends before the datapath is drained')
        return self.result

    def in_reset(self, c):
        rst = self.stim.rst
        return rst[c] == 0 or (c >= 1 and rst[c - 1] == 0) or (c >= 2 and rst[c - 2] == 0)

    def log(self, c, text):
        self.result.log.append((c, text))

    # Resets

    def open_hit_now(self, t, c):
        if not t.open:
            return False
        if c <= 5 * (t.edge + OPEN_WINDOW) + 1:
            return True
        if not self.complete(t, c):
            raise ModelError('reset at cycle %d after the open window of %s' % (c, t.label))
        return False

    def core_reset(self, c):
        t = self.transaction
        # An exact access whose edge comes just before the fall is still made
        if t is not None and t.exact and t.landed is None and not t.open and self.land_now(t, c):
            self.execute(t, c)
        if t is not None and self.open_hit_now(t, c):
            self.open_hit(t, c, OPEN, self.core_release_ring(c) + 8)
        elif t is not None and not self.complete(t, c):
            self.core_hits(t, c)
        self.transaction = None
        self.orphan = None
        kept = {addr for addr in self.unknown_regs if addr in self.open_regs(t, c)}
        self.unknown_regs = kept
        self.reset_registers()
        self.clear_datapath()
        self.log(c, 'core reset')

    def core_hits(self, t, c):
        # The node sees the reset two ring edges after j, the first one that samples rst_n low.
        # A request whose response is not captured by then ends at j+2, and a captured one turns
        # into an error if the node sees the reset before the edge that sends it.
        release = self.core_release_ring(c)
        seen = self.ring_edge_after(c)
        if t.landed is not None and not t.exact:
            raise ModelError('core reset at cycle %d falls inside the transfer of %s (%s variant)'
                             % (c, t.label, self.variant))
        if t.landed is None or seen <= t.ready:
            self.end_with_error(t, seen, release)
            self.log(c, 'core reset answers %s with an error' % t.label)
        else:
            if seen <= t.sent - 3:
                flags, word, key, _ = t.response
                self.result.responses.remove(t.response)
                t.response = (flags & ~NO_DATA, t.slot(1, 0), key, t)
                self.result.responses.append(t.response)
                self.log(c, 'core reset turns the captured response to %s into an error' % t.label)
            else:
                self.log(c, 'core reset leaves the captured response to %s as it is' % t.label)
            if t.sent >= seen:
                self.core_answer = (t, t.sent - 1)
            self.answer_until = max(self.answer_until, release + 8)

    def end_with_error(self, t, seen, release):
        if t.response is not None:
            self.result.responses.remove(t.response)
        sent = self.first_empty(seen + 3)
        self.answer(t, 1, 0, sent, release + 8)
        self.answer_until = release + 8
        self.core_answer = (t, sent - 1)

    def open_regs(self, t, c):
        if t is not None and t.open and t.kind == 'reg' and t.write:
            return {t.addr}
        return set()

    def ring_reset(self, line, c):
        if self.core_answer is not None:
            answered, first = self.core_answer
            if line < first:
                # The ring half is cleared before it could send the error.
                self.result.responses.remove(answered.response)
                self.log(c, 'ring reset drops the answer to %s' % answered.label)
            elif line < first + 4:
                raise ModelError('ring reset at cycle %d races the answer to %s' % (c, answered.label))
            self.core_answer = None
            self.answer_until = -1
        # The core half sees the reset from clk edge c+1 on and makes no access after cycle c+1
        t = self.transaction
        if t is not None and self.open_hit_now(t, c):
            self.open_hit(t, c, MAYBE_MISSING, 0)
        elif t is not None and not self.complete(t, c):
            if t.landed is None:
                self.orphan = (t, c + 2)
                self.log(c, 'ring reset cancels %s unless it lands by edge %d' % (t.label, c + 2))
            elif not t.exact:
                raise ModelError('ring reset at cycle %d falls inside the transfer of %s (%s variant)'
                                 % (c, t.label, self.variant))
            elif t.sent >= line:
                self.result.responses.remove(t.response)
                self.log(c, 'ring reset drops the response to %s' % t.label)
        self.transaction = None
        self.node_idle_ring = 0
        self.log(c, 'ring reset')

    def open_hit(self, t, c, flags, idle):
        # An open request hit by a reset: its response may be either outcome (core reset) or
        # missing (ring reset), and its target is not known afterwards.
        responses = self.result.responses
        if t.response is not None:
            responses.remove(t.response)
            old_flags, word, key, _ = t.response
        else:
            word = t.slot(0, t.data if t.write else 0)
            old_flags = 0 if t.write else NO_DATA
            key = t.edge + 6
        if flags == OPEN and not t.write:
            old_flags |= NO_DATA
        t.response = (old_flags | flags, word, key, t)
        responses.append(t.response)
        if t.write:
            addr = t.addr
            if t.kind == 'bs':
                self.tab_bs[(addr >> 11) & 1][addr & 0x7FF] = None
            elif t.kind == 'to':
                self.tab_to[(addr >> 11) & 1][addr & 0x7FF] = None
            elif addr in REGISTERS:
                self.unknown_regs.add(addr)
        self.node_idle_ring = idle
        self.log(c, 'reset hits open %s' % t.label)

    def complete(self, t, c):
        return t.idle_ring is not None and c >= 5 * t.idle_ring + 1

    def core_release_ring(self, c):
        rst = self.stim.rst
        n = c
        while n < self.stim.n and rst[n] == 0:
            n += 1
        return self.ring_edge_after(n)

    @staticmethod
    def ring_edge_after(c):
        # first ring edge after clk line c is applied
        return (10 * c + 6 - 23) // 50 + 1

    @staticmethod
    def ring_edge_after_edge(n):
        # first ring edge after clk edge n
        return (10 * n + 5 - 23) // 50 + 1

    def first_empty(self, edge):
        while edge - 1 in self.stim.slots:
            edge += 1
        return edge

    def core_seen_in_reset(self, edge):
        # The node acts at ring edge e on rst_n as sampled at edge e-2 (clk line 5e-9). A release
        # shortly before that is left open.
        rst = self.stim.rst
        sample = 5 * edge - 9
        if 5 * edge - 24 < 0:
            return 'maybe'
        if rst[sample] == 0:
            return 'yes'
        if any(rst[n] == 0 for n in range(5 * edge - 24, sample)):
            return 'maybe'
        return 'no'

    def core_fall_sampled(self, edge):
        # j, when the first ring edge that samples rst_n low is edge-1 or edge
        for j in (edge - 1, edge):
            if 5 * j + 1 < self.stim.n and self.stim.rst[5 * j + 1] == 0:
                return j
        return None

    def ring_in_reset(self, edge):
        if edge < 3:
            return True
        ring_rst = self.stim.ring_rst
        return any(ring_rst[j] == 0 for j in range(edge - 3, min(edge, self.stim.k)))

    # Ring node

    def ring_edge(self, edge):
        line = edge - 1
        stim = self.stim
        t = self.transaction
        if t is not None and t.idle_ring is not None and edge >= t.idle_ring:
            if not t.open or edge > t.edge + OPEN_WINDOW:
                self.transaction = None
        if self.ring_in_reset(edge):
            if line in stim.slots and self.is_request(stim.slots[line]):
                self.log(5 * edge + 1, 'request in ring line %d lost in ring reset' % line)
            return
        word = stim.slots.get(line)
        if word is None or not self.is_request(word):
            return
        t = Transaction(line, word, stim.meta.get(line, {}))
        core = self.core_seen_in_reset(edge)
        if core == 'maybe':
            raise ModelError('%s in ring line %d is too close to a core reset' % (t.label, line))
        if edge <= self.answer_until:
            raise ModelError('%s in ring line %d races the answer to a request hit by a core reset'
                             % (t.label, line))
        current = self.transaction
        if current is not None and current.idle_ring is not None and edge >= current.idle_ring:
            current = None
        busy = current is not None or edge < self.node_idle_ring
        if busy and core == 'no':
            taken = current.edge if current is not None else -100
            if edge - taken > SURELY_BUSY:
                raise ModelError('%s in ring line %d may find the node busy or idle (%s variant)'
                                 % (t.label, line, self.variant))
        if busy or core == 'yes':
            self.result.responses.append((IMMEDIATE, t.slot(1, 0), edge, t))
            self.log(5 * edge + 1, '%s in ring line %d: immediate error' % (t.label, line))
            return
        if self.transaction is not None and self.transaction.open:
            raise ModelError('%s in ring line %d within the open window of %s'
                             % (t.label, line, self.transaction.label))
        self.transaction = t
        self.log(5 * edge + 1, '%s taken in ring line %d' % (t.label, line))
        fall = self.core_fall_sampled(edge)
        if fall is not None:
            # The core half is already in reset, so the request ends at fall+2 without an access
            t.landed = -1
            self.end_with_error(t, fall, self.core_release_ring(5 * fall + 1))
            self.transaction = None
            self.log(5 * edge + 1, '%s ended by a core reset first sampled at ring edge %d' % (t.label, fall))

    @staticmethod
    def is_request(word):
        return (word >> 39) & 1 == 0 and (word >> 35) & 0xF == 1

    def answer(self, t, error, data, key, idle):
        flags = 0
        if data is None:
            data = 0
            flags = NO_DATA
        t.response = (flags, t.slot(error, data), key, t)
        self.result.responses.append(t.response)
        t.idle_ring = idle
        self.node_idle_ring = idle

    def land_now(self, t, e):
        beats = self.stim.beats
        if t.exact:
            if e < t.early:
                return False
            if t.kind == 'bs':
                return not (self.enable and beats.get(e - 2) is not None)
            if t.kind == 'to':
                return e - 1 not in self.position_issues
            return True
        if self.variant == 'early':
            if e < t.early:
                return False
            if t.kind == 'bs':
                return beats.get(e - 2) is None
            if t.kind == 'to':
                return e - 1 not in self.position_issues
            return True
        if e < t.late:
            return False
        if t.kind == 'bs':
            return beats.get(e - 2) is None and beats.get(e - 3) is None and beats.get(e - 4) is None
        if t.kind == 'to':
            issues = self.any_issues
            return e - 1 not in issues and e - 2 not in issues and e - 3 not in issues
        return True

    def execute(self, t, e, respond=True):
        addr = t.addr
        error = 0
        data = t.data
        enabled = self.enable
        if t.kind == 'reg':
            if t.write:
                if addr == ID or addr not in REGISTERS:
                    error = 1
                elif addr in (NTONES0, NTONES1, NBITS0, NBITS1) and enabled and self.in_use(addr & 1):
                    error = 1
                elif addr in (CW_LEN, CW_SHORT) and enabled:
                    error = 1
                else:
                    self.write_register(addr, t.data, e)
                    self.unknown_regs.discard(addr)
                if not error and t.data != t.data & REGISTER_MASK.get(addr, 0xFFFF):
                    data = None
            elif addr not in REGISTERS:
                error = 1
            elif addr in self.unknown_regs:
                data = None
            else:
                data = self.read_register(addr)
        elif t.kind in ('bs', 'to'):
            table = self.tab_bs if t.kind == 'bs' else self.tab_to
            copy = (addr >> 11) & 1
            index = addr & 0x7FF
            if t.write:
                if enabled and self.in_use(copy):
                    error = 1
                else:
                    table[copy][index] = t.data
            else:
                data = table[copy][index]
        else:
            error = 1
        t.landed = e
        if not respond:
            self.log(e, '%s lands without a response: %s' % (t.label, 'error' if error else 'good'))
            return
        ring = (e + 4) // 5
        key = ring + 6
        if t.exact:
            # ack rises at clk edge e+1 after a register access, g+4 = e+3 after a table grant
            t.ready = self.ring_edge_after_edge(e + 1 if t.kind == 'reg' else e + 3)
            t.sent = key = self.first_empty(t.ready + RESPONSE_READY)
        self.answer(t, error, data, key, ring + IDLE_AFTER_LAND)
        self.log(e, '%s lands: %s' % (t.label, 'error' if error else 'good'))

    def orphan_access(self, c):
        # An access whose node went into ring reset stands if it is made by the edge the reset
        # allows, and gets no response either way.
        t, last = self.orphan
        if c > last:
            self.orphan = None
            self.log(c, '%s cancelled by the ring reset' % t.label)
        elif self.land_now(t, c):
            if not t.exact:
                raise ModelError('ring reset races the access of %s at edge %d (%s variant)'
                                 % (t.label, c, self.variant))
            self.orphan = None
            self.execute(t, c, respond=False)

    def read_register(self, addr):
        if addr == CTRL:
            return self.enable | (self.start_copy << 1)
        if addr == STATUS:
            return self.status_value()
        if addr == DROP_COUNT:
            return self.drop_count
        if addr in (NTONES0, NTONES1):
            return self.ntones[addr & 1]
        if addr in (NBITS0, NBITS1):
            return self.nbits[addr & 1]
        if addr == CW_LEN:
            return self.cw_len
        if addr == CW_SHORT:
            return self.cw_short
        return ID_VALUE

    def write_register(self, addr, data, e):
        if addr == CTRL:
            was = self.enable
            self.enable = data & 1
            self.start_copy = (data >> 1) & 1
            if not self.enable:
                if was:
                    self.stopping = True
                else:
                    self.clear_datapath()
            elif not was:
                if self.cw_len == 0 or {CW_LEN, CW_SHORT} & self.unknown_regs:
                    raise ModelError('datapath enabled without a codeword length')
                self.clear_datapath()
            self.log(e, 'CTRL = %d' % (data & 3))
        elif addr == STATUS:
            self.sticky &= ~(data & 0xF)
        elif addr == DROP_COUNT:
            self.drop_count = self.cycle_drops.get(e - 1, 0)
        elif addr in (NTONES0, NTONES1):
            self.ntones[addr & 1] = data & 0x7FF
        elif addr in (NBITS0, NBITS1):
            self.nbits[addr & 1] = data & 0x7FFF
        elif addr == CW_LEN:
            self.cw_len = data & 0x1FFF
        elif addr == CW_SHORT:
            self.cw_short = data & 0x1FFF

    # One clk cycle of the datapath and the edge that ends it

    def cycle(self, c):
        stim = self.stim
        e = c + 1
        t = self.transaction
        if t is not None and t.landed is None and self.land_now(t, c):
            self.execute(t, c)
        if self.orphan is not None:
            self.orphan_access(c)

        out = self.outfifo
        if out:
            self.result.ldpc[c] = out[0]
        if not self.enable:
            self.wcopy = self.start_copy
            if self.stopping:
                self.stop(e)
            return

        # decisions from the state during cycle c
        pop_out = bool(out) and stim.ready[c]
        total = self.cw_len + self.cw_short
        pos = self.fpos
        width = min(12, total - pos)
        need = min(width, max(0, self.cw_len - pos))
        emit = len(self.fbuf) >= need and len(out) < OUTPUT_FIFO
        left = len(self.fbuf) - (need if emit else 0)
        pop_in = bool(self.infifo) and left <= 12
        issue = self.reader_pick(c) if self.credit > 0 else None

        # edge e
        returns = self.late_returns.pop(e, 0)
        if pop_out:
            out.popleft()
        if emit:
            word = width << 60
            for k, value in enumerate(self.fbuf[:need]):
                word |= (value & 0x1F) << (5 * k)
            del self.fbuf[:need]
            last = pos + width == total
            self.fpos = 0 if last else pos + width
            out.append((1 << 66) | ((pos == 0) << 65) | (last << 64) | word)
        if pop_in:
            self.fbuf.extend(self.infifo.popleft())
            returns += 1

        words = self.e10.pop(e, None)
        if words is not None:
            self.infifo.append(words)
            if len(self.infifo) > INPUT_FIFO:
                raise ModelError('framer input FIFO overflow at edge %d' % e)
        words = self.e9.pop(e, None)
        if words is not None:
            if words == 'discard':
                # counted at E10, where a kept word is written into the FIFO
                self.late_returns[e + 1] = self.late_returns.get(e + 1, 0) + 1
            else:
                self.e10[e + 1] = words
        if e in self.pipe:
            # an item that completes no word gives its credit back at E7
            empty = self.pipeline(e)
            if empty:
                self.late_returns[e + 1] = self.late_returns.get(e + 1, 0) + empty

        if issue is not None:
            self.credit -= 1
            self.start_item(issue, e)
        self.credit += returns
        if not 0 <= self.credit <= CREDITS:
            raise ModelError('credit out of range at edge %d' % e)

        self.writer(c, e)

        bank = self.busy_clear.pop(e, None)
        if bank is not None:
            self.busy[bank] = False
            self.log(e, 'bank %d free' % bank)

        arrivals = self.events.pop(e, None)
        if arrivals:
            if self.retired == e and len(self.queue) + len(arrivals) >= QUEUE_DEPTH:
                raise ModelError('queue entry arrives at edge %d as a full queue retires one' % e)
            held = len(self.queue)
            before = ', '.join(map(describe, self.queue))
            lost = 0
            for entry in arrivals:
                if len(self.queue) >= QUEUE_DEPTH:
                    if not entry.fill:
                        raise ModelError('bank entry lost in a full queue at edge %d' % e)
                    self.sticky |= FILL_LOST
                    lost += 1
                    self.log(e, 'fill lost')
                else:
                    self.queue.append(entry)
            if len(arrivals) > 1:
                self.log(e, 'queue of %d entries takes %d events at one edge, %d lost (queue: %s; events: %s)'
                         % (held, len(arrivals), lost, before, ', '.join(map(describe, arrivals))))

        self.buffer_writes(e)

    # Reader

    def reader_pick(self, c):
        queue = self.queue
        if not queue:
            return None
        entry = queue[0]
        if entry.count is None:
            if entry.fill:
                entry.count = (entry.bits + 11) // 12
            else:
                if NTONES0 + entry.copy in self.unknown_regs:
                    raise ModelError('reader starts a bank with an unknown NTONES')
                entry.count = self.ntones[entry.copy]
            if entry.count == 0:
                raise ModelError('queue entry with nothing to issue at cycle %d' % c)
        return entry

    def start_item(self, entry, e):
        item = Item()
        item.entry = entry
        index = entry.issued
        entry.issued += 1
        item.last = entry.issued == entry.count
        self.any_issues.add(e)
        self.result.issues += 1
        pipe = self.pipe
        if entry.fill:
            item.fill = True
            item.count = min(12, entry.bits - 12 * index)
        else:
            item.bank = entry.bank
            item.copy = entry.copy
            item.position = index
            self.position_issues.add(e)
            self.last_read_copy = entry.copy
            pipe.setdefault(e + 1, []).append((1, item))
            pipe.setdefault(e + 4, []).append((4, item))
            if item.last:
                self.busy_clear[e + 4] = entry.bank
        pipe.setdefault(e + 6, []).append((6, item))
        self.in_flight += 1
        if item.last:
            self.queue.pop(0)
            self.retired = e

    def pipeline(self, e):
        returns = 0
        for stage, item in self.pipe.pop(e):
            if stage == 1:
                entry = self.tab_to[item.copy][item.position]
                if entry is None:
                    raise ModelError('reader reads an unknown tab_to entry (copy %d, position %d) at edge %d'
                                     % (item.copy, item.position, e))
                item.tone = entry & 0x7FF
            elif stage == 4:
                self.note_macro(e, 2 * item.bank + (item.tone & 1), 0, item.tone >> 1)
                word = self.sb[item.bank][item.tone & 1][item.tone >> 1]
                if word is None:
                    raise ModelError('reader reads an unknown symbol-buffer word (bank %d, tone %d) at edge %d'
                                     % (item.bank, item.tone, e))
                item.word = word
            else:
                self.in_flight -= 1
                returns += self.packer(item, e)
        return returns

    def packer(self, item, e):
        if item.fill:
            self.pack.extend([0] * item.count)
        else:
            self.pack.extend(unpack_llrs(item.word, (item.word >> 60) & 0xF))
        pack = self.pack
        completed = len(pack) >= 12
        if completed:
            self.deinterleave(tuple(pack[:12]), e + 1)
            del pack[:12]
        if item.last and item.entry.symbol is not None:
            self.result.symbols.append((item.entry.symbol, len(self.dwords)))
        return 0 if completed else 1

    def deinterleave(self, word, e7):
        w = len(self.dwords)
        self.dwords.append(word)
        branches = self.branches
        if w < self.discard:
            self.e9[e7 + 2] = 'discard'
        else:
            j = w % branches
            self.e9[e7 + 2] = self.dwords[w - (branches - 1 - j) * branches]

    # Symbol-buffer accesses and the stop after ENABLE is cleared

    def note_macro(self, e, macro, write, address):
        self.result.macros.setdefault(e, {})[macro] = (write, address)

    def buffer_writes(self, e):
        writes = self.sb_writes.pop(e, None)
        if writes:
            for bank, k, even, odd in writes:
                self.sb[bank][0][k] = even
                self.sb[bank][1][k] = odd
                self.note_macro(e, 2 * bank, 1, k)
                self.note_macro(e, 2 * bank + 1, 1, k)

    def stop(self, e):
        # ENABLE went low at the last edge. The symbol-buffer accesses that this cycle's registers
        # hold still take place at edge e, and the datapath is at its start values from e on.
        for stage, item in self.pipe.get(e, ()):
            if stage == 4:
                self.note_macro(e, 2 * item.bank + (item.tone & 1), 0, item.tone >> 1)
        self.buffer_writes(e)
        self.log(e, 'datapath stopped')
        self.clear_datapath()

    # Writer

    def writer(self, c, e):
        beat = self.stim.beats.get(c - 1)
        if beat is None or self.in_reset(c - 1):
            return
        pair, i0, q0, i1, q1, start, swap = beat
        events = []
        write = False
        if start:
            if swap:
                self.wcopy ^= 1
            cut = self.wbank if self.wstate == OPEN_SYMBOL else None
            if self.wstate == OPEN_SYMBOL:
                self.drop(c, SHORT, self.wsymcopy, self.wbank, events)
            if pair != 0:
                self.drop(c, SHORT, self.wcopy, None, events)
            elif self.busy[0] and self.busy[1]:
                self.drop(c, OVERRUN, self.wcopy, None, events)
            else:
                bank = 1 if self.busy[0] else 0
                if cut is not None:
                    self.log(c, 'start beat drops the open symbol of bank %d and opens bank %d' % (cut, bank))
                self.wstate = OPEN_SYMBOL
                self.wbank = bank
                self.wsymcopy = self.wcopy
                self.wnext = 1
                self.busy[bank] = True
                self.bank_copy[bank] = self.wcopy
                write = True
                self.log(c, 'symbol opens in bank %d with copy %d' % (bank, self.wcopy))
        elif self.wstate == OPEN_SYMBOL:
            if pair == self.wnext:
                write = True
                self.wnext += 1
                if self.wnext == 1024:
                    self.wstate = IDLE
                    events.append(Entry(False, self.wbank, self.wsymcopy, 0, c - 1))
                    self.log(c, 'symbol complete in bank %d' % self.wbank)
            else:
                self.drop(c, SHORT, self.wsymcopy, self.wbank, events)
        elif self.wstate == IDLE:
            self.sticky |= STRAY
            self.log(c, 'stray beat')
        if write:
            table = self.tab_bs[self.wsymcopy]
            even = table[2 * pair]
            odd = table[2 * pair + 1]
            word_even = None if even is None else buffer_word(even, i0, q0)
            word_odd = None if odd is None else buffer_word(odd, i1, q1)
            self.sb_writes.setdefault(c + WRITE_DELAY, []).append((self.wbank, pair, word_even, word_odd))
        if events:
            self.events.setdefault(c + WRITE_DELAY, []).extend(events)

    def drop(self, c, kind, copy, bank, events):
        # A bank freed here is free for a new symbol on the same beat.
        if bank is not None:
            self.busy[bank] = False
        if NBITS0 + copy in self.unknown_regs:
            raise ModelError('fill with an unknown NBITS')
        bits = self.nbits[copy]
        events.append(Entry(True, None, copy, bits, None))
        self.drop_count = min(0xFFFF, self.drop_count + 1)
        self.cycle_drops[c] = self.cycle_drops.get(c, 0) + 1
        self.sticky |= kind
        self.wstate = DROPPED
        self.log(c, 'symbol dropped (%s), fill of %d LLRs with copy %d'
                 % ('overrun' if kind == OVERRUN else 'short', bits, copy))


def describe(entry):
    if entry.fill:
        return 'fill of %d LLRs' % entry.bits
    issued = '' if entry.count is None else ' at issue %d of %d' % (entry.issued, entry.count)
    return 'bank %d copy %d%s' % (entry.bank, entry.copy, issued)


REGISTERS = (CTRL, STATUS, DROP_COUNT, NTONES0, NTONES1, NBITS0, NBITS1, CW_LEN, CW_SHORT, ID)
REGISTER_MASK = {CTRL: 0x3, STATUS: 0xF, DROP_COUNT: 0xFFFF, NTONES0: 0x7FF, NTONES1: 0x7FF,
                 NBITS0: 0x7FFF, NBITS1: 0x7FFF, CW_LEN: 0x1FFF, CW_SHORT: 0x1FFF}
