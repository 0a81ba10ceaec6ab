Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete cases
through it. Each finding below has its failing case, its severity, the fix now in the
specification, and the bench run or flow run that covers it. Bench runs are named after their
case folder in tests/cases, and flow runs after the table in runs/.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - cover
   * - DR-1
     - TopMetal1 needs 3.28 um a wire, so a 416 um spine holds 126 wires and the trunk has 129 nets
     - high
     - the trunk runs on TopMetal1 over the east macro column (about 239 wires less straps), with its pins above that column
     - global route of the placed design (``make grt``, trunk layer report: 129 of 129 nets over the east column in run grt-11) and the routing stage's trunk check; pin sides in the floorplan check
   * - DR-2
     - positions p and p+1 give tones 5 and 8 in bank 0, and a bank-only select at E6 cannot tell ``sb_o0`` from ``sb_e0``
     - medium
     - bank and ``t[0]`` travel from E3 to E6, and E6 selects among four words
     - run ``gaps`` (mixed parities in tone order); the E5 to E6 path in placed timing
   * - DR-3
     - codeword length 12k+6 makes two words at a boundary and shortening makes words from none, so F tones in flight can give F+1 words
     - high
     - elastic framer input FIFO, the framer stalls on the output FIFO, and the credit counts the framer input FIFO only
     - run ``backpressure``
   * - DR-4
     - an overrun or a short symbol that carries ``feq_swap`` leaves the writer on copy B and the reader on copy A for good
     - high
     - each bank stores the copy it was written with, and the reader takes its copy and count from it
     - run ``drops``
   * - DR-5
     - a ring reset during a pending ``tab_to`` write lets its late acknowledge answer the next request, and a core reset alone leaves the ring waiting
     - high
     - both halves are reset by both resets, a core reset gives an error, a ring reset cancels, and every response carries the sequence bit
     - runs ``core_reset``, ``ring_reset``, ``both_resets`` and ``reset_sweep``
   * - DR-6
     - counting the last word of a read-out puts the deinterleaver's delay (2,256 words at I = 48) into the throughput figure
     - medium
     - the figure counts the port's running word total against the model's total at the end of each read-out, and the delay is stated as latency
     - run ``workload`` (``FIGURE symbol_cycles``)
   * - DR-7
     - a core reset in mid-traffic restarts the packer at another LLR offset, the branch counter at 0 and the codeword count afresh
     - medium
     - the datapath stays disabled after a core reset, and packer phase, branch and codeword count restart at the first symbol after enable (a retrain)
     - run ``core_reset``
   * - DR-8
     - the SRAM input hold (0.85 ns on A_ADDR, 1.05 ns on A_DIN and A_BM at slow) against a register on the same clock gives -0.89 ns on each of about 1,000 pins
     - medium
     - the macro clock pins lead the registers by about 0.9 to 1.2 ns at slow, hold buffers cover the rest, and A_BM is tied high on the symbol buffer and deinterleaver
     - clock-lead report of the clock tree (run cts-1: 1.02 to 1.08 ns, hold met at slow and fast); sign-off hold at both corners still open
   * - DR-9
     - the estimate of 27,500 cells at about 73 cells a branch reaches only 28,700 at I = 64
     - medium
     - none to the design: the first synthesis set I = 64 and the planned size was corrected to about 21,000 cells
     - runs synth-1 and synth-2

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - #
     - failing case
     - severity
     - fix
     - cover
   * - 1
     - both ends restart together and every word comes out (I-1)I words late, so a codeword counter started at the first symbol marks word 0 and misframes every codeword
     - high
     - the first (I-1)I deinterleaver output words after a restart are discarded, and codeword 0 starts at the next one
     - runs ``workload`` and ``core_reset`` against the model, and run ``farend``, whose codewords pass through a far-end interleaver model and whose marks the testbench checks against them
   * - 2
     - a dropped symbol puts the packer 4 LLRs out of phase, the deinterleaver 21 branches out of step and the codeword count 16,384 bits behind until the next retrain
     - high
     - each dropped symbol is replaced, in order, by NBITS neutral LLRs of its copy
     - run ``drops``
   * - 3
     - 475 light tones then 1,325 tones of 12 bits with one position in five shortened needs about 2,146 cycles a symbol
     - medium
     - the specification bounds the extra output words of a symbol, and the workload runs at that bound
     - run ``workload`` (12-bit tones grouped, heaviest shortening within the bound: 1,944 cycles)
   * - 4
     - a reset of one domain clears a payload while the other captures it, so a torn write or a torn read response is acted on
     - high
     - after each capture a half waits two cycles of its own clock and acts only if no reset was seen
     - run ``reset_sweep`` (a reset in every cycle of a transfer)
   * - 5
     - a 1,025th beat after 1,024 good ones leaves the symbol's fate open, and each reading gives another packer phase
     - medium
     - a symbol is complete at its 1,024th in-order beat, and later beats up to the next ``feq_sym_start`` are ignored and recorded as STRAY
     - run ``drops``

