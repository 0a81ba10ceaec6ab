Reset crossing and writer mends
===============================

Four faults of the RTL against the specification and the interface were mended in one change
(``2556fd4``) and laid out once, with new synthesis, placement, tree and routing, in runs synth-24
to final-26.

The faults
----------

* A start beat that dropped the open symbol as short decided the new symbol's bank on busy flags
  that still counted the bank it was freeing. With the other bank still being read, the good
  symbol after a short one was dropped as an overrun, and with the other bank free it took the
  other bank. The writer now takes the freed bank out of the flags that the decision reads.
* A beat that dropped two symbols counted the second one an edge late in DROP_COUNT, through a
  pending flop, so a clearing write at the next edge left 1. The writer now gives the number of
  drops of a cycle (0 to 2), and DROP_COUNT adds it at the next edge.
* The ring node read the core reset's asynchronous copy as data in ``take``, ``capture``,
  ``abort`` and ``reset_seen``, so a reset falling near a ring edge could reach its registers one
  edge apart and lose a request, answer it twice or put a stray request on the ring. The node now
  reads ``rst_n`` through a two-stage level synchronizer, with a third guard edge after the
  capture.
* The core half of the crossing was cleared asynchronously by the ring reset, which drove register
  enables, clock-gate enables and the table SRAMs' A_MEN and A_WEN between ``clk`` edges. It now
  reads ``ring_rst_n`` through a level synchronizer and cancels at a ``clk`` edge.

The last two are silicon faults that no zero-delay simulation shows. ``scripts/reset_paths`` shows
them on a netlist synthesized from the RTL of ``a7b01cd``, and passes on the new one. On the old
netlist (paths shortened here)::

    FAIL rst_n into ring_clk flop u_ring_node.reset_seen_reg pin D: rst_n > u_core_reset_in_ring.stage2_reg
      (sg13g2_dfrbpq_1 RESET_B>Q) > u_core_reset_in_ring.stage2 > _35833_ (sg13g2_mux2_1 A0>X) > _09503_ >
      _46349_ (sg13g2_a21oi_1 A2>Y) > _00375_
    FAIL ring_rst_n into clk macro u_tab_bs.u_macro pin A_WEN: ring_rst_n > u_ring_reset_in_core.stage2_reg
      (sg13g2_dfrbpq_1 RESET_B>Q) > ... > crossing_core_rst_n > command_valid_reg (sg13g2_dfrbpq_1 RESET_B>Q) > ...
    RESET PATHS FAIL: rst_n into ring_clk: 78 failing paths, 2 synchronizer stages; ring_rst_n into clk: 90
      failing paths, 0 synchronizer stages (168 misses)

and on the new one::

    RESET PATHS PASS: rst_n into ring_clk: 0 failing paths, 2 synchronizer stages; ring_rst_n into clk: 0
      failing paths, 2 synchronizer stages

On the new netlist the only endpoints of a reset in the other domain are the first stages of
``u_ring_node.u_core_reset_sync``, ``u_ring_core.u_ring_reset_sync``, ``u_ring_node.u_ack_sync``
and ``u_ring_core.u_req_sync``. Sign-off's crossings check lists the two new synchronizers under
the reset scheme.

Tests
-----

The reference model already chose the freed bank, and counted both drops of a beat at one edge,
but a DROP_COUNT write at the edge after a drop cleared it to 0 where it now loads the drops of the
cycle before. The model now gives the crossing's edges as the synchronizers make them. Four cases
were added to existing bench runs, so the bench still has twelve runs:

=================  ==========================================  ===================================
case               what it does                                on the RTL of ``a7b01cd``
=================  ==========================================  ===================================
short_cut          a symbol cut after 100 beats while the      C dropped as an overrun:
                   other bank is read, then the good symbol    ``sb_e1 expected enable 1 write 1
                   (STATUS 0x1C02, DROP_COUNT 1), and the      address 0, got enable 0``
                   same with bank 1 free (STATUS 0x0C02)
drop_count         a beat that drops two symbols, with a       ``response 8 expected 8800020000
                   DROP_COUNT write at the edge both count     got 8800020001``: the write one
                   and at the two after (reads 2, 0, 0)        edge later reads 1
core_reset_fall    a register write sampled at each ring       passes where no edge moved
                   edge from j-8 to j+3 around the first
                   edge j that samples ``rst_n`` low, and
                   requests taken at j and j+1 answered at
                   j+3
ring_reset_access  ring resets around the effect edge of       passes where no edge moved
                   register writes and ``tab_bs`` grants,
                   each read back
