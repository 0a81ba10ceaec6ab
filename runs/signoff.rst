Sign-off of the odd-b netlist
=============================

signoff-8: release 1.2 from an empty build
------------------------------------------

signoff-8 is one ``make signoff`` at ``208e89d`` in a fresh clone whose build folder was empty,
started at 15:03 UTC at the beginning of a session, at the default of 8 threads. Nothing heavy
ran beside it: only document edits and three short reads of final-23, the lane report, the layout
picture and a clock-level listing, each under 20 s. Its flow is that of ``4d2197c``, the antenna stage with the jumper rule, and
the commits after ``4d2197c`` change only documents and run records. The flow took 2 h 52 min,
and every stage came out byte for byte as in signoff-7's build and in final-23:

=========  ===================================  ========  =============  =========
stage      database                             md5sum    equal to       written
=========  ===================================  ========  =============  =========
synthesis  build/synth/basslet_deint.v          5097f807  signoff-7      15:04
placement  build/place/basslet_deint.odb        0671c26d  signoff-7      15:09
tree       build/cts/basslet_deint.odb          77de2800  signoff-7      15:13
route      build/route/basslet_deint.odb        1d12d680  signoff-7      16:03
ECO        build/eco/basslet_deint.odb          7b619005  signoff-7      16:53
ECO 2      build/eco2/basslet_deint.odb         8640d0c8  signoff-7      17:34
antenna    build/antenna/basslet_deint.odb      096de7f8  final-23       17:55
final      build/final/basslet_deint.odb        096de7f8  final-23       17:55
=========  ===================================  ========  =============  =========

The final database's SHA-256 is ``274ab451...``, as final-23's, and the final netlist's md5sum is
``a9b6e042`` in both. The antenna stage took 21 minutes where signoff-7's took 44, since the
jumper ended it after three rounds::

    antenna round 1: 2 nets over
    antenna round 2: 2 nets over
    antenna round 3: 1 nets over
    jumper: sb_read_address[5] at _38767_/A0, 604.8 um of Metal2, to Metal4
    antenna nets over after 3 rounds: 0

The sign-off run (``signoff run --record``) took 2 h 18 min and ran every check::

    PASS  antenna      1 of 1 items passed, 112 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_symbol_cycles=1945 synth_cells=31423 die_area_um2=4.949e+06 core_area_um2=4.8711e+06
    cell_area_um2=7.6193e+05 wire_length_um=3.1357e+06 power_mw=13.385 period_ns=10
    setup_slack_ns=0.091786 hold_slack_ns=0.015871 timed_endpoints=26117 exceptions=16
    excepted_endpoints=2022 max_delays_ns=10
    SIGNOFF PASS basslet_deint: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals check passed ``power_mw 13.385 (at most 15.5)``. Against signoff-7 on final-22 only the
layout's counts moved: the jumper took four diodes out (46,077 cells placed against 46,081), and
with them 22 um2 of cell area and 0.1 uW of switching power. Timing, slew and capacitance read
within a picosecond and half a femtofarad of final-22's:

==============================  ==============================  ==============================
item                            final-22 (signoff-7)            final-23 (signoff-8)
==============================  ==============================  ==============================
antenna                         1 net over (534 of 200)         no net over
setup, slow                     +0.092 ns ``func``,             +0.092 ns ``func``,
                                +1.574 ns ``shift``             +1.574 ns ``shift``
hold                            +0.157, +0.065, +0.016 ns       +0.157, +0.065, +0.016 ns
port skew                       0.142 ns                        0.142 ns
clock-pin slew, typical         97.8 ps                         97.8 ps
closest slew, capacitance       0.560 ns, 61.5 fF               0.560 ns, 61.45 fF
power                           13.385 mW (switching 5.114)     13.385 mW (switching 5.114)
IR drop                         0.137% VDD, 0.146% VSS          0.137% VDD, 0.146% VSS
cells placed                    46,081, 59.0%                   46,077, 59.0%
DRC, LVS                        862 rules, no marker; clean     862 rules, no marker; clean
                                (199,542 instances)             (199,538 instances)
mutants                         27 of 30, 20 of 20              27 of 30, 20 of 20
==============================  ==============================  ==============================

``make own-checks`` followed in the same run and passed all ten items on final-23. The SRAM clock
lead is 0.951 to 1.079 ns at slow, the grid is at most 0.382 of the Metal1 limit (VSS), the
``clk`` register arrivals spread over 0.274 ns at slow and 0.106 ns at fast, the nine chains of
673, 672 and 104 flops shift through, and the final netlist gives ``workload: symbol_cycles 1945,
at most 2083`` and the 6-cycle latency. ``make signoff`` ended with status 0, 5 h 40 min after it
started (20:43 UTC). The record that it wrote replaces release 1.1's in runs/signoff.csv.

Not run in this build: the timing group with release 0.1.3 and the hand-off views, which ran on
the same database in the build of final-23 (t113-23 and views-23, in the next section), the timing
simulation and the release run.

signoff-7 and final-23: release 1.2's first build from an empty folder
----------------------------------------------------------------------

signoff-7 is one ``make signoff`` at ``0597f1b`` in a fresh clone whose build folder was empty,
started at 08:32 UTC at the beginning of a session with nothing else running, and with the
thread count at its default of 8. The trials below ran beside its sign-off run, after the flow
had ended. It is the first build of the release 1.2 flow (the clock
structure of ``1cddbf0`` and the long-net rule of ``42e2a6c``) to pass through the ECO rounds.
The flow took 3 h 9 min:

