# Far-end transmitter: LDPC codewords through the convolutional interleaver onto the tones
#
# Written from the deinterleaver, framer and constellation sections of the specification, and
# independent of block.py, so that the codeword marks at the LDPC port can be checked against
# what the far end sent rather than against the reference model.

POSITIVE = 1
NEGATIVE = 2


class FarEnd:
    """The transmitter from a restart. The received part of each codeword (CW_LEN bits, the
    CW_SHORT shortened bits are never sent) is cut into 12-bit words, word w goes on branch
    w mod I and is delayed by (w mod I)*I words, and the interleaved bits are mapped onto the
    loaded tones of each symbol in tone order, b bits a tone."""

    def __init__(self, rng, branches, cw_len, cw_short):
        self.rng = rng
        self.branches = branches
        self.cw_len = cw_len
        self.cw_short = cw_short
        self.received = []
        self.sent_bits = []
        self.sent_words = 0
        self.startup = {}

    # Codewords and the interleaver

    def received_bit(self, index):
        while index >= len(self.received):
            self.received.extend(self.rng.getrandbits(1) for _ in range(self.cw_len))
        return self.received[index]

    def interleaved_word(self, m):
        """Bits of interleaved word m. Before a branch has filled, its delay line still holds
        its start-up content, which the far end sends as it is."""
        branch = m % self.branches
        source = m - branch * self.branches
        if source < 0:
            return self.startup.setdefault(m, [self.rng.getrandbits(1) for _ in range(12)])
        return [self.received_bit(12 * source + k) for k in range(12)]

    def take_bits(self, count):
        while len(self.sent_bits) < count:
            self.sent_bits.extend(self.interleaved_word(self.sent_words))
            self.sent_words += 1
        taken = self.sent_bits[:count]
        del self.sent_bits[:count]
        return taken

    # Tones

    def symbol(self, order, bit_counts):
        """I and Q of every loaded tone of one symbol, noise-free points of its constellation."""
        values = {}
        for tone in order:
            b = bit_counts[tone]
            v = self.take_bits(b)
            if b % 2 == 0:
                m = b // 2
                values[tone] = (axis_value([v[2 * j + 1] for j in range(m)]), axis_value([v[2 * j] for j in range(m)]))
            else:
                x, y = odd_point(v)
                scale = 1 << (11 - (b + 1) // 2)
                values[tone] = ((x * scale) & 0xFFF, (y * scale) & 0xFFF)
        return values

    def sent(self):
        """Bits sent so far, the partial interleaved word included."""
        return 12 * self.sent_words - len(self.sent_bits)

    # What the decoder must see

    def words(self):
        """The LDPC words that the sent bits complete, each (first, last, count, classes) with a
        class of LLR per position: POSITIVE for a sent 0, NEGATIVE for a sent 1, 0 for shortened
        and unused positions. The receiver packs the bits into words, discards the first (I-1)I
        of its deinterleaver output and frames the rest from codeword 0 on."""
        packed = self.sent() // 12
        available = 12 * (packed - (self.branches - 1) * self.branches)
        total = self.cw_len + self.cw_short
        out = []
        codeword = 0
        while True:
            for start in range(0, total, 12):
                width = min(12, total - start)
                needed = min(start + width, self.cw_len)
                if codeword * self.cw_len + needed > available:
                    return out
                classes = 0
                for k in range(width):
                    position = start + k
                    if position < self.cw_len:
                        bit = self.received_bit(codeword * self.cw_len + position)
                        classes |= (NEGATIVE if bit else POSITIVE) << (2 * k)
                out.append((start == 0, start + width == total, width, classes))
            codeword += 1


def axis_value(bits):
    """Received 12-bit value of the point whose index has these bits, bit j at index j, as the
    FEQ scales it: (2n+1) * 2^(11-m) for the m-bit two's complement index n."""
    m = len(bits)
    n = sum(bit << j for j, bit in enumerate(bits))
    if bits[-1]:
        n -= 1 << m
    return ((2 * n + 1) << (11 - m)) & 0xFFF


# The 8-point constellation, (X, Y) by the label v[2] v[1] v[0]
EIGHT_POINTS = {0: (1, 1), 1: (1, -1), 2: (-1, 1), 3: (-1, -1), 4: (-3, 1), 5: (1, 3), 6: (-1, -3), 7: (3, -1)}

# Cross constellations: the top two bits of X and of Y by v[b-1] ... v[b-5] from 10000 up.
# Below 10000 they repeat v[b-2] (X) and v[b-3] (Y), the inner square.
CROSS_TOP = ['01 00', '01 00', '10 00', '10 00', '00 01', '00 10', '00 01', '00 10',
             '11 01', '11 10', '11 01', '11 10', '01 11', '01 11', '10 11', '10 11']


def odd_point(v):
    """(X, Y) of the odd-b label whose bits are v[0] ... v[b-1]."""
    b = len(v)
    if b == 1:
        return (-1, -1) if v[0] else (1, 1)
    if b == 3:
        return EIGHT_POINTS[4 * v[2] + 2 * v[1] + v[0]]
    if v[b - 1]:
        top = CROSS_TOP[8 * v[b - 2] + 4 * v[b - 3] + 2 * v[b - 4] + v[b - 5]].split()
    else:
        top = [2 * str(v[b - 2]), 2 * str(v[b - 3])]
    x = top[0] + ''.join(str(v[k]) for k in range(b - 4, 0, -2)) + '1'
    y = top[1] + ''.join(str(v[k]) for k in range(b - 5, -1, -2)) + '1'
    return twos_complement(x), twos_complement(y)


def twos_complement(text):
    value = int(text, 2)
    return value - (1 << len(text)) if text[0] == '1' else value
