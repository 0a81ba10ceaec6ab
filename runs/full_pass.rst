First full pass: sign-off and the changes it called for
=======================================================

signoff-1: the whole sign-off on eco-2
--------------------------------------

``signoff run signoff/basslet_deint.toml -j 6`` on the final views of eco-2 (RTL d88296b, see
`routing <routing.rst>`_), every group in both modes. It took 2 h 23 min, most of it in drc and
mutants. Verdict ``SIGNOFF FAIL``. By class:

- Clean on that layout: lock, design, size, bench (15 of 15), coverage, mutants, routing (no
  marker, no open or short), lvs, drc (no marker; the kit's SRAM is a black box), antenna,
  placement, macros, grid, parasitics, corners, constrained, exceptions, goals. Each of these
  failed only on its row in signoff/pending, which still said the check had not run.
- Netlist ports. gatesim, power and ir could not run: ``the final netlist lacks the RTL's ports
  scan_in, scan_out, feq_pair, ...``. Synthesis split every bus port into escaped one-bit ports
  (``splitnets -ports``). Fixed in the synthesis script (d512f62).
- Crossings: 54 ring-to-core crossings had no entry (``ack_data[9]_reg (clk) to
  u_ring_node.held_data[9]_reg (ring_clk)`` and so on). The configuration now lists the req and
  ack levels as synchronizers and both payloads as qualified data (f689b2f).
- sdc: the scan ports had no functional budget (``no [[timing.port]] gives input_ns``); added.
- slack: setup at slow in func ``-0.017168 ns ... 2 of 10106 endpoints miss`` (the flow's own
  multi-corner session said -0.305 ns), and recovery in shift ``-1.481 ns ... rst_n to
  nbits0[11]_reg/RESET_B; 236 of 737 endpoints miss``: in scan shift rst_n drives every clear
  through the reset bypass, and repair had built that net as a chain of buf_1 cells
  (``fanout2462/X (sg13g2_buf_1)`` at 1.02 ns of slew). Now a fanout-8 buffer tree is built for
  each reset net after global placement (9b4dd8d, c7ea1ed).
- electrical: ``6 pins over; worst _22951_/A2 2.674 ns (at most 2.507)`` and ``47 pins over;
  worst u_writer.u_demapper.u_lane0.stage1_scaled[6]_reg/Q 375.1 fF (at most 300)`` at slow,
  and SRAM outputs such as ``u_di_0.u_macro/A_DOUT[53] 87.41 fF (at most 64)``. repair_design
  now keeps 20% below the slew and capacitance limits (9b4dd8d).
- clocks: ``159.14 ps (at most 150), u_passthru.first_valid_reg/CLK; 6 of 4617 pins over`` at
  typical. The tree stage now splits any tree net that gives a sink more than 0.15 ns at slow on
  estimates into one buffer per group of nearby sinks (9b4dd8d).
- rtl: passed, with ``46 of 16409 compare points rest on 20000 random cycles`` (demapper stage 3
  products). equiv's result is not counted here: the synthesis netlist was rewritten for RTL
  5f0bea0 while the run was going.

RTL change: the demapper's stage 2
----------------------------------

The worst setup path of eco-2 ran from one ``stage2_exp`` register through 3.8 ns of fanout
buffers into the shifters of all twelve positions of a lane. 5f0bea0 gives each position its own
registered copy of exp and each axis its own mant and three times mant, kept apart from synthesis
by the keep attribute: 22,184 cells at synthesis (4,785 flops) against 20,930. The bench, coverage
and mutants pass on it (``make test``), and signoff's rtl check of eco-2's netlist against the
changed RTL passed as well, which shows the change keeps the function.

Back-end runs on 5f0bea0
------------------------

=========  ========  =================  ===========================================================
run        commit    setup slow (ns)    what it showed
=========  ========  =================  ===========================================================
place-3    9b4dd8d   -1.215 / -6.98     ideal clocks; wire RC of the extraction now, not the LEF's
cts-3      9b4dd8d   +0.122 / 0         hold +0.055 slow, +0.050 fast; 24 slew buffers; lead
                                        1.080 to 1.111 ns
route-3    9b4dd8d   -1.619 / -29.4     extracted; hold -0.188 slow, -0.109 fast. Demapper lanes
                                        split between the north band and channel C
place-4    72d1e46   +0.595 / 0         timing-driven global placement; the reset tree was lost
                                        (the placer had buffered the net before it)
place-5    c7ea1ed   +0.090 / 0         reset nets kept from the placer, tree afterwards
cts-5      c7ea1ed   +0.310 / 0         hold +0.050 slow, +0.048 fast; lead 1.036 to 1.112 ns;
                                        15 slew buffers; 56% utilization
route-5    c7ea1ed   -1.640 / -16.2     extracted; hold -0.355 slow, -0.121 fast; 0 router
                                        violations
eco-5      c7ea1ed   -0.651 / -4.76     extracted; hold +0.084 slow, +0.031 fast; 290 cells added
route-6    trial     -1.460 / -17.0     c7ea1ed with a repair on global-route parasitics in the
                                        route stage and -balance_levels in the tree stage (not
                                        kept): global route read +0.953 ns
=========  ========  =================  ===========================================================

The first figure is WNS, the second TNS. What is still wrong, from the paths the tool reported
on route-5:

- The worst paths stay inside demapper lane 0, from stage 2 to stage 3. The placer put parts of
  one position's logic on both sides of the T and S2 SRAM rows, about 750 um apart::

      8    0.410    2.582    1.851    8.039 ^ place6959/X (sg13g2_buf_1)
      5    0.025    0.798    1.290    9.329 v _18640_/Y (sg13g2_a221oi_1)

  place6959 stands at y = 2,132 um (north band) and its eight loads at y = 1,376 to 1,387 um
  (channel C). SRAMs block Metal1 to Metal4, so the detailed route goes east along channel C to
  the spine, north and back west, about 1.5 mm: 0.41 pF where the placement estimate had about
  0.15 pF and the global-route estimate saw no miss (route-6: +0.953 ns on global-route
  parasitics, -1.460 ns extracted).
- The same launch register's clock arrives 0.88 ns after the capture register's (4.219 against
  3.335 ns): the lane's stage 2 clock gate (sg13g2_slgcp_1) drives its tree through 0.66 ns with
  0.76 ns of slew, and the gated tree is five buffers deep.
- A fence that held the demapper in the north band during global placement stopped the placer
  (``GPL-0305 RePlAce diverged``) at 37% and 51% fill of the fence; it is not in the flow.

The next step is to keep each lane on one side of the SRAM rows, and to give the lane clock gates
a stronger drive or a shallower tree.

Layout
------

.. image:: final.png

The final layout of eco-5 (the picture shows the TopMetal1 straps, the SRAMs and the filled rows).