=========  ===================================  ========  =====================================
stage      database                             md5sum    written, flow's figures
=========  ===================================  ========  =====================================
synthesis  build/synth/basslet_deint.v          5097f807  08:32
placement  build/place/basslet_deint.odb        0671c26d  08:37
tree       build/cts/basslet_deint.odb          77de2800  08:41, setup +0.469 ns, hold +0.051 fast
route      build/route/basslet_deint.odb        1d12d680  09:22, setup +0.002 ns, hold +0.012 fast
ECO        build/eco/basslet_deint.odb          7b619005  10:09, setup +0.020 ns, hold +0.012 fast
ECO 2      build/eco2/basslet_deint.odb         8640d0c8  10:54, setup +0.092 ns, hold +0.014 fast
antenna    build/antenna/basslet_deint.odb      dc823bd0  11:38, one net over after six rounds
final      build/final/basslet_deint.odb        dc823bd0  11:41 (final-22)
=========  ===================================  ========  =====================================

The tree stage equals the trial cts-t15 (+0.469 ns, +0.051 ns). The route reads +0.002 ns where
route-22, built before the drive buffers were placed beside their drivers, read +0.243 ns. The
worst path is in demapper lane 1 (``edge_step[2]`` to ``hold[5].held[4]``), launched 0.357 ns after
its capture clock. The ECO rounds took it to +0.092 ns. Sign-off's slack and electrical checks
found nothing over on final-22, so their two rows in signoff/pending, which named final-21, now
fail only because nothing fails under them. The antenna check failed::

    FAIL  antenna      0 of 1 items passed, 107 s
            fail nets: 1 nets break an antenna rule: sb_read_address[5] on Metal2 at _38767_/A0 (ratio 534.29, at most 200.00)

The net runs from its register in the spine beside row T (y = 2,007 um) to two address muxes at
the top of channel C (y = 1,402 um). The router took all 605 um of it on one Metal2 track, which
drops by Via1 straight onto the input of ``_38767_``. The net was over from the route stage on.
Each ECO round and each antenna round placed a diode beside the mux, 12 in all, and the router
joined every one of them to the net through Metal4 and Metal3. A diode only counts at Metal2 when
it joins the gate by Metal2 or below, so none of them counted, and the ratio stayed at 534.
``repair_antennas -jumper_only`` on the routed database found the violation, and its log
reports no jumper inserted; after the next detailed route the net was still over.

The fix (``4d2197c``, flow/antenna.tcl) adds a jumper by hand from the third antenna round on. The
net's long Metal2 guide over the gate keeps only the gate's own GCell on Metal2. The next two
GCells go up to Metal4, which runs the same way, with Metal3 at both ends for the vias, and the
net's wire is removed so that the detailed router routes it again in the new guides. At Metal2
the gate then sees only its stub, and by Metal3 the net reaches its driver's diffusion. Tried on
final-22's database, the net routed with no violation and no antenna left. The antenna stage of
``4d2197c``, run from signoff-7's ECO 2 database in a copy of its build, ran two diode rounds as
before (packed_data[21] was repaired in the second), then::

    antenna round 3: 1 nets over
    jumper: sb_read_address[5] at _38767_/A0, 604.8 um of Metal2, to Metal4
    antenna nets over after 3 rounds: 0

Its final database is final-23 (SHA-256 ``274ab451...``). Every stage before the antenna stage is
signoff-7's, so a clean build of ``4d2197c`` should come out byte for byte equal to it, which the
next ``make signoff`` shows.

The rest of signoff-7's run, on final-22, passed every other check::

    figures: bench_symbol_cycles=1945 synth_cells=31423 die_area_um2=4.949e+06 core_area_um2=4.8711e+06
    cell_area_um2=7.6195e+05 wire_length_um=3.1357e+06 power_mw=13.385 period_ns=10
    setup_slack_ns=0.091786 hold_slack_ns=0.015871 timed_endpoints=26117 exceptions=16
    excepted_endpoints=2022 max_delays_ns=10
    SIGNOFF FAIL basslet_deint (not signed off): 26 passed; failed: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

The sign-off run took 2 h 12 min and ran every check. Its figures on final-22, with 0.1.4 at
every corner:

==============================  ==============================================================
item                            final-22 (signoff-7)
==============================  ==============================================================
setup, slow                     +0.092 ns in ``func`` (lane 1, ``edge_step[2]`` to
                                ``hold[5].held[4]``), +1.574 ns in ``shift``
hold                            +0.157 ns slow, +0.065 ns typical, +0.016 ns fast, on the FEQ
                                input ``feq_i1[2]`` into ``u_writer.beat_samples[14]``
port skew                       0.142 ns
clock-pin slew, typical         97.8 ps of 150
closest slew, capacitance       0.560 of 0.595 ns (``u_tab_bs`` A_DIN[62]), 61.5 of 64 fF
                                (``u_tab_bs`` A_DOUT[48]) at slow
power, typical, workload        13.385 mW: internal 8.255, switching 5.114, leakage 0.016;
                                clock network 5.224, sequential 4.310, combinational 3.178,
                                macros 0.673
IR drop                         0.137% on VDD (1.64 mV), 0.146% on VSS (1.76 mV)
cells                           31,423 at synthesis (31,348 logic cells), 46,081 placed, 59.0%
DRC, LVS                        all 862 rules of the kit's deck with no marker; LVS compared
                                199,542 instances, 46,485 nets and 495 ports clean
mutants                         27 of 30 (90%), 20 of 20 in control
==============================  ==============================================================

The rtl check now rests 130 of its 19,199 compare points on 20,000 random cycles (118 in release
1.1), all of them lane products of the demapper. ``make own-checks`` followed in the same run:

all ten items passed on final-22: the SRAM clock lead is 0.951 to 1.079 ns at slow, the grid is at
most 0.382 of the Metal1 limit, the ``clk`` register arrivals spread over 0.274 ns at slow and
0.106 ns at fast, the nine chains of 673, 672 and 104 flops shift through, and the final netlist
gives ``workload: symbol_cycles 1945, at most 2083`` and the 6-cycle latency. ``make signoff``
ended with status 2 from the sign-off run, 5 h 56 min after it started.

