Basslet-DEINT macro map
=======================

``basslet_deint`` holds eight RM_IHPSG13_1P_1024x64_c2_bm_bist single-port SRAMs of the new
release, each 1,024 words of 64 bits in an outline of 784.48 by 336.46 um, with its signal pins on
one long edge. Four of them are the symbol buffer, two hold the tables and two hold the delay lines
of the deinterleaver. Every macro is the instance ``u_macro`` inside an SRAM wrapper
(rtl/basslet_sram.sv), so the flat netlist and the layout name it after its wrapper, for example
``u_sb_e0.u_macro`` (``\u_sb_e0.u_macro`` as an escaped identifier in the Verilog netlist).

The 2048x64 macro of the old release (RM_IHPSG13_1P_2048x64_c2_bm_bist) is used nowhere. It is
listed in ``withdrawn_macros`` in flow/settings.tcl, and the setup stage (flow/setup.tcl) leaves it
out of the run-time copy of the kit under build/kit. Its LEF, GDS and Liberty are not copied, and
it is not in build/kit/macros.txt, from which synthesis and every later stage take their macros.
An instance of it therefore stops synthesis at elaboration as an unknown module.

Placement
---------

The positions are those of the floorplan report of the present build (build/floorplan/floorplan.rpt,
written by flow/floorplan.tcl), which prints the lower-left corner of each placed macro. The final
layouts of releases 1.0, 1.1 and 1.2 (signoff-5, final-17, final-23) have the same positions.
Orientations are given as OpenDB names them, with the DEF name in parentheses. Rows are listed
from north to south.

.. list-table::
   :header-rows: 1
   :widths: 18 5 17 10 17 33

   * - instance
     - row
     - lower left (um)
     - orientation
     - pins face
     - holds
   * - ``u_tab_bs.u_macro``
     - T
     - 9.60, 1,776.60
     - MX (FS)
     - north, the north band
     - ``tab_bs``: bit count and scale of each tone, in FFT order, two copies
   * - ``u_tab_to.u_macro``
     - T
     - 1,157.12, 1,776.60
     - MX (FS)
     - north, the north band
     - ``tab_to``: tone index of each position, in tone order, two copies
   * - ``u_sb_e1.u_macro``
     - S2
     - 9.60, 1,417.50
     - R0 (N)
     - south, channel C
     - symbol buffer bank 1, even tones
   * - ``u_sb_o1.u_macro``
     - S2
     - 1,157.12, 1,417.50
     - R0 (N)
     - south, channel C
     - symbol buffer bank 1, odd tones
   * - ``u_sb_e0.u_macro``
     - S1
     - 9.60, 778.68
     - MX (FS)
     - north, channel C
     - symbol buffer bank 0, even tones
   * - ``u_sb_o0.u_macro``
     - S1
     - 1,157.12, 778.68
     - MX (FS)
     - north, channel C
     - symbol buffer bank 0, odd tones
   * - ``u_di_0.u_macro``
     - D
     - 9.60, 419.58
     - R0 (N)
     - south, the south band
     - deinterleaver, even branches
   * - ``u_di_1.u_macro``
     - D
     - 1,157.12, 419.58
     - R0 (N)
     - south, the south band
     - deinterleaver, odd branches

In R0 the macro's pins lie on its south edge (y = 0 in the kit's LEF), and MX turns them to the
north. The floorplan script stacks the rows from the south: D, a 20 um gap, S1, channel C of
300 um, S2, a 20 um gap and T, each step snapped up to the 3.78 um row grid. So the back-to-back
gaps are 22.64 um, channel C is 302.36 um (from 1,115.14 to 1,417.50 um), and the stack is centred
in the core with a south band of 412.02 um and a north band of 415.76 um. The west column is flush
with the west core edge (x = 9.60 um) and the east column with the east core edge (x = 1,941.60 um),
which leaves a spine of 363.04 um. Every macro keeps a placement halo of 10 um.

Macro pins
----------

