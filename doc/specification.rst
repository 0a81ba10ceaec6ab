Basslet-DEINT specification
===========================

Basslet-DEINT is the downstream tone-deordering and deinterleaving block of a G.fast-class CPE
modem. It takes two equalized tones per beat from the FEQ in FFT order, turns each loaded tone into
soft bits, reorders the tones into the order of the tone-order table, packs the soft bits into
12-LLR words, deinterleaves them and frames them into LDPC codewords for the decoder. It also
carries the upstream encoder's 128-bit bus through two register stages, and it is configured over
the modem's control ring.

The block is one flat level, ``basslet_deint``, in IHP SG13G2. It holds eight
RM_IHPSG13_1P_1024x64_c2_bm_bist single-port SRAMs of the new release, which replace the pair of
2048x64 macros that the earlier banking used. The 2048x64 macro is not used anywhere, and the
flow's setup step removes it from the run-time copy of the kit so that an instance of it fails the
build. Ports, registers and the ring protocol are in the interface description (Basslet-DEINT
interface). This document gives the operation, the pipeline and its cycle budget, the floorplan and
clocking, and the rules that the reference model and the testbench follow.

Targets
-------

==================================  =========================================================
item                                target
==================================  =========================================================
core clock ``clk``                  100 MHz at slow (1.08 V, 125 C) with 5% OCV
ring clock ``ring_clk``             20 MHz, asynchronous to ``clk``
scan shift                          20 MHz on both clocks
uncertainty                         setup 0.3 ns (``clk``), 1.5 ns (``ring_clk``), hold 50 ps
symbol rate                         48,000 symbols/s, so 2,083 ``clk`` cycles a symbol
throughput                          1,800 loaded tones and 16,384 soft bits a symbol
tone-order latency                  6 cycles from the ``tab_to`` address register to the
                                    packer input register
pass-through latency                exactly 2 cycles
static IR drop                      3% per rail
power                               at most 15.5 mW at typical in ``func`` on the bench
                                    workload
outline                             rectangle, 1.3:1, long side north-south, 52% utilization
layers                              Metal1 to TopMetal1 (TopMetal2 belongs to the chip)
size                                about 31,000 cells plus eight 1024x64 SRAMs (see Size)
==================================  =========================================================

Data flow
---------

=====================  ================================================================
unit                   operation
=====================  ================================================================
input register         samples the FEQ ports, one beat (two tones) a cycle at most
symbol writer          tracks symbols and pair order, picks a free bank, reads ``tab_bs``
demapper (two lanes)   per-tone scale and up to 12 max-log LLRs of 5 bits
symbol buffer          four 1024x64 SRAMs, two banks of one symbol each
tone-order reader      one position of the tone-order table a cycle, 6-cycle pipeline
packer                 b LLRs a tone into 12-LLR words, continuous across tones and symbols
deinterleaver          convolutional, I branches, delay lines in two 1024x64 SRAMs
framer input FIFO      16 words of flops, with the reader's credit
framer                 codeword boundaries, neutral LLRs for shortened positions
output FIFO            4 words of flops, decouples ``ldpc_ready`` from the framer
pass-through           two register stages from ``pt_in_`` to ``pt_out_``
ring node              slot handling, crossing to the core, registers and table port
=====================  ================================================================

A beat carries tones 2k (``feq_i0``, ``feq_q0``) and 2k+1 (``feq_i1``, ``feq_q1``) of pair index
k (``feq_pair``). A symbol is 1,024 beats in pair order, the first one flagged by
``feq_sym_start``. Beats may have gaps, and the stream has no backpressure.

Cycle conventions
~~~~~~~~~~~~~~~~~

Edge n is a rising edge of ``clk``. A register "loaded at edge n" holds its new value during cycle
n, which runs from edge n to edge n+1. An input port that holds a value during cycle n-1 is
sampled at edge n. Every figure in cycles below is exact, and the reference model follows it.

Symbol writer
-------------

The writer has three states: idle (no symbol open), open (a symbol is being written into a bank),
and dropped (the current symbol was dropped, and its remaining beats are ignored). A beat is
sampled into the input register at edge t. While the datapath is disabled every beat is ignored.
While it is enabled, the beat in the input register is handled in cycle t as follows.

1. A beat with ``feq_sym_start`` first applies ``feq_swap``: if set, the writer copy ``wcopy``
   toggles, and the new value applies to this beat. If a symbol was open, that symbol is dropped
   as short, and its bank is free for the new symbol on the same beat. The beat then starts a new
   symbol. If its pair index is not 0, the new symbol is dropped as short at once. Otherwise the
   writer takes a free bank (bank 0 if it is free, else bank 1). If neither bank is free, the
   symbol is dropped as an overrun. Otherwise the symbol is open in that bank with copy ``wcopy``,
   and the beat is written.
2. A beat without ``feq_sym_start`` while a symbol is open is written if its pair index is the next
   one expected. The 1,024th beat (pair 1,023) completes the symbol, and the writer becomes idle.
   A beat with any other pair index drops the symbol as short.
3. A beat without ``feq_sym_start`` in the idle state is ignored and sets the sticky status bit
   STRAY. In the dropped state it is ignored without a status bit.

So a symbol is complete and accepted at its 1,024th in-order beat. Beats that follow it without
``feq_sym_start`` are ignored and recorded as STRAY. A symbol that arrives while both banks are
busy is dropped, and its swap flag still takes effect. A bank is busy from the beat that opens a
symbol in it until the reader's last symbol-buffer read of that symbol, or until the symbol is
dropped. For a beat in the input register in cycle t, the writer decides on the busy flags as they
are in cycle t, apart from the bank that the beat frees in step 1, and its own state changes at
edge t+1: the opened bank becomes busy and a dropped symbol's bank becomes free at edge t+1. The
reader frees a bank at edge E4 of the last position of that bank's entry, or at the edge that
retires an entry with no positions. While disabled, ``wcopy`` follows the CTRL field START_COPY.

