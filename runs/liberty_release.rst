Cell Liberty release 0.1.4 on final-15
======================================

Release 1.0 was signed off with the standard-cell Liberty of the OpenROAD platform (release
0.1.3). The kit's libs.ref holds release 0.1.4, which has the same delay tables and nominal pin
capacitances but gives every input pin a capacitance range. The timer loads late paths with the
upper end of the range (1.089 of nominal at the median, 1.365 at the 95th percentile) and early
paths with the lower end (0.907). This record reads what 0.1.4 does to the released layout before
anything is changed.

What was run
------------

All runs are on final-15, the final database of release 1.0, rebuilt byte for byte in a copy of
its build folder.

- ``signoff run --only timing`` with the three ``[[corner]]`` entries of
  signoff/basslet_deint.toml, which load libs.ref 0.1.4 (run t114-15), and the same with
  ``-D cell_liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib`` (run t113-15). Each timing script loads
  the file its corner names, for example
  ``/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib`` in
  t114-15 and ``/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib`` in
  t113-15. Both extract their own parasitics.
- ``scripts/check_layout`` and ``scripts/clock_skew`` with the run-time kit built from libs.ref.
- The endpoint slacks of each mode and corner, taken from sign-off's endpoint table, grouped by the
  unit of the endpoint and by the kind of path. The groups and their worst paths are below.

Slack by mode and corner
------------------------

t113-15 reproduces signoff-5 to the last digit, so the difference between the columns is the
Liberty alone.

=========================  ===========  ===========
worst slack (ns)           0.1.3        0.1.4
=========================  ===========  ===========
setup, func, slow          +0.180       -0.183
setup, func, typical       +2.592       +2.461
setup, func, fast          +3.677       +3.637
setup, shift, slow         +1.870       +1.699
hold, func, slow           +0.170       +0.120
hold, func, typical        +0.099       +0.067
hold, func, fast           +0.055       +0.029
hold, shift, typical       +0.099       +0.067
hold, shift, fast          +0.055       +0.029
=========================  ===========  ===========

::

    FAIL  slack        38 of 39 items passed, 119 s
            fail setup/func/slow_1p08V_125C: -0.18275 ns (at least 0), u_reader.read_pointer[0]_reg/Q
            to u_reader.position[10]_reg/D; 2 of 12413 endpoints miss, by 0.1851 ns in all

Only two endpoints fail, both in the reader. Under 0.3 ns of setup slack at slow in ``func`` there
are 13 endpoints with 0.1.4 and one with 0.1.3. No hold endpoint fails. Both modes share the
fast-corner figures because the worst hold paths are functional paths and scan paths that exist in
both.

=================  ===========  =====  =======  =======  ======================================
group              kind         < 0.3  failing  worst    worst path
=================  ===========  =====  =======  =======  ======================================
reader             reg to reg   2      2        -0.183   ``read_pointer[0]`` to ``position[10]``
                                                         (-0.183), ``position[9]`` (-0.002)
demapper lane 0    reg to reg   3      0        +0.012   ``lane_half[0].position[1].exp_copy[0]``
                                                         to ``stage4_product[20]``
demapper lane 1    reg to reg   4      0        +0.121   ``lane_half[1].position[2].exp_copy[0]``
                                                         to ``stage4_product[41]``
LDPC port          port to reg  4      0        +0.247   ``ldpc_ready`` to ``ldpc_data[53]``
=================  ===========  =====  =======  =======  ======================================

Hold at fast with 0.1.4 has 17 endpoints under 0.05 ns, none failing. The closest are the FEQ port
path ``feq_i1[1]`` to ``u_writer.beat_samples[13]`` (+0.029), the scan path ``nbits0[1]`` to
``nbits1[1]`` SCD (+0.029), scan paths in both demapper lanes (+0.036, +0.039) and the writer's
sample pipeline (``samples_1[22]`` to ``samples_2[22]``, +0.040). No macro pin is among the setup or
hold paths under these bounds.