The wrapper drives the control pins of every macro the same way. A_MEN is the access enable, A_WEN
the write, and A_REN is set for every access that is not a write, so a write-through never happens
and A_DOUT holds its value between reads. A_CLK is ``clk`` on the SRAM clock branch that the clock
tree stage builds (flow/cts.tcl), planned to lead the registers by 0.9 to 1.2 ns at the slow
corner (0.951 to 1.079 ns on final-23, the final layout of release 1.2, measured by
scripts/check_layout).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - pin
     - symbol buffer
     - tables
     - deinterleaver
   * - A_ADDR[9:0]
     - writer's address in a cycle that writes the bank, reader's otherwise
     - ``{copy, entry index[10:2]}``, from the datapath or the ring
     - branch base plus branch pointer
   * - A_DIN[63:0]
     - one tone's word from the write registers in channel C
     - the ring's 16-bit entry on all four entries
     - ``{4'b0000, 12 LLRs}``
   * - A_BM[63:0]
     - tied high (whole words)
     - ``16'hFFFF`` shifted to the entry being written, so a ring write changes one entry
     - tied high (whole words)
   * - A_DLY
     - tied high
     - tied high
     - tied high
   * - A_BIST_EN
     - tied low
     - tied low
     - tied low
   * - other A_BIST pins
     - tied low
     - tied low
     - tied low

A_DLY is tied high as the kit's datasheet recommends. The macro is single-port, so it has no B port
and no B_DLY. With A_BIST_EN low the macro takes A_ADDR, A_DIN and A_BM, and A_BIST_CLK,
A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN and A_BIST_BM are all tied low. No port
of the block reaches the BIST interface, and the macros are not part of the scan chains, so the
SRAM arrays themselves cannot be tested through the block's ports.

Symbol buffer
-------------

The symbol buffer holds two symbols, one in each bank, split by the parity of the tone. A beat of
pair index k carries tones 2k and 2k+1, and the writer puts both into word k of the two macros of
the bank that holds the symbol, in the same cycle. The writer takes bank 0 when it is free and
bank 1 otherwise. The reader looks up tone t in ``tab_to`` and reads word t[10:1] of the macro that
bank and t[0] select. Every word of a bank is written once per symbol, so all 1,024 words of each
macro are used.

===================  ====  ======  ==========  ==================
instance             bank  tones   address     reader select
===================  ====  ======  ==========  ==================
``u_sb_e0.u_macro``  0     2k      k           bank 0, t[0] = 0
``u_sb_o0.u_macro``  0     2k+1    k           bank 0, t[0] = 1
``u_sb_e1.u_macro``  1     2k      k           bank 1, t[0] = 0
``u_sb_o1.u_macro``  1     2k+1    k           bank 1, t[0] = 1
===================  ====  ======  ==========  ==================

The writer and the reader never use the same bank at one edge, so each macro takes the writer's
address when its bank is written and the reader's address otherwise (rtl/basslet_deint.sv). For
example, tone 1,234 of a symbol in bank 1 is word 617 of ``u_sb_e1.u_macro``.

A word holds one tone:

========  ==============================================================
bits      field
========  ==============================================================
63 to 60  bit count b of the tone, 0 to 12 (a table count above 12 is 0)
59 to 55  LLR 11
...       ...
9 to 5    LLR 1
4 to 0    LLR 0
========  ==============================================================

LLR k is in bits 5k+4 to 5k, as 5-bit two's complement, and a positive value favours a 0. LLRs k
of b and above are written as 0, and the reader's bit-load mask clears them again on the way to the
packer.

Tables
------

Each table macro holds two copies of its table, and address bit 9 selects the copy. While the
datapath is enabled, the copies in use are the writer's copy ``wcopy`` and the copy of each busy
bank. The other copy is the shadow, which the ring writes while the datapath runs, and a write to
a copy in use is refused (Basslet-DEINT interface, section Control ring). Within a copy, word
a[8:0] holds four 16-bit entries, entries 4a[8:0] to 4a[8:0]+3, with entry i in bits 16i+15 to 16i,
so entry 0 is in the low bits. Each copy is 512 words, copy 0 in words 0 to 511 and copy 1 in words
512 to 1,023.

=================  ==========================  ==============================
field              ``tab_bs``                  ``tab_to``
=================  ==========================  ==============================
address bit 9      copy                        copy
address bits 8:0   tone index n[10:2]          position p[10:2]
entry in the word  n[1:0], tones in FFT order  p[1:0], positions in tone order
=================  ==========================  ==============================

==========  ========  ==============================================
table       bits      entry field
==========  ========  ==============================================
``tab_bs``  15 to 12  bit count b (a count above 12 is taken as 0)
``tab_bs``  11 to 8   exponent ``exp`` of the scale
``tab_bs``  7 to 0    mantissa ``mant`` of the scale
``tab_to``  15 to 11  stored and read back, not used
``tab_to``  10 to 0   tone index t
==========  ========  ==============================================

The writer reads ``tab_bs`` word ``{copy, k[9:1]}`` for the beat of pair k and takes entries 0 and
1 when k is even, entries 2 and 3 when it is odd. The reader reads ``tab_to`` word
``{copy, p[10:2]}`` for position p and takes entry p[1:0]. A ring access to entry n of copy c uses
ring address 0x4000 + 2048c + n (``tab_bs``) or 0x8000 + 2048c + n (``tab_to``), so A_ADDR is the
ring address bits 11 to 2 and the entry is bits 1 to 0. A ring write drives its 16 bits onto all
four entries of A_DIN and opens only that entry's 16 bits of A_BM. For example, the entry of tone
1,234 in copy 1 of ``tab_bs`` has ring address 0x4CD2 and is entry 2 (bits 47 to 32) of word 820.
The loaded-tone counts NTONES and the soft-bit counts NBITS of both copies are registers, not
words of a macro.

Deinterleaver
-------------

The deinterleaver has I = 64 branches (the BRANCHES parameter of rtl/basslet_deint.sv). Word w,
counted from the first symbol after enable, goes on branch j = w mod 64, whose delay line holds
63-j words. Even branches live in ``u_di_0.u_macro`` and odd ones in ``u_di_1.u_macro``, each packed
from address 0 in branch order, as the function ``branch_base`` of rtl/basslet_deinterleaver.sv
computes. Branch j = 2m starts at address m(64-m) in ``di_0``, and branch j = 2m+1 at address
m(63-m) in ``di_1``. Each branch has a pointer in flops that counts from 0 to 62-j and wraps, and
the slot of a word is the branch start plus the pointer. A word reads its slot at E8 and writes
itself into the same slot at E9, and since consecutive words alternate between the macros, neither
macro sees a read and a write at one edge (Basslet-DEINT specification, section Deinterleaver).
Branch 63 has no slot, and its words pass straight on.

The table gives every branch's words, with the number of slots in parentheses.

===========  ================  ==========  ========================
even branch  ``di_0`` words    odd branch  ``di_1`` words
===========  ================  ==========  ========================
0            0 to 62 (63)      1           0 to 61 (62)
2            63 to 123 (61)    3           62 to 121 (60)
4            124 to 182 (59)   5           122 to 179 (58)
6            183 to 239 (57)   7           180 to 235 (56)
8            240 to 294 (55)   9           236 to 289 (54)
10           295 to 347 (53)   11          290 to 341 (52)
12           348 to 398 (51)   13          342 to 391 (50)
14           399 to 447 (49)   15          392 to 439 (48)
16           448 to 494 (47)   17          440 to 485 (46)
18           495 to 539 (45)   19          486 to 529 (44)
20           540 to 582 (43)   21          530 to 571 (42)
22           583 to 623 (41)   23          572 to 611 (40)
24           624 to 662 (39)   25          612 to 649 (38)
26           663 to 699 (37)   27          650 to 685 (36)
28           700 to 734 (35)   29          686 to 719 (34)
30           735 to 767 (33)   31          720 to 751 (32)
32           768 to 798 (31)   33          752 to 781 (30)
34           799 to 827 (29)   35          782 to 809 (28)
36           828 to 854 (27)   37          810 to 835 (26)
38           855 to 879 (25)   39          836 to 859 (24)
40           880 to 902 (23)   41          860 to 881 (22)
42           903 to 923 (21)   43          882 to 901 (20)
44           924 to 942 (19)   45          902 to 919 (18)
46           943 to 959 (17)   47          920 to 935 (16)
48           960 to 974 (15)   49          936 to 949 (14)
50           975 to 987 (13)   51          950 to 961 (12)
52           988 to 998 (11)   53          962 to 971 (10)
54           999 to 1007 (9)   55          972 to 979 (8)
56           1008 to 1014 (7)  57          980 to 985 (6)
58           1015 to 1019 (5)  59          986 to 989 (4)
60           1020 to 1022 (3)  61          990 to 991 (2)
62           1023 (1)          63          none, passes straight on
===========  ================  ==========  ========================

So ``di_0`` uses all 1,024 words, (I/2)^2, and ``di_1`` uses words 0 to 991, (I/2)(I/2-1), and
never addresses words 992 to 1,023. A deinterleaver word holds 12 LLRs in bits 59 to 0, LLR k in
bits 5k+4 to 5k as in the symbol buffer, and bits 63 to 60 are written 0. The first (I-1)I = 4,032
output words after a restart are discarded, so a slot that has not been written since the restart
never reaches the output.