Every dropped symbol sets OVERRUN or SHORT and adds one to DROP_COUNT, which saturates at 0xFFFF.
The drops of the beat handled in cycle t are counted at edge t+1, so a start beat that drops the
open symbol and itself adds two at that edge. A dropped symbol is replaced in the output by a fill
of neutral LLRs (next section). The beats of a dropped symbol that were already written stay in the
bank and are never read.

Reader queue and fills
~~~~~~~~~~~~~~~~~~~~~~

Each symbol that ends, accepted or dropped, leaves an entry in the reader queue, in the order in
which the symbols started:

* an accepted symbol gives a bank entry (bank, copy);
* a dropped symbol gives a fill entry that holds NBITS of the dropped symbol's copy, read in the
  cycle of the drop.

A fill makes the reader send exactly that many neutral LLRs (value 0) into the packer, so that the
packer phase, the deinterleaver's branch and the codeword count stay aligned with the far end,
which did send the symbol. One lost symbol then costs only the codewords that it touches. A fill is
sent as items of 12 LLRs, the last one holding the remainder (a fill of 16,384 LLRs is 1,365
items of 12 and one of 4), and each item uses one reader cycle and one credit like a tone.

A queue event made in cycle t enters the queue at edge t+9, which is also the edge at which the
SRAM writes the beat of cycle t, so the reader never starts a bank before its last word is written.
One beat can make two events (a short symbol dropped by the next ``feq_sym_start`` and a new symbol
that is dropped at once), and they enter in that order at the same edge. The queue holds four
entries, counting the entry being issued until the edge of its last issue. The events of one edge
are taken in order, and an event is lost if the queue, with the entries of the cycle before and any
event taken before it at the same edge, already holds four. This holds even if the head retires at
that edge. For example, with three entries and two events at one edge, the first enters and the
second is lost. A lost event sets the sticky status bit FILL_LOST. A lost bank entry frees its bank at that
edge, so a bank is never left busy.

Demapper
--------

Each lane demaps one tone a cycle. Lane 0 takes tone 2k and writes ``sb_e``, lane 1 takes tone 2k+1
and writes ``sb_o``. The ``tab_bs`` entry of a tone gives its bit count b and its scale
``{exp[3:0], mant[7:0]}``. A bit count above 12 is taken as 0 (an unloaded tone).

Constellations
~~~~~~~~~~~~~~

The constellations are those of ITU-T G.9701 (Fast access to subscriber terminals (G.fast),
physical layer specification), clause 10, constellation mapper. For odd b they are the same as
those of the ADSL and VDSL constellation encoders. A tone of b bits carries the label
``v[b-1] ... v[0]`` as a point (X, Y) of odd integers, and X is received on I and Y on Q. LLR k of
the tone is that of ``v[k]`` for k below b, and LLRs k of b and above are 0.

* Even b: X = ``(v[b-1] v[b-3] ... v[1] 1)`` and Y = ``(v[b-2] ... v[2] v[0] 1)`` in two's
  complement, a square of 2^(b/2) by 2^(b/2) points.
* b = 1: ``v[0]`` = 0 is sent as (1, 1) and ``v[0]`` = 1 as (-1, -1).
* b = 3: the eight points of the first table below, with the label ``v[2] v[1] v[0]`` read as an
  integer.
* Odd b of 5 and more: the cross constellations. With c = (b+1)/2, X =
  ``(X_c X_{c-1} v[b-4] v[b-6] ... v[3] v[1] 1)`` and Y = ``(Y_c Y_{c-1} v[b-5] v[b-7] ... v[2]
  v[0] 1)`` in two's complement, where the top two bits of X and of Y come from the five top label
  bits ``v[b-1] ... v[b-5]`` as the second table gives.

=====  ==========  =====  ==========
label  (X, Y)      label  (X, Y)
=====  ==========  =====  ==========
0      (1, 1)      4      (-3, 1)
1      (1, -1)     5      (1, 3)
2      (-1, 1)     6      (-1, -3)
3      (-1, -1)    7      (3, -1)
=====  ==========  =====  ==========

======================  ===============  ===============
``v[b-1] ... v[b-5]``   ``X_c X_{c-1}``  ``Y_c Y_{c-1}``
======================  ===============  ===============
00000 to 00011          00               00
00100 to 00111          00               11
01000 to 01011          11               00
01100 to 01111          11               11
10000                   01               00
10001                   01               00
10010                   10               00
10011                   10               00
10100                   00               01
10101                   00               10
10110                   00               01
10111                   00               10
11000                   11               01
11001                   11               10
11010                   11               01
11011                   11               10
11100                   01               11
11101                   01               11
11110                   10               11
11111                   10               11
======================  ===============  ===============

For b = 5 this is the 32-point cross, X and Y from -5 to 5 without the four corners (5, 5),
(5, -5), (-5, 5) and (-5, -5). A larger odd b gives the same cross with each 5-bit label replaced
by a block of 2^(c-3) by 2^(c-3) labels. Every label maps to its own point, so a constellation has
exactly 2^b points.

Grid and scaling
~~~~~~~~~~~~~~~~