Review of the odd-b demapper
----------------------------

The change to G.9701's odd-b constellations, with exact max-log LLRs and a fifth demapper stage,
was reviewed in the same way against the requirements and the changed specification. The review
found no fault in the constellations or the LLR rule. It checked 2^b distinct points for every b,
the cross shapes, the b = 5 example and the reduction to the one-axis rule for square
constellations, and it could not check the b = 3 labels against the text of the standard. Its
findings on the timing text are below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - #
     - failing case
     - severity
     - fix
     - cover
   * - 1
     - three entries in the reader queue and two events at one edge (a short symbol dropped by the next ``feq_sym_start`` and a new one dropped at once) would leave five entries, since only the cycle before was counted
     - medium
     - the events of one edge are taken in order, each counting those taken before it, so the second is lost and sets FILL_LOST (the model and the RTL already worked so)
     - run ``double_drop`` (bench run ``drops,double_drop``), in which the model logs three entries and two events at one edge and STATUS reads FILL_LOST clear before and set after
   * - 2
     - a symbol whose 1,024 beats come back to back right after a symbol spread over its whole period waits for the reader, and its ``symbol_cycles`` reaches about 2,599
     - medium
     - the throughput figure is stated and measured for symbols that each end at the end of their period, as the workload sends them, and the specification says what an early symbol costs
     - run ``workload``
   * - 3
     - the cycle budget left out the 11 cycles from the last beat to the first issue, and the figure's end points were loose by up to two cycles
     - low
     - budget row for the 11 cycles, 260 cycles left for stalls against the bound of 250 extra words, and both end points given as port cycles
     - run ``workload`` (1,945 cycles in the model)
   * - 4
     - the Size section gave the cell count of the first synthesis, before the odd-b arithmetic and the fifth stage
     - low
     - Size gives the count of the synthesis of the new demapper; the outline stays as frozen
     - synthesis of the odd-b RTL (run synth-4)

Review of the power recovery
----------------------------

Release 1.2 changes three clock-gate enables in the RTL (the deinterleaver's branch pointers and
step registers and the output FIFO head no longer open in every disabled cycle) and the clock
structure of the layout (groups of up to 64 registers, ``sg13g2_buf_4`` leaves and tree buffers),
and adds a buffering rule for long nets of logic cells at the routing stage. One reviewer who had
no part in the change read the requirements, the plan, the changed specification and the change.
For the cycle-for-cycle claim the review built miters of the released and changed modules in
SymbiYosys (smtbmc with z3, and abc pdr). The deinterleaver proved equivalent from any equal state
with every input free, ``test_mode`` included. The output FIFO proved equivalent under the
framer's own rule that it pushes only while the FIFO holds fewer than 4 words, which also proves
that the head is zero whenever ``ldpc_valid`` is low. Those miters are not part of the
repository. The review also ran the new group cutting on the release 1.1 scan database (at most 8
leaves to a driver and 8 registers to a leaf) and estimated the clock-pin slew from the Liberty
(at most 130 ps at slow and 81 ps at typical on the estimates). Its findings:

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - #
     - failing case
     - severity
     - fix
     - cover
   * - 1
     - the routing rule put a ``sg13g2_buf_4`` between ``core_rst_n``'s test-mode bypass multiplexer and the reset tree (626 um on the global routes), an unplanned stage on every clear path
     - low
     - nets that reach a clear pin through buffers are left to their reset trees, and tie cells are left out too
     - route stage of run route-21c (``core_rst_n`` not buffered); recovery and removal in sign-off timing
   * - 2
     - the rule read net lengths measured before ``repair_design``, so a net that repair split could still get a buffer ahead of the new repeater
     - low
     - the rule runs ahead of ``repair_design``, which then sizes what it built
     - route stage of run route-21c
   * - 3
     - after a scan load that leaves the output FIFO head nonzero with ``ldpc_valid`` low, ``test_mode`` falling without a reset leaves ``ldpc_data`` nonzero while ``ldpc_valid`` is low, where the released design cleared it at the next edge
     - low
     - none to the design, since the claim starts from a reset: the specification and the integration notes require a reset after scan
     - integration notes, Scan