On final-23, sign-off's layout and timing checks (so23, ``--only`` with its own ``--out``) and the
timing group with release 0.1.3 (t113-23) passed::

    SIGNOFF PARTIAL basslet_deint (not signed off): 9 passed; not run: lock, design, bench, ...

so23 ran antenna, parasitics, electrical, slack, corners, macros, routing, LVS and DRC. No net
breaks an antenna rule, the router's checker finds no violation, DRC ran all 862 rules with no
marker and LVS compared 199,538 instances clean. Setup, hold and the electrical figures equal
final-22's to the picosecond (+0.092 ns, +0.016 ns at fast, closest slew 0.560 of 0.595 ns).
t113-23 (``--only timing`` with ``-D cell_liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib``) passed all
eight timing checks: setup +0.453 ns in ``func`` and +1.743 ns in ``shift`` at slow, hold +0.208,
+0.111 and +0.048 ns at slow, typical and fast, port skew 0.142 ns and clock-pin slew 96.4 ps at
typical. ``make views views-check`` on final-23 read every view back with no negative slack
(+0.092 ns setup at slow, +0.015 ns hold at fast), and ``make views-check-fault`` rejected its
three faults. ``make own-checks`` on final-23 passed nine of its ten items with the figures of
final-22. The tenth, the electromigration check, failed because final-23 has no IR-drop run of
its own to read, which only a whole sign-off run makes.

Not run on final-23: sign-off's power, IR-drop, gate-level simulation, equivalence, structure and
constraint checks, whose inputs the antenna stage changes only in one net's wire and in the four
diodes that final-22 has in addition, and the timing simulation.

signoff-6, release-2 and release-3: release 1.1 from an empty build
-------------------------------------------------------------------

Release 1.1 is the flow of release 1.0 timed with the kit's libs.ref cell Liberty (release 0.1.4)
from synthesis on (runs/liberty_release.rst). Its build of record, signoff-6, is one ``make
signoff`` at ``4a13edb`` in a fresh clone whose build folder was empty, started at 19:58 UTC at the
beginning of a session. ``4a13edb`` differs from the release commit ``bfb2903`` only in
runs/signoff.csv, which ``make signoff`` writes with ``--record`` and does not read. The thread count
was fixed at 8, and each stage's database came out byte for byte equal to the one of the build that
made final-17 (``md5sum`` in both build folders):

=========  ===================================  ===========================  =========
stage      database                             final-17's build, signoff-6  written
=========  ===================================  ===========================  =========
synthesis  build/synth/basslet_deint.v          49ede46e, equal              19:58
placement  build/place/basslet_deint.odb        85f42131, equal              20:04
scan       build/scan/basslet_deint.odb         d6c3a8d5, equal              20:04
tree       build/cts/basslet_deint.odb          15200995, equal              20:09
route      build/route/basslet_deint.odb        ce2a2a56, equal              20:54
ECO        build/eco/basslet_deint.odb          967b64ec, equal              21:45
ECO 2      build/eco2/basslet_deint.odb         2350c44c, equal              22:39
antenna    build/antenna/basslet_deint.odb      c6a3a2ff, equal              22:57
final      build/final/basslet_deint.odb        c6a3a2ff, equal              22:58
netlist    build/final/basslet_deint.v          21f2f89b, equal              22:58
=========  ===================================  ===========================  =========

The flow took 3 h 0 min (route 45 min, the two ECO rounds 50 and 52 min, the antenna stage 16 min)
beside the other runs below. The synthesis netlist is still release 1.0's (49ede46e). eco-17's
database in the working build, whose log a second ECO process had overwritten
(runs/liberty_release.rst), is the one that a single ECO process writes.

The sign-off run of signoff-6 (``signoff run --record``) ran from 22:58 to 01:31 (2 h 33 min), on
build/final/basslet_deint.odb with SHA-256 ``10dcd30a...``::

    PASS  drc          3 of 3 items passed, 8950 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS basslet_deint: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every figure of its report equals release-2's and release-3's (setup +0.179 ns, hold +0.026 ns,
port skew 0.231 ns, IR drop 0.14% and 0.15%, 18.3 mW, 46,006 cells), and its DRC ran all 862 rules
of the kit's deck with no marker. runs/signoff.csv is its record, which differs from that of
``bfb2903`` in the power, wire length and timed endpoint figures that the partial record left.
``make own-checks`` followed in the same run and passed all ten items, with the figures of the
working build below (SRAM clock lead 0.998 to 1.097 ns, electromigration 0.331 of the Metal1 limit,
``clk`` spread 0.434 ns at slow, ``workload: symbol_cycles 1945, at most 2083``, chains of 673,
672 and 104 flops). ``make signoff`` ended at 02:14 without an error, 6 h 16 min after it
started.