Both axes of a tone use the same number of axis bits, m = b/2 for even b and m = (b+1)/2 for odd
b. A point's level on an axis is n = (X-1)/2, so X = 2n+1. The FEQ scales each tone so that the
2^m levels of the m-bit grid, n from -2^(m-1) to 2^(m-1)-1, fill the 12-bit range, and level n is
received at (2n+1) * 2^(11-m). The odd constellations use only part of this grid: b = 1 two of
its four positions, b = 3 eight of sixteen, and a cross the levels -3K to 3K-1 on each axis
(K = 2^(m-3)) except the four corner blocks, in which n_X and n_Y both lie outside -2K to 2K-1.

Max-log LLRs
~~~~~~~~~~~~

For a tone with received values r_I and r_Q (12-bit signed), the lane computes in integers
x = r_I >>> (7-m) and y = r_Q >>> (7-m), the received point in sixteenths of the half-spacing of
the levels, where level n lies at 32n+16. The squared distance to a point P of the constellation
is

    d^2(P) = (x - (32 n_X(P) + 16))^2 + (y - (32 n_Y(P) + 16))^2.

For each bit ``v[k]``, D0 is the least d^2 over the points with ``v[k]`` = 0, D1 the least over the
points with ``v[k]`` = 1, and M = ``|D1 - D0|``, which is always a multiple of 64. Then

* M_s = min(1023, floor(M * 2^exp / 2^14)),
* L = min(15, floor((M_s * mant + 2048) / 4096)),
* the LLR is +L if D1 >= D0 and -L otherwise, as 5-bit two's complement.

A positive LLR favours a 0. This is the max-log LLR (the difference of the squared distances to
the nearest point with the bit at 1 and at 0), scaled by the tone's weight. Every point of the
constellation takes part in both minima, whether the received point lies inside the
constellation, in an empty corner or beyond the last level, and x and y are never clamped.

For example, with b = 5, r_I = 1250, r_Q = 1130, exp = 12 and mant = 128: m = 3, so x = 78 and
y = 70, in the empty corner where (5, 5) would be. The points that give the minima are 17 (binary
10001) at (5, 3), 22 (10110) at (3, 5), 3 (00011) at (3, 3) and 29 (11101) at (5, -1), at levels
(2, 1), (1, 2), (1, 1) and (2, -1) and squared distances 2^2 + 22^2 = 488, 30^2 + 10^2 = 1000,
30^2 + 22^2 = 1384 and 2^2 + 86^2 = 7400. Since exp = 12, M_s = floor(M / 4).

=========  ==========  ==========  =====  =====  ==  ===
bit        D0          D1          M      M_s    L   LLR
=========  ==========  ==========  =====  =====  ==  ===
``v[0]``   1000 (22)   488 (17)    512    128    4   -4
``v[1]``   488 (17)    1000 (22)   512    128    4   +4
``v[2]``   488 (17)    1000 (22)   512    128    4   +4
``v[3]``   488 (17)    7400 (29)   6912   1023   15  +15
``v[4]``   1384 (3)    488 (17)    896    224    7   -7
=========  ==========  ==========  =====  =====  ==  ===

For ``v[1]`` and ``v[2]`` the nearest point with the other bit value differs from the nearest
point on both axes, so no rule on one axis alone gives these values.

Square constellations
~~~~~~~~~~~~~~~~~~~~~

For even b, bit j of n_X is ``v[2j+1]`` and bit j of n_Y is ``v[2j]``, so the term of the other
axis is the same in D0 and D1 and the rule above reduces to the following rule on one axis, bit
for bit. For an axis with m bits and received value r:

* x = r >>> (7-m), as above;
* the hard decision n_h = r >>> (12-m), and e_h = x - (32 n_h + 16), which lies in -16 to 15.

