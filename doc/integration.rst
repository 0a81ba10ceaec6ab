Basslet-DEINT integration notes
===============================

``basslet_deint`` is one flat hard block of 1,951.20 by 2,536.38 um, with the long side north-south.
The FEQ stream enters at the north edge and the LDPC stream leaves at the south edge, the control
ring comes in on the west edge, and clock, reset and test are on the east edge. The upstream
encoder's bus crosses the block from south to north on TopMetal1 over the east SRAM column. The
block has one supply, fed by the chip from TopMetal2 onto the block's TopMetal1 straps. These notes
give what a chip that instantiates the block needs beyond the ports and registers of the
Basslet-DEINT interface. The SRAMs and what each holds are in the Basslet-DEINT macro map.

Outline and pins
----------------

The die is 1,951.20 by 2,536.38 um and the core is inset by 9.60 um at the west and east and by
7.56 um at the south and north, so it is 1,932.00 by 2,521.26 um. The outline was fixed at RTL
freeze and is set in flow/settings.tcl. The pins are placed by flow/floorplan.tcl, and the
positions below were read from the floorplan database of the present build. No later stage moves
a pin, and the pins of release 1.2's abstract (final-23) are those of release 1.1's (final-17),
shape for shape. Positions are pin
centres along the edge.

.. list-table::
   :header-rows: 1
   :widths: 8 17 37 11 27

   * - edge
     - interface
     - signals
     - layer
     - position (um)
   * - north
     - FEQ input
     - ``feq_valid``, ``feq_pair[9:0]``, ``feq_i0[11:0]``, ``feq_q0[11:0]``, ``feq_i1[11:0]``,
       ``feq_q1[11:0]``, ``feq_sym_start``, ``feq_swap`` (61 pins)
     - Metal2
     - x = 28.80 to 1,138.08, over the west column and the spine
   * - north
     - pass-through out
     - ``pt_out_valid``, ``pt_out_data[127:0]`` (129 pins)
     - TopMetal1
     - x = 1,189.00 to 1,913.88, over the east column
   * - south
     - pass-through in
     - ``pt_in_valid``, ``pt_in_data[127:0]`` (129 pins)
     - TopMetal1
     - the same x as the matching ``pt_out_`` pin
   * - south
     - LDPC output
     - ``ldpc_valid``, ``ldpc_data[63:0]``, ``ldpc_first``, ``ldpc_last``, ``ldpc_ready``
       (68 pins)
     - Metal2
     - x = 1,172.64 to 1,925.76, under the east column
   * - west
     - control ring
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[39:0]``,
       ``ring_out_valid``, ``ring_out_data[39:0]`` (84 pins)
     - Metal3
     - y = 2,125.62 to 2,516.64, beside the north band
   * - east
     - clock, reset, test
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``, ``test_mode``
       (22 pins)
     - Metal3
     - y = 1,131.48 to 1,401.12, beside channel C

Within each group the pins are spread evenly in the dictionary order of their names, from west to
east on the horizontal edges and from south to north on the vertical edges, on the track grid of
their layer. So ``clk`` is the southmost pin of the east edge (y = 1,131.48 um) and ``ring_clk`` the
southmost of the west edge (y = 2,125.62 um). The Metal2 and Metal3 pins are 0.20 by 1.00 um. The
pass-through pins are 1.64 by 4.00 um on the 3.28 um TopMetal1 track grid, and each ``pt_in_`` pin
lies exactly below its ``pt_out_`` pin, so the chip's encoder-to-mapper bus crosses the block in a
straight line. The supply pins are the TopMetal1 straps described under Power.

Clocks and modes
----------------

============  ===================================  ======  ========  =========  ====================
clock         pin                                  edge    ``func``  ``shift``  clocks
============  ===================================  ======  ========  =========  ====================
``clk``       east edge, Metal3, y = 1,131.48 um   rising  100 MHz   20 MHz     datapath, all SRAMs
``ring_clk``  west edge, Metal3, y = 2,125.62 um   rising  20 MHz    20 MHz     ring node only
============  ===================================  ======  ========  =========  ====================

The two clocks are asynchronous to each other in both modes, and every path between them ends in a
two-stage synchronizer or in a register that takes data held across a synchronized handshake. No
port of the block is on a divided clock. The modes are those of the constraints (constraints/):

=========  =======  ============  ===========  =============  ===========================
mode       ``clk``  ``ring_clk``  ``scan_en``  ``test_mode``  use
=========  =======  ============  ===========  =============  ===========================
``func``   10 ns    50 ns         0            0              operation
``shift``  50 ns    50 ns         1            1              scan shift, clock gates open
=========  =======  ============  ===========  =============  ===========================