=================  ==========================================  ===================================

The failures of the old RTL were read with the bench's two response edges set back to the old
timing in a scratch copy, since with the new edges every response of the old RTL comes a ring
edge early. Cases core_reset_fall and ring_reset_access check the new edges; the old faults
there need real delays, which ``scripts/reset_paths`` covers instead.

The new RTL redrew two of sign-off's 30 mutants into the ring node, both a lost reset
(``u_ring_node.u_ack_sync.stage1`` and ``u_ring_node.guard_second``). Neither shows in operation,
since the ring reset's synchronizer holds the reset for two ring edges and both flops reload 0
meanwhile, so the bench alone catches 25 of 30. The reset-pins bench
(``tb/basslet_reset_pins_tb.sv``) pulses both reset pins in ``test_mode`` with the clocks
stopped at each ring edge of a request, as the integration notes let scan do, and catches both,
for 27 of 30. Sign-off counts that bench for mutants and coverage but not at a release.

Layout
------

Synthesis gives 31,373 cells with 5,486 flops, as before: the ring domain gains the two stages of
its level synchronizer and the third guard flop and loses the two flops of the reset
synchronizer that made the asynchronous copy, so its chain holds 105 flops, and the core domain
trades its asynchronous copy for its level synchronizer and loses the pending drop flop. The tree stage read
+0.565 ns of setup at slow and +0.052 ns of hold at fast. route-24 read -0.117 ns on the global
routes in demapper lane 0 and +0.223 ns after detailed routing and extraction, with hold at fast
-0.007 ns, no overflow and no router violation, all 129 trunk nets over the east column.

The ECO rounds then needed three fixes, each found on a run and each in flow/eco.tcl:

=========  =====================================  ============================================
run        what it showed                         fix
=========  =====================================  ============================================
eco-24     stopped: ``6 pins over their limits    the listing takes a pin's capacitance at the
           in the reports, 5 counted``            top of its Liberty range, and
           (FLW-0051);                            ``u_writer.demap_word0[48]`` Q carries 0.29946
                                                  to 0.30062 pF of 0.3; the check now fails only
                                                  on a listing with fewer pins than the count
           (``cc59f9b``)
final-24   sign-off (so9a) failed electrical:     eco2-24's reroute took that net from 263 to
           ``u_writer.demap_word0[17]_reg/Q       335 fF, where the rounds upsized drivers only
           340.8 fF (at most 300)`` at slow       within 5% of a limit; the margin is now 35%,
                                                  with a listing long enough to reach it
           (``c2dda39``)
eco-24b    stopped: ``trunk_diode_128 overlaps    the trunk's registers keep their size, since
           pt_out_valid_reg`` (DPL-0033)          a diode or the trunk buffer abuts each of them
           (``a8198c5``)
final-25   hold at fast -0.003 ns on              hold is repaired with 20 ps of margin, since
           ``feq_i1[1]`` into                     the reroute moves hold by a few picoseconds
           ``u_writer.beat_samples[13]`` after
           eco2-25's reroute (``42d0f5b``)
=========  =====================================  ============================================

Apart from the electrical miss, so9a passed every check on final-24, with 13.408 mW, +0.148 ns
of setup and +0.028 ns of hold. eco-25 upsized 117 drivers and eco2-25 18 more.

final-26 is the build of signoff-9, one ``make signoff`` in a fresh clone (runs/signoff.rst).
Its first round upsized the same 117 drivers and put in 2 hold buffers, its second 20 drivers
and 2 hold buffers, and its antenna stage found no net over. The flow's own figures on the final
database, and the views' read-back (views-26):

==========================  ==================  ==================  ==================
item                        final-24            final-25            final-26
==========================  ==================  ==================  ==================
setup, slow, ``func``       +0.148 ns           +0.195 ns           +0.101 ns
hold, fast                  +0.025 ns           -0.003 ns           +0.037 ns
clock-pin slew, typical     102 ps              103 ps              102 ps
worst capacitance, slow     340.8 of 300 fF     not run             53.6 of 64 fF
                            (sign-off)                              (sign-off)
==========================  ==================  ==================  ==================

The timing group with the platform's release 0.1.3 passes on final-26 (t113-26): setup +0.480 ns
in ``func`` and +2.045 ns in ``shift`` at slow, hold +0.269, +0.152 and +0.063 ns at slow,
typical and fast, port skew 0.107 ns, clock-pin slew 100.7 ps.