For bit j of the axis (bit j of n_h in m-bit two's complement, j = m-1 being the sign), the
nearest level whose bit j differs has index n_o:

* A = n_h with its bits below j cleared, lo = A - 1 and hi = A + 2^j;
* a candidate is valid if it lies in -2^(m-1) to 2^(m-1)-1, and at least one always is;
* with both valid, n_o = lo if x < 32A + 2^(j+4), else hi (at equality both are equally far).

Then e_o = x - (32 n_o + 16), M = e_o^2 - e_h^2, M_s and L are as above, and the LLR is +L if
bit j of n_h is 0 and -L if it is 1.

For example, with b = 2, r_I = 300, exp = 14 and mant = 128: m = 1, x = 4, n_h = 0, e_h = -12.
For j = 0 only lo = -1 is valid, so e_o = 20 and M = 256. Then M_s = 256, L = 8, and the LLR of
``v[1]`` is +8.

Symbol buffer word
~~~~~~~~~~~~~~~~~~

A symbol-buffer word holds one tone: ``{bits[3:0], llr11, ..., llr0}``, with LLR k in bits
5k+4 to 5k and the bit count (after the rule for counts above 12) in bits 63 to 60. Bank b holds a
whole symbol, tone 2k in ``sb_eb`` and tone 2k+1 in ``sb_ob``, both at address k.

Write pipeline
~~~~~~~~~~~~~~

=======  =================================================================
edge     register loaded
=======  =================================================================
t        input register (beat, writer state is updated at t+1)
t+1      ``tab_bs`` macro samples the address ``{copy, k[9:1]}``
t+2      ``tab_bs`` output register (two entries) and the beat, delayed
t+3      demapper stage 1
t+4      demapper stage 2
t+5      demapper stage 3
t+6      demapper stage 4
t+7      demapper stage 5
t+8      symbol-buffer write registers in channel C (address, two words)
t+9      symbol-buffer macros write the beat
=======  =================================================================

The fifth demapper stage was added for the odd-b arithmetic, the minima over several regions of
a constellation. The inner split of the demapper stages may move, but the write registers load
at edge t+8 and the write is at edge t+9.

Tone-order reader
-----------------

The reader takes the head of its queue. For a bank entry with copy c it issues positions p = 0 to
NTONES[c]-1 of ``tab_to`` copy c, one a cycle while it has credit. For a fill entry it issues fill
items instead. An entry with nothing to issue (NTONES or the fill length 0) is retired in one
cycle without an issue. Otherwise the entry is retired at the edge that issues its last position
or item, and the next entry can issue at the next edge, with no lost cycle, including a change of
copy, so the swap costs nothing. The first
position of an entry that entered the queue at edge e is issued at edge e+1 at the earliest.

=======  =================================================================
edge     register loaded
=======  =================================================================
E0       ``tab_to`` address (position p, copy) and entry lane
E1       ``tab_to`` macro samples the address
E2       ``tab_to`` output register (11-bit tone index t), beside the macro
E3       symbol-buffer address t >> 1, bank and ``t[0]``, in channel C
E4       symbol-buffer macro samples the address
E5       symbol-buffer output registers, 64 beside each macro
E6       select on bank and ``t[0]`` and bit-load mask, into the packer input
=======  =================================================================

The select at E6 is an AND-OR of the four output registers, with the bank fixed for the symbol.
The bit-load mask clears LLRs k at and above the word's bit count. A fill item passes E0 to E6
without a memory access and arrives with its count and zero LLRs. Nothing stalls inside this
pipeline, nor in the packer and deinterleaver behind it, and each issued item makes at most one
packed word.

Credit
~~~~~~

The reader holds a credit counter that starts at 16, the depth of the framer input FIFO. An issue
at edge e (E0) takes one credit at that edge. A credit comes back at edge e for each of these:

* a word popped from the framer input FIFO at edge e (the framer takes it into its buffer at e);
* an item in the packer input register (loaded at E6) that completes no word, at the edge E7 at
  which a word would have been loaded;
* a deinterleaver output word that is discarded, at the edge E10 at which it would have been
  written into the framer input FIFO.

Up to three credits can come back at one edge, and an issue and returns at the same edge add up.
The reader issues at edge e only if the counter held at least one credit in cycle e-1, so the
framer input FIFO can never overflow and ``ldpc_ready`` never reaches a macro. The loop from
an issue to its returned credit is 12 cycles at best, so 16 credits sustain one issue a cycle.

Packer
------

The packer holds q LLRs (0 to 11) of an unfinished word. An item with n LLRs that arrives at edge
E6 is added behind them. If q+n reaches 12, the first 12 LLRs leave as a word into the packer
output register at edge E7, and q+n-12 stay. LLR 0 of a word is the earliest in the stream and sits
in the low bits. The packer runs on across tones, symbols and fills.

Deinterleaver
-------------

The deinterleaver is convolutional with I branches (I even, 32 to 64, set to 64). Output word w,
counted from the restart, is on branch j = w mod I, which delays it by (I-1-j) visits of that
branch, so by (I-1-j)*I words. The far-end interleaver delays branch j by j*I words, so every word
comes out (I-1)*I words after it went in at the far end, 4,032 words at I = 64. This is latency, not
throughput, because the deinterleaver puts out one word for each word in.

Branch j is a circular buffer of I-1-j words with its own pointer in flops. Even branches live in
``di_0`` and odd ones in ``di_1``, each packed from address 0 in branch order. A word read a slot at
the pointer of its branch at one edge, rewrites the slot with itself at the next, and moves the
pointer on. Since I is even, consecutive words alternate macros, so each macro reads a slot in
one cycle and rewrites it in the next at one word a cycle. Branch I-1 has no buffer and passes
its word straight on.

=======  =================================================================
edge     register loaded
=======  =================================================================
E7       packer output word (deinterleaver input)
E8       macro reads the branch slot
E9       deinterleaver output register, and the macro rewrites the slot
E10      framer input FIFO write
=======  =================================================================

After a restart the first (I-1)*I output words are start-up fill of the two delay lines and are
discarded at E9, so the first word into the framer is the far end's first word, and codeword 0
starts there. Every later output word reads a slot written since the restart, so the SRAM content
at reset never reaches the output.

===========  ============  ===========  ==================================
I            ``di_0``      ``di_1``     discarded words after a restart
===========  ============  ===========  ==================================
32           256           240          992
48           576           552          2,256
64           1,024         992          4,032
===========  ============  ===========  ==================================

The words per macro are (I/2)^2 and (I/2)(I/2-1), so I = 64 fills ``di_0`` exactly.

Framer
------

The framer cuts the stream into codewords of N = CW_LEN + CW_SHORT positions: CW_LEN received LLRs
followed by CW_SHORT neutral LLRs (value 0) for the shortened positions. A codeword goes out as
ceil(N/12) words. Each word carries 12 LLRs except the codeword's last, which carries N mod 12 (or
12), with the count in ``ldpc_data[63:60]``, LLR 0 in the low bits and unused LLR fields 0.
``ldpc_first`` marks the first word of a codeword and ``ldpc_last`` its last. A codeword boundary
inside an input word makes two output words from it, and a word of only shortened positions is
made from no input.

The framer holds a buffer of up to 24 LLRs. In each cycle it needs u = min(12, left in the
codeword, received LLRs left in the codeword) received LLRs for its next word. It emits the word
into the output FIFO (written at the next edge) when the buffer holds at least u LLRs and the
output FIFO held fewer than 4 words at the start of the cycle. In the same cycle it pops one word
from its input FIFO when the FIFO is not empty and the buffer, after this cycle's emit, holds 12
LLRs or fewer. A popped word is in the buffer from the next cycle on.