Both modes use a setup uncertainty of 0.3 ns on ``clk`` and 1.5 ns on ``ring_clk``, a hold
uncertainty of 50 ps and 5% on-chip variation. Setup and hold are checked at the slow corner
(1.08 V, 125 C) and at the fast corner (1.32 V, -40 C).

Each clock has its own tree inside the block, rooted at its pin and built by flow/cts.tcl. The SRAM
clock pins hang on a branch of their own from a buffer beside the ``clk`` pin, so that they lead
the registers by about 1 ns at slow, which keeps about 1,000 SRAM inputs clear of hold buffers.
This lead is internal and shows at no port.

The port budgets count from the mean clock arrival at the block's own registers, as the SDC
measures it on the layout, not from the clock pin. The block takes the budget inside, and the chip
has the rest of the cycle outside.

=========================================  ============  ========  =========
ports                                      clock         ``func``  ``shift``
=========================================  ============  ========  =========
``feq_*`` in                               ``clk``       4.5 ns    4.5 ns
``pt_in_*`` in, ``pt_out_*`` out           ``clk``       5.0 ns    5.0 ns
``ldpc_ready`` in, other ``ldpc_*`` out    ``clk``       4.0 ns    4.0 ns
``ring_in_*`` in, ``ring_out_*`` out       ``ring_clk``  20 ns     20 ns
``scan_in[7:0]``, ``scan_out[7:0]``        ``clk``       5.0 ns    20 ns
``scan_in[8]``, ``scan_out[8]``            ``ring_clk``  20 ns     20 ns
=========================================  ============  ========  =========

Every input delay has a minimum of 0 ns. The SDC drives every input from an sg13g2_buf_2 and
loads every output with 20 fF, and the ``pt_out_`` outputs with 50 fF.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are active low. Each is
asserted asynchronously and released through a two-stage reset synchronizer in its own domain, so
a domain leaves reset two edges of its own clock after its pin rises, and its clock must run for
that. Each reset also reaches the other domain as a level, through a two-stage synchronizer of that
domain, which ends or cancels a request in the ring-to-core crossing at an edge of that domain's
clock. The SDC bounds the delay from each reset pin to 10 ns.

Each reset must stay low for at least 4 ``ring_clk`` cycles (200 ns, or 20 ``clk`` cycles), so that
the other domain sees it through its own synchronizer and every handshake of the crossing is
cleared (Basslet-DEINT specification, section Resets). Either reset can be asserted alone, at any
time, and both together do both. What the chip sees meanwhile:

==========================  ===============================  ===================================
seen at the ports           core reset (``rst_n``)           ring reset (``ring_rst_n``)
==========================  ===============================  ===================================
FEQ and pass-through input  ignored                          taken
``ldpc_valid``              low                              as usual
``pt_out_valid``            low, and two cycles after        as usual
ring request to this node   error response in its own slot   slot lost, ``ring_out_valid`` low
registers and datapath      reset, datapath disabled         kept, the datapath runs on
==========================  ===============================  ===================================

The slots of the two ring cycles after ``ring_rst_n`` rises are lost as during the reset. A ring
request in the first 4 ``ring_clk`` cycles after ``rst_n`` rises can still get an error response,
while the ring node's synchronizer still shows the reset, and one that arrives in the first two
ring cycles of a core reset is taken and answered with an error in a later empty slot
(Basslet-DEINT interface, Response timing).

At start-up the chip asserts both resets with both clocks running, for at least 200 ns, and
releases them in either order. It then waits at least 4 ``ring_clk`` cycles after the later
release before it addresses the block on the ring, or retries a request that was answered with an
error. After a core reset the datapath stays disabled until a ring write sets CTRL.ENABLE, and the
FEQ beats until then are ignored. The host first loads the tables, NTONES and NBITS of the copy to
be used, and CW_LEN (at least 1) and CW_SHORT, then writes CTRL with ENABLE and START_COPY. A core
reset clears the registers and leaves the SRAM contents in place but not trusted, so a core reset
alone means a retrain of the link, with the registers and tables written again. The LDPC output
restarts at codeword 0 after the first 4,032 deinterleaver words are discarded (Basslet-DEINT
specification, section Enable and restart).

In ``test_mode`` both reset pins bypass their synchronizers and drive the clears of their domain
directly, so both must be held high while the chains shift.

Pass-through trunk
------------------