Slew, capacitance, skew and clock lead
--------------------------------------

No pin goes over its slew or capacitance limit with the upper capacitance ends. The closest at slow
are ``u_writer.demap_word1[8]`` Q with 296.5 fF of 300 (296.1 with 0.1.3) and ``u_di_1`` A_DIN[1]
with 0.537 ns of 0.595 (0.534). The port skew reads 0.153 ns in both releases, and the clock-pin
slew at typical 54.1 ps against 53.3. The SRAM clock lead at slow is 0.971 to 1.068 ns (0.971 to
1.067 with 0.1.3), and the register arrivals at fast spread over 0.143 ns in both, since the clock
tree is built of strong buffers whose loads are mostly wire.

The two paths, stage by stage
-----------------------------

The reader's path runs from the queue's read pointer through the 4-entry head mux, the count
compares that make ``issue``, and the position increment. Of its 9.245 ns of data path, the
read pointer's Q and two ``sg13g2_buf_1`` repeaters that drive 112 and 107 fF to the head mux take
2.14 ns (each repeater 0.74 to 0.77 ns with a 0.7 ns slew). The head mux and the compares take
2.90 ns over 10 cells, ``issue`` then drives 117 fF through another ``buf_1`` (0.73 ns), and the
11-bit increment is a chain of eight ``and2_1`` cells (2.27 ns) that carries ``issue`` in at its
low end. Every one of those weak drivers sees pins whose upper capacitance ends are 10 to 40% above
nominal.

The demapper's path in lane 0 runs from a copy of the exponent register through a ``mux4``, a
``nand4_1`` that drives 45 fF at a 0.83 ns slew and an ``a221oi_1`` that drives 55 fF at 1.16 ns
(1.27 ns of delay by itself), then the adder's carry chain of ``o21ai`` and ``a21oi`` cells into
``stage4_product``. The unit's cells sit together in the north band. Route-10's worst path was in the
same lane and stage.

Causes and fixes
----------------

Neither path is long because of its wires or the unit's placement, and the logic depth is the same
that passed with 0.1.3. Both lose their time in single-strength cells on nets with seven or eight
loads, which the flow sized against 0.1.3's pin loads and then left alone because their slack was
positive. So the cause of the setup class is the flow's Liberty. The fix is to time the whole flow
with 0.1.4 (flow/setup.tcl takes the cell Liberty from libs.ref again), so that the repairs at
placement, after the tree, after routing and in both ECO rounds size these drivers for the upper
capacitance ends. The reader's increment carries ``issue`` in at its low end, which puts the
8-cell carry chain behind the latest signal of the cycle. That is a structure of the netlist that
repair cannot change, and it is the RTL fix to take if the flow alone does not close the path.

Hold at fast loses 0.026 ns against the lower capacitance ends, and stays positive. The flow's
hold repair now reads the same ends.

The Makefile had a fault that this change showed. The stages from the power grid on did not list
the run-time kit among their inputs, and with the Liberty changed, the synthesis netlist and the
floorplan came out byte for byte the same, so ``make final`` stopped after the floorplan. Every
stage from the floorplan on now depends on the kit's stamp.

The flow on release 0.1.4
-------------------------

With the run-time kit on libs.ref, synthesis gave the same netlist byte for byte (31,205 cells),
since ABC reads only the delay tables and nominal capacitances. The placement's repairs changed
from there on. Each stage read:

=====================  ===========  ===========  ===========================================
stage                  setup, slow  hold, fast   notes
=====================  ===========  ===========  ===========================================
place-16 (ideal)       +0.498       .            estimated parasitics
cts-16                 +0.495       +0.050       267 hold buffers; SRAM lead 0.996 to 1.067 ns
route-16, estimate     -0.317       +0.028       global-route parasitics
route-16, extracted    +0.279       +0.024       4 capacitance pins over
sign-off on route-16   +0.279       +0.023       the same 4 pins over (t114-r16)
eco-16                 +0.241       +0.025       4 flops upsized; 1 antenna net left
eco2-16                +0.207       +0.024       no edit; rerouted for the antenna net
final-16               +0.207       +0.024       no antenna net left for the antenna stage
=====================  ===========  ===========  ===========================================