Output FIFO
~~~~~~~~~~~

The output FIFO holds 4 words. ``ldpc_valid`` is high in each cycle in which it holds a word, with
the oldest word on ``ldpc_data``, ``ldpc_first`` and ``ldpc_last``, straight from registers. A word
leaves at an edge at which ``ldpc_valid`` and ``ldpc_ready`` are both high. While ``ldpc_valid`` is
low, ``ldpc_data``, ``ldpc_first`` and ``ldpc_last`` are 0. A word written at edge e is on the port
in cycle e if the FIFO was empty.

Enable and restart
------------------

After a core reset the datapath is disabled, and it starts only when a ring write sets
CTRL.ENABLE, so that the tables and counts are loaded first. While disabled, the writer ignores
every beat, and every piece of datapath state is held at its start value: writer state, bank busy
flags, the reader queue and pipeline, the credit counter, the packer phase, the deinterleaver's
branch counter, pointers and discard count, the framer's buffer and codeword counters, and both
FIFOs. Clearing ENABLE returns the datapath to that state at the next edge, drops whatever is in
flight, and may take ``ldpc_valid`` low without a handshake.

So the packer phase, the branch counter and the codeword counter all restart at the first symbol
after an enable, which matches a restart of the far end. A core reset alone therefore means a
retrain of the link. The host rewrites the registers and enables the block again, and the output
restarts at codeword 0 once the first (I-1)*I words are discarded.

Clearing ENABLE in traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~

A ring write that clears ENABLE loads the register at ``clk`` edge x, the fifth edge after the
first one that follows the ring edge taking the request (Basslet-DEINT interface, Response
timing). Cycle x is the last cycle of the old traffic. Its registers still hold their state, the
LDPC port still offers its oldest word, and that word is transferred at edge x+1 if
``ldpc_ready`` is high. The writer already ignores the beat in its input register in cycle x, the
reader issues nothing at edge x+1, and no queue entry or sticky status bit is made in cycle x. The
symbol-buffer accesses that the registers of cycle x hold still take place at edge x+1, that is
the write from the symbol-buffer write registers and the read from the reader's E3 register.
From edge x+1 on, every piece of datapath state is at its start value.

=============================  ==================================================================
state                          at edge x+1
=============================  ==================================================================
symbol being written           abandoned: its bank is free, and it makes no fill, no DROP_COUNT
                               step and no status bit
reader queue                   empty: its bank entries and fills are lost, both banks are free
reader pipeline and credit     positions and fill items in E0 to E6 are dropped, 16 credits
packer                         held LLRs dropped, phase 0
deinterleaver                  branch counter, pointers and discard count at 0, words in flight
                               dropped; the SRAM contents are kept and are never read out, since
                               the first (I-1)*I words after the restart are discarded
framer and its input FIFO      emptied, the next word starts codeword 0 at position 0
output FIFO and LDPC port      emptied: ``ldpc_valid`` is low from cycle x+1 on without a
                               transfer, so a codeword can end without its last word
registers and tables           kept; ``wcopy`` follows START_COPY from cycle x on
=============================  ==================================================================

A write that sets ENABLE again loads the register at edge x' in the same way, and the writer
handles the beat in its input register in cycle x'. A symbol that the far end is sending at that
moment has started before, so its remaining beats are ignored and set STRAY, and the first symbol
written is the next one that carries ``feq_sym_start``. The datapath then restarts as after a core
reset, so the far end must restart with it: the first (I-1)*I words out of the deinterleaver are
discarded and codeword 0 starts at the next one.

Ring access to the tables
-------------------------

The ring reads and writes single 16-bit table entries. A ``tab_bs`` access takes a cycle in which
the demapper makes no table read, and a ``tab_to`` access one in which the reader issues no
position. Table entries are written with the macro's bit mask, so the other three entries of the
word are kept. The copy in use is checked in the cycle that ends with the write's edge, which is
cycle c+4 for a register and the grant cycle g for a table entry (Basslet-DEINT interface, Response
timing).

While the datapath is enabled, a copy is in use if it is ``wcopy`` or the copy of a busy bank. A
write to a ``tab_bs`` or ``tab_to`` entry, or to NTONES or NBITS, of a copy in use is refused with
an error response and changes nothing. Writes to CW_LEN and CW_SHORT are refused while enabled.
Reads are never refused. While disabled, every write is taken. After a swap the writer and reader
can use both copies for a while (the reader still empties a bank of the old copy), and then both
are refused.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are active low, asserted
asynchronously, and released through a two-stage reset synchronizer in their own domain. Each can
be asserted alone, and each must stay low for at least 4 ``ring_clk`` cycles (200 ns, 20 ``clk``
cycles), so that the other domain sees it through its own synchronizer and every handshake of the
crossing is cleared.

===============================  =====================================  =====================================
                                 core reset (``rst_n``) alone           ring reset (``ring_rst_n``) alone
===============================  =====================================  =====================================
core datapath                    cleared, disabled after release        runs on
registers                        reset to their reset values            kept
SRAM contents                    kept, not trusted                      kept
FEQ and pass-through inputs      ignored during reset                   taken
LDPC and pass-through valid      low during reset                       as usual
ring slots                       pass through, requests to this node    ``ring_out_valid`` low, slots
                                 get an error response in their slot    lost
                                 (two ring edges after the reset is
                                 sampled, Ring-to-core crossing)
a request being executed         error response, but one already        cancelled if its access is not yet
                                 captured can go out unchanged          made, no response
===============================  =====================================  =====================================

