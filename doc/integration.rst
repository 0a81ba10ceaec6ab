Basslet-DEINT integration notes
===============================

These notes give what a chip that instantiates ``basslet_deint`` needs beyond the ports and
registers of the Basslet-DEINT interface: the views, the outline, the supplies and what the block
assumes of the chip. Figures of the outline and pins are those of the frozen floorplan (README,
section RTL freeze).

Views
-----

``make final`` writes the block's views under build/final: the routed database, the GDS, the
abstract LEF, the netlist with and without supply pins, the DEF, the SDC as read in the final
session, SPEF at slow, typical and fast, and one Liberty timing model per corner. Each timing
model is written in a session that has only its own corner loaded, since with several corners
loaded a model takes the slow clock-to-output at the fast corner too.

Outline and pins
----------------

The die is 1,951.20 um wide and 2,536.38 um tall, with the long side north-south. The FEQ port is
on the north edge over the west column and the spine, the LDPC port on the south edge under the
east column, the ring port (with ``ring_clk`` and ``ring_rst_n``) on the west edge beside the north
band, and ``clk``, ``rst_n``, ``test_mode``, ``scan_en`` and the scan ports on the east edge beside
channel C. These pins are on Metal2 (north and south edges) or Metal3 (east and west edges). The
129 pass-through inputs are on the south edge and the 129 outputs on the north edge, on TopMetal1
over the east SRAM column, one track each, so that the chip's encoder-to-mapper bus crosses the
block in a straight line.

Layers
------

The block uses Metal1 to TopMetal1. TopMetal2 belongs to the chip: the block has no shape on it,
and the chip may route over the whole block on TopMetal2. The chip's own TopMetal2 lines keep the
kit's spacing rules among themselves (among them 5 um between lines where one is wider than 5 um
and they run side by side for over 50 um), in power straps too.

Power
-----

The block has one supply, VDD (1.2 V nominal), and its ground VSS. The SRAMs' array supply is
joined to VDD inside the block. The supply pins are the block's vertical TopMetal1 straps, 4 um
wide, over the full height of the core: VDD centred at x = 39.6 + 120 k um and VSS at
x = 99.6 + 120 k um (k = 0 to 15).

The chip is assumed to feed them from horizontal TopMetal2 straps, 10 um wide, with a VDD strap
centred at y = 100 + 200 m um and a VSS strap at y = 200 + 200 m um over the block, joined by
TopVia2 arrays wherever a strap crosses a TopMetal1 strap of its own net. The static IR-drop figure
of sign-off uses exactly those crossings as its feed points: 208 for VDD and 192 for VSS
(signoff/power.toml, written by scripts/power_sources.py). A chip with a coarser TopMetal2 pitch
must redo that analysis. The specification's IR-drop limit of 3% is the block's own; the chip's
TopMetal2 and bump drop come on top.

Clocks
------

``clk`` (100 MHz) and ``ring_clk`` (20 MHz) are asynchronous to each other. Each has its own tree
inside the block, rooted at its pin. The port budgets of the interface count from the mean clock
arrival at the block's registers, which the timing models carry as the clock pin's latency. The
SRAM clock pins lead the registers by about 1 ns at slow inside the block; this is internal and
adds nothing at the boundary.

Scan
----

``test_mode`` high holds every clock gate open. With ``scan_en`` high, the nine chains shift from
``scan_in[n]`` to ``scan_out[n]`` on the rising edge of their clock: chains 0 to 7 on ``clk``,
chain 8 on ``ring_clk``. The chains' order and lengths are written to build/scan/chains.json by
the scan stage. Scan shift runs at 20 MHz on both clocks.