On route-16 the flow's extracted figures and sign-off's timing of the same database (run t114-r16,
the route database copied in place of the final one) agree to 1 ps: setup +0.2793 against +0.279
at slow, hold +0.0235 against +0.024 at fast. Both read the same four ``u_writer.demap_word``
register outputs over 300 fF (the worst 330.5 fF). So the flow again times as sign-off does, now
with 0.1.4, as runs/extraction_gap.rst showed for 0.1.3.

The reader's path from ``read_pointer[0]`` to ``position[10]``, which failed by 0.183 ns on
final-15, reads +1.156 ns on route-16 (from sign-off's endpoint table; the path itself was not
read again). Placement and its repairs now size for 0.1.4's pin loads, and timing-driven placement
weights its nets by 0.1.4 slacks, so the whole layout differs from route-15 from placement on. The
worst path of route-16 is back in
demapper lane 0 (``stage1_turned_y[2]`` to ``slot[1].small_value[5]``, +0.279 ns), and lane 0's
``exp_copy`` to ``stage4_product`` paths follow at +0.295 ns. No RTL change was needed.

The first ECO round stopped. With every wire destroyed, its antenna repair read the global routes,
found 118 nets over, put in 316 diodes and then failed in their incremental global route::

    [INFO GRT-0015] Inserted 316 diodes.
    [WARNING GRT-0704] Try reduce the layer adjustment from 30.000002% to 0%
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The same step had put in 307 diodes on eco-15. The route stage has already repaired antennas with a
margin on its global routes and again on its wires, so the ECO round now routes first and repairs
only what the new wires break. On eco-16 that was 18 nets (35 diodes), then 4, and one net was left
for the second round and the antenna stage.

Final-16 under sign-off's timing, with both releases (runs t114-f16 and t113-f16, ``--only
timing`` on the same database):

=========================  ===========  ===========
worst slack (ns)           0.1.3        0.1.4
=========================  ===========  ===========
setup, func, slow          +0.584       +0.207
setup, func, typical       +2.852       +2.722
setup, func, fast          +3.649       +3.612
setup, shift, slow         +1.292       +1.088
hold, slow (both modes)    +0.181       +0.145
hold, typical (both)       +0.101       +0.073
hold, fast (both)          +0.053       +0.024
port skew                  0.224        0.224
clock-pin slew, typical    57.5 ps      58.4 ps
=========================  ===========  ===========

Every slack item passed with both releases, and ``make views views-check`` read the hand-off views
of final-16 back with 0.1.4 at +0.207 ns of setup and +0.024 ns of hold at worst, no corner
negative. The electrical check failed in both on one pin::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_writer.demap_word0[45]_reg/Q
    307.3 fF (at most 300)