Both resets together do both. Each domain leaves reset two edges of its own clock after its reset
pin rises, through its reset synchronizer, and the slots of those two ring cycles are lost as during
the reset. A request in the first ring cycle after that, while the core is out of reset, is taken as
usual. After ``rst_n`` rises, the ring half sees the release through its synchronizer. With k the
first ring edge that samples ``rst_n`` high, a request in the incoming slot of ring edge k+2 or
later is taken again, and one before that gets an error response in its own slot. Ring edge k+2
comes at most 3 ``ring_clk`` cycles after the release, or 4 if the synchronizer takes an edge more.

Ring-to-core crossing
~~~~~~~~~~~~~~~~~~~~~

The crossing is a four-phase handshake. The ring half holds the request (sequence bit, write flag,
address and data) stable and raises ``req``. The core half sees ``req`` through a two-stage
synchronizer, takes the request, executes it and raises ``ack`` with the response (sequence bit,
error flag and data) held stable. The ring half sees ``ack`` through its own synchronizer, takes the
response and lowers ``req``, and the core lowers ``ack`` in turn. The ring half then waits for
``ack`` to fall before it takes a new request.

The ring half is cleared asynchronously by the ring reset only, and the core half by the core
reset only. Each half reads the other domain's reset as a level, through a two-stage synchronizer
in its own clock domain: the ring half reads ``rst_n`` and the core half reads ``ring_rst_n``. These
two synchronizers are not reset, so each follows the other reset while its own domain is in reset
too, and every decision of a half at one edge sees the same value.

When the ring half sees the core reset, it refuses requests in their own slots, and a request that
it has taken and whose response it has not yet captured ends with an error response. A request
that arrives in the two ring cycles in which the reset is still passing the synchronizer is
therefore taken and then gets one error response in a later empty slot. Reading ``rst_n`` directly
would answer it in its own slot, but the node's registers could then see the reset at different
edges, and lose the request, answer it twice or put a stray request on the ring. When the core
half sees the ring reset, it masks the command from that ``clk`` cycle on, so an access that has not
been made is cancelled, clears its handshake at the next ``clk`` edge, and captures no new request
until the reset is over. An access already made stands, and no response is sent, since the ring
half is in reset.

After capturing a request, the core half waits two cycles before it acts, so a ring reset asserted
before the capture cancels the access. After capturing a response, the ring half waits three edges
before it can send it, which covers a core reset asserted before the capture while it passes the
synchronizer. A core reset that the ring half sees after the capture and before the ring edge that
sends the response turns the response into an error, and a later one leaves it as captured. Such a
late response is true, since the write had been made before the reset cleared the registers, and a
read carries the value from before the reset. The response is also an error unless it carries the
request's sequence bit, so a late response is never paired with the next request.

With one register at each step, the handshake's steps fall on fixed edges of the two clocks. The
interface description gives the resulting response timing and the edges at which each half sees
the other reset (Basslet-DEINT interface, Response timing), and the testbench checks every response
against it.

Pass-through
------------

``pt_in_valid`` and ``pt_in_data`` go through two register stages, the first beside the south pins
and the second beside the north pins, so the value on the inputs in cycle c is on the outputs in
cycle c+2 exactly. The data registers load only with valid high, so ``pt_out_data`` holds its last
value while ``pt_out_valid`` is low. ``pt_out_valid`` is low during a core reset and in the two
cycles after it.

Cycle budget
------------

============================  ==========  ==================================================
item                          cycles      how
============================  ==========  ==================================================
symbol period                 2,083       100 MHz / 48,000 symbols/s
last FEQ beat to first issue  11          input register at c+1, queue entry at c+10, issue at c+11
reader issues                 1,800       one loaded tone a cycle
reader pipeline to the port   12          E0 to the output FIFO, without deinterleaver delay
packed words                  1,366       16,384 LLRs / 12, at most one a cycle
margin for neutral words      about 250   see below
============================  ==========  ==================================================

The reader issues one tone a cycle while the framer keeps up. The framer makes at most one word a
cycle, and each word of only neutral LLRs or each codeword boundary inside an input word costs one
cycle on top of the input words. When tones that make a word every cycle (12 bits) come together,
those extra words stall the reader once the framer input FIFO is full. The throughput target holds
when the extra output words of a symbol (neutral words plus codeword boundaries) are at most 250
with 1,800 loaded tones, which supports, for example, shortening up to one position in eight with
the 12-bit tones grouped. The workload measures the figure with the 12-bit tones grouped and the
heaviest shortening within that bound.

The figure ``symbol_cycles`` is measured at the LDPC port with ``ldpc_ready`` high. For each symbol,
the reference model gives the running total of LDPC words at the end of that symbol's read-out,
and the figure is the largest number of cycles, over the symbols, from the cycle of the symbol's
last FEQ beat on the port to the cycle in which the port's running count of accepted words reaches
that total. Because the deinterleaver puts out one word for each word in, its delay does not enter
this figure. With 1,800 issues, 12 cycles of pipeline and the 11 cycles from the last beat, a
symbol leaves 260 cycles for stalls, against the bound of 250 extra words.

The figure depends on the beat pattern. In the workload every symbol ends at the end of its own
period of 2,083 cycles, and its beats are either back to back at the end of the period or spread
over the whole period (one symbol in three). A legal pattern in which a symbol's beats come early,
right after a symbol spread over its whole period, makes that symbol wait for the reader to finish
the previous one, so its figure can reach about 2,600 cycles although the reader still needs only
1,800 of every 2,083 cycles. The throughput target is therefore stated, and measured, for symbols
that each end at the end of their period.

Size
----