Review of the drive buffers
---------------------------

final-21 showed that a clock gate cell driving up to 8 leaves spreads its group's arrivals, and
commit ``65e680c`` put a ``sg13g2_buf_8`` drive buffer between every group driver and its leaves,
with ``sg13g2_buf_8`` back inside the region trees. A second reviewer, new to the change, read it
against the specification, ran the timer on the tree stage of cts-22 (every group driver has one
load, every drive buffer 1 to 8 leaves, worst clock slew at slow 0.148 ns on estimates) and checked
that the balancing, the builder's skip list, the lead loop and the scripts that find clock cells
still work with the extra stage.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - #
     - failing case
     - severity
     - fix
     - cover
   * - 1
     - a group centred inside the north trunk register row puts its gate copy and its drive buffer on one spot below the row, and legalizing them pushed ``clkdrive_192`` into the row, where the tree stage keeps no clock cell (four clock cells in those rows in cts-22, six in release 1.1's tree stage)
     - medium
     - the drive buffer is placed beside its group driver in the same row
     - tree-stage trial cts-t15 (clock cells in the trunk rows counted)
   * - 2
     - the tree-stage result is not a routed result: route-22's global routes read -0.014 ns of setup at slow in demapper lane 0, from the 5% derates on about 3 ns of latency
     - low
     - none in the scripts; the change is judged on the routed and ECO result before it is called a fix
     - route-22 and its ECO rounds

Review of the reset crossing
----------------------------

The ring node read the core reset's asynchronous copy as data in several registers at once, and
the core half of the crossing was cleared asynchronously by the ring reset, which reached register
and clock-gate enables and the table macros' A_MEN and A_WEN between ``clk`` edges. Commit
``2556fd4`` makes each half read the other domain's reset only through a two-stage level
synchronizer, with a third guard edge after the ring half's capture, and the core half cancels at
a ``clk`` edge. The same commit mends the writer's bank choice on a start beat that drops the open
symbol, and the count of a beat that drops two symbols. One reviewer who had no part in the change
read the requirements, the plan, the change and its edges, and simulated the crossing, the
register file and both reset synchronizers in Icarus: 94 core-reset start times from before the
take to after the response, and about 1,150 random runs of either reset and both, 200 to 350 ns
long, in random phases of the two clocks, with ``test_mode`` high and with every synchronizer one
edge late as in silicon. No response was lost, doubled or stray, and no access was made after a
core reset or outside the edges stated. The reviewer's benches are not part of the repository.
The change is covered by the bench runs named below, the reset-pins bench (both reset pins
pulsed in ``test_mode`` at each ring edge of a request), ``scripts/reset_paths`` on the
synthesized netlist (no register of one domain, nor an SRAM pin, takes the other domain's reset
through logic) and sign-off's crossings check. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - #
     - failing case
     - severity
     - fix
     - cover
   * - 1
     - ``rst_n`` falls 25 ns before ring edge j; a request in the slot of edge j+1 is taken, its own slot goes on empty, and its error response leaves at edge j+3, where the interface said that a request during a core reset is answered in its own slot
     - medium
     - none to the design, since only an asynchronous read of ``rst_n`` answers in the same slot, and that is the hazard the change removes; the interface and the specification state the window by edges and give the reason
     - run ``core_reset,core_reset_fall`` (case core_reset_fall: a request sampled at each ring edge from j-8 to j+3, and requests taken at j and j+1 whose error must come at j+3)
   * - 2
     - ``ring_rst_n`` falls 17.6 ns before the ``clk`` edge at which a register write takes effect, and the write is made, where the interface said that a ring reset leaves the registers and tables unchanged
     - low
     - none to the design, since a cancel through a synchronizer always leaves such a window; the interface states it by edges (an access made in cycle i or earlier stands)
     - run ``ring_reset,both_resets,ring_reset_access`` (case ring_reset_access: ring resets a ring cycle apart around exact register writes, and tab_bs grants from cycle i-3 to i+3, each read back)
