Power on the bench workload
===========================

Release 1.1 (final-17) draws 18.31 mW at typical in ``func`` over the bench workload, by sign-off's
power check (run release-3). The specification's goal for release 1.2 is at most 15.5 mW on the
same workload. This record reads where the power goes on final-17, names the causes and the fix for
each, and then compares the runs that carry the fixes.

The tables come from ``scripts/power_breakdown.py``. It sums sign-off's own instance table
(power/instances.tsv of run signoff-6, byte for byte the database of release-3) over the clock
networks that ``scripts/clock_levels.tcl`` walks from each clock port, and reads the enable duty of
every clock gate from the workload's activity (activity/activity.tcl of the same run). The
registers' clock pins alone come from ``scripts/power_estimate.tcl`` with ``POWER_CLOCK_ONLY`` set,
which repeats sign-off's calculation with every other register pin held still. That calculation
gives 18.31 mW on final-17 with its typical SPEF, as sign-off does.

The workload
------------

The bench workload runs 185,397 cycles of ``clk``. The datapath is enabled in 16.2% of them (the
CTRL.ENABLE register's duty), because the host first loads both tables over the 20 MHz ring.
``feq_valid`` is high in 7.2% of the cycles, ``ldpc_valid`` in 7.9% and ``pt_in_valid`` in 84.8%,
with random pass-through data. A power figure for this block is therefore mostly a figure for a
block that waits, and the clock is most of it.

Release 1.1 by part
-------------------

=================  ==========
part               mW
=================  ==========
internal           11.940
switching          6.358
leakage            0.016
clock network      8.791
sequential         5.693
combinational      3.157
macros             0.673
total              18.314
=================  ==========

By unit, with every cell of the clock networks apart:

===================================  ======  ========  =====
unit                                 cells   mW        share
===================================  ======  ========  =====
clock tree and gates                 2,096   8.791     48.0%
pass-through                         644     3.437     18.8%
deinterleaver                        377     1.261     6.9%
top-level registers and logic        26,789  1.259     6.9%
repair, hold, port and scan buffers  6,078   0.918     5.0%
demapper, both lanes                 3,063   0.674     3.7%
SRAM macros                          8       0.673     3.7%
reader                               821     0.374     2.0%
writer                               1,142   0.303     1.7%
framer, packer, FIFOs, registers,    4,604   0.624     3.4%
ring node, resets, SRAM wrappers
===================================  ======  ========  =====

The ``clk`` network by level, from the port down. Everything down to the group drivers (the gate
copies and the group buffers) toggles in every cycle. The registers' figure is their whole power,
and the last row is the part that their clock pins draw.

===========================  =====  ========
level                        cells  mW
===========================  =====  ========
trunk                        5      0.065
spine runs and region taps   20     0.253
region trees (builder's)     267    4.090
balancing delay cells        19     0.061
SRAM branch                  27     0.369
gate copies                  707    1.521
group buffers                37     0.137
leaf buffers                 995    2.240
registers, whole             5,486  5.693
registers, clock pins alone  5,486  4.470
``ring_clk`` tree            19     0.054
===========================  =====  ========

Clock gates
-----------

The ``clk`` registers are clocked in 19.3% of the cycles on average. The largest gated groups
follow the FEQ beats, as they should:

=================================  =========  ======  =====
gate                               registers  copies  duty
=================================  =========  ======  =====
demapper lane 1, stage 1           300        33      0.072
demapper lane 0, stage 1           300        34      0.072
demapper lane 1, stage 2           244        20      0.072
demapper lane 0, stage 2           244        25      0.072
writer, symbol-buffer write        138        17      0.072
pass-through, first stage          128        8       0.848
pass-through, second stage         128        8       0.847
demapper lane 1, stage 3           100        11      0.072
demapper lane 0, stage 3           100        10      0.072
demapper lane 1, stage 0           98         11      0.072
=================================  =========  ======  =====

Five gates, though, are open in most cycles with no data to load:

====================================  =====  =========  =====  ===========
gate                                  gates  registers  duty   mW below
====================================  =====  =========  =====  ===========
deinterleaver branch pointers         62     315        0.840  2.108
output FIFO head                      1      66         0.932  0.439
deinterleaver step registers          1      22         0.927  0.151
pass-through stages                   2      256        0.848  2.003
====================================  =====  =========  =====  ===========

The pass-through gates follow ``pt_in_valid``, which the workload holds high in 85% of the cycles.
The other three open whenever the datapath is disabled, so that their registers load their start
value in every disabled cycle, although they already hold it after the first. That is 2.70 mW
spent on holding zeros. The 271 ``clk`` registers without a gate (ring crossing payloads, counters
and pipeline flags whose enables synthesis made into feedback multiplexers) and the 104 ``ring_clk``
registers run in every cycle.

SRAM macros
-----------

The eight macros draw 0.673 mW. No macro is enabled without an access: in each, the duty of A_MEN
equals that of A_REN plus A_WEN.

===========  =====  =====  =====  =====
macro        mW     MEN    REN    WEN
===========  =====  =====  =====  =====
``di_0``     0.124  0.088  0.044  0.044
``di_1``     0.119  0.086  0.043  0.043
``sb_e0``    0.061  0.072  0.034  0.039
``sb_o0``    0.062  0.073  0.034  0.039
``sb_e1``    0.041  0.057  0.024  0.033
``sb_o1``    0.041  0.058  0.025  0.033
``tab_bs``   0.062  0.072  0.072  0.001
``tab_to``   0.164  0.126  0.117  0.010
===========  =====  =====  =====  =====

Each tone is read from exactly one symbol-buffer macro (the four read duties add up to the
``tab_to`` read duty). Two reads could be saved: ``tab_bs`` is read once per beat although a word
holds the entries of two beats, and ``tab_to`` once per position although a word holds four. Both
would change the reader's fixed pipeline for at most 0.15 mW, so neither is taken.

Causes and fixes
----------------

Largest first:

1. The clock above the group drivers runs in every cycle and reaches 744 sinks: 707 copies of the
   clock gates, each for at most 16 registers within 120 um, and 37 group buffers. The builder's
   region trees need 267 ``sg13g2_buf_8`` for them. With the gate copies, the trunk, the spine
   runs and the SRAM branch this part draws about 6.4 mW. Fix: groups of up to 64 registers within
   200 um, as many as 8 leaf buffers (the kit's fanout limit) can serve, and ``sg13g2_buf_4``
   inside the region trees.
2. Three gate enables open while the datapath is disabled, 2.70 mW below them. Fix in the RTL: a
   branch pointer's gate opens while disabled only if the pointer is not zero, the step registers'
   gate only if one of them is not zero, and the output FIFO head's only while ``ldpc_valid`` is
   high (the head is zero whenever ``ldpc_valid`` is low, as the LDPC port requires). Every
   register takes the same value in every cycle as before.
3. The 995 leaf buffers are ``sg13g2_buf_8`` for 8 clock pins, 2.24 mW. A ``sg13g2_buf_4`` keeps
   8 pins under the tree's slew target of 150 ps at slow and draws about half the internal power.
   A ``sg13g2_buf_2`` does not (233 of 913 leaves over the target at slow in trial cts-v5).
4. The pass-through's 3.44 mW is its function on this workload: 129 bits of random data in 85% of
   the cycles, through two register stages and 2.5 mm of TopMetal1 each. Nothing is changed there.
5. The 271 ``clk`` registers without a gate draw 1.89 mW with their group and leaf buffers. They
   are left as they are for this release, since gating them means new enables in six units.

Trials at the tree stage
------------------------

Each trial reran the tree stage (``flow/cts.tcl``, 4 threads) on the scan database of release 1.1
with one set of clock settings, and ``scripts/power_estimate.tcl`` then gave its power from the
placement's wire estimates and the workload's activity. The same estimate on release 1.1's own
tree stage gives 18.2 mW, against 18.31 mW signed off after routing, so the tree stage judges
these changes well. Timing is the stage's own report at slow (setup) and fast (hold), after its
repair.

========  ==========================================  ======  =====  ======  ======  =======
trial     settings                                    copies  mW     setup   hold    delayed
                                                                     (ns)    (ns)    groups
========  ==========================================  ======  =====  ======  ======  =======
release   16 registers within 120 um, ``buf_8``       707     18.2   +0.495  +0.050  3
1.1       leaves and tree
cts-t1    leaves ``buf_4``                            707     17.3   +0.503  +0.053  5
cts-t2    t1, groups of 64 within 160 um              455     15.3   +0.369  +0.051  65
cts-t3    t2, builder's clusters of 8 within 100 um   455     15.3   +0.369  +0.051  65
cts-t4    t2, ``buf_4`` inside the region trees       455     15.1   +0.485  +0.049  56
cts-t5    t2, leaves ``buf_2``                        455     15.3   +0.479  +0.046  78
cts-t6    t2, groups within 200 um                    364     14.9   +0.346  +0.051  78
cts-t7    t4 and t6, fanout held to 8 (692e515)       366     14.5   +0.316  +0.045  132
========  ==========================================  ======  =====  ======  ======  =======

The builder ignored the clustering settings of cts-t3 for these sinks, so its database came out
byte for byte that of cts-t2. In cts-t5, 233 of 913 ``buf_2`` leaves were over the slew target at
slow and were made stronger, so ``buf_4`` stays. cts-t6 left two gate copies with 9 leaves, over
the kit's fanout limit, because a group cut at a wide gap can need more leaves than its size
suggests. The flow now cuts such a group again (``driver_groups`` in flow/clock_gates.tcl), which
cts-t7 shows: no clock net has more than 8 loads. Larger groups spread the group drivers'
arrivals, so more of them get a delay cell (132 in cts-t7, 0.41 mW together). At this stage that
looked harmless; final-21 showed that the delay cells do not hold the skew (section Final
database).

The gates changed in the RTL cannot be judged with the workload's activity of release 1.1, since
that activity has them open while disabled. With their duty set to what the new enables give on
the same workload (the word rate of 0.088 for the step registers, a 64th of it for each branch
pointer and the LDPC rate of 0.079 for the output FIFO head), the estimate falls from 18.2 to 15.7
mW on release 1.1's tree and from 14.5 to 12.6 mW on cts-t7. Sign-off's power check on the final
database, with a fresh simulation of the new netlist, gives the figure that counts.

After routing
-------------

Run route-21c is the routing stage of the new enables and tree (commit ``42e2a6c``), at 8
threads. Sign-off's power check ran on its database with a scratch configuration that names that
database in place of the final one (``--only power``, own ``--out``), so the activity comes from a
fresh simulation of the new netlist on the bench workload and the parasitics from sign-off's own
extraction::

    PASS  power        4 of 4 items passed, 389 s
    figures: power_mw=12.881

The ECO rounds, the antenna stage and the final stage had not run on it, and they add hold cells
and diodes, so the final figure will differ slightly. The new enables behave as assumed at the
tree stage: the branch pointers' gates are open in 0.14% of the cycles, the step registers' in
8.8% and the output FIFO head's in 9.4% (0.840, 0.927 and 0.932 before).

================  ================  ==============
part              release 1.1 (mW)  route-21c (mW)
================  ================  ==============
internal          11.940            7.800
switching         6.358             5.065
leakage           0.016             0.015
clock network     8.791             4.693
sequential        5.693             4.305
combinational     3.157             3.210
macros            0.673             0.673
total             18.314            12.881
================  ================  ==============

===========================  =============  =============  ==========  ==========
level                        release 1.1    route-21c      release     route-21c
                             cells          cells          1.1 (mW)    (mW)
===========================  =============  =============  ==========  ==========
trunk                        5              5              0.065       0.072
spine runs and region taps   20             20             0.253       0.255
region trees (builder's)     267            129            4.090       1.685
balancing delay cells        19             161            0.061       0.433
SRAM branch                  27             27             0.369       0.382
gate copies                  707            369            1.521       0.701
group buffers                37             22             0.137       0.112
leaf buffers                 995            939            2.240       0.998
registers, whole             5,486          5,486          5.693       4.305
registers, clock pins alone  5,486          5,486          4.470       3.023
``ring_clk`` tree            19             19             0.054       0.055
===========================  =============  =============  ==========  ==========

By unit, the clock tree and gates fall from 8.79 to 4.69 mW and the deinterleaver from 1.26 to
0.12 mW. The pass-through (3.42 mW) is now the largest unit after the clock. The ``clk`` registers
are clocked in 13.1% of the cycles on average (19.3% before). The combinational part rises by
0.05 mW with the 64 buffers of the long-net rule and the extra hold cells.

The long-net rule buffered 64 nets of logic cells in route-21c, from 504 to 1,166 um on the global
routes: 15 of ``sg13g2_inv_1``, 8 each of ``sg13g2_nor2_1`` and ``sg13g2_nor2_2``, 6 of
``sg13g2_nand2_1``, 5 of ``sg13g2_a21oi_1``, 4 each of ``sg13g2_nand3_1`` and ``sg13g2_and2_1``,
2 of ``sg13g2_a22oi_1`` and 12 others. Among them are the enables of 12 of the framer FIFO's
16 word gates, which reach their gate copies across the south band, and ``core_rst_n`` is not
among them. The reader's E6 AND-OR has no net left as long as the one of final-17: its longest
net from a logic cell is now 478 um from one ``sg13g2_a22oi_1`` (``_19839_``), against 769 um
(``_13361_``) on final-17, by ``report_wire_length`` on the routed database.

Final database
--------------

final-21 is the same build carried through both ECO rounds, the antenna stage and the final stage
(commit ``42e2a6c``, 8 threads). Sign-off ran on it with every check but coverage, mutants,
gatesim, rtl, routing, DRC and LVS (so-21, ``--only``, own ``--out``)::

    FAIL  electrical   17 of 19 items passed
          fail slew/func/slow_1p08V_125C: 1 pins over; worst u_sb_o1.u_macro/A_ADDR[1] 0.5963 ns (at most 0.5952)
    FAIL  slack        38 of 39 items passed
          fail setup/func/slow_1p08V_125C: -0.099903 ns (at least 0), u_writer.u_demapper.u_lane1.block_position[3].block_axis[0].own_by_edge_reg/Q to u_writer.u_demapper.u_lane1.hold[2].held[9]_reg/D; 2 of 12074 endpoints miss, by 0.132 ns in all
    PASS  power        4 of 4 items passed
    PASS  goals        3 of 3 items passed
    figures: ... power_mw=12.878 ... setup_slack_ns=-0.099903 hold_slack_ns=0.012284
    SIGNOFF FAIL basslet_deint (not signed off): 20 passed; failed: slack, electrical; not run: coverage, mutants, gatesim, rtl, frozen, routing, drc, lvs, rebuilt, levels, faults, record

The power goal holds on the final database: 12.878 mW (internal 7.801, switching 5.062, leakage
0.015; clock network 4.690, sequential 4.305, combinational 3.210, macros 0.673), 29.7% below
release 1.1. The IR drop is 0.146% (1.75 mV). Hold is +0.034 ns at slow, +0.036 ns at typical and
+0.012 ns at fast, port skew 0.311 ns and the clock-pin slew at typical at most 98.4 ps. The SRAM
clock lead is 0.981 to 1.110 ns at slow (``scripts/check_layout``). With release 0.1.3 of the cell
Liberty every timing item passes (t113-21: setup +0.241 ns, hold +0.032 ns).

Setup at slow misses by 0.100 ns on two endpoints in lane 1 of the demapper. The path is logic
inside one lane, and it fails on clock skew: its launch register's clock arrives at 3.967 ns and
its capture register's at 3.349 ns. The register arrivals spread over 0.724 ns at slow
(``scripts/clock_skew`` on eco-21, 0.434 ns on final-17), and the gate cell is the cause. A gate
copy now drives up to 8 leaves across up to 200 um, and ``sg13g2_slgcp_1`` is too weak for that
load, so its groups reach their registers 0.13 to 0.37 ns after its clock pin, depending on how
many leaves it has. Balancing delays only the early groups (142 delay cells), so the late ones set
the skew. The ECO rounds cannot repair a miss made of skew. The slew miss, 1.1 ps on one SRAM
address pin, is new in this layout.

The tree stage, rerun on the scan database of the new RTL with the workload's new activity, shows
what removes the skew (trials cts-t8 to cts-t14, arrivals and power on placement estimates):

========  ========================================  ======  =====  ======  ==========  ======  =======
trial     settings                                  copies  mW     spread  gate to     setup   delayed
                                                                   (ns)    registers   (ns)    groups
                                                                           (ns)
========  ========================================  ======  =====  ======  ==========  ======  =======
cts-t8    as final-21 (``42e2a6c``)                 369     12.8   0.558   0.13-0.37   +0.366  142
cts-t9    groups of 32 within 160 um                464     13.0   0.547   0.13-0.31   +0.382  50
cts-t10   groups of 32 within 120 um                641     15.2   0.472   0.13-0.30   +0.407  7
cts-t11   ``buf_8`` inside the region trees         369     13.2   0.534   0.13-0.37   +0.457  79
cts-t12   group tolerance 0.05 ns                   369     12.8   0.554   0.13-0.37   +0.372  166
cts-t13   a ``buf_8`` drive buffer after each       369     12.9   0.216   0.24-0.37   +0.324  0
          group driver
cts-t14   t13 and ``buf_8`` in the region trees     369     13.3   0.228   0.24-0.37   +0.449  4
========  ========================================  ======  =====  ======  ==========  ======  =======

Smaller groups cost power through more gate copies and leave the spread. A drive buffer after
each group driver gives the gate cell one light load, so every group reaches its registers within
0.24 to 0.37 ns, the spread falls to 0.22 ns (below release 1.1's 0.375 ns at the same stage) and
no group needs a delay cell. ``buf_8`` inside the region trees costs 0.4 mW and takes 0.35 ns off
the insertion delay, which the 5% derates act on. Commit ``65e680c`` takes cts-t14. Its tree
stage, rerun in a build of its own at 8 threads (cts-22), gives the same figures: setup +0.449 ns
and hold +0.051 ns at fast, 298 hold buffers (404 in cts-21). A review of that change found
the drive buffer of one group pushed into the north trunk register row, where the tree stage keeps
no clock cell, so the drive buffer now goes beside its group driver in the same row (commit
``1cddbf0``). Its tree stage (cts-t15) gives a spread of 0.218 ns, setup +0.469 ns, hold +0.051 ns
at fast and 13.3 mW estimated, with three leaf buffers in the trunk rows (six clock cells in
release 1.1's tree stage). Route-22 routes cts-22 (commit ``65e680c``); its global routes read
-0.014 ns of setup at slow in demapper lane 0 and +0.049 ns of hold at fast, against -0.153 and
-0.055 ns for route-21c. After detailed routing and extraction route-22
reads +0.243 ns of setup at slow and +0.122 and +0.001 ns of hold at slow and fast, with no
router violation and no antenna violation left (route-21c: +0.004, -0.046 and -0.096 ns). It has
not been carried through the ECO rounds, so the setup miss of final-21 stays in signoff/pending
until a routed database of the new tree is signed off.

The clean build
---------------

signoff-7 built the flow of ``1cddbf0`` from an empty build folder (commit ``0597f1b``, runs/signoff.rst)
and its sign-off run read the power on final-22, which differs from final-23 only in the
routing of one net and four diodes. The goal holds: 13.385 mW, 26.9% below release 1.1. The
drive buffers and ``buf_8`` in the region trees cost 0.5 mW against final-21:

================  ================  ==============  ==============
part              release 1.1 (mW)  final-21 (mW)   final-22 (mW)
================  ================  ==============  ==============
internal          11.940            7.801           8.255
switching         6.358             5.062           5.114
leakage           0.016             0.015           0.016
clock network     8.791             4.690           5.224
sequential        5.693             4.305           4.310
combinational     3.157             3.210           3.178
macros            0.673             0.673           0.673
total             18.314            12.878          13.385
================  ================  ==============  ==============

By level, from sign-off's instance table of signoff-7 and ``scripts/clock_levels.tcl`` on final-22
(``scripts/power_breakdown.py``; the registers' clock pins alone were not read again):

===========================  =============  =============  ==========  ==========
level                        release 1.1    final-22       release     final-22
                             cells          cells          1.1 (mW)    (mW)
===========================  =============  =============  ==========  ==========
trunk                        5              5              0.065       0.070
spine runs and region taps   20             20             0.253       0.258
region trees (builder's)     267            129            4.090       2.241
balancing delay cells        19             19             0.061       0.057
SRAM branch                  27             27             0.369       0.375
gate copies                  707            369            1.521       0.631
drive buffers                .              391            .           0.480
group buffers                37             22             0.137       0.057
leaf buffers                 995            939            2.240       1.000
registers, whole             5,486          5,486          5.693       4.310
``ring_clk`` tree            19             19             0.054       0.056
===========================  =============  =============  ==========  ==========

The region trees draw 2.24 mW with ``buf_8`` inside, against 1.69 mW with ``buf_4`` on route-21c,
and the 391 drive buffers 0.48 mW. The balancing delay cells are back to 19, as in release 1.1
(161 on route-21c). The ``clk`` registers are clocked in 13.1% of
the cycles on average, as on final-21, and the macros draw the same 0.673 mW.

The release build, signoff-8, rebuilt final-23 from an empty build folder, and its sign-off run read
the power on final-23 itself: 13.385 mW, with every part and every level above equal to final-22's
to the third decimal (``scripts/power_breakdown.py`` on signoff-8's instance table). The four
diodes that final-22 has in addition draw nothing.
