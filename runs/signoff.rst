Sign-off of the odd-b netlist
=============================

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
---------------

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
