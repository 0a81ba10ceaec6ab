# Testbench runs: each function builds the stimulus of one run

import heapq
import random

from block import (CTRL, CW_LEN, CW_SHORT, DROP_COUNT, ID, NBITS0, NBITS1, NTONES0, NTONES1,
                   STATUS, Block)
from demap import bit_distances, constellation, grid_bits, signed12, tone_llrs
from stimulus import Builder, entry, table_bits, tone_source
from farend import FarEnd

SYMBOL_PERIOD = 2083
SHORT_BIT = 2
MAX_FILL = 32760


# Shared steps

def small_table(rng, positions, tones, bits=None, parities=None, scales=None):
    """A tone-order table of `positions` entries over `tones` distinct tones. Returns the
    positions (tone per position) and the tab_bs entries."""
    chosen = []
    while len(chosen) < tones:
        tone = rng.randrange(2048)
        if tone not in chosen:
            chosen.append(tone)
    entries = {}
    for tone in chosen:
        b = rng.choice(bits) if bits else rng.randrange(1, 13)
        exp, mant = scales(rng) if scales else (rng.randrange(9, 15), rng.randrange(96, 256))
        entries[tone] = entry(b, exp, mant)
    order = []
    even = [t for t in chosen if t % 2 == 0] or chosen
    odd = [t for t in chosen if t % 2 == 1] or chosen
    for p in range(positions):
        if parities:
            pool = odd if parities[p % len(parities)] else even
        else:
            pool = chosen
        order.append(pool[rng.randrange(len(pool))] if p >= len(chosen) or parities else chosen[p])
    return order, entries