The upstream encoder's bus (``pt_in_data[127:0]`` and ``pt_in_valid``, 129 nets) enters at the south
edge and leaves at the north edge through two register stages, exactly 2 cycles, so the value on
the inputs in cycle c is on the outputs in cycle c+2. The data stages load only with valid high, so
``pt_out_data`` holds its last word while ``pt_out_valid`` is low.

The first stage stands in the six cell rows along the south core edge and the second in the six
rows along the north core edge, each register fixed beside its own pin by flow/floorplan.tcl. The
net from a first-stage register to its second-stage register is about 2.5 mm of TopMetal1 straight
over the east SRAM column, with no repeater, since none could stand over the macros. The flow marks
these nets so that no stage buffers them. The routed wire loads its driver with up to 1.14 pF at
slow, nearly twice what the strongest scan flop may drive, so the clock tree stage puts an
sg13g2_buf_8 (2.4 pF at most) beside each first-stage register to drive the whole length. The
path from the first stage to the second is a full cycle inside the block.

TopMetal1 needs 3.28 um a wire (1.64 um width and spacing), so the 784.48 um column holds about 239
wires less the power straps, where the spine would hold only about 110. The floorplan takes two
tracks in each 7.2 um routing cell that no strap touches, which gives 158 usable tracks for the 129
nets (floorplan report of the present build). The global router sees 214 free tracks over the
column, since a routing cell under a strap keeps none and its neighbour one. Both global routes
take the trunk first and alone, with TopMetal1 blocked beside the column over the whole height,
so that no net is pushed over the spine in the bands and comes back over the full column (every
run since grt-11, route-15 among them, keeps all 129 nets over the column).

On the chip side each ``pt_in_`` pin has an input budget of 5.0 ns and each ``pt_out_`` pin an
output budget of 5.0 ns, with a 50 fF load, so the chip has about 5 ns of the 10 ns cycle from its
launching register to a ``pt_in_`` pin and from a ``pt_out_`` pin to its capturing register, less
its own setup, skew and uncertainty. The budgets are this wide because the bus's other ends are far
from the block. The chip can bring the bus to the pins on TopMetal1 straight from the south and
take it on straight to the north.

Layers
------

The block uses Metal1 to TopMetal1. TopMetal2 belongs to the chip. The block has no shape on it
(``scripts/check_layout`` counts 0 shapes and texts on layer 134 on final-23), and the chip may
route over the whole block on TopMetal2. The chip's own TopMetal2 lines keep the kit's spacing
rules among themselves, among them 5 um between lines where one is wider than 5 um and they run
side by side for over 50 um (TM2.bR), in power straps too.

Power
-----

The block has one supply, VDD (1.2 V nominal), and its ground VSS. The SRAMs' array supply
(VDDARRAY) is joined to VDD inside the block. The grid has Metal1 rails, Metal5 stripes across the
SRAMs' Metal4 supply pins and vertical TopMetal1 straps, 4 um wide, over the full height of the
core (flow/pdn.tcl). The straps are the block's supply pins, 16 of each, with VDD centred at
x = 39.6 + 120 k um and VSS at x = 99.6 + 120 k um (k = 0 to 15).

The chip is assumed to feed them from horizontal TopMetal2 straps, 10 um wide, with a VDD strap
centred at y = 100 + 200 m um and a VSS strap at y = 200 + 200 m um over the block, joined by
TopVia2 arrays wherever a strap crosses a TopMetal1 strap of its own net. That is a pitch of
200 um for each net and 100 um between a VDD and a VSS strap. Over the block's outline this gives
13 VDD straps (y = 100 to 2,500 um) and 12 VSS straps (y = 200 to 2,400 um), and so 208 feed points
for VDD and 192 for VSS. The static IR-drop analysis of sign-off uses exactly those crossings as
ideal sources (signoff/power.toml, written by scripts/power_sources.py from the frozen outline and
the strap settings of flow/settings.tcl). A chip with a coarser TopMetal2 pitch, or without a strap
over part of the block, must rerun that analysis with its own feed points.

The limit of 3% per rail (Basslet-DEINT specification, section Targets) is shared between the
levels of the hierarchy, because their drops add. The block's share is its own measured drop
from the TopMetal2 crossings to the cells and SRAM pins, and the chip's grid above the crossings
(bumps, package and TopMetal2) may take the rest.