The demapper's output words drive the data pins of both symbol-buffer macros of a bank across
channel C, and these registers sit close to their 300 fF limit in every build (296.1 fF on
``demap_word1[8]`` in release 1.0). eco-16 upsized the four that were over. eco2-16 found none over,
but rerouted every net for the one antenna net left, and the new wire put ``demap_word0[45]`` from
296 fF to 307 fF. The ECO rounds now also upsize the driver of every pin within 5% of its slew or
capacitance limit before they route again. On final-16 that is three ``demap_word`` registers (one
over, two at 299.9 and 293.9 fF) and one ``sg13g2_a22oi_1`` of the reader's E6 select, whose
output runs about 760 um across channel C to its NAND gate (185 fF of wire, a slew of 2.43 ns
against the pin's limit of 2.51 ns at slow). That gate has no stronger cell and is left as it is.
Its slew is within the Liberty limit and its path's time is counted, but a repeater would be the
better layout. The own checks that
need no sign-off run passed on final-16 (feed points, floorplan, scan through 9 chains, four-state,
latency 6 cycles on the RTL and the netlist, throughput 1,945 cycles, no TopMetal2 and an SRAM
clock lead of 0.995 to 1.099 ns, clock skew). The electromigration check failed because no IR run
was made on final-16.

The ECO rounds were run again from route-16 with that change (eco-17, eco2-17). eco-17 upsized
eight drivers (four pins over, five more within 5%), eco2-17 two more flops near their limits. A
second ECO process, started by a make target that depended on the final views while the flow ran,
wrote into build/eco for 30 minutes before it was stopped, and it overwrote eco-17's log. The
database in build/eco is the one that eco-17 wrote at its end, a quarter of an hour after that process had
stopped. eco-17's figures in the runs table come from eco2-17's first report, which times the
database and parasitics that eco-17 wrote.

Final-17 under sign-off's timing
--------------------------------

The antenna stage mended the one net that eco2-17 left in two rounds, and the final stage wrote
final-17 (SHA-256 ``10dcd30a...`` of build/final/basslet_deint.odb). ``signoff run --only timing``
on it passed every item with both releases (runs t114-f17 and t113-f17)::

    SIGNOFF PARTIAL basslet_deint (not signed off): 8 passed; not run: lock, design, ...
    figures: period_ns=10 setup_slack_ns=0.17876 hold_slack_ns=0.026446 ...        (0.1.4)
    figures: period_ns=10 setup_slack_ns=0.58523 hold_slack_ns=0.057109 ...        (0.1.3)

=========================  ===========  ===========
final-17                   0.1.3        0.1.4
=========================  ===========  ===========
setup, func, slow          +0.585       +0.179
setup, func, typical       +2.820       +2.688
setup, func, fast          +3.648       +3.609
setup, shift, slow         +1.181       +0.977
hold, slow (both modes)    +0.219       +0.182
hold, typical (both)       +0.122       +0.089
hold, fast (both)          +0.057       +0.026
port skew                  0.232        0.231
clock-pin slew, typical    58.4 ps      59.3 ps
closest capacitance        282.3 fF     282.4 fF of 300 (``place9649``)
closest slew               0.548 ns     0.549 ns of 0.595 (``u_tab_bs`` A_DIN[56])
=========================  ===========  ===========

The worst setup path is in demapper lane 0 (``lane_half[1].position[2].exp_copy[0]`` to
``stage4_product[41]``, +0.179 ns), and only two endpoints have less than 0.3 ns. The worst hold
paths at fast are the FEQ port and scan paths of the writer, as on final-15.

``make views views-check`` wrote the hand-off views of final-17, the timing models with 0.1.4,
and read them back with PASS. The read-back's worst slack is +0.179 ns of setup at slow and
+0.028 ns of hold at fast in ``func``, and +0.977 ns and +0.028 ns in ``shift``, with no corner
negative. The new fault of ``make views-check-fault``, a copy of the views whose ``func`` SDC
clocks ``clk`` at 8 ns, was made by hand on final-16's views with the target's commands, and
``scripts/check_views --only timing`` failed on it as it must (-1.793 ns at slow). The target
itself, with its two older faults, was not run through make in this session.

``make own-checks`` on final-17 passed its first six checks (feed points, floorplan targets, scan
shift through the 9 chains, four-state run, and the 6-cycle latency on the RTL and on the final
netlist). The throughput run on the final netlist had not ended when this record was written,
and the checks after it (TopMetal2 and SRAM clock lead, electromigration, clock skew) had not
started.

What was not run on final-17 in this record: the whole sign-off run (function, logic, layout and
decks groups), the IR-drop and electromigration checks, and the timing simulation.

Release 1.1
-----------

The rest of final-17's checks ran as release 1.1's sign-off (runs/signoff.rst): the release runs
release-2 and release-3, the timing simulation tsim-17, the own checks, the 0.1.3 timing on the
clean build (t113-s6) and its views (views-s6). One ``make signoff`` from an empty build folder
(signoff-6) rebuilt every stage of final-17 byte for byte, eco-17 among them.
