Slew, capacitance and the trunk on the odd-b netlist
=====================================================

Run layout-10 (sign-off's own timing of route-10) left one class open: 674 slew and 99
capacitance pins over at slow. This record follows that class to its three causes, the fixes
in the tree, routing and setup stages, and the run that took them through detailed routing
(route-11, the flow of ``c8f3276`` on the netlist of ``cd44832``, 8 threads).

Causes
------

The clock-gate copies. flow/clock_gates.tcl gives each copy its gate's ``GATE`` and ``SCE``
nets. The placement's repair had sized those nets for one gate, so after copying a
sg13g2_buf_1 drove up to 109 ``SCE`` pins. The tree stage's own repair_design never touched
them, because the functional case analysis holds ``test_mode`` at 0 and repair_design leaves a
constant net alone. A probe on cts-10 showed it::

    slew at a copy's SCE, func.sdc as read                 6.946 ns
    the same after repair_design with test_mode free       0.766 ns   (111 buffers in 20 nets)

The report of cts-10 listed 523 pins over: 509 ``SCE`` pins and the 14 buffer pins that drive
them. The scan stage already lifted the case analysis for its repair. The tree stage now does
the same right after the copies are placed, and again in its final repair, and so does the ECO
round.

The trunk's first stage. Each trunk net is about 2.5 mm of TopMetal1 with no repeater, and
route-10 extracted up to 1.14 pF on it at slow, where the strongest scan flop,
sg13g2_sdfrbpq_2, may drive 0.6 pF. The tree stage now puts an sg13g2_buf_8 (2.4 pF) beside
each first-stage register. The register drives the buffer and its scan tap on a short net,
and the buffer drives the trunk. ``trunk_bits`` finds the trunk as the net at the second
register's D pin, which is the same net before the buffer goes in.

Nets that only the global route shows. After routing, the flow's own report of route-10 had
a further 95 pins over: the outputs of the lanes' last registers (``demap_word0`` and
``demap_word1``, 68 pins), which sit in the north band and drive the write registers in channel
C across rows T and S2, the inputs of the write registers, six ``A_DIN`` pins of ``di_1`` and
seven SRAM ``A_DOUT`` pins. Placement estimates put these nets at a fraction of their routed
length. The route stage now runs repair_design on the global-route parasitics, with the case
analysis lifted and the trunk's cells held, and routes the changed nets again incrementally
before detailed routing.

The trunk over the east column
------------------------------

route-10's trunk pass ended with overflow 12, and its check counted one net off TopMetal1.
That check looked only at the span of each net's TopMetal1 guides. Counted by where the guides
lie, 26 nets had TopMetal1 over the spine or the west column near the field's edges. The column
is not short of tracks (214 free for 129 nets in the global router's view). A few Steiner
trunks started in a routing cell under a strap, which has no track, and the rip-up then pushed
nets onto TopMetal1 over the spine in the bands, which pass 1 had left open, from where the last
of them came back over the field where the column was full. Pass 1 now has TopMetal1 blocked
beside the column over the whole height, an overflow in it stops the stage, and the check
requires every TopMetal1 guide in the field to lie over the column. On route-10's tree database
pass 1 then needs 2 iterations and leaves no overflow, and the global-route stage does the same
(grt-11: 129 of 129).

Results
-------

The tree stage on route-10's scan database, then the whole netlist of ``cd44832`` (cts-11),
and the route stage's own reports::

    cts-10   523 pins over (slew, capacitance, fanout); setup +0.310 ns, hold +0.214 / +0.051 ns
    cts-11   0 pins over slew or capacitance; setup +0.500 ns, hold +0.217 / +0.050 ns
             clock-gate enables: 708 pins, worst setup slack 1.003 ns at slow

    route-11 routing violations  0
             trunk nets off      0 of 129
             func slow setup wns -0.027 tns -0.027, hold wns 0.153 tns 0.000 (global route)
             func slow setup wns 0.195 tns 0.000, hold wns 0.124 tns 0.000 (extracted)
             func fast setup wns 3.759 tns 0.000, hold wns 0.016 tns 0.000 (extracted)

The enable slack is that of the clock-gating setup check at each copy's ``GATE`` pin, against
the copy's own early clock. The global-route repair of route-11 inserted 71 buffers in 81 nets.

=============================  ==============  ==============
pins over at slow              route-10        route-11
=============================  ==============  ==============
slew                           674             1
capacitance                    99              4
trunk nets off the column      26              0
=============================  ==============  ==============

The route-10 column gives sign-off's figures for slew and capacitance (layout-10), route-11's
the flow's, which times with sign-off's Liberty and extraction since ``33220d0``. What was left
after routing was one ``A_DIN`` slew of ``di_1`` 5 ps over its 0.595 ns limit and four SRAM
``A_DOUT`` pins 1 to 10 fF over their limit.

The ECO round (eco-11, with the tree stage's 20% margins) inserted 21 buffers and routed the block
again, which moved the misses rather than removing them. Sign-off's whole run on its final views
(signoff-3) reads::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_tab_bs.u_macro/A_DIN[48] 0.6994 ns (at most 0.5952),
         u_di_1.u_macro/A_DIN[13] 0.6059 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 5 pins over; worst u_di_1.u_macro/A_DOUT[28] 71.62 fF (at most 64),
         u_di_1.u_macro/A_DOUT[55] 68.96 fF (at most 64)

A second round with no margin (eco-12) brought ``A_DIN[48]`` to 0.62 ns and left the ``A_DOUT``
pins as they were. The layout shows why. The deinterleaver's read data has no register at the
macro, and the first load of each of these nets sits 224 to 254 um from its ``A_DOUT`` pin
(``_39073_``, an a22oi at 254 um from ``di_1``'s ``A_DOUT[28]``; ``wire10603``, a buffer that the
repair placed 245 um away). The two ``A_DIN`` nets are driven from 100 to 225 um away. No buffer
can shorten the wire to the first load, so the fix belongs in the placement stage. After the
second global placement pass, every SRAM data pin whose nearest cell is over 60 um away now gets a
buffer of its own just outside the keep-out in front of it (``88d1d28``). A trial run with the
flow of ``87c728e`` and this change (route-13, 593 such buffers, of them 118 on the deinterleaver's
read data) routed with 0 violations and no SRAM data pin over its limit. Its flow report lists
seven pins for the ECO round: one ``A_ADDR`` slew of ``sb_o1`` (0.62 ns) and six lane output
registers (``demap_word0`` and ``demap_word1``) at 310 to 330 fF against 300. Setup came out at
+0.002 ns at slow (a reader path), hold at +0.182 and +0.049 ns.

Two mistakes of the first attempt are worth keeping. A fanout margin of 6 was meant to leave
room for the antenna diodes that the router adds later. It added 3,742 buffers at the tree
stage and was not needed, since sign-off does not count a diode as a load (route-10:
``place10536/X`` drove 7 cells and 8 diodes, and sign-off read a fanout of 7). The margin is
gone, and the run-time Liberty gives the diode's pin a fanout load of 0, so that the flow counts
as sign-off does and the ECO round no longer buffers nets for their diodes (``87c728e``). And the
route stage's report counted 13 overflow markers on route-11 from a congestion report of an
earlier run, since the router writes one only where it finds congestion. Both global-route
stages now delete their old reports first.

Not checked here: the flow's fanout figures of route-11 are against its margin of 6 and count
diodes; sign-off's fanout check passes on final-11. The flow without the margin and with the
diode's fanout load at 0 (``87c728e``) has not been run yet. Sign-off's whole run is in
runs/signoff.rst.