release-2 is ``signoff run signoff/basslet_deint.toml --release`` at ``4a13edb``, started in the
main checkout on final-17's build while the clean build ran. It took 1 h 57 min and failed on one
item of its ``record`` check::

    FAIL  record       15 of 16 items passed, 0 s
            fail excepted_endpoints: 2024, recorded as 2026 (within 0.02)
    SIGNOFF FAIL basslet_deint (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

runs/signoff.csv still held release 1.0's figures. The number of endpoints under the 16 timing
exceptions, which the record holds exactly, went from 2,026 to 2,024, and the timed endpoints from
26,797 to 26,794. The RTL and the netlist of synthesis are those of release 1.0, so the endpoints
that changed are among the cells that the layout adds, which differ from placement on. Which
endpoints they are was not read. Every other figure was within its 2%, and every other
check passed. The bench, size, placement, slack and exceptions checks were run on final-17 with
``--record`` to renew their figures (setup +0.179 ns, hold +0.026 ns, cell area 772,913 um2 and
2,024 excepted endpoints), which is commit ``bfb2903``. The power and wire length figures, 1.1% and
0.1% from release 1.0's, were left as they were.

release-3 is the release run at ``bfb2903`` on the same database::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS basslet_deint: 30 passed; not applicable: frozen, rebuilt, levels, faults

It also took 1 h 57 min. Its DRC ran the release bars' 590 KLayout rules and found no marker, and
LVS compared 198,267 instances, 46,375 nets and 495 ports with no fault.

Both release runs judged build/final/basslet_deint.odb with SHA-256 ``10dcd30a...``. Their figures
line, with 0.1.4 at every corner::

    bench_symbol_cycles=1945 synth_cells=31197 die_area_um2=4.949e+06 core_area_um2=4.8711e+06
    cell_area_um2=7.7291e+05 wire_length_um=3.1467e+06 power_mw=18.314 period_ns=10
    setup_slack_ns=0.17876 hold_slack_ns=0.026446 timed_endpoints=26794 exceptions=16
    excepted_endpoints=2024 max_delays_ns=10

Against release 1.0 (signoff-5, timed with 0.1.3):

==========================  ==================  ==================
figure                      release 1.0, 0.1.3  release 1.1, 0.1.4
==========================  ==================  ==================
setup, func, slow           +0.180 ns           +0.179 ns
setup, shift, slow          +1.870 ns           +0.977 ns
hold, slow / typ / fast     +0.170 / +0.099 /   +0.182 / +0.089 /
                            +0.055 ns           +0.026 ns
port skew                   0.153 ns            0.231 ns
clock-pin slew, typical     53.3 ps             59.3 ps
closest capacitance         296.1 fF of 300     282.4 fF of 300
closest slew, slow          0.534 of 0.595 ns   0.549 of 0.595 ns
placed cells                46,206              46,006
utilization                 59.2%               59.2%
wire length                 3.143 m             3.147 m
power, typical              18.1 mW             18.3 mW
IR drop, VDD / VSS          0.14% / 0.14%       0.14% / 0.15%
==========================  ==================  ==================

The worst setup path is demapper lane 0's ``lane_half[1].position[2].exp_copy[0]`` to
``stage4_product[41]``. In ``shift`` the worst path is, as in release 1.0, the ``rst_n`` input into
the ring request register (``req_data[11]``, under the reset's ``set_max_delay`` of 10 ns). It reads
0.89 ns less than in release 1.0, and it was not read stage by stage. The worst
hold path at fast is the FEQ input ``feq_i1[2]`` into ``u_writer.beat_samples[14]`` (+0.026 ns),
and at slow a writer register to register path (+0.182 ns).

The ten items of ``make own-checks`` were run on final-17 in the working build as separate commands
(the first six before ``4a13edb``, as runs/liberty_release.rst records, the rest at ``4a13edb``)
and all passed.
The electromigration check read the IR-drop run of release-2::

    ok   slow clk: 5382 registers, arrivals 2.811 to 3.244 ns (mean 2.989), spread 0.434 ns
    ok   fast clk: 5382 registers, arrivals 1.159 to 1.314 ns (mean 1.221), spread 0.156 ns
    ok   u_sb_e1.u_macro/A_CLK: arrival 1.891 ns, lead 1.097 ns, band 0.90 to 1.20
    ok   u_tab_bs.u_macro/A_CLK: arrival 1.991 ns, lead 0.998 ns, band 0.90 to 1.20
    ok   VSS Metal1: 0 segments over, worst 0.331 of the limit, 0.086 mA on 0.26 um at (1193.31, 22.18)
    ok   workload: symbol_cycles 1945, at most 2083

The SRAM clock lead is 0.998 to 1.097 ns (0.971 to 1.067 ns in release 1.0), the ``ring_clk``
spread 0.022 ns at slow and 0.012 ns at fast, and the nine chains hold 673, 673, 672, 673, 673, 673,
672, 673 and 104 flops.

t113-s6 is the timing group with the platform's release 0.1.3 (``-D
cell_liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib --only timing --out build/signoff_t113``) on the
clean build's final-17, at ``4a13edb``, whose configuration is that of ``bfb2903``::

    SIGNOFF PARTIAL basslet_deint (not signed off): 8 passed; not run: lock, design, ...
    figures: period_ns=10 setup_slack_ns=0.58523 hold_slack_ns=0.057109 timed_endpoints=26794 ...

Every item passed, with the figures of t113-f17: setup +0.585 ns in ``func`` and +1.181 ns in
``shift`` at slow, hold +0.219, +0.122 and +0.057 ns at slow, typical and fast, port skew 0.232 ns,
clock-pin slew 58.4 ps, and the closest pins at 282.3 fF and 0.548 ns.

tsim-17 is ``make timing-sim`` at ``4a13edb`` on final-17 in the working build, with SDF written from
the 0.1.4 Liberty and sign-off's extraction. Both workload runs passed and both fault copies
failed as they must, and the target ended with status 0::

    PASS timing_sim: case workload on the final netlist, slow corner (setup 0.179, hold 0.182 ns),
         inputs at the end of their budgets, 185390 of 185390 cycles and 37078 ring cycles compared,
         11 symbols, 14583 LDPC words, 1943 ring responses, symbol_cycles 1945, 0 timing-check
         violations in 12807 windows, 0 SDF annotation messages, 164 minutes
    PASS timing_sim: case workload on the final netlist, fast corner (setup 3.565, hold 0.029 ns),
         inputs at the start of their budgets, 185390 of 185390 cycles ..., 162 minutes
    FAIL timing_sim: ... u_passthru.first_data[0]_reg made 10.3089 ns late ..., first mismatch:
         cycle 35: pt_out_data (valid 1) expected ...21fbe got ...21fbf
    FAIL timing_sim: ... u_passthru.first_data[0]_reg made 9.1095 ns late ..., 1 timing-check
         violations in 12807 windows (first: setup pt_out_data_0__reg/D at 356.119 ns: data
         0.276 ns from the clock edge, limit 0.402 ns)

views-s6 is ``make views views-check`` and then ``make views-check-fault`` in the clean build, after
its final stage. Both passed. The read-back times the views with 0.1.4 at every corner::

    ok   timing func slow: worst setup slack 0.179 ns, hold 0.182 ns
    ok   timing func fast: worst setup slack 3.607 ns, hold 0.028 ns
    ok   timing shift slow: worst setup slack 0.977 ns, hold 0.183 ns
    ok   timing shift fast: worst setup slack 6.492 ns, hold 0.028 ns
    ok   netlist build/views/basslet_deint.pwr.v: 198267 instances, 46375 nets, 495 ports with VDD and VSS
    check_views: PASS

and the fault target rejected all three faults, the fast clock at -1.821 ns of setup::

    FAIL liberty build/faults/truncated.lib: sta exit 1
    FAIL gds build/faults/topmetal2.gds: 1 shapes on TopMetal2 (134/*)
    FAIL timing func slow: worst setup slack -1.821 ns, hold 0.182 ns

signoff-5 and release-1: release 1.0 from an empty build
--------------------------------------------------------

signoff-5 is one ``make signoff`` at ``f531680`` in a fresh clone whose build folder was empty:
every stage from the kit copy and synthesis to the final views, then ``signoff run
signoff/basslet_deint.toml --record`` and ``make own-checks``. The flow to the final views took 2 h 56 min
(route 55 min, the two ECO rounds 40 and 49 min, the antenna stage 28 min) and the sign-off run 2 h 52 min. The flow and its settings are those of signoff-4's build, whose stages ran
at three commits with the same inputs, and with the thread count fixed at 8 every stage came out
byte for byte equal (``md5sum`` of each stage's database in both build folders):

=========  ===================================  ==========================
stage      database                             signoff-4 build, signoff-5
=========  ===================================  ==========================
synthesis  build/synth/basslet_deint.v          49ede46e, equal
placement  build/place/basslet_deint.odb        8ca65e84, equal
tree       build/cts/basslet_deint.odb          10d51e62, equal
route      build/route/basslet_deint.odb        982085c1, equal
ECO        build/eco/basslet_deint.odb          92bb558a, equal
ECO 2      build/eco2/basslet_deint.odb         060d42c9, equal
antenna    build/antenna/basslet_deint.odb      769e6c94, equal
final      build/final/basslet_deint.odb        769e6c94, equal
netlist    build/final/basslet_deint.v          29465aaf, equal
=========  ===================================  ==========================

So route-15, eco-15, eco2-15, diodes-15 and final-15 are route-14 to final-14 again, and their
rows in runs/runs.rst repeat those figures.

The verdict line of signoff-5::

    SIGNOFF PASS basslet_deint: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

release-1 is ``signoff run signoff/basslet_deint.toml --release`` at ``f531680``, started in the
main checkout on the build of signoff-4 while the clean build ran, so it judged final-14. Its
report gives the same SHA-256 for build/final/basslet_deint.odb (``1bcce1a1...``) as signoff-5's
report. The two GDS files differ only in the dates of the library and structure headers (all
6,760,876 records equal once those are masked), and the SPEF and SDC files only in the date line
of their headers. It took 1 h 35 min::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS basslet_deint: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars run DRC without the kit's extra rules on a design of over 10,000 cells (``ran 590
KLayout rules``, against 862 in signoff-5). Both found no marker.

The figures line of signoff-5::

    bench_symbol_cycles=1945 synth_cells=31197 die_area_um2=4.949e+06 core_area_um2=4.8711e+06
    cell_area_um2=7.7318e+05 wire_length_um=3.1433e+06 power_mw=18.115 period_ns=10
    setup_slack_ns=0.17997 hold_slack_ns=0.055399 timed_endpoints=26797 exceptions=16

Every figure of its report equals signoff-4's but the RTL simulation time, so the figures and
the closest pins in the signoff-4 section below hold for release 1.0 as well, and runs/signoff.csv
was rewritten unchanged.

The timing simulation, ``make timing-sim`` at ``f531680`` on the same final netlist and SPEF
(started on the build of signoff-4, whose build/final equals final-15), passed both workload runs
and failed both fault copies as it must::

    PASS timing_sim: case workload on the final netlist, slow corner (setup 0.180, hold 0.170 ns),
         inputs at the end of their budgets, 185390 of 185390 cycles and 37078 ring cycles compared,
         11 symbols, 14583 LDPC words, 1943 ring responses, symbol_cycles 1945, 0 timing-check
         violations in 12808 windows, 0 SDF annotation messages, 157 minutes
    PASS timing_sim: case workload on the final netlist, fast corner (setup 3.628, hold 0.055 ns),
         inputs at the start of their budgets, 185390 of 185390 cycles ..., 155 minutes
    FAIL timing_sim: ... u_passthru.first_data[0]_reg made 10.2995 ns late ..., first mismatch:
         cycle 35: pt_out_data (valid 1) expected ...21fbe got ...21fbf
    FAIL timing_sim: ... u_passthru.first_data[0]_reg made 9.1004 ns late ..., 1 timing-check
         violations in 12808 windows (first: setup pt_out_data_0__reg/D at 356.109 ns: data
         0.231 ns from the clock edge, limit 0.401 ns)

``make views views-check`` on final-15 ends ``check_views: PASS`` with the same lines as on
final-14 (46,214 instances, 198,218 in the netlist with supplies and fill, every loaded net
annotated, ``check_setup`` clean in both modes). Every view file equals final-14's but the GDS
and the SPEF files, which differ only in their header dates. The read-back times the views with
the kit's libs.ref Liberty (release 0.1.4), and reads ``func slow: worst setup slack -0.183 ns,
hold 0.120 ns``, where sign-off reads +0.180 ns with the platform's 0.1.3 (runs/extraction_gap.rst
has the cause). It is listed in the README and the release note.

``make own-checks`` ran once beside the sign-off run (its electromigration step after the IR
drop was written) and passed
all ten items with the same figures as signoff-4: SRAM clock lead 0.971 to 1.067 ns, ``clk``
spread 0.423 ns at slow and 0.143 ns at fast, electromigration 0.432 of the Metal1 limit, latency
6 cycles on RTL and netlist, ``workload: symbol_cycles 1945, at most 2083`` on the final netlist,
nine chains shifted through (eight of 672 or 673 flops, one of 104).
The own-checks step of ``make signoff`` then ran all ten again and passed, and ``make signoff``
ended with status 0, 6 h 37 min after it started (03:50 to 10:27 UTC).

signoff-4: the present flow from an empty build
-----------------------------------------------

signoff-4 is ``signoff run signoff/basslet_deint.toml --record`` on final-14, a build of RTL
``cd44832`` that began in an empty build folder at ``c59cd9d``. Synthesis, floorplan, placement
(with the SRAM pin buffers of ``88d1d28``), scan, tree and route ran there as ``make signoff``
started them. Two faults of the ECO stage then showed, and make went on from the stage that each
fix changed. Every stage before it had the same inputs in both commits, and route-14 came out
with the same figures as the trial route-13 of ``88d1d28``. The run itself was started by
``make signoff`` at ``d6dbc00``, with the final views up to date, and ``make own-checks`` ran
beside it.

The ECO round made no move. With parasitics read from SPEF, ``repair_design`` found the pins over
their limits and changed nothing (the first eco-14 log, at ``c59cd9d``)::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
        final |     +0.0% |       0 |       0 |             9 |         0
    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0036] Found 8 capacitance violations.
    ECO: 0 cells added, 0 nets touched
    ECO: nothing changed, the routing stands

and, with nothing changed, kept the route stage's one antenna net. The round now reads the pins
over their limits from the timer's own report at slow and fast and gives each driver the next
drive strength of its family (``224d72a``). eco-14 upsized six ``demap_word`` registers (310 to
330 fF of load against 300) and two buffers, one of them the driver of ``u_sb_o1`` A_ADDR[9]
(0.62 ns against 0.595), then rerouted every net. eco2-14 found three more such drivers after that
route, and a setup miss of -0.042 ns on ``u_reader.position[10]_reg/D`` that one resize cleared.

One antenna net stayed. ``u_reader.e1_count[1]`` runs on Metal2 to ``u_reader.e2_count[1]_reg/D``
with a cumulative ratio of 477 against 200; the route stage and each ECO round left it after
their two repair rounds. A stage of its own (flow/antenna.tcl, ``217e8e8``) repairs on the routed
database and routes only the nets that the diodes touch, up to six rounds. On eco2-14 it took
four rounds and four diodes (``antenna nets over after 4 rounds: 0``, 25 min).

Result
~~~~~~

The verdict line::

    SIGNOFF PASS basslet_deint: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` is not applicable because the run wrote runs/signoff.csv (``--record``). The figures
line::

    bench_symbol_cycles=1945 synth_cells=31197 cell_area_um2=7.7318e+05 wire_length_um=3.1433e+06
    power_mw=18.115 setup_slack_ns=0.17997 hold_slack_ns=0.055399 timed_endpoints=26797

Setup is worst on the reader's read pointer to its position (``0.17997 ns, u_reader.read_pointer[0]_reg/Q
to u_reader.position[10]_reg/D`` at slow in ``func``), hold at fast (+0.055 ns). Electrical
passes at every corner with ``u_writer.demap_word1[8]_reg/Q 296.1 fF (at most 300)`` and
``u_di_1.u_macro/A_DIN[1] 0.5342 ns (at most 0.5952)`` as the closest pins. The rtl check is
still ``not a full proof: 118 of 19199 compare points rest on 20000 random cycles`` (lane
products of the demapper), DRC ran 862 KLayout rules with no marker in 7,221 s (the SRAMs are
black boxes and density was not checked), and the whole run took 2 h 1 min.

================================  ======================  ======================
figure                            signoff-3 (eco-11)      signoff-4 (final-14)
================================  ======================  ======================
setup at slow, func               +0.139 ns               +0.180 ns
setup at slow, shift              +1.592 ns               +1.870 ns
hold, worst                       +0.006 ns               +0.055 ns
port skew                         0.138 ns                0.153 ns
slew / capacitance pins over      2 / 5                   0 / 0
router violations, opens          0, 0                    0, 0
DRC, LVS                          clean, clean            clean, clean
placed cells, utilization         49,636, 59.8%           46,206, 59.2%
power at typical                  18.8 mW                 18.1 mW
IR drop, VDD / VSS                0.14% / 0.15%           0.14% / 0.14%
================================  ======================  ======================

Own checks
~~~~~~~~~~

``make own-checks`` ran beside the sign-off on the same views, and the electromigration check
again once the IR drop was written (it needs sign-off's current files, so its first try failed
on missing files). All pass: power feed points, floorplan targets, scan shift through all nine
chains (8 of 672 or 673 flops in ``clk``, 104 in ``ring_clk``), the four-state run, tone-order
latency of 6 cycles on the RTL and on the final netlist, throughput on the final netlist
(1,945 cycles a symbol, BENCH PASS after 13 minutes), TopMetal2 and SRAM clock lead (0.971 to
1.067 ns), electromigration (worst 0.432 of the Metal1 limit, VDD) and clock skew (``clk``
spread 0.423 ns at slow and 0.143 ns at fast, ``ring_clk`` 0.045 and 0.025 ns).

Hand-off views and timing simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views views-check`` on final-14 ends ``check_views: PASS`` (46,214 instances, every loaded
net annotated, ``clk`` to ``ldpc_valid`` 3.889 ns at slow), and ``make views-check-fault``
rejects both bad views. The timing simulation's fault runs first scaled the delays of
``u_passthru.first_data[0]_reg``, which no longer reached the next flop once a buffer beside it
drove the trunk (path slack 8.9 ns). They now add the path's slack to its delays
(``91fc8f3``). On final-14, with the workload case: the late copy fails at ``cycle 35:
pt_out_data (valid 1) expected ...fbe got ...fbf`` and the setup copy with ``setup
pt_out_data_0__reg/D at 356.109 ns: data 0.231 ns from the clock edge, limit 0.401 ns``. The two
workload runs of ``make timing-sim`` (about 160 minutes each) were not run on final-14. On
final-11's views, the previous database of the same RTL, both passed: 185,390 of 185,390 cycles,
0 timing-check violations in 12,808 windows, ``symbol_cycles 1945`` at slow with late inputs and
at fast with early inputs.

Not done with this build: one ``make signoff`` from an empty build at a single commit, the
workload runs of the timing simulation on final-14, and ``signoff run --release``.

signoff-3: final views of eco-11
--------------------------------

signoff-3 is ``signoff run signoff/basslet_deint.toml --record`` on the final views of eco-11, in
an incremental build of the present netlist (RTL ``cd44832``): synthesis to the clock tree on
``33220d0``, routing on ``c8f3276``, the ECO round and the final stage on ``9cb9c44``, the final
stage reading a run-time Liberty with the diode's fanout load at 0 as flow/setup.tcl of
``87c728e`` writes it. It is not ``make signoff`` from a clean checkout, and it ran in a second
work tree, where the lock check found no locked copy to compare with (``N/A lock``). Every group ran, in
both modes at the slow, typical and fast corners, and the project's own checks ran beside it
(``make own-checks``, with the electromigration check again once the IR drop was written). It
took 2 h 21 min.

Result by class
~~~~~~~~~~~~~~~

The verdict line::

    SIGNOFF OPEN basslet_deint (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Passed: design, size, bench (16 of 16), coverage, mutants, gatesim, equiv, rtl, structure (four
unread sample LSBs listed), crossings, placement, macros, grid, routing, antenna, parasitics,
corners, slack, clocks, sdc, constrained, exceptions, power, ir, lvs and drc (0 violations, 8,428 s). From the
figures: ``setup_slack_ns=0.13931 hold_slack_ns=0.006131 power_mw=18.81 synth_cells=31197``, 49,636 placed cells, port skew 0.138 ns, clock-pin slew 54 ps at typical; rtl is ``not a full proof: 118 of 19199 compare points rest on 20000 random cycles`` (lane products of the demapper). IR drop 0.14% on VDD and 0.15% on VSS against 3%.

Open, in signoff/pending with its cause: electrical, 2 slew and 5 capacitance pins at slow, every
one an SRAM data pin whose first load was placed 180 to 254 um away (runs/electrical.rst)::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_tab_bs.u_macro/A_DIN[48] 0.6994 ns (at most 0.5952),
         u_di_1.u_macro/A_DIN[13] 0.6059 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 5 pins over; worst u_di_1.u_macro/A_DOUT[28] 71.62 fF (at most 64),
         u_di_1.u_macro/A_DOUT[55] 68.96 fF (at most 64)
    note: antenna diodes count as capacitance, and not as fanout

Own checks on the same views: power feed points, floorplan targets, scan shift through all nine
chains, the four-state run of the final netlist, tone-order latency on the RTL and on the final
netlist (6 cycles), throughput on the final netlist (1,945 cycles a symbol, BENCH PASS after 17
minutes), TopMetal2 and SRAM clock lead (0.979 to 1.099 ns), electromigration (worst 0.417 of a
limit) and clock skew (``clk`` spread 0.356 ns slow, 0.128 ns fast) pass.

================================  ======================  ======================
figure                            layout-10 (route-10)    signoff-3 (eco-11)
================================  ======================  ======================
setup at slow, func               +0.432 ns               +0.139 ns
setup at slow, shift              +1.886 ns               +1.592 ns
hold, worst                       +0.043 ns               +0.006 ns
port skew                         0.206 ns                0.138 ns
slew / capacitance pins over      674 / 99                2 / 5
router violations, opens          0, 0                    0, 0
DRC, LVS                          not run                 clean, clean
================================  ======================  ======================

Not run on these views: ``make timing-sim`` (about two hours a run) and a clean ``make signoff``.

Sign-off of the first full pass
-------------------------------

signoff-2 is ``make signoff`` on commit c7ea1ed (RTL 5f0bea0): the flow to GDS with one ECO
round (eco-5), then ``signoff run signoff/basslet_deint.toml --record``, every group in both
modes (``func`` and ``shift``) at the slow, typical and fast corners, then the project's own
checks. runs/signoff.csv holds the figures that ``signoff run --record`` wrote (it is that
command's output, committed as written). The lines quoted below are
the tool's own.

Result by class
~~~~~~~~~~~~~~~

Passed on eco-5's views (apart from stale rows of signoff/pending, which still said that the
checks had not run):

- lock, design, size (``the design has 22101 of the 60000 cells planned``), bench (15 of 15),
  coverage, mutants, gatesim (final netlist), equiv, crossings (with the ring handshake entries),
  structure, placement, macros, grid, corners, sdc, constrained, exceptions, power (``activity
  comes from a run without cell delays, so glitch power is left out``).
- ir: VDD ``Worstcase IR drop: 2.25e-03 V``, ``Percentage drop : 0.19 %``; VSS 1.94 mV,
  0.16%; against the specification's 3%, fed at the 208 and 192 crossings of the chip's TopMetal2
  straps with the block's TopMetal1 straps (integration notes, section Power).
- rtl: ``not a full proof: 109 of 17272 compare points rest on 20000 random cycles`` (the
  demapper's stage 3 products).

Open, each in signoff/pending with its cause:

- slack: ``setup/func/slow_1p08V_125C: -0.33043 ns (at least 0),
  u_writer.u_demapper.u_lane0.axis[0].position[4].stage2_metric[11]_reg/Q to
  u_writer.u_demapper.u_lane0.axis[0].position[4].stage3_product[17]_reg/D; 9 of 10443
  endpoints miss, by 1.781 ns in all``. Hold is met at every corner and mode, and so is recovery
  in shift (-1.481 ns in signoff-1).
- clocks: ``port_skew/func/slow_1p08V_125C/clk: 0.79811 ns (at most 0.5),
  u_writer.u_demapper.u_lane0.axis[0].position[2].stage2_metric[2]_reg/CLK at 4.176, mean 3.378;
  2 of 536 port registers over``. Clock-pin slew passes (signoff-1: 159 ps at typical on six
  pins).
- electrical: ``13 pins over; worst u_di_1.u_macro/A_DIN[36] 1.042 ns (at most 0.5952)`` and
  ``18 pins over; worst u_writer.u_demapper.u_lane0.axis[0].position[4].stage2_metric[3]_reg/Q
  384.1 fF (at most 300)`` at slow (signoff-1: 6 and 47).
- routing and parasitics: ``1 of 35760 signal nets open: eco_clock_delay3_out
  (u_sb_e1_clock_buffer/A on Metal1 at 398.960 1404.477 um does not reach eco_clock_delay3/X)``,
  the output of a clock delay cell that the ECO round added before its incremental global
  route started. Fixed in 75d4221.
- lvs: ``1 opens: eco_clock_delay3_out is in 2 pieces, the smallest with u_sb_e1_clock_buffer/A
  (401.04, 1404.27)``, the same net; the other nine lvs items pass.
- antenna: ``1 nets break an antenna rule: _11544_ on Metal2 at _26317_/A2 (ratio 225.55, at
  most 200.00)``.

- drc: no marker (``note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist
  (the kit's)``, ``note: density was not checked``).

The run's last line was ``SIGNOFF FAIL basslet_deint (not signed off): 10 passed; failed:
gatesim, equiv, rtl, structure, crossings, placement, macros, grid, power, ir, drc, corners,
record; open: routing, antenna, lvs, parasitics, slack, clocks, electrical``. Every check in the
failed list failed only on its stale row of signoff/pending (``nothing fails under the pending
row``); those rows are gone, and the rows left are exactly the open checks above. The recorded
figures (runs/signoff.csv) include ``power_mw=16.336``, ``setup_slack_ns=-0.33043``,
``hold_slack_ns=0.026458`` and ``cell_area_um2=6.3347e+05``. It took 2 h 8 min.

The project's own checks
~~~~~~~~~~~~~~~~~~~~~~~~

Run by ``make own-checks`` on the same final views:

=====================================================  ======  ===============================================
check                                                  result  figure
=====================================================  ======  ===============================================
IR-drop feed points match their generator              PASS
floorplan targets on the final layout                  PASS    utilization, outline, pin sides, macro rows
scan shift through every chain of the final netlist    PASS    nine chains, 585 or 586 flops (clk), 104 (ring)
four-state run of the final netlist                    PASS    no unknown control output after reset
tone-order latency                                     PASS    6 cycles
nothing on TopMetal2                                   PASS    0 shapes and texts on layer 134
SRAM clock lead at slow                                FAIL    0.862 to 1.415 ns against 0.9 to 1.2
grid electromigration                                  PASS    worst 0.437 of the Metal1 limit (VDD)
=====================================================  ======  ===============================================

The electromigration check first failed on 22 VDD segments from Metal5 to TopMetal1 whose grid
nodes both lie just off the TopVia1 array that joins them (``FAIL VDD: 22 segments without a wire,
pin or via shape or a limit, e.g. Metal5,1477.5050,425.2000,TopMetal1,1479.6000,422.3400``); the
script now takes a via inside the box that the two nodes span (5637ef9), and still fails on
tests/own/em_over and tests/own/em_novia. The feed-point check was seen to fail on a copy of signoff/power.toml with one point moved by
1 um (``signoff/power.toml differs from its generator``). The other checks were each seen to fail
on the bad inputs under tests/own and tests/faults when they were written.

eco-6: a second ECO round
~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage of 75d4221 run again on eco-5's database (``ECO_FROM=eco``): it routed the open
net and five other new nets (``ECO: 5 nets without guides put in the route``), added 61 cells and
rerouted, with 0 router and antenna violations. ``signoff run --only
placement,macros,grid,routing,antenna,parasitics,corners,slack,clocks,electrical`` on its final
views (not the whole sign-off):

- slack: ``-0.21743 ns (at least 0), u_writer.u_demapper.u_lane0.axis[0].position[5].exp_copy[0]_reg/Q
  to u_writer.u_demapper.u_lane0.axis[0].position[5].stage3_product[17]_reg/D; 4 of 10443
  endpoints miss, by 0.5176 ns in all``.
- routing, antenna, parasitics, placement, macros, grid, corners: pass.
- electrical: 5 slew and 8 capacitance misses at slow; clocks: port skew 0.746 ns.

make now runs this second round as the stage eco2 ahead of the final views; the whole sign-off
has not been run on it.
