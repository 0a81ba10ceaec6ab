Runs
====

Every run that decided something, in order. Timing is setup at the slow corner (1.08 V, 125 C)
in ``func`` with 5% derates and the specification's uncertainty; before the clock tree the clocks
are ideal and hold is not judged. Area is standard cells without the eight SRAMs (2.11 mm2).

=========  ==========  ==========  =========  ========  ===========  ========  ======  =====================
run        commit      stage       WNS (ns)   TNS (ns)  hold (ns)    overflow  DRC     cells, area
=========  ==========  ==========  =========  ========  ===========  ========  ======  =====================
synth-1    a21b5a3     synthesis   .          .         .            .         .       20,562, 0.39 mm2 (I = 48)
synth-2    80879d8     synthesis   .          .         .            .         .       20,930, 0.39 mm2 (I = 64)
place-1    80879d8     placement   -1.133     -24.4     (ideal)      .         .       .
grt-1      80879d8     global      .          .         .            0         .       trunk 129 of 129
place-2    d88296b     placement   -0.017     -0.017    (ideal)      .         .       24,543, 0.50 mm2
grt-2      d88296b     global      .          .         .            0         .       trunk 125 of 129
cts-1      80879d8     clock tree  +0.026     0         +0.197 slow  .         .       1,471 tree buffers
                                                        +0.050 fast
route-1    80879d8     detailed    -0.473     -9.451    +0.008 fast  0         0       1 antenna net left
route-2    d88296b     detailed    -0.750     -10.59    -0.079 fast  0         0       34,082 cells, extracted
eco-2      d88296b     ECO, final  -0.305     -2.13     +0.027 fast  0         0       34,666 cells, 56.2%, extracted
signoff-1  d88296b     sign-off    -0.017     -0.023    met          .         0       eco-2; recovery -1.481 in shift
synth-3    5f0bea0     synthesis   .          .         .            .         .       22,184, 0.42 mm2
place-3    9b4dd8d     placement   -1.215     -6.98     (ideal)      .         .       reset tree, extraction wire RC
cts-3      9b4dd8d     clock tree  +0.122     0         +0.050 fast  .         .       24 slew buffers
route-3    9b4dd8d     detailed    -1.619     -29.4     -0.188 slow  0         0       lanes split, extracted
place-5    c7ea1ed     placement   +0.090     0         (ideal)      .         .       timing-driven
cts-5      c7ea1ed     clock tree  +0.310     0         +0.048 fast  .         .       56%
route-5    c7ea1ed     detailed    -1.640     -16.2     -0.355 slow  0         0       extracted
eco-5      c7ea1ed     ECO, final  -0.651     -4.76     +0.031 fast  0         0       56%, extracted
signoff-2  c7ea1ed     sign-off    -0.330     -1.78     met          .         .       signoff on eco-5's views
eco-6      75d4221     ECO round   -0.217     -0.518    met          0         0       second round on eco-5; signoff timing
grt-6      3469300     global      +0.763     0         (ideal)      0         .       route-5 placement, LEF RC; -1.403 with fitted RC
place-7    d5ab801     placement   +0.598     0         (ideal)      .         .       5f0bea0 netlist, lanes fenced in the north band
synth-4    747c255     synthesis   .          .         .            .         .       30,968, 0.54 mm2 (odd-b demapper), 54.4%
place-8    747c255     placement   +0.351     0         (ideal)      .         .       odd-b netlist, single-pass placement
grt-8      3469300     global      +0.016     0         (ideal)      0         .       fitted RC
cts-8      747c255     clock tree  +0.329     0         +0.050 fast  .         .       lead 1.096 to 1.127 ns
cts-7      1365f79     clock tree  +0.402     0         (tree)       .         .       5f0bea0 netlist, gate copies, spread 0.393 ns slow
route-7    1365f79     detailed    -1.006     .         +0.152 slow  0         0       extracted; lead 0.964 to 1.110 ns, spread 0.494 ns
                                                        +0.005 fast
grt-9      d5ab801     global      +0.211     0         (ideal)      0         .       odd-b netlist, lanes in the north band
place-9    d5ab801     placement   +0.422     0         (ideal)      .         .       odd-b netlist, lanes in the north band
route-9    a7daa9a     detailed    -0.233     -0.361    -0.051 slow  0         .       global-route estimate; detailed route stopped at
                                                                                        12 violations after 75 min (old tree, not kept)
cts-10     a7daa9a     clock tree  +0.310     0         +0.214 slow  .         .       gate copies; lead 1.032 to 1.105 ns
                                                        +0.051 fast