def warm_fills(branches):
    """Equal fill lengths that together carry exactly the deinterleaver's start-up words."""
    words = (branches - 1) * branches
    count = -(-12 * words // MAX_FILL)
    while words % count:
        count += 1
    return [12 * words // count] * count


def start(b, cw, copy0, copy1=None, preload=()):
    """Resets, codeword, tables, then enable with copy 1 as the fill copy. Returns the first
    clk cycle that is safely after the enable."""
    b.prologue()
    for addr, data in preload:
        b.write(addr, data)
    b.codeword(*cw)
    b.load_copy(0, *copy0)
    fills = warm_fills(b.branches)
    if copy1 is not None:
        b.load_copy(1, copy1[0], copy1[1], extra_bits=fills[0])
    else:
        b.write(NTONES1, 1)
        b.write(NBITS1, fills[0])
    line = b.enable(start_copy=1)
    b.fills = fills
    return b.clk_of(line) + 160


def warm_up(b, cycle):
    """Short symbols whose fills push the deinterleaver's start-up words out. Copy 1 must be
    the writer's copy and hold the first fill length."""
    for index in range(len(b.fills)):
        b.short_symbol(cycle + 2 * index)
    return cycle + 2 * len(b.fills) + 8


def after_warm(b, cycle, least):
    """First real symbol: its third successor must find the bank behind the warm-up fill free."""
    return cycle + max(least, b.discard - 1800)


def flush(b, cycle, copy, line=None):
    """Pushes the last real words out with a fill from `copy`, which must not be in use, and
    a flagged short symbol that swaps to it."""
    at = b.write(NBITS0 + copy, warm_fills(b.branches)[0], at=line)
    cycle = max(cycle, b.clk_of(at) + 150)
    for index in range(len(warm_fills(b.branches))):
        b.short_symbol(cycle + 2 * index, swap=index == 0)
    length, short = b.codeword_setting
    b.at_least(cycle + b.discard * (length + short) // length + 800)
    return cycle


# Runs

def workload(branches):
    """Sustained stream at 1,800 loaded tones and 16,384 soft bits, 12-bit tones grouped, the
    heaviest shortening within the specification's bound, and a table swap."""
    b = Builder('workload', 1101, branches)
    b.flags = 1
    rng = b.rng
    tones = rng.sample(range(2048), 96)
    heavy, light = tones[:48], tones[48:]
    entries = {t: entry(12, rng.randrange(10, 15), rng.randrange(96, 256)) for t in heavy}
    entries.update({t: entry(8, rng.randrange(10, 15), rng.randrange(96, 256)) for t in light})
    group = 496
    positions = [light[rng.randrange(48)] for _ in range(1800 - group)]
    positions += [heavy[rng.randrange(48)] for _ in range(group)]
    assert table_bits(positions, entries) == 16384

    swap_order, swap_entries = small_table(rng, 24, 16)

    b.prologue()
    b.codeword(966, 174)
    b.load_copy(0, positions, entries)
    b.load_copy(1, swap_order, swap_entries)
    line = b.enable(start_copy=0)

    source = tone_source(rng, {**entries, **swap_entries})
    first = b.clk_of(line) + 200
    swaps = {9: True, 10: True}
    for s in range(13):
        end = first + SYMBOL_PERIOD * (s + 1) - 1
        span = 1024 if s % 3 != 1 else SYMBOL_PERIOD
        b.symbol(0, span=span, end=end, swap=swaps.get(s, False), tones=source)
    b.at_least(first + SYMBOL_PERIOD * 14 + 200)
    return b



def any_scale(rng):
    return rng.randrange(16), rng.randrange(256)


def gaps(branches):
    """Beats with random gaps, tone parities that alternate and repeat in tone order, bit
    loads 0 to 15 (above 12 is unloaded) and random scales."""
    b = Builder('gaps', 2202, branches)
    rng = b.rng
    parities = [0, 1, 0, 0, 1, 1, 0, 1, 1, 1, 0, 0, 0, 1, 0, 1, 0, 1]
    bits = list(range(1, 13)) * 3 + [0, 13, 15]
    order, entries = small_table(rng, 30, 22, bits=bits, parities=parities, scales=any_scale)

    # One tone of each parity sits just below a rounding step of the sign bits' LLR: with
    # b = 12, exp = 8 and mant = 89, a received 46 gives M_s * mant = 2047, so L rounds to 0
    # and a product that is 2 too large would give 1.
    edge_tones = set()
    for parity in (0, 1):
        tone = next(t for t in order if t % 2 == parity)
        entries[tone] = entry(12, 8, 89)
        edge_tones.add(tone)
    cycle = start(b, (200, 40), (order, entries))
    cycle = warm_up(b, cycle)

    noisy = tone_source(rng, entries, noise_free_share=0.3)

    def source(tone):
        if tone in edge_tones:
            return 46, 46
        return noisy(tone)
    cycle = after_warm(b, cycle, 400)
    spans = [1024, 1400, 1024, 2300, 1100, 1800, 1024]
    for s, span in enumerate(spans):
        last = b.symbol(cycle, span=span, swap=(s == 0), tones=source)
        for _ in range(6):
            stray_swap = rng.randrange(cycle + 1, last)
            if stray_swap in b.beats:
                pair, i0, q0, i1, q1, start_flag, _ = b.beats[stray_swap]
                b.beats[stray_swap] = (pair, i0, q0, i1, q1, start_flag, 1)
        cycle = last + 1 + rng.choice([0, 1, 3, 40, 250])
    b.junk_idle(0, cycle)
    flush(b, cycle + 100, 1)
    return b


def ring(branches):
    """Register and table accesses, refused writes, a request while busy, foreign slots."""
    b = Builder('ring', 3303, branches)
    rng = b.rng
    b.prologue()

    # Reset values and the address map
    for addr in (ID, CTRL, STATUS, DROP_COUNT, NTONES0, NTONES1, NBITS0, NBITS1, CW_LEN, CW_SHORT):
        b.read(addr)
    for addr in (0x03, 0x0A, 0x0E, 0x10, 0xFF, 0x0100, 0x3FFF, 0x5000, 0x7FFF, 0x9000, 0xC000, 0xFFFF):
        b.read(addr)
        b.write(addr, rng.getrandbits(16))
    b.write(ID, 0x0000)
    b.read(ID)

    # Unused bits are ignored on write and read as 0
    for addr in (NTONES0, NTONES1, NBITS0, NBITS1, CW_LEN, CW_SHORT):
        b.write(addr, 0xFFFF)
        b.read(addr)
    b.write(CTRL, 0xFFFE)
    b.read(CTRL)
    b.read(STATUS)
    b.write(CTRL, 0x0000)
    b.read(STATUS)
    b.write(STATUS, 0xFFFF)
    b.read(STATUS)
    b.write(DROP_COUNT, 0x5A5A)
    b.read(DROP_COUNT)

    # Four entries of one word, then one rewritten: the bit mask keeps the others
    for base in (0x4000 | 0x124, 0x4800 | 0x7FC, 0x8000 | 0x010, 0x8800 | 0x3F8):
        for i in range(4):
            b.write(base + i, rng.getrandbits(16))
        b.write(base + 2, rng.getrandbits(16))
        for i in range(4):
            b.read(base + i)

    # A request while the node is busy gets an error in its own slot
    for offset in (1, 2, 3):
        line = b.read(ID)
        b.read(NTONES0, at=line + offset, gap=0, busy=True)
    line = b.write(NBITS0, 0x1234)
    b.write(NBITS0, 0x4321, at=line + 1, gap=0, busy=True)
    b.read(NBITS0)

    # Foreign slots pass through, also between a request and its response
    line = b.read(CW_LEN)
    foreign = [(0 << 35) | (1 << 33) | (0x0004 << 16) | 0xBEEF,
               (2 << 35) | (0x8001 << 16),
               (15 << 35) | (1 << 34) | (0x0000 << 16) | 0x0001,
               (1 << 39) | (3 << 35) | (0x0002 << 16) | 0x0007,
               (1 << 39) | (1 << 35) | (1 << 32) | (0x0100 << 16)]
    for offset, word in zip((1, 2, 4, 5, 8), foreign):
        b.foreign(line + offset, word)
    line = b.ring_free + 4
    for offset in range(8):
        b.foreign(line + 2 * offset, foreign[offset % len(foreign)] ^ (offset << 20))
    for offset in range(40):
        b.ring_junk[line + 20 + offset] = rng.getrandbits(40)
    b.wait_ring(line + 70)

    # Datapath with copy 0 loaded, copy 1 as the fill copy
    order, entries = small_table(rng, 20, 14, bits=[2, 4, 6, 8, 10, 12])
    b.codeword(96, 24)
    b.load_copy(0, order, entries)
    fills = warm_fills(branches)
    b.write(NTONES1, 1)
    b.write(NBITS1, fills[0])
    b.fills = fills
    listed = order[0]
    b.write(0x4800 | listed, 0x5A5A)
    b.write(0x8800 | 5, 0x0123)
    b.write(CTRL, 0x0002)
    b.read(STATUS)
    line = b.enable(start_copy=1)
    b.read(CTRL)

    # Copy 1 is the writer's copy: its writes are refused, and so is the codeword length
    for addr, data in ((NBITS1, 100), (NTONES1, 7), (0x4800 | listed, 0x1111), (0x8800 | 5, 9),
                       (CW_LEN, 12), (CW_SHORT, 0)):
        b.write(addr, data)
        b.read(addr)
    # Copy 0 is not in use yet
    new_entry = (entries[listed] & 0xF000) | 0x0C80
    entries[listed] = new_entry
    b.write(0x4000 | listed, new_entry)
    b.read(0x4000 | listed)
    b.write(0x8000 | 25, 0x0ABC)
    b.read(0x8000 | 25)

    cycle = b.clk_of(b.ring_free) + 100
    cycle = warm_up(b, cycle)
    source = tone_source(rng, entries)
    first = after_warm(b, cycle, 300)
    last = b.symbol(first, swap=True, tones=source)
    second = last + 1
    last = b.symbol(second, tones=source)

    # Copy 0 is now in use, copy 1 is free
    b.wait_ring(b.ring_of(first + 40))
    b.write(0x4000 | listed, 0x2222)
    b.write(NBITS0, 5)
    b.write(0x4800 | order[1], 0x3333)
    b.read(0x4800 | order[1])
    b.write(NBITS1, fills[0] - 12)

    # A tab_bs read waits for a cycle without a beat
    b.wait_ring(b.ring_of(second + 100))
    b.read(0x4000 | listed)
    b.read(0x4000 | order[1])

    # Status once the datapath is quiet: SHORT from the warm-up symbol, the writer on copy 0
    b.wait_ring(b.ring_of(last + 3000))
    b.read(STATUS)
    b.read(DROP_COUNT)
    b.write(STATUS, SHORT_BIT)
    b.read(STATUS)
    b.write(DROP_COUNT, 0)
    b.read(DROP_COUNT)

    # Disabled again, the codeword length is taken
    b.write(CTRL, 0)
    b.active = False
    b.write(CW_LEN, 120)
    b.read(CW_LEN)
    b.read(STATUS)
    b.read(0x8000 | 25)
    return b


def backpressure(branches):
    """Codeword length 12k+6 with heavy shortening and long random ldpc_ready gaps."""
    b = Builder('backpressure', 4404, branches)
    rng = b.rng
    order, entries = small_table(rng, 22, 16, bits=[5, 7, 9, 10, 11, 12, 12, 12])
    cycle = start(b, (102, 90), (order, entries))
    cycle = warm_up(b, cycle)
    source = tone_source(rng, entries)

    # A fill copy of 1,000 words for volume
    first = after_warm(b, cycle, 200)
    last = b.symbol(first, swap=True, tones=source)
    b.wait_ring(b.ring_of(first + 40))
    b.write(NBITS1, 9606)
    cycle = last + 1
    plan = ['real', 'fill', 'real', 'real', 'real']
    for kind in plan:
        if kind == 'fill':
            b.short_symbol(cycle, swap=True)
            cycle += 2
            last = b.symbol(cycle, span=1300, swap=True, tones=source)
        else:
            last = b.symbol(cycle, span=rng.choice([1024, 1200, 1600]), tones=source)
        cycle = last + 1 + rng.randrange(300, 900)

    # ldpc_ready: long gaps of hundreds of cycles, and short random ones
    n = first
    end = cycle + 3000
    while n < end:
        if rng.random() < 0.5:
            low = rng.randrange(60, 450)
            b.hold_ready(n, n + low)
            n += low + rng.randrange(20, 300)
        else:
            for m in range(n, n + 200):
                if rng.random() < 0.45:
                    b.hold_ready(m, m + 1)
            n += 200
    b.at_least(end + 1500)
    return b


def drops(branches):
    """Overrun of a flagged symbol behind a held ldpc_ready, a short flagged symbol, an
    out-of-order beat, a 1,025th beat, stray beats and lost fills, with the symbols after
    them checked."""
    b = Builder('drops', 5505, branches)
    rng = b.rng
    order0, entries0 = small_table(rng, 20, 14, bits=[10, 11, 12])
    order1, entries1 = small_table(rng, 16, 12, bits=[3, 5, 7, 9])
    cycle = start(b, (150, 30), (order0, entries0), (order1, entries1))
    cycle = warm_up(b, cycle)
    source = tone_source(rng, {**entries0, **entries1})

    # s0 on copy 0, then copy 1 gets its real fill length
    s0 = after_warm(b, cycle, 300)
    last = b.symbol(s0, swap=True, tones=source)
    b.wait_ring(b.ring_of(s0 + 40))
    b.write(NBITS1, table_bits(order1, entries1))

    # ldpc_ready held low from the read-out of s1: the reader stalls in s2, s3 fills the
    # other bank and s4, which swaps to copy 1, finds both banks busy
    s1 = last + 1
    last = b.symbol(s1, tones=source)
    hold_from = last + 8
    last = b.symbol(last + 1, tones=source)
    last = b.symbol(last + 1, tones=source)
    s4 = last + 1
    last = b.symbol(s4, swap=True, tones=source)
    b.hold_ready(hold_from, s4 + 20)

    # Symbols on copy 1 after the dropped swap
    last = b.symbol(last + 1, tones=source)
    last = b.symbol(last + 1, span=1300, tones=source)

    # A short flagged symbol back to copy 0, cut by the next symbol
    cut = last + 1
    for k in range(300):
        b.beat(cut + k, k, start=(k == 0), swap=(k == 0))
    last = b.symbol(cut + 300, tones=source)

    # An out-of-order beat drops the symbol, its remaining beats are ignored
    pairs = list(range(1024))
    pairs[500] = 501
    last = b.symbol(last + 1, tones=source, pairs=pairs)

    # A complete symbol, a 1,025th beat and stray beats
    last = b.symbol(last + 1, tones=source)
    b.beat(last + 1, 0)
    b.beat(last + 2, 1)
    for k in range(5):
        b.beat(last + 40 + 7 * k, rng.randrange(1024))
    cycle = last + 100

    # Lost fills: with ldpc_ready low the reader stalls inside a fill, and short symbols
    # keep coming until the queue is full
    last = b.symbol(cycle, tones=source)
    b.hold_ready(last - 40, last + 300)
    for k in range(8):
        b.short_symbol(last + 1 + 3 * k, pair=3 + k)
    cycle = last + 1200

    b.wait_ring(b.ring_of(cycle + 2500))
    b.read(STATUS)
    b.read(DROP_COUNT)
    flush(b, b.clk_of(b.ring_free) + 200, 1)
    return b


def double_drop(branches):
    """Two queue events at one edge while the reader queue holds three entries: a short symbol
    dropped by the next feq_sym_start and a new symbol dropped at once. The first enters and
    the second is lost, which sets FILL_LOST."""
    b = Builder('double_drop', 1515, branches)
    b.flags = 2
    rng = b.rng
    order, entries = small_table(rng, 64, 40, bits=[12])
    cycle = start(b, (150, 30), (order, entries))
    warm = cycle
    cycle = warm_up(b, cycle)
    source = tone_source(rng, entries)

    # s0 on copy 0 with ldpc_ready low from its last beat, so the reader stalls inside it
    # once the warm-up fills are read
    last = b.symbol(after_warm(b, cycle, 300), swap=True, tones=source)
    stalled = max(last + 100, warm + b.discard + 300)
    b.hold_ready(last, stalled + 1000)

    # Two short symbols behind s0 give the second and third entries
    b.short_symbol(stalled, pair=3)
    b.short_symbol(stalled + 3, pair=4)
    b.wait_ring(b.ring_of(stalled + 20))
    b.read(STATUS)

    # A symbol opens in bank 1 and is cut after 100 beats by a flagged beat with a pair index
    # other than 0, which swaps to copy 1. Its fill (copy 0) is the fourth entry, and the fill
    # of the new symbol (copy 1, another length) is lost.
    cut = stalled + 400
    for k in range(100):
        b.beat(cut + k, k, start=(k == 0))
    b.beat(cut + 100, 7, start=True, swap=True)
    b.situations.append('queue of 3 entries takes 2 events at one edge, 1 lost')
    b.wait_ring(b.ring_of(cut + 160))
    b.read(STATUS)
    b.read(DROP_COUNT)

    # Back to copy 0 once the queue has drained, then the last words pushed out
    cycle = stalled + 1400
    last = b.symbol(cycle, swap=True, tones=source)
    last = b.symbol(last + 1, tones=source)
    flush(b, last + 60, 1)
    return b


def short_cut(branches):
    """A symbol cut short by the next feq_sym_start while the other bank is being read: the new
    symbol takes the bank that the short one frees. Then the same with bank 1 free, where the
    new symbol takes the freed bank 0."""
    b = Builder('short_cut', 1919, branches)
    b.flags = 2
    rng = b.rng
    tones = rng.sample(range(2048), 64)
    entries = {tone: entry(12, rng.randrange(10, 15), rng.randrange(96, 256)) for tone in tones}
    positions = [tones[rng.randrange(len(tones))] for _ in range(1365)]
    b.prologue()
    b.codeword(120, 0)
    b.load_copy(0, positions, entries)
    line = b.enable(start_copy=0)
    source = tone_source(rng, entries)

    # A fills bank 0 and is read out for about 1,400 cycles. B opens in bank 1 and is cut after
    # 100 beats by C, which must open in bank 1 although bank 0 is still busy.
    first = b.clk_of(line) + 200
    last = b.symbol(first, tones=source)
    for k in range(100):
        b.beat(last + 1 + k, k, start=k == 0, data=list(source(2 * k)) + list(source(2 * k + 1)))
    cut = last + 101
    last = b.symbol(cut, tones=source)
    b.situations.append('start beat drops the open symbol of bank 1 and opens bank 1')
    b.read(STATUS, at=b.ring_of(cut + 200))
    b.read(DROP_COUNT)

    # Both banks free again: A' opens in bank 0 and is cut by C', which must open in bank 0
    cut = last + 5000
    for k in range(200):
        b.beat(cut - 200 + k, k, start=k == 0, data=list(source(2 * k)) + list(source(2 * k + 1)))
    last = b.symbol(cut, tones=source)
    b.situations.append('start beat drops the open symbol of bank 0 and opens bank 0')
    b.read(STATUS, at=b.ring_of(cut + 200))
    b.read(DROP_COUNT)

    # The reader still has the fill of A' and all of C' ahead of the last fills
    flush(b, last + 2800, 1)
    return b


def drop_count(branches):
    """A start beat with pair index 5 while a symbol is open drops both at one edge. A write to
    DROP_COUNT lands at the edge at which both drops count, one edge later and two edges later."""
    b = Builder('drop_count', 1616, branches)
    b.prologue()
    b.codeword(12, 0)
    b.write(NBITS0, 24)
    line = b.enable(start_copy=0)
    b.wait_ring(line + 40)
    for later in (0, 1, 2):
        line = b.ring_free
        # exact: the register is written at clk edge 5 * line + 12, and the double drop counts
        # at the edge after the cycle of its beat
        written = 5 * line + 12
        double = written - 1 - later
        for k in range(10):
            b.beat(double - 12 + k, k, start=k == 0)
        b.beat(double - 1, 5, start=True)
        b.write(DROP_COUNT, 0x00A5, at=line, exact=True)
        b.read(DROP_COUNT)
        b.read(STATUS)
    b.situations.append('symbol dropped (short), fill of 24 LLRs')
    return b


def core_reset_fall(branches):
    """A register write in each ring cycle around the fall of rst_n, from well before the first
    ring edge j that samples it low (answered as captured, or as an error that the node sees
    after the capture) to j+3 (refused in its own slot), each on an idle node and read back
    once the core is out of reset. A request sampled at j or j+1 is taken and ended at j+2, and
    its error goes out at j+3, or behind foreign slots at j+6. Requests at j and j+1 are then
    repeated at each clk phase of the fall with the slot of j+3 empty."""
    b = Builder('core_reset_fall', 1717, branches)
    b.prologue()
    variants = [(offset, index % 5, offset in (0, 1)) for index, offset in enumerate(range(-8, 4))]
    variants += [(offset, phase, False) for offset in (0, 1) for phase in range(5)]
    for index, (offset, phase, crowded) in enumerate(variants):
        line = b.ring_free + 12
        seen = line + 1 - offset
        # clk lines 5j-3 to 5j+1 are first sampled at ring edge j
        fall = 5 * seen - 3 + phase
        b.write(NTONES0, 0x100 + index, at=line, exact=True, gap=1)
        if crowded:
            # foreign slots at ring edges j+3 to j+5 hold the error back to j+6
            for k in range(3):
                b.foreign(seen + 2 + k, (2 << 35) | ((0x0040 + k) << 16) | index)
        b.core_reset(fall)
        release = Block.ring_edge_after(fall + 20)
        b.wait_ring(release + 8)
        b.read(NTONES0)
        b.read(ID)
    b.situations.append('ended by a core reset first sampled at ring edge')
    b.situations.append('core reset turns the captured response to')
    b.situations.append('core reset leaves the captured response to')
    return b


def ring_reset_access(branches):
    """A ring reset at the minimum length around the access of a register write (disabled) and
    of a tab_bs write (enabled, the grant pushed by stray beats one cycle at a time), each
    read back once the node is out of reset."""
    b = Builder('ring_reset_access', 1818, branches)
    b.prologue()
    for index, addr in enumerate((NTONES1, CW_LEN)):
        for offset in (0, 1, 2):
            b.write(addr, 0x40 + 8 * index + offset)
            line = b.write(addr, 0x3C0 + 8 * index + offset, exact=True, gap=1)
            b.ring_reset(line + 1 + offset)
            b.wait_ring(line + 1 + offset + 4 + 2)
            b.read(addr)

    b.codeword(24, 0)
    b.write(NBITS0, 24)
    line = b.enable(start_copy=0)
    b.wait_ring(line + 40)
    for wait in range(3, 10):
        address = 0x4800 | (0x120 + wait)
        b.write(address, 0x1000 + wait)
        line = b.ring_free
        b.write(address, 0x2000 + wait, at=line, exact=True, gap=1)
        # the request's first clk edge is c = 5 * line + 7, and the grant is in cycle c+4+wait
        first = 5 * line + 7
        for n in range(wait):
            b.beat(first + 3 + n, 100 + n)
        b.ring_reset(line + 3)
        b.wait_ring(line + 3 + 4 + 2)
        b.read(address)
    b.read(STATUS)
    b.situations.append('ring reset cancels')
    b.situations.append('lands without a response')
    return b


def reprogram(b, cw, order, entries):
    """Registers after a core reset: the tables are kept, the registers are not."""
    b.active = False
    b.codeword(*cw)
    b.write(NTONES0, len(order))
    b.write(NBITS0, table_bits(order, entries))
    b.write(NTONES1, 1)
    b.write(NBITS1, warm_fills(b.branches)[0])
    line = b.enable(start_copy=1)
    return b.clk_of(line) + 160


def first_after_core_reset(b, cycle, length=20):
    """A core reset while the node is idle, a request in the first ring cycle after it (an
    immediate error) and one once the crossing is out of reset."""
    b.core_reset(cycle, length)
    release = 10 * (cycle + length) + 6
    line = (release - 23) // 50
    b.read(ID, at=line, gap=1)
    b.read(ID, at=line + 8)
    b.read(CTRL)
    return line


def core_reset(branches):
    """rst_n at the minimum length in mid-traffic during a pending table write, a request in
    the first ring cycle after a reset, then the restart after re-enable."""
    b = Builder('core_reset', 6606, branches)
    rng = b.rng
    order, entries = small_table(rng, 24, 16, bits=[6, 8, 9, 10, 12])
    cw = (132, 36)
    cycle = start(b, cw, (order, entries), preload=[(0x4800 | 77, 0x0ACE)])
    cycle = warm_up(b, cycle)
    source = tone_source(rng, entries)

    first = after_warm(b, cycle, 300)
    last = b.symbol(first, swap=True, tones=source)
    second = last + 1
    last = b.symbol(second, tones=source)
    third = last + 1
    last = b.symbol(third, tones=source)

    # A tab_bs write to the shadow copy waits behind the beats of the third symbol and is
    # answered with an error when the core reset comes
    line = b.write(0x4800 | 77, 0x1DEA, at=b.ring_of(third + 100), gap=60)
    hit = b.clk_of(line) + 150
    b.core_reset(hit)
    b.wait_ring(b.ring_of(hit + 20) + 12)
    b.read(0x4800 | 77)
    b.read(NTONES0)

    # A request in the first ring cycle after a reset of an idle node
    first_after_core_reset(b, b.clk_of(b.ring_free) + 40)

    # The far end keeps sending; the host reprograms and enables again
    cycle = reprogram(b, cw, order, entries)
    b.at_least(cycle)
    beat_from = b.clk_of(b.ring_free)
    cycle = warm_up(b, max(cycle, beat_from + 20))
    last = b.symbol(after_warm(b, cycle, 200), swap=True, tones=source)
    last = b.symbol(last + 1, span=1500, tones=source)
    last = b.symbol(last + 1, tones=source)
    flush(b, last + 60, 1, line=b.ring_of(last - 400))
    return b


def ring_reset(branches):
    """ring_rst_n at the minimum length during a pending write and a pending read while the
    datapath runs on, and a request in the first ring cycle after each."""
    b = Builder('ring_reset', 7707, branches)
    rng = b.rng
    order, entries = small_table(rng, 24, 16, bits=[4, 6, 8, 12])
    cycle = start(b, (180, 12), (order, entries), preload=[(0x4800 | 300, 0x0BAD), (0x4800 | 301, 0x0C0D)])
    cycle = warm_up(b, cycle)
    source = tone_source(rng, entries)

    symbols = []
    last = after_warm(b, cycle, 300)
    for _ in range(6):
        start_cycle = last + 1 + rng.randrange(20, 80)
        last = b.symbol(start_cycle, swap=not symbols, tones=source)
        symbols.append(start_cycle)

    # A pending tab_bs write, cancelled by a ring reset; the entry keeps its value. The
    # first request after the reset is taken.
    line = b.write(0x4800 | 300, 0x1111, at=b.ring_of(symbols[2] + 100), gap=3)
    b.ring_reset(line + 3)
    b.read(0x4800 | 300, at=line + 3 + 4 + 2)
    b.read(ID)

    # A request during the ring reset is lost
    line = b.read(0x4800 | 301, at=b.ring_of(symbols[4] + 100), gap=2)
    b.ring_reset(line + 2)
    b.read(NTONES0, at=line + 3, gap=1, busy=True)
    b.read(ID, at=line + 2 + 4 + 2)
    b.read(0x4800 | 301)
    b.at_least(last + 200)
    flush(b, last + 60, 1, line=b.ring_of(last + 600))
    return b


def both_resets(branches):
    """Both resets together during a pending write, then overlapping in both orders."""
    b = Builder('both_resets', 8808, branches)
    rng = b.rng
    order, entries = small_table(rng, 24, 16, bits=[5, 8, 11, 12])
    cw = (240, 60)
    cycle = start(b, cw, (order, entries), preload=[(0x4800 | 900, 0x0F00)])
    cycle = warm_up(b, cycle)
    source = tone_source(rng, entries)
    last = b.symbol(after_warm(b, cycle, 300), swap=True, tones=source)
    third = last + 1
    last = b.symbol(third, tones=source)

    # Together: the ring reset comes first by 2 ns, so no response is sent
    line = b.write(0x4800 | 900, 0x0F01, at=b.ring_of(third + 100), gap=3)
    ring_line = line + 3
    b.ring_reset(ring_line)
    b.core_reset(5 * ring_line + 2)
    b.wait_ring(ring_line + 12)
    b.read(0x4800 | 900)

    # Core reset first, the ring reset inside it; a request after the ring reset while the
    # core is still in reset gets an immediate error
    cycle = b.clk_of(b.ring_free) + 40
    b.core_reset(cycle, 80)
    ring_line = b.ring_of(cycle) + 3
    b.ring_reset(ring_line)
    b.read(ID, at=ring_line + 4 + 2, gap=1)
    first_after = (10 * (cycle + 80) + 6 - 23) // 50
    b.read(NTONES0, at=first_after, gap=1)
    b.read(ID, at=first_after + 8)

    # Ring reset first, the core reset starting inside it and ending after it
    ring_line = b.ring_free + 4
    b.ring_reset(ring_line, 6)
    cycle = 5 * ring_line + 12
    b.core_reset(cycle, 40)
    first_after = (10 * (cycle + 40) + 6 - 23) // 50
    b.read(CTRL, at=first_after, gap=1)
    b.read(ID, at=first_after + 8)

    cycle = reprogram(b, cw, order, entries)
    cycle = warm_up(b, cycle)
    last = b.symbol(after_warm(b, cycle, 200), swap=True, tones=source)
    last = b.symbol(last + 1, span=1200, tones=source)
    flush(b, last + 60, 1, line=b.ring_of(last - 300))
    return b


def reset_sweep(branches):
    """Ring writes, each hit by a reset at the minimum length at another offset across the
    transfer: a core reset at every clk cycle and a ring reset at every ring cycle of it.
    Reads afterwards give exact data for every entry and register no request addressed."""
    b = Builder('reset_sweep', 9909, branches)
    rng = b.rng
    b.prologue()
    words = [0x4000 | 0x100, 0x4000 | 0x2F4, 0x4800 | 0x308, 0x4800 | 0x7FC,
             0x8000 | 0x010, 0x8000 | 0x51C, 0x8800 | 0x218, 0x8800 | 0x7F0]
    for word in words:
        for i in range(4):
            b.write(word + i, rng.getrandbits(16))
    registers = [NTONES0, NTONES1, NBITS0, NBITS1, CW_LEN, CW_SHORT]
    for addr in registers:
        b.write(addr, rng.getrandbits(11))

    # Core resets at clk offsets 0 to 79 after the request is sampled and ring resets at ring
    # offsets 1 to 8, interleaved; then the registers again and ring resets at 9 to 16, so
    # that the reads at the end find registers that ring resets kept
    trials = [('core', d) for d in range(80)]
    for r in range(8):
        trials.insert(10 * r + 5, ('ring', r + 1))
    trials.append(('registers', 0))
    trials += [('ring', r) for r in range(9, 17)]
    targets = [word + i for word in words for i in (0, 1)] + [NTONES1, NBITS0, CW_SHORT, DROP_COUNT]
    for index, (kind, offset) in enumerate(trials):
        if kind == 'registers':
            for addr in registers:
                b.write(addr, rng.getrandbits(11))
            continue
        target = targets[index % len(targets)]
        line = b.write(target, rng.getrandbits(11), open=True, gap=1)
        if kind == 'core':
            cycle = b.clk_of(line) + 1 + offset
            b.core_reset(cycle)
            b.wait_ring((10 * (cycle + 20) + 6 - 23) // 50 + 9)
        else:
            b.ring_reset(line + offset)
            b.wait_ring(line + offset + 4 + 3)

    for word in words:
        for i in range(4):
            b.read(word + i)
    for addr in registers + [CTRL, STATUS, DROP_COUNT, ID]:
        b.read(addr)
    return b


def swaps(branches):
    """Swaps on consecutive symbols, refused writes to copies in use during traffic, and a
    write to the shadow copy that then becomes active."""
    b = Builder('swaps', 1010, branches)
    rng = b.rng
    order0, entries0 = small_table(rng, 20, 14, bits=[8, 9, 10, 11, 12])
    order1, entries1 = small_table(rng, 18, 12, bits=[2, 4, 6, 8, 10, 12])
    cw = (300, 36)
    cycle = start(b, cw, (order0, entries0), (order1, entries1))
    cycle = warm_up(b, cycle)
    source = tone_source(rng, {**entries0, **entries1})

    s1 = after_warm(b, cycle, 300)
    last = b.symbol(s1, swap=True, tones=source)
    b.wait_ring(b.ring_of(s1 + 40))
    b.write(NBITS1, table_bits(order1, entries1))

    # ldpc_ready held low from the read-out of s1, so the bank of s2 (copy 1) stays busy
    # while s3 is written with copy 0: both copies are in use
    hold_from = last + 20
    s2 = last + 1
    last = b.symbol(s2, swap=True, tones=source)
    s3 = last + 1
    last = b.symbol(s3, swap=True, tones=source)
    hold_to = last + 900
    b.hold_ready(hold_from, hold_to)
    b.wait_ring(b.ring_of(s3 + 60))
    for addr, data in ((NTONES1, 3), (NBITS0, 40), (0x4000 | order0[0], 0x7777),
                       (0x4800 | order1[0], 0x6666), (0x8800 | 2, 5), (NBITS1, 10)):
        b.write(addr, data)
    b.read(NTONES1)
    b.read(0x4800 | order1[0])

    # More consecutive swaps once the reader runs again
    s4 = hold_to + 100
    last = b.symbol(s4, swap=True, tones=source)
    last = b.symbol(last + 1, swap=True, tones=source)

    # Copy 1 is free again: rewrite some of it far ahead of the swap that uses it
    b.wait_ring(b.ring_of(last + 200))
    changed = dict(entries1)
    for tone in list(changed)[:4]:
        value = (changed[tone] & 0xF000) | (rng.randrange(10, 15) << 8) | rng.randrange(64, 256)
        changed[tone] = value
        b.write(0x4800 | tone, value)
    order1 = order1[:16]
    order1[3], order1[7] = order1[7], order1[3]
    b.write(0x8800 | 3, order1[3])
    b.write(0x8800 | 7, order1[7])
    b.write(NTONES1, 16)
    b.write(NBITS1, table_bits(order1, changed))
    b.read(NTONES1)

    s6 = b.clk_of(b.ring_free) + 400
    last = b.symbol(s6, swap=True, tones=source)
    last = b.symbol(last + 1, tones=source)
    last = b.symbol(last + 1, swap=True, tones=source)
    flush(b, last + 60, 1, line=b.ring_of(last + 300))
    return b


def random_mix(branches):
    """A random mix of the above from a random start."""
    b = Builder('random', 1111, branches)
    rng = b.rng
    order0, entries0 = small_table(rng, rng.randrange(14, 26), 12, scales=any_scale,
                                   bits=list(range(0, 14)))
    order1, entries1 = small_table(rng, rng.randrange(10, 20), 10, scales=any_scale)
    length = rng.randrange(24, 400)
    cw = (length, rng.randrange(0, length // 2))
    cycle = start(b, cw, (order0, entries0), (order1, entries1))
    cycle = warm_up(b, cycle)
    source = tone_source(rng, {**entries0, **entries1}, noise_free_share=0.2)
    copy = 1
    cycle = after_warm(b, cycle, rng.randrange(200, 700))
    real_bits = table_bits(order1, entries1)
    nbits1_set = False
    for step in range(9):
        kind = rng.choice(['symbol', 'symbol', 'gaps', 'swap', 'short', 'stray', 'ready'])
        if step == 0:
            kind = 'swap'
        if kind == 'symbol':
            last = b.symbol(cycle, tones=source)
        elif kind == 'gaps':
            last = b.symbol(cycle, span=rng.randrange(1100, 2600), tones=source)
        elif kind == 'swap':
            last = b.symbol(cycle, swap=True, tones=source)
            copy ^= 1
        elif kind == 'short':
            count = rng.randrange(2, 1000)
            for k in range(count):
                b.beat(cycle + k, k, start=(k == 0))
            last = cycle + count - 1
        elif kind == 'stray':
            for k in range(rng.randrange(1, 6)):
                b.beat(cycle + 3 * k, rng.randrange(1024))
            last = cycle + 20
        else:
            span = rng.randrange(100, 500)
            b.hold_ready(cycle, cycle + span)
            last = b.symbol(cycle, tones=source)
        if step == 0:
            b.wait_ring(b.ring_of(cycle + 40))
        if not nbits1_set and copy == 0:
            b.write(NBITS1, real_bits)
            nbits1_set = True
        for _ in range(rng.randrange(0, 3)):
            addr = rng.choice([STATUS, DROP_COUNT, NTONES0, NTONES1, NBITS0, CTRL, ID,
                               0x4000 | order0[0], 0x8000 | 1, 0x4800 | order1[0], 0x8800])
            if addr in (STATUS, CTRL):
                b.read(addr, at=max(b.ring_free, b.ring_of(last + 300)))
            else:
                b.read(addr)
        cycle = last + 1 + rng.choice([0, 0, 10, 100, 600])
    b.junk_idle(0, cycle)
    free = 1 - copy
    flush(b, cycle + 300, free, line=max(b.ring_free, b.ring_of(cycle + 3000)))
    return b


# Received points for the constellation run, by kind. Each gives (r_I, r_Q) for b bits.

def missing_point(rng, b):
    """Inside the decision cell of a grid position that the constellation leaves empty: a
    corner block of a cross, or an empty position of the 2- and 8-point sets."""
    m = grid_bits(b)
    used = {(n_x, n_y) for _, n_x, n_y in constellation(b)}
    half = 1 << (m - 1)
    empty = [(n_x, n_y) for n_x in range(-half, half) for n_y in range(-half, half)
             if (n_x, n_y) not in used]
    if b >= 5:
        extent = 3 << (m - 3)
        empty = [(n_x, n_y) for n_x, n_y in empty if -extent <= n_x < extent and -extent <= n_y < extent]
    n_x, n_y = rng.choice(empty)
    spacing = 1 << (12 - m)
    return tuple(n * spacing + rng.randrange(spacing) for n in (n_x, n_y))


def edge_point(rng, b):
    """One axis on the edge of a block of labels (of one level where there are no blocks),
    exactly or one step off it."""
    m = grid_bits(b)
    spacing = 1 << (12 - m)
    block = spacing << (m - 3) if b >= 5 and b % 2 else spacing
    edges = [j * block for j in range(-(2048 // block) + 1, 2048 // block)]
    step = 1 << (7 - m)
    value = rng.choice(edges) + rng.choice((0, 0, -1, 1, -step, step))
    other = rng.randrange(-2048, 2048)
    return (value, other) if rng.random() < 0.5 else (other, value)


def axis_point(rng, b):
    step = 1 << (7 - grid_bits(b))
    value = rng.choice((0, 0, -1, 1, -step, step))
    other = rng.choice((rng.randrange(-2048, 2048), rng.choice((0, -1, step))))
    return (value, other) if rng.random() < 0.5 else (other, value)


def midpoint_point(rng, b):
    """Exactly midway between two levels on one axis, and on both or at a level on the other."""
    m = grid_bits(b)
    spacing = 1 << (12 - m)
    half = 1 << (m - 1)
    value = rng.randrange(-half + 1, half) * spacing
    other = rng.randrange(-half + 1, half) * spacing
    if rng.random() < 0.4:
        other += spacing >> 1
    return (value, other) if rng.random() < 0.5 else (other, value)


def extreme_point(rng, b):
    value = rng.choice((-2048, -2047, 2046, 2047))
    other = rng.choice((-2048, 2047, rng.randrange(-2048, 2048)))
    return (value, other) if rng.random() < 0.5 else (other, value)


def random_point(rng, b):
    return rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)


POINT_KINDS = (missing_point, edge_point, axis_point, midpoint_point, extreme_point, random_point)
EVEN_KINDS = (edge_point, axis_point, midpoint_point, extreme_point, random_point)


# Regions of the received plane around the odd-b sets. On each axis a level lies inside the
# inner square (zone 0), at the levels of an arm or a corner block (1) or beyond the last level
# of the cross (2). The 8-point set has zone 1 at its arm levels -2 and 1, and the 2-point set
# is all zone 0. A region is (zone of n_X, zone of n_Y), so (1, 0) is an X arm, (2, 0) beyond
# it, (1, 1) an empty corner block; a quadrant is (x < 0, y < 0).

def axis_zone(b, n):
    if b == 1:
        return 0
    if b == 3:
        return 0 if -1 <= n <= 0 else 1
    block = 1 << (grid_bits(b) - 3)
    if -2 * block <= n < 2 * block:
        return 0
    return 1 if -3 * block <= n < 3 * block else 2


def place(b, r_i, r_q):
    shift = 12 - grid_bits(b)
    return (axis_zone(b, r_i >> shift), axis_zone(b, r_q >> shift)), (r_i < 0, r_q < 0)


def nearest_labels(b, labels, x, y):
    """Labels of the points nearest to (x, y), with `labels` the label of each (n_X, n_Y). A
    cross is the union of two bars, the X bar (-3K to 3K-1 by -2K to 2K-1) and the Y bar, and
    the nearest level of a bar is found on each axis alone, both levels where x lies exactly
    midway."""
    if b <= 3:
        distances = [((x - 32 * n_x - 16) ** 2 + (y - 32 * n_y - 16) ** 2, label)
                     for (n_x, n_y), label in labels.items()]
        least = min(distances)[0]
        return [label for distance, label in distances if distance == least]
    block = 1 << (grid_bits(b) - 3)

    def levels(value, extent):
        n = value >> 5
        return {max(-extent, min(extent - 1, k)) for k in ((n - 1, n) if value % 32 == 0 else (n,))}
    candidates = set()
    for x_extent, y_extent in ((3 * block, 2 * block), (2 * block, 3 * block)):
        candidates |= {(n_x, n_y) for n_x in levels(x, x_extent) for n_y in levels(y, y_extent)}
    distances = [((x - 32 * n_x - 16) ** 2 + (y - 32 * n_y - 16) ** 2, labels[n_x, n_y])
                 for n_x, n_y in candidates]
    least = min(distances)[0]
    return [label for distance, label in distances if distance == least]


def reachable(b):
    """(k, positive, region, quadrant) of every LLR sign that some received point of the region
    gives, with the probes (x, y) that give it. The sign of a max-log LLR is the bit of the
    nearest point, and the LLR is nonzero wherever the nearest points agree on that bit. We
    probe the centre of every grid cell that holds a point and nine positions (offsets 1, 16
    and 31 on each axis) of every empty cell. These find the same signs as all 1,024
    positions of every cell do for b up to 9."""
    m = grid_bits(b)
    labels = {(n_x, n_y): label for label, n_x, n_y in constellation(b)}
    half = 1 << (m - 1)
    found = {}
    for n_x in range(-half, half):
        for n_y in range(-half, half):
            region = (axis_zone(b, n_x), axis_zone(b, n_y))
            quadrant = (n_x < 0, n_y < 0)
            offsets = [(16, 16)] if (n_x, n_y) in labels else [(i, j) for i in (1, 16, 31)
                                                                for j in (1, 16, 31)]
            for i, j in offsets:
                x, y = 32 * n_x + i, 32 * n_y + j
                nearest = nearest_labels(b, labels, x, y)
                for k in range(b):
                    values = {(label >> k) & 1 for label in nearest}
                    if len(values) == 1:
                        found.setdefault((k, not values.pop(), region, quadrant), []).append((x, y))
    return found


def region_point(rng, b, region, quadrant):
    """A received point of the region and quadrant: on each axis a level of the zone, then
    exactly midway below it, one or two steps inside either edge, at its centre or anywhere."""
    m = grid_bits(b)
    half = 1 << (m - 1)
    step = 1 << (7 - m)
    out = []
    for zone, negative in zip(region, quadrant):
        n = rng.choice([n for n in range(-half, half) if axis_zone(b, n) == zone and (n < 0) == negative])
        offset = rng.choice((0, 1, 2, 16, 30, 31, rng.randrange(32), rng.randrange(32)))
        out.append(((32 * n + offset) * step) | rng.randrange(step))
    return tuple(out)


def demapped(bits, r_i, r_q, exp, mant):
    """(k, positive, region, quadrant) of every LLR of the tone with a magnitude of 1 to 14 and
    a metric M_s below its limit of 1023."""
    m = grid_bits(bits)
    llrs = tone_llrs(bits, r_i, r_q, exp, mant)[0]
    distances = bit_distances(bits, r_i >> (7 - m), r_q >> (7 - m))
    region, quadrant = place(bits, r_i, r_q)
    return frozenset((k, llrs[k] > 0, region, quadrant) for k, (zero, one) in enumerate(distances)
                     if 0 < abs(llrs[k]) < 15 and (abs(one - zero) << exp) >> 14 < 1023)


# Scales of the constellation run by falling gain, from about L = M / 16 (exp 14, mant 255) down
# to L = M / 263,000, so that the metrics far beyond a cross still have a scale that leaves L
# below 15
CONSTELLATION_SCALES = [(14, 255), (15, 64), (13, 160), (12, 240), (12, 128), (11, 200), (10, 255),
                        (9, 144), (7, 200), (8, 96), (6, 128), (5, 160), (4, 255), (3, 96), (1, 200),
                        (0, 255)]

# Tones a lane of each odd b, which take the first scales of the list, one each
LANE_TONES = {1: 2, 3: 4, 5: 8, 7: 10, 9: 12, 11: 16}

# Candidates a region and a point kind, by odd b
POOL_SIZE = {1: 32, 3: 24, 5: 24, 7: 16, 9: 12, 11: 12}


def cover(bits, tones, scales, pool, symbols, covered, picked):
    """Adds points from `pool` to picked[tone], up to `symbols` of them, greedily on each lane:
    the tone and point that add most combinations not yet in covered[lane, b] come first.
    Gains only fall as combinations are covered, so a popped gain that still tops the heap
    when recomputed is the best one."""
    seen = {}

    def combinations(index, point):
        key = (point,) + scales[index]
        if key not in seen:
            seen[key] = demapped(bits, point[0], point[1], *scales[index])
        return seen[key]
    for lane in (0, 1):
        done = covered[lane, bits]
        heap = [(-len(combinations(index, point)), index, p) for index, t in enumerate(tones)
                if t % 2 == lane for p, point in enumerate(pool)]
        heapq.heapify(heap)
        while heap:
            bound, index, p = heapq.heappop(heap)
            if bound == 0:
                break
            if len(picked[tones[index]]) == symbols:
                continue
            gain = len(combinations(index, pool[p]) - done)
            if heap and gain < -heap[0][0]:
                heapq.heappush(heap, (-gain, index, p))
                continue
            picked[tones[index]].append(pool[p])
            done |= combinations(index, pool[p])


def constellations(branches):
    """Tones of every bit count, odd counts weighted, over 16 symbols. The points of the odd
    counts are chosen so that every LLR sign that can occur in each region and quadrant of the
    plane is seen below its limit on both lanes, from candidates in every region, in the empty
    corners, on block edges, on the axes, at exact midpoints between levels, at the ends of the
    12-bit range and at random."""
    b = Builder('constellations', 1212, branches)
    rng = b.rng
    symbols = 16
    counts = {bits: 2 * tones for bits, tones in LANE_TONES.items()}
    counts.update({bits: 2 for bits in range(0, 13, 2)})
    half = sum(counts.values()) // 2
    even = rng.sample(range(0, 2048, 2), half)
    odd = rng.sample(range(1, 2048, 2), half)
    entries = {}
    plan = {}
    required = {}
    covered = {}
    for bits, count in counts.items():
        chosen = [even.pop() if index % 2 == 0 else odd.pop() for index in range(count)]
        if bits % 2:
            scales = [CONSTELLATION_SCALES[index // 2] for index in range(count)]
        else:
            scales = rng.sample(CONSTELLATION_SCALES[:8], count)
        for t, (exp, mant) in zip(chosen, scales):
            entries[t] = entry(bits, exp, mant)
            plan[t] = []
        kinds = POINT_KINDS if bits % 2 else EVEN_KINDS if bits else (random_point,)
        pool = []
        if bits % 2:
            probes = reachable(bits)
            targets = set(probes)
            for lane in (0, 1):
                required[lane, bits] = targets
                covered[lane, bits] = set()
            spots = sorted({target[2:] for target in targets})
            pool = [region_point(rng, bits, *spot) for spot in spots for _ in range(POOL_SIZE[bits])]
            pool += [kind(rng, bits) for kind in kinds for _ in range(POOL_SIZE[bits])]
            pool = [(max(-2048, min(2047, r_i)), max(-2048, min(2047, r_q))) for r_i, r_q in pool]
        picked = {t: [] for t in chosen}
        if pool:
            cover(bits, chosen, scales, pool, symbols, covered, picked)

            # Rare signs, such as those of thin slivers in the empty corners, from their own probes
            step = 1 << (7 - grid_bits(bits))
            rare = sorted(set().union(*(targets - covered[lane, bits] for lane in (0, 1))))
            pool = [(((x + rng.randrange(-3, 4)) * step) | rng.randrange(step),
                     ((y + rng.randrange(-3, 4)) * step) | rng.randrange(step))
                    for target in rare for x, y in rng.sample(probes[target], min(8, len(probes[target])))]
            pool = [(max(-2048, min(2047, r_i)), max(-2048, min(2047, r_q))) for r_i, r_q in pool]
            cover(bits, chosen, scales, pool, symbols, covered, picked)
        for s in range(symbols):
            for index, t in enumerate(chosen):
                if s < len(picked[t]):
                    point = picked[t][s]
                else:
                    point = kinds[(index + s) % len(kinds)](rng, bits)
                    point = (max(-2048, min(2047, point[0])), max(-2048, min(2047, point[1])))
                plan[t].append((point[0] & 0xFFF, point[1] & 0xFFF))

    # Coverage of the points as sent. A nonzero LLR whose sign the probes found unreachable in
    # its region would mean that the probes are too coarse, so that fails as well.
    seen = {key: set() for key in required}
    for t, points in plan.items():
        bits, exp, mant = (entries[t] >> 12) & 0xF, (entries[t] >> 8) & 0xF, entries[t] & 0xFF
        if (t % 2, bits) not in seen:
            continue
        for r_i, r_q in points:
            r_i, r_q = signed12(r_i), signed12(r_q)
            seen[t % 2, bits] |= demapped(bits, r_i, r_q, exp, mant)
            region, quadrant = place(bits, r_i, r_q)
            for k, value in enumerate(tone_llrs(bits, r_i, r_q, exp, mant)[0][:bits]):
                if value and (k, value > 0, region, quadrant) not in required[t % 2, bits]:
                    raise ValueError('constellations: b = %d, r = (%d, %d) gives LLR %d of v[%d], '
                                     'a sign found unreachable in its region' % (bits, r_i, r_q, value, k))
    missing = sorted(key + target for key, targets in required.items() for target in targets - seen[key])
    if missing:
        raise ValueError('constellations: %d combinations of (lane, b, k, positive, region, quadrant) '
                         'not seen, among them %s' % (len(missing), missing[:12]))

    order = list(plan)
    rng.shuffle(order)
    cycle = start(b, (150, 18), (order, entries))
    cycle = warm_up(b, cycle)
    sent = {t: 0 for t in plan}

    def source(tone):
        if tone not in plan:
            return rng.getrandbits(12), rng.getrandbits(12)
        sent[tone] += 1
        return plan[tone][sent[tone] - 1]

    last = after_warm(b, cycle, 300)
    for s in range(symbols):
        last = b.symbol(last + 1 + (0 if s % 2 else 30), swap=s == 0, tones=source)
    flush(b, last + 60, 1, line=b.ring_of(last - 3000))
    return b


def disable(branches):
    """CTRL.ENABLE cleared in mid-traffic: a symbol half written, the reader inside a bank,
    words in the packer, deinterleaver, framer and both FIFOs and a word held on the LDPC port.
    The far end keeps sending, the datapath is enabled again inside a symbol, and it restarts
    with the warm-up fills as after a core reset."""
    b = Builder('disable', 1313, branches)
    b.flags = 2
    rng = b.rng
    order, entries = small_table(rng, 48, 40, bits=[6, 8, 9, 10, 11, 12])
    cw = (258, 42)
    cycle = start(b, cw, (order, entries))
    cycle = warm_up(b, cycle)
    source = tone_source(rng, entries)

    first = after_warm(b, cycle, 300)
    last = b.symbol(first, swap=True, tones=source)
    last = b.symbol(last + 1, span=1200, tones=source)
    third = last + 1
    last = b.symbol(third, tones=source)
    for n in range(first, last + 60):
        if rng.random() < 0.3:
            b.hold_ready(n, n + 1)

    # The clear lands at edge 5*line + 12, while the reader is inside the third symbol's bank,
    # the packer holds LLRs and the fourth symbol is being written; ldpc_ready is low before it
    # so that the output FIFO is full and a word is held on the port
    line = b.ring_of(last + 35)
    stop = 5 * line + 12
    b.write(CTRL, 0x0002, at=line, slow=True, exact=True)
    b.active = False
    b.hold_ready(stop - 8, stop + 6)
    fourth = last + 1
    last = b.symbol(fourth, span=1100, tones=source)
    last = b.symbol(last + 1, tones=source)
    b.read(STATUS)
    b.read(DROP_COUNT)

    # Enabled again in the middle of a symbol, whose remaining beats are stray
    sixth = last + 1
    line = b.ring_of(max(sixth + 300, b.clk_of(b.ring_free)))
    b.enable(start_copy=1, at=line, exact=True)
    last = b.symbol(sixth, span=2000, tones=source)
    b.read(STATUS, at=b.ring_of(last + 40))
    cycle = warm_up(b, last + 200)
    last = b.symbol(after_warm(b, cycle, 200), swap=True, tones=source)
    last = b.symbol(last + 1, tones=source)
    flush(b, last + 60, 1, line=b.ring_of(last - 400))
    return b


def farend(branches):
    """Known codewords of 1,944 positions from a model of the far-end transmitter, through its
    convolutional interleaver onto the tones, with ldpc_ready toggled. The testbench checks the
    codeword marks and every LLR's sign against the far end."""
    b = Builder('farend', 1414, branches)
    b.flags = 2 | 4
    rng = b.rng
    tones = rng.sample(range(2048), 200)
    counts = {tone: rng.choice([12, 12, 12, 12, 11, 10, 9, 8, 7, 6, 5, 4, 3, 2, 1]) for tone in tones}
    if not set(range(1, 13)) <= set(counts.values()):
        raise ValueError('farend leaves out a bit count')
    entries = {tone: entry(counts[tone], rng.randrange(14, 16), rng.randrange(128, 256)) for tone in tones}
    cw = (1841, 103)
    far = FarEnd(random.Random(1415), branches, *cw)

    b.prologue()
    b.codeword(*cw)
    b.load_copy(0, tones, entries)
    line = b.enable(start_copy=0)

    # Symbols until about 1,000 received words have left the far end's delay lines. Two table
    # reads wait: one for the reader to finish a bank, one for a gap in the beats.
    cycle = b.clk_of(line) + 200
    first = cycle
    noise = tone_source(rng, {})
    symbols_sent = 0
    waited = False
    while far.sent() < 12 * (b.discard + 1000):
        values = far.symbol(tones, counts)
        span = rng.choice([1024, 1024, 1100, 1500])
        start_cycle = cycle
        last = b.symbol(cycle, span=span, tones=lambda tone, values=values: values.get(tone) or noise(tone))
        cycle = last + 1 + rng.choice([0, 0, 5, 60])
        symbols_sent += 1
        if symbols_sent == 8:
            b.read(0x8000 | 5, at=b.ring_of(last + 40))
        if symbols_sent >= 12 and span == 1024 and not waited:
            b.read(0x4000 | tones[3], at=b.ring_of(start_cycle + 100))
            waited = True
    for n in range(first, cycle):
        if rng.random() < 0.02:
            b.hold_ready(n, n + rng.randrange(1, 20))
    b.expected = far.words()
    b.at_least(cycle + 2000)
    return b


RUNS = [
    ('workload', workload),
    ('gaps', gaps),
    ('ring', ring),
    ('backpressure', backpressure),
    ('drops', drops),
    ('double_drop', double_drop),
    ('short_cut', short_cut),
    ('drop_count', drop_count),
    ('core_reset', core_reset),
    ('core_reset_fall', core_reset_fall),
    ('ring_reset', ring_reset),
    ('both_resets', both_resets),
    ('ring_reset_access', ring_reset_access),
    ('reset_sweep', reset_sweep),
    ('swaps', swaps),
    ('random', random_mix),
    ('constellations', constellations),
    ('disable', disable),
    ('farend', farend),
]