======  ===========================  ======================  ===============================
rail    block drop (run signoff-8)   limit                   left for the chip
======  ===========================  ======================  ===============================
VDD     1.64 mV, 0.137%              36 mV, 3%               34.4 mV, 2.86%
VSS     1.76 mV, 0.146%              36 mV, 3%               34.2 mV, 2.85%
======  ===========================  ======================  ===============================

The block's figures are sign-off's static analysis at the typical corner in ``func``, at the power
of the bench workload (13.4 mW with the kit's cell Liberty release 0.1.4), with the feed points
above. The block's grid is within the kit's DC electromigration limits at that power, at most 0.382
of the Metal1 limit (``scripts/em_check`` on the IR-drop run of signoff-8, on final-23). The
TopVia2 arrays and the chip's straps are sized by the chip.

Scan
----

Every flop is a scan flop, and there are nine chains, eight in the core domain and one in the ring
domain. No chain mixes domains, so the chains need no lockup latch.

======  ============  =====================  ==============  ===============
chain   clock         flops (final-26)       input           output
======  ============  =====================  ==============  ===============
0 to 7  ``clk``       673, chains 2, 6 672   ``scan_in[n]``  ``scan_out[n]``
8       ``ring_clk``  105                    ``scan_in[8]``  ``scan_out[8]``
======  ============  =====================  ==============  ===============

The scan stage (flow/scan.tcl) stitches the chains after placement. The flops of each domain are
ordered along a serpentine over strips of the core 15.12 um tall, from south to north, and cut into
chains of equal length. The first stage of each synchronizer is kept directly ahead of the flop
that it feeds, so no chain ends on one. Each ``scan_in`` pin drives its chain through a buffer
beside the pin, the last flop of each chain drives its ``scan_out`` pin through another, and
``scan_en`` drives the scan enable of every flop. The order of every chain is written to
build/scan/chains.json.

``test_mode`` high holds every clock gate (sg13g2_slgcp_1) open and takes both reset pins past
their synchronizers. To shift, the chip sets ``scan_en`` and ``test_mode`` high, holds ``rst_n``
and ``ring_rst_n`` high, and runs both clocks at 20 MHz from their own pins. The chains shift from
``scan_in[n]`` to ``scan_out[n]`` on the rising edge of their clock: chains 0 to 7 on ``clk``, chain
8 on ``ring_clk``. ``scripts/scan_shift`` shifts a pattern through every chain of the final netlist
and passed on final-26. The constraints cover ``func`` and ``shift`` only, so capture has no
timing mode of its own. In operation ``scan_out`` carries no meaning.

After scan, both resets must be asserted before ``test_mode`` falls and the block is used again.
Scan leaves arbitrary values in the registers, and the clock gates assume the state that a reset
gives: the output FIFO head, for example, is cleared while the datapath is disabled only if
``ldpc_valid`` is high, so a head loaded by scan with ``ldpc_valid`` low would stay on
``ldpc_data`` until a reset.

Timing models
-------------

``make views`` builds the hand-off views from the final database under build/views (the
README's section on hand-off views lists them), and ``make views-check`` reads each back with the
tool that uses it.

The timing models for the chip are those that ``make views`` writes to build/views, one library
per corner for the functional mode, timed with the kit's cell Liberty release 0.1.4:
basslet_deint_slow.lib at the kit's slow_1p08V_125C with
wire capacitance 12% over nominal extraction, basslet_deint_typ.lib at typ_1p20V_25C and nominal, and
basslet_deint_fast.lib at fast_1p32V_m40C (the SRAMs at fast_1p32V_m55C, the nearest view that the
kit has) with wire capacitance 12% under nominal. Wire resistance is nominal at every corner, as in
sign-off's extraction. The chip is timed with the model of the corner that it
analyses. Setup, hold and clock-to-output arcs count from the edge at the block's own ``clk`` and
``ring_clk`` pins and include the clock trees inside, whose insertion delay the minimum and
maximum clock tree path arcs give (``clk`` 1.89 to 3.14 ns at slow and 0.77 to 1.28 ns at fast
on final-23), so the chip's tree can be balanced against the block's registers. The models carry no derate or
clock uncertainty, which the chip's SDC adds, and their setup and hold values are single numbers
taken with an ideal transition at the pin. The ``clk`` pin presents 10.1 fF in the slow model.
The models hold ``test_mode`` and ``scan_en`` at 0, as in operation, so these two pins have no arcs
and the scan ports keep only the nominal arcs of the functional mode. There is no arc between
``clk`` and ``ring_clk``, which the chip must treat as asynchronous. Timing of scan shift at the
chip level uses the netlist, the SPEF and basslet_deint.shift.sdc.