route-10   a7daa9a     detailed    +0.031     0         +0.167 slow  0         0       extracted; estimate -0.243; 45,168 cells
                                                        +0.014 fast
layout-10  a7daa9a     sign-off    +0.432     0         +0.043 fast  .         .       signoff --only on route-10's views: 674 slew,
                                                                                        99 cap misses; port skew 0.206 ns
retime-10  .           detailed    +0.432     0         +0.188 slow  .         .       route-10 timed again with sign-off's Liberty
                                                        +0.042 fast                     release and corner scaling
synth-5    cd44832     synthesis   .          .         .            .         .       31,205 (5,486 flops); bit 0 of samples dropped
cts-11     33220d0     clock tree  +0.500     0         +0.217 slow  .         .       copies' nets buffered, trunk buffers; 0 slew/cap
                                                        +0.050 fast                     over; enables +1.003; 60%
grt-11     7a3097e     global      +0.489     0         (ideal)      0         .       trunk 129 of 129 over the east column
route-11   c8f3276     detailed    +0.195     0         +0.124 slow  0         0       extracted; estimate -0.027; 1 slew, 4 cap over;
                                                        +0.016 fast                     trunk 0 of 129 off the column
eco-11     9cb9c44     ECO round   +0.139     0         +0.114 slow  0         0       21 buffers, full detailed route; 2 slew, 5 cap
                                                        +0.005 fast                     over (sign-off's limits)
eco-12     2b16e9e     ECO round   +0.239     0         +0.118 slow  0         0       second round, no margin: 1 buffer, 2 nets
                                                        +0.010 fast
signoff-3  9cb9c44     sign-off    +0.139     0         +0.006 fast  .         0       final views of eco-11: SIGNOFF OPEN, electrical
                                                                                        2 slew / 5 cap on SRAM pins; 49,636 cells, 59.8%
route-13   88d1d28     detailed    +0.002     0         +0.182 slow  0         0       87c728e's flow with SRAM pin buffers (593); no
                                                        +0.049 fast                     SRAM data pin over; 1 A_ADDR slew, 6 cap over
route-14   c59cd9d     detailed    +0.002     0         +0.182 slow  0         0       build from an empty folder; estimate -0.138;
                                                        +0.049 fast                     1 slew, 7 cap over; 1 antenna net left
eco-14     224d72a     ECO round   -0.042     -0.042    +0.162 slow  0         0       6 flops and 2 buffers upsized; full detailed route
                                                        +0.057 fast
eco2-14    224d72a     ECO round   +0.180     0         +0.170 slow  0         0       1 resize for setup, 3 drivers upsized; 1 antenna
                                                        +0.055 fast                     net left after two rounds
diodes-14  217e8e8     antenna     .          .         .            .         0       4 diodes in 4 rounds, no antenna net
final-14   217e8e8     final       +0.180     0         +0.170 slow  .         .       no slew, cap or fanout pin over (flow's timing)
                                                        +0.055 fast
signoff-4  d6dbc00     sign-off    +0.180     0         +0.055 fast  .         0       final-14: SIGNOFF PASS; 46,206 cells, 59.2%;
                                                                                        own checks pass
route-15   f531680     detailed    +0.002     0         +0.182 slow  0         0       make signoff from an empty build; route-15 to
                                                        +0.049 fast                     final-15 equal byte for byte to route-14 to final-14
eco-15     f531680     ECO round   -0.042     -0.042    +0.162 slow  0         0       as eco-14
                                                        +0.057 fast
eco2-15    f531680     ECO round   +0.180     0         +0.170 slow  0         0       as eco2-14
                                                        +0.055 fast
diodes-15  f531680     antenna     .          .         .            .         0       as diodes-14
final-15   f531680     final       +0.180     0         +0.170 slow  .         .       release 1.0 database
                                                        +0.055 fast
signoff-5  f531680     sign-off    +0.180     0         +0.055 fast  .         0       make signoff, final-15: SIGNOFF PASS; 46,206
                                                                                        cells, 59.2%; own checks pass
release-1  f531680     sign-off    +0.180     0         +0.055 fast  .         0       --release on final-14 (= final-15): SIGNOFF PASS,
                                                                                        30 passed, record within 2%
t113-15    9e8bbc5     sign-off    +0.180     0         +0.055 fast  .         .       --only timing on final-15 with -D cell_liberty
                                                                                        (platform release 0.1.3): as signoff-5
t114-15    9e8bbc5     sign-off    -0.183     -0.185    +0.029 fast  .         .       --only timing on final-15 with libs.ref 0.1.4: 2
                                                        +0.067 typ                      reader endpoints fail; no slew or cap pin over
place-16   9e8bbc5     placement   +0.498     0         (ideal)      .         .       flow on libs.ref 0.1.4 from synthesis (netlist
                                                                                        unchanged, 31,205 cells)
cts-16     9e8bbc5     clock tree  +0.495     0         +0.193 slow  .         .       267 hold buffers; lead 0.996 to 1.067 ns; 45,061
                                                        +0.050 fast                     cells, 59%
route-16   9e8bbc5     detailed    +0.279     0         +0.151 slow  0         0       extracted; estimate -0.317; 4 cap over; 45,965
                                                        +0.024 fast                     instances; trunk 0 of 129 off the column
t114-r16   9e8bbc5     sign-off    +0.279     0         +0.023 fast  .         .       --only timing on route-16: the flow's figures to
                                                        +0.076 typ                      1 ps; the same 4 cap pins over; port skew 0.229
eco-16a    9e8bbc5     ECO round   .          .         .            .         .       stopped: 316 diodes on global-route estimates,
                                                                                        then GRT-0232 (congestion) in their route
eco-16     8f1d4cf     ECO round   +0.241     0         +0.178 slow  0         0       4 flops upsized; antennas on the new wires: 35
                                                        +0.025 fast                     and 4 diodes, 1 net left
eco2-16    8f1d4cf     ECO round   +0.207     0         +0.145 slow  0         0       no edit; full reroute for the antenna net, 0 left
                                                        +0.024 fast
diodes-16  8f1d4cf     antenna     .          .         .            .         0       no antenna net, no round
final-16   8f1d4cf     final       +0.207     0         +0.145 slow  .         .       clock-pin slew 58 ps at typical; 59% (flow's
                                                        +0.024 fast                     timing, libs.ref 0.1.4)
t114-f16   8f1d4cf     sign-off    +0.207     0         +0.024 fast  .         .       --only timing on final-16, libs.ref 0.1.4: slack
                                                        +0.073 typ                      passes; 1 cap pin over (demap_word0[45], 307 fF)
t113-f16   8f1d4cf     sign-off    +0.584     0         +0.053 fast  .         .       the same with the platform's 0.1.3: slack passes,
                                                        +0.101 typ                      the same pin over (306.9 fF)
views-16   7d739c7     views       +0.207     0         +0.024 fast  .         .       make views views-check on final-16: PASS, no
                                                                                        negative slack at any corner in either mode
eco-17     4f4d20e     ECO round   +0.283     0         +0.173 slow  0         0       from route-16; 8 drivers of 9 pins within 5% of
                                                        +0.026 fast                     a limit upsized (4 over); log lost, see record
eco2-17    4f4d20e     ECO round   +0.179     0         +0.182 slow  0         0       0 over, 2 flops near a limit upsized; 1 antenna
                                                        +0.029 fast                     net left
diodes-17  4f4d20e     antenna     .          .         .            .         0       1 net, 2 rounds, no antenna net left
final-17   4f4d20e     final       +0.179     0         +0.182 slow  .         .       clock-pin slew 59 ps at typical (flow's timing,
                                                        +0.028 fast                     libs.ref 0.1.4)
t114-f17   4f4d20e     sign-off    +0.179     0         +0.026 fast  .         .       --only timing on final-17, libs.ref 0.1.4: PASS,
                                                        +0.089 typ                      closest 282.4 fF of 300; port skew 0.231
t113-f17   4f4d20e     sign-off    +0.585     0         +0.057 fast  .         .       the same with the platform's 0.1.3: PASS
                                                        +0.122 typ
views-17   d485303     views       +0.179     0         +0.028 fast  .         .       make views views-check on final-17: PASS, the
                                                                                        timing models written and read back with 0.1.4
tsim-17    4a13edb     timing sim  +0.179     0         +0.182 slow  .         .       make timing-sim on final-17 (SDF with 0.1.4): both
                                                        +0.029 fast                     workloads pass, both fault copies fail
release-2  4a13edb     sign-off    +0.179     0         +0.026 fast  .         0       --release on final-17: FAIL on record alone
                                                        +0.089 typ                      (2,024 excepted endpoints, 2,026 recorded)
rec-17     bfb2903     sign-off    +0.179     0         +0.026 fast  .         .       --only bench,size,placement,slack,exceptions
                                                                                        --record on final-17: runs/signoff.csv renewed
release-3  bfb2903     sign-off    +0.179     0         +0.026 fast  .         0       --release on final-17: SIGNOFF PASS, 30 passed;
                                                        +0.089 typ                      46,006 cells, 59.2%, 18.3 mW
build-18   4a13edb     final       +0.179     0         +0.182 slow  0         0       make signoff from an empty build: every stage to
                                                        +0.028 fast                     final equal byte for byte to final-17's build
signoff-6  4a13edb     sign-off    +0.179     0         +0.026 fast  .         0       make signoff from an empty build, final-17:
                                                        +0.089 typ                      SIGNOFF PASS, 29 passed; 862 DRC rules clean;
                                                                                        own checks pass
t113-s6    4a13edb     sign-off    +0.585     0         +0.057 fast  .         .       --only timing on the clean build's final-17 with
                                                        +0.122 typ                      0.1.3: PASS, as t113-f17
views-s6   4a13edb     views       +0.179     0         +0.028 fast  .         .       make views views-check views-check-fault on the
                                                                                        clean build: PASS, no corner negative
cts-t1     (trial)     clock tree  +0.503     0         +0.053 fast  .         .       tree stage on release 1.1's scan database,
                                                                                        buf_4 leaves: 17.3 mW estimated (18.2 before)
cts-t2     (trial)     clock tree  +0.369     0         +0.051 fast  .         .       t1 and groups of 64 within 160 um: 15.3 mW
cts-t4     (trial)     clock tree  +0.485     0         +0.049 fast  .         .       t2 and buf_4 in the region trees: 15.1 mW
cts-t5     (trial)     clock tree  +0.479     0         +0.046 fast  .         .       t2 and buf_2 leaves: 233 over the slew target
cts-t6     (trial)     clock tree  +0.346     0         +0.051 fast  .         .       t2 within 200 um: 14.9 mW, two nets of fanout 9
cts-t7     692e515     clock tree  +0.316     0         +0.045 fast  .         .       the new tree on release 1.1's RTL: 14.5 mW, 366
                                                                                        gate copies, fanout at most 8
synth-21   dbf83f3     synthesis   .          .         .            .         .       31,431 cells (5,486 flops), 0.54 mm2
cts-21     692e515     clock tree  +0.366     0         +0.044 fast  .         .       new enables and tree: 369 gate copies, 939
                                                        +0.190 slow                     leaves, 404 hold buffers, 59%
route-21   692e515     detailed    .          .         .            0         0       stopped: post-route antenna repair met the
                                                                                        dont_touch trunk net first_data[107]
route-21b  b3fb00a     global      -0.153     -0.750    -0.055 fast  0         .       stopped: repair_design on the nets that the
                                                                                        long-net rule had just changed (EST-0104)
route-21c  42e2a6c     detailed    +0.004     0         -0.046 slow  0         0       64 long nets buffered, 1 antenna net left;
                                                        -0.096 fast                     extracted
pwr-21c    42e2a6c     sign-off    .          .         .            .         .       --only power on route-21c: 12.881 mW (18.314
                                                                                        on release 1.1), clock network 4.693 mW
eco-21     42e2a6c     ECO         -0.090     -0.113    -0.005 fast  .         0       first round on route-21c; register arrivals
                                                        +0.046 slow                     spread 0.724 ns at slow
final-21   42e2a6c     final       -0.100     -0.132    +0.013 fast  .         0       after eco2-21 and the antenna stage; 45,926
                                                        +0.034 slow                     placed cells, 58.8%
so-21      42e2a6c     sign-off    -0.100     -0.132    +0.012 fast  .         .       --only (no coverage, mutants, gatesim, rtl,
                                                        +0.036 typ                      routing, DRC, LVS) on final-21: FAIL on slack
                                                                                        and electrical (1 SRAM pin 1.1 ps over); power
                                                                                        12.878 mW, goal met; IR 0.146%
t113-21    42e2a6c     sign-off    +0.241     0         +0.032 fast  .         .       --only timing on final-21 with 0.1.3: PASS
cts-t8     42e2a6c     clock tree  +0.366     0         +0.044 fast  .         .       trials on the new RTL's scan database with the
                                                                                        new activity: t8 as final-21, 12.8 mW, spread
                                                                                        0.558 ns
cts-t13    (trial)     clock tree  +0.324     0         +0.051 fast  .         .       drive buffer after each group driver: spread
                                                                                        0.216 ns, 12.9 mW, no group delay cell
cts-t14    65e680c     clock tree  +0.449     0         +0.051 fast  .         .       t13 and buf_8 in the region trees: spread
                                                                                        0.228 ns, 13.3 mW
cts-22     65e680c     clock tree  +0.449     0         +0.051 fast  .         .       t14 in a build of its own: 298 hold buffers
cts-t15    (trial)     clock tree  +0.469     0         +0.051 fast  .         .       drive buffer beside its group driver: spread
                                                                                        0.218 ns, 13.3 mW, 3 leaves in trunk rows (6
                                                                                        clock cells in release 1.1's tree stage)
route-22   65e680c     detailed    +0.243     0         +0.122 slow  0         0       drive buffers: extracted, no antenna left,
                                                        +0.001 fast                     trunk 129 of 129; not through the ECO rounds
signoff-7  0597f1b     sign-off    +0.092     0         +0.016 fast  0         0       make signoff from an empty folder, final-22:
                                                                                        FAIL, antenna (sb_read_address[5], Metal2 534
                                                                                        of 200); 13.385 mW; 46,081 cells, 59.0%
final-23   4d2197c     antenna,    +0.092     0         +0.016 fast  0         0       jumper to Metal4 on signoff-7's eco2: no
                       final                                                            antenna; so23 layout and timing checks PASS
t113-23    4d2197c     sign-off    +0.453     0         +0.048       .         .       --only timing on final-23 with 0.1.3: PASS
signoff-8  208e89d     sign-off    +0.092     0         +0.016 fast  0         0       make signoff from an empty folder: every
                                                                                        stage equal, final-23 again; SIGNOFF PASS,
                                                                                        13.385 mW; 46,077 cells, 59.0%
synth-24   2556fd4     synthesis   .          .         .            .         .       31,373 cells, 5,486 flops: reset crossing
                                                                                        and writer mends
cts-24     2556fd4     clock tree  +0.565     0         +0.052 fast  .         .       262 hold buffers
route-24   2556fd4     detailed    +0.223     0         -0.007 fast  0         0       -0.117 ns on the global routes (lane 0);
                                                                                        extracted, trunk 129 of 129
eco-24     2556fd4     ECO         .          .         .            .         .       stopped: listing 6 pins over, count 5
                                                                                        (FLW-0051)
final-24   cc59f9b     final       +0.148     0         +0.025 fast  .         0       eco2-24 rerouted demap_word0[17] to 335 fF
so9a       be13f2e     sign-off    +0.148     0         +0.028 fast  0         0       on final-24: FAIL electrical (340.8 fF of
                                                                                        300 at slow), 28 passed; 13.408 mW
eco-24b    c2dda39     ECO         .          .         .            .         .       35% margin: stopped, pt_out_valid_reg on
                                                                                        trunk_diode_128 (DPL-0033)
final-25   a8198c5     final       +0.195     0         -0.003 fast  .         0       117 and 18 drivers upsized; hold miss on
                                                                                        feq_i1[1] after eco2-25's reroute
final-26   42d0f5b     final       +0.101     0         +0.037 fast  .         0       hold repaired with 20 ps of margin
signoff-9  42d0f5b     sign-off    +0.101     0         +0.037 fast  0         0       make signoff in a fresh clone: SIGNOFF
                                                                                        PASS, 13.408 mW; 46,094 cells, 59.0%;
                                                                                        four-state run cut off, passed alone
t113-26    42d0f5b     sign-off    +0.480     0         +0.063 fast  .         .       --only timing on final-26 with 0.1.3: PASS
views-26   42d0f5b     views       +0.101     0         +0.037 fast  .         .       views written and read back clean; the
                                                                                        three faults rejected
=========  ==========  ==========  =========  ========  ===========  ========  ======  =====================

Records: `synthesis <synthesis.rst>`_, `placement <placement.rst>`_, `clock tree <clock_tree.rst>`_,
`routing and ECO <routing.rst>`_, `first full pass <full_pass.rst>`_, `sign-off <signoff.rst>`_,
`estimates against extraction <correlation.rst>`_, `demapper lanes in one band <placement_bands.rst>`_,
`clock gates and SRAM lead <clock_gates.rst>`_, `the odd-b netlist through routing <odd_b_layout.rst>`_,
`flow timing against sign-off <extraction_gap.rst>`_,
`slew, capacitance and the trunk <electrical.rst>`_,
`cell Liberty release 0.1.4 <liberty_release.rst>`_, `power on the bench workload <power.rst>`_.
The sign-off rows give signoff's own figures (each corner in a session of its own); the others
are the flow's, with both corners in one session.