The plan expected about 30,000 cells, with the deinterleaver's branch count I as the means to
reach it. The first synthesis of the full design (Yosys, flat, mapped to the slow corner) gave
20,562 cells at I = 48 besides the eight SRAMs, and each pair of branches adds about 24 cells, so
I = 64, the end of the range, gives 20,930. The demapper is 11,200 of these, the output path
(FIFOs, framer and deinterleaver) about 5,300, the symbol writer, reader and packer about 3,000 and
the ring node and registers about 900. The planned size was therefore corrected to about 21,000
cells at synthesis, with I = 64, and the outline was fixed at RTL freeze on the 22,184 cells of
that netlist.

The odd-b constellations and the fifth demapper stage then added 8,784 cells, most of them in the
third stage, which forms the minima over regions (one lane synthesized alone went from 6,206 to
10,588 cells). The present netlist has 30,968 cells at synthesis, 5,489 of them flops, and
0.54 mm2 of standard-cell area, which gives 54.4% utilization of the frozen core (run synth-4).
This is close to the 30,000 of the plan again. Scan, hold buffers and repair add to this in the
layout.

Floorplan
---------

The macros stand in two columns flush with the west and east core edges, with a spine between
them. Data flows from north to south.

=============  ==========================================  ==========================  ===========
band or row    west                                        east                        orientation
=============  ==========================================  ==========================  ===========
north band     ring node, table port, demapper             demapper, ``pt_out`` stage
row T          ``tab_bs``                                  ``tab_to``                  MX
row S2         ``sb_e1``                                   ``sb_o1``                   R0
channel C      reader, packer, writer's last stage          bank output registers
row S1         ``sb_e0``                                   ``sb_o0``                   MX
row D          ``di_0``                                    ``di_1``                    R0
south band     deinterleaver control, framer, FIFOs        ``pt_in`` stage, LDPC port
=============  ==========================================  ==========================  ===========

A macro is 784.48 by 336.46 um with its pins on one long edge. The orientations turn the pins of
row T to the north band, of rows S2 and S1 to channel C, and of row D to the south band. Rows T
and S2 stand back to back 20 um apart, as do S1 and D. Traffic past the macros uses the spine on
Metal2 and Metal4.

The pass-through trunk (129 nets) runs on TopMetal1 over the east macro column, between the power
straps, with no repeater over the macro field. TopMetal1 needs 3.28 um a wire (1.64 um width and
spacing), so the 784 um column holds about 239 wires less the straps, while a spine of about 416
um would hold only 126. Its pins sit above the east column at both edges. The four symbol-buffer
read buses run along channel C on Metal3 and Metal5 to the packer in its middle.

The outline follows from the first synthesis: the core area is the standard-cell area plus the
macro area (2.11 mm2) over 0.52, with the height 1.3 times the width. The width must exceed twice
the macro width (1,569 um) by the spine.

Clocking and power
------------------

``clk`` enters on the east edge and clocks every datapath register and all eight macros.
``ring_clk`` enters on the west edge and clocks only the ring node.

Every register group with an enable has its own clock gate (``sg13g2_slgcp_1`` behind the clock gate
wrapper), and ``test_mode`` holds every gate open. A gate opens only in a cycle in which a register
of its group may take a new value. While the datapath is disabled, the deinterleaver's pointer and
step gates open only until their registers are back at zero, and the output FIFO head's only while
``ldpc_valid`` is high, since the head is zero whenever ``ldpc_valid`` is low. These rules hold
from a reset, so a reset must follow scan before the block is used again. Every flop is a scan
flop. There are nine scan chains, eight in the core domain and one in the ring domain, so no chain
mixes domains.

The ``clk`` tree is built in the layout. A trunk of buffers takes the clock from its pin to the
middle of channel C, where the register side and the SRAM branch part. The macro rows cut the logic
into five regions (south band, the spine beside rows D and S1, channel C, the spine beside rows S2
and T, north band), and each region gets a tap fed by a run along the spine and a tree of its own,
so that no tree wire crosses a macro row. Below these trees every register sits three stages deep:
a group driver at the centre of at most 64 registers within 200 um, a drive buffer
(``sg13g2_buf_8``) beside it, then a leaf buffer (``sg13g2_buf_4``) for at most 8 of them, with at
most 8 leaves to a drive buffer. Everything above the group drivers toggles in every cycle, so the
groups are as large as the fanout limit of 8 allows, and the drive buffer keeps the group driver's
load small, since a clock gate cell is too weak to drive 8 leaves evenly.
The group driver is a copy of the register's clock gate, or a plain buffer for a register without a
gate. The copies of one gate share its enable and ``test_mode`` nets, so together they act as the
single gate of the RTL, and a gate of a lane that spans several regions is copied into each of them.
Delay cells then bring every tap to the latest one and every early group driver to the median group.
The SRAM branch runs up and down the spine to the north and south bands and along channel C, with a
buffer at least every 250 um and no wire over a macro, to one leaf buffer beside each clock pin.

The power grid uses Metal1 rails, Metal5 stripes across each macro's Metal4 supply pins (VDDARRAY
joins VDD) and TopMetal1 straps, which are the block's supply pins. TopMetal2 carries nothing of
the block.

SRAM clock lead
~~~~~~~~~~~~~~~

The SRAM clock pins are clocked ahead of the registers, so that about 1,000 SRAM inputs meet their
long hold time without a hold cell each, and the read paths gain the same time. The lead of a
macro is the mean clock arrival over the ``clk`` register clock pins (clock gates and macros left
out) minus the arrival at its A_CLK, both taken midway between the early and the late arrival, as
sign-off takes the mean. Every macro's lead must lie between 0.9 and 1.2 ns at the slow corner,
after the tree and on the routed layout.

The band follows from these figures of the kit's Liberty, read at the clock and data slews of the
layout (30 to 100 ps). The flop is the scan flop ``sg13g2_sdfrbpq_1``, which drives most SRAM
inputs from beside the pins.

=====================  ====================  =============
figure (ns)            slow (1.08 V, 125 C)  fast (1.32 V)
=====================  ====================  =============
A_DIN and A_BM hold    1.01 to 1.06          0.37 to 0.41
A_ADDR hold            0.82 to 0.91          0.31 to 0.40
A_MEN and A_WEN setup  0.25 to 0.48          0.08 to 0.23
A_CLK to A_DOUT        7.19 to 7.37          2.65 to 2.71
flop CLK to Q          0.29 to 0.36          0.13 to 0.17
flop setup             0.31 to 0.37          0.12 to 0.15
=====================  ====================  =============

The register and SRAM clock paths part at the end of the trunk, so the 5% derate acts on their
latencies below that point, about 2.3 and 1.25 ns at slow and 1.05 and 0.55 ns at fast, and costs
0.18 ns at slow and 0.08 ns at fast. With a lead L at slow, a flop beside a DIN or BM pin has a
hold slack of L + 0.95 x 0.29 - 1.06 - 0.05 - 0.18 = L - 1.01 ns (0.05 ns is the hold
uncertainty). Both branches are mostly buffers and scale together, so the lead at fast is about
0.45 L, and the slack there is 0.45 L + 0.95 x 0.13 - 0.41 - 0.05 - 0.08 = 0.45 L - 0.42. The
shortest DIN and BM paths therefore meet hold unaided from a lead of 1.01 ns at slow and 0.93 ns
at fast. At the lower end of the band (0.9 ns) they miss by 0.11 ns at slow and 0.01 ns at fast,
which one small hold cell covers, and every longer path needs less. A_ADDR needs about 0.15 ns
less than DIN and never binds.

The read side gains from the lead. The DOUT capture setup slack at slow is
L + 10 - 0.3 - 1.05 x 7.37 - 0.37 - 0.18 - 1.05 w = L + 1.41 - 1.05 w, where w is the path from
A_DOUT to the capturing register. The longest one (two repeaters and an AND-OR into the
deinterleaver output register) has w of about 1.0 ns, so it keeps about 1.3 ns at the lower end
of the band. Setup at the SRAM inputs loses the lead one for one, but the tightest input (A_MEN)
has about 3.4 ns of setup slack at a lead of 1.1 ns, and the DOUT capture hold at fast keeps about
1.8 ns. No check binds above the band until a lead of about 4.5 ns, so the upper end is not a
timing limit. It keeps the eight leads within 0.3 ns of one another, which the tree must hold from
its estimates through extraction, and it leaves the SRAM inputs most of their setup margin.

Macro map
---------

===========  =============  =========================================================================
instance     role           content
===========  =============  =========================================================================
``tab_bs``   tables         word a = {copy = a[9], tones 4a[8:0] to 4a[8:0]+3}, entry i of the word in
                            bits 16i+15 to 16i: ``{bits[3:0], exp[3:0], mant[7:0]}`` in FFT order
``tab_to``   tables         word a = {copy = a[9], positions 4a[8:0] to +3}, entry i in bits 16i+15 to
                            16i: tone index in bits 10 to 0, bits 15 to 11 as written
``sb_e0``    symbol buffer  bank 0, word k = tone 2k of the symbol
``sb_o0``    symbol buffer  bank 0, word k = tone 2k+1 of the symbol
``sb_e1``    symbol buffer  bank 1, word k = tone 2k
``sb_o1``    symbol buffer  bank 1, word k = tone 2k+1
``di_0``     deinterleaver  even branches j = 0, 2, ..., I-2, branch j from address sum of (I-1-i)
                            for even i below j, I-1-j words each
``di_1``     deinterleaver  odd branches j = 1, 3, ..., I-3 likewise, branch I-1 has no words
===========  =============  =========================================================================

Symbol-buffer words hold ``{bits[3:0], llr11 ... llr0}`` and deinterleaver words hold 12 LLRs in
bits 59 to 0, with bits 63 to 60 unused (written 0). The symbol buffer and deinterleaver write
whole words (A_BM high), and the tables write one 16-bit entry under the bit mask.

Verification
------------

The reference model (model/) is cycle-accurate at the ports for the FEQ input, the LDPC output and
the pass-through, given the FEQ beats and ``ldpc_ready`` of each cycle. Ring transactions are
checked as transactions: their responses, in order, and their effects on the output. The model
writes the stimulus and the expected streams of each bench run into tests/cases/. The testbench
compares the LDPC and pass-through ports with the model in every cycle, and the ring responses in
order, each at the ring edge of the response timing (Basslet-DEINT interface, Response timing).

The testbench also watches the symbol-buffer macros through the SRAM simulation model, which
reports each enabled access by the macro's instance. At most one symbol-buffer macro is read at
an edge, since each position reads one, and a write always writes both macros of a bank at one
address. Runs that carry the model's access list are compared with it at every edge, so a macro
is enabled only at an edge at which a position is read or a beat written (E4 of the reader, the
last edge of the write pipeline).

One run (``farend``) is built from known codewords. A model of the far-end transmitter, written
from the deinterleaver, framer and constellation sections and independent of the reference model,
interleaves them with branch j delayed by jI words and maps them onto noise-free points of the
tones, which carry every bit count from 1 to 12. The testbench checks every transferred LDPC word
against the far end's codewords: its first and last marks, its LLR count, and for every LLR that
it is positive for a 0 sent, negative for a 1 sent and 0 for shortened and unused positions.
