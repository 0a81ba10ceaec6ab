# Basslet-DEINT

Basslet-DEINT is the downstream tone-deordering and deinterleaving block of a G.fast-class CPE
modem, `basslet_deint`, in IHP SG13G2. It takes two equalized tones per beat from the FEQ, makes
up to 12 max-log LLRs of 5 bits per tone, reorders the tones into tone-order-table order through a
two-symbol buffer, packs the soft bits into 12-LLR words, deinterleaves them with a 64-branch
convolutional deinterleaver and frames them into LDPC codewords on a valid/ready port. It also
carries the upstream encoder's 128-bit bus through exactly two register stages and is configured
over a 20 MHz control ring. The symbol buffer, tables and deinterleaver live in eight
RM_IHPSG13_1P_1024x64_c2_bm_bist SRAMs, which replace the withdrawn 2048x64 macro.

![Routed layout, cells coloured by unit](runs/final.png)

The picture shows the routed layout of run final-26, the present design: the eight SRAMs in two
columns, the two demapper lanes (red and blue) filling the north band, the symbol-buffer write
registers and the reader in channel C, the packer, deinterleaver and framer in the spine and the
south band, and filler in grey. The pass-through trunk, which runs on TopMetal1 over the east
column between its register stages at the north and south edges, is not drawn in this picture.
`make final-picture` draws it from the final database. runs/units.png is the same colouring on
the placed design of an earlier run (place-9).

**Present design.** Commit `2556fd4` mends four faults of the RTL against the specification and
the interface (runs/reset_crossing.rst). The symbol that starts on the beat that drops a short
symbol now takes the bank that the short one frees instead of being dropped as an overrun; both
drops of a beat that drops two symbols count in DROP_COUNT at one edge; and each half of the
ring-to-core crossing reads the other domain's reset only through a two-stage level
synchronizer, so that neither the ring node's registers nor the core half's register, clock-gate
and SRAM enables see a reset between their clock edges. The interface and the specification give
the new edges. The layout was built again from synthesis with three fixes to the ECO rounds. One
`make signoff` in a fresh clone at `42d0f5b` (signoff-9) ended **SIGNOFF PASS** with 29 checks passed, the `power_mw` goal among them. Ten of the eleven
own checks passed in the same run; the four-state run of the final netlist was cut off by a stop
of its simulator by hand and passed when run again on its own (Status). The release run
(`signoff run --release`) has not run on this design, and no release has been made of it.

**Release 1.2 candidate.** Commit `208e89d` (final-23, signoff-8) brought the power on the bench
workload from 18.3 mW to 13.4 mW at typical, within the specification's 15.5 mW, and ended
SIGNOFF PASS from an empty build. It was never released: its RTL has the four faults that the
present design mends. The present design keeps its power work (runs/power.rst) and draws
13.408 mW.

**Release 1.1** is commit `bfb2903`, signed off with the kit's cell Liberty (libs.ref release
0.1.4) at every corner, in the flow and in sign-off. One `make signoff` from an empty build folder
(signoff-6, at `4a13edb`, whose tree differs from `bfb2903` only in the record that `make signoff`
writes) ended **SIGNOFF PASS** with 29 checks passed, and the project's own checks passed in the
same run. The release run, `signoff run signoff/basslet_deint.toml --release` at `bfb2903` on the
same final database (final-17), ended **SIGNOFF PASS** with 30 checks passed, and sign-off's timing
group passes on that database with the OpenROAD platform's release 0.1.3 too. Releases 1.0 and
1.1 have the RTL faults that `2556fd4` mends.

**Release 1.0** is commit `f531680`. It was closed and signed off with the OpenROAD platform's cell
Liberty (release 0.1.3): one `make signoff` from an empty build folder (signoff-5) and the release
run both ended **SIGNOFF PASS**. Timed with the kit's release 0.1.4, its final database fails
setup at slow by 0.183 ns (runs/liberty_release.rst), which release 1.1 closes. The release
notes of both releases are in doc/release.rst, and the run records in runs/signoff.rst.

## Targets and results

Each figure names its run and, for timing, the cell Liberty release that it was timed with; the
run records are in runs/. Sign-off's figures are those of signoff-9, the sign-off run of one
`make signoff` in a fresh clone at `42d0f5b`, on final-26, the present design's final database,
timed with the kit's libs.ref release 0.1.4 at every corner. The 0.1.3 figures are the timing
group run with `-D cell_liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib` on the same database
(t113-26). The project's own scripts read 0.1.4 and ran in the same `make signoff`. The README's
figures come from commit `42d0f5b`. Release 1.1's figures are in doc/release.rst.

| target | specification | result | run |
|---|---|---|---|
| throughput | 2,083 cycles a symbol at 1,800 tones and 16,384 soft bits | 1,945 cycles (`bench_symbol_cycles`) on the RTL and on the final netlist (BENCH PASS in both) | signoff-9; `scripts/netlist_throughput` on final-26 |
| bench | self-checking, cycle for cycle against the model | 16 of 16 items pass (12 runs of 19 cases), and the reset-pins bench | signoff-9 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30 (90%), 20 of 20 (100%) with both benches; the main bench alone catches 25 of 30, which is below the release bar; three survivors, listed under weaknesses | signoff-9 |
| coverage | 90% lines and branches | 99.74% lines, 99.73% branches (99.7% and 99.5% by the main bench alone) | signoff-9 |
| cells | about 30,000 (the lock allows 44,000) | 31,365 at synthesis (31,290 logic cells, 5,486 flops); 46,094 placed, with the tree, repair, hold and SRAM pin buffers | signoff-9 |
| outline | 1.3:1, long side north-south, 52% at RTL freeze, die at most 4,948,985 um2 | 1,951.20 x 2,536.38 um die (4,948,985 um2, 1.2999), frozen; 59.0% placed | floorplan check on final-26, signoff-9 |
| setup, slow | met in both modes | 0.1.4: +0.101 ns in `func`, +2.006 ns in `shift`. 0.1.3: +0.480 and +2.045 ns | signoff-9; t113-26 |
| hold | met at slow and fast | 0.1.4: +0.222 ns slow, +0.117 ns typical, +0.037 ns fast (worst over both modes). 0.1.3: +0.269, +0.152, +0.063 ns | signoff-9; t113-26 |
| port skew | 0.5 ns (signoff's bar) | 0.107 ns with 0.1.4 and with 0.1.3 | signoff-9; t113-26 |
| clock skew | (none given) | register arrival spread 0.323 ns at slow, 0.092 ns at fast in `clk`; 0.026 and 0.012 ns in `ring_clk` (0.1.4) | `scripts/clock_skew` on final-26 |
| clock-pin slew | 150 ps at typical (signoff) | met: at most 102.1 ps with 0.1.4, 100.7 ps with 0.1.3 | signoff-9; t113-26 |
| SRAM clock lead | 0.9 to 1.2 ns at slow | 0.966 to 1.094 ns (0.1.4) | `scripts/check_layout` on final-26 |
| slew, capacitance | the Liberty limits | met at every corner with both releases; closest 53.6 fF against 64 (`u_tab_bs` A_DOUT[52]) and 0.384 ns against 0.595 (`u_tab_bs` A_DIN[35]) at slow with 0.1.4, 53.2 fF and 0.383 ns with 0.1.3 | signoff-9; t113-26 |
| fanout | 8 (Liberty) | met | signoff-9 |
| routing, antennas, parasitics | no violation, no open | 0 router violations, no open net, no antenna violation, every net extracted | signoff-9 |
| trunk | 129 nets on TopMetal1 over the east column | all 129 over the east column after detailed routing | route stage of signoff-9's build |
| equivalence, structure, crossings | proved, clean | pass; the four sample LSBs are listed as unread inputs with their reason | signoff-9 |
| reset crossings | no register of one domain, nor an SRAM pin, takes the other domain's reset through logic | pass on the synthesized netlist; fails on that of `a7b01cd` (78 and 90 paths) | `scripts/reset_paths` |
| scan | shift through every chain | 9 chains (8 of 672 or 673 flops in `clk`, 1 of 105 in `ring_clk`) shift through on the final netlist | `scripts/scan_shift` on final-26 |
| rebank, output timing | cycle for cycle as the reference model, sustained run with a table swap | RTL and final netlist (zero delay): every bench run, every cycle at every port (signoff-9's bench and gatesim). With routed delays (SDF, Icarus): passed on release 1.1's final-17 (tsim-17); on final-26 the two fault copies failed as they must, and the slow and fast runs were stopped unfinished when the session's time ran out, so this is not yet shown for final-26 | signoff-9; `make timing-sim` |
| tone-order latency | 6 cycles | 6 cycles for every position and fill item of two cases, on the RTL and on the final netlist | `scripts/latency`, `scripts/latency --netlist` on final-26 |
| pass-through | exactly 2 cycles | checked every cycle by the bench | bench, all runs |
| static IR drop | 3% per rail, fed at the chip's TopMetal2 crossings | 0.136% on VDD (1.63 mV), 0.139% on VSS (1.67 mV), at typical with 0.1.4 | signoff-9 |
| electromigration | the technology LEF's DC limits | at most 0.315 of a limit | `scripts/em_check` on signoff-9's IR run |
| DRC, LVS | clean | DRC clean (0 violations in the kit's deck), LVS clean | signoff-9 |
| power | at most 15.5 mW at typical on the bench workload | 13.408 mW with 0.1.4: internal 8.256, switching 5.136, leakage 0.016; clock network 5.271, sequential 4.308, combinational 3.155, macros 0.673 (release 1.1: 18.314 mW) | signoff-9 |
| hand-off views | GDS, LEF, Liberty with the interface's pin order, netlist, SPEF, SDC | written with 0.1.4 and read back clean, parasitics included; the read-back times the views with 0.1.4 at +0.101 ns setup and +0.037 ns hold at worst | `make views views-check` on final-26 (views-26) |

## Using the repository

Tools: the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and the
IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2`. Nothing of the PDK is copied into the repository; the
flow's setup stage makes a run-time copy under build/ without the 2048x64 macro. The cell
Liberty of that copy is the kit's libs.ref release (0.1.4), which sign-off also times with at
every corner, with the antenna diode's fanout load set to 0 as sign-off counts it. The same
sign-off configuration times with the OpenROAD platform's earlier release (0.1.3) when run with
`-D cell_liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib`.

The test command, which CI runs through `.ci/run`:

    make test

It runs `signoff run signoff/basslet_deint.toml --only lock,design,bench,coverage,mutants`. CI also
checks the generated cases against their generator, runs the latency and four-state scripts on
the RTL, the flow through placement (`make ci-flow`), the early sign-off on the placed database
and the floorplan check, which is also shown failing on a flipped macro and a moved pin.

Besides comparing the ports with the model in every cycle, the bench checks every ring response
at the ring edge of the interface's response timing, the symbol-buffer macro accesses that the
SRAM model reports, and in run `farend` the codeword marks against a model of the far-end
transmitter. Four runs play several cases one after the other (`+case=ring,reset_sweep`,
`+case=drops,double_drop,short_cut,drop_count`, `+case=core_reset,core_reset_fall` and
`+case=ring_reset,both_resets,ring_reset_access`), which keeps the bench within the sign-off
command's twelve runs.

A second bench, `tb/basslet_reset_pins_tb.sv`, pulses both reset pins in `test_mode` with the clocks
stopped at each ring edge of a request and checks the ports while `ring_clk` alone runs on, and
sign-off counts it for coverage and mutants but not at a release.

| make target | what it does |
|---|---|
| `synth` | run-time kit copy, then flat synthesis to build/synth |
| `floorplan`, `pdn`, `place` | outline, macros, pins and scan flops; power grid; placement (timing-driven, reset buffer trees) with timing in both modes |
| `grt` | global route of the placed design, with the trunk report |
| `scan`, `cts`, `route`, `eco`, `eco2`, `antenna`, `final` | scan chains, clock tree, detailed routing, two ECO rounds on the routed database (the second from the first's database and parasitics), antenna diodes, and jumpers for what two diode rounds leave, with an incremental detailed route, final views and GDS |
| `final-picture` | the layout picture of the final database, cells coloured by unit (runs/final.png) |
| `views` | hand-off views from the final database to build/views (below) |
| `views-check`, `views-check-fault` | each view read back by the tool that uses it; the read-back shown failing on a truncated Liberty file, a GDS with a TopMetal2 shape and an SDC with a faster clock |
| `signoff` | everything through `final`, then `signoff run signoff/basslet_deint.toml --record` and `own-checks`; fails if any of them fails. Not run by CI |
| `own-checks` | the project's own checks on the final views (below) |
| `netlist-checks-fault` | the netlist latency check on a copy of the final netlist with the reader's E5 valid flag one flop late (tests/own/late_reader.sed) and on one without the `reader_copy` net, and the throughput check with a bound of 1,900 cycles; passes only if all three fail. Not run by CI |
| `timing-sim` | the bench's workload case on the final netlist with the routed delays in Icarus, at slow and at fast, and two copies with a pass-through flop made late that must fail (`scripts/timing_sim`). Takes hours, not run by CI |
| `check_floorplan` | utilization, outline, keep-outs, pin sides, macro rows and orientations, layers |
| `ci-flow` | the flow through placement, the early sign-off and the floorplan check |
| `reset-paths`, `reset-paths-fault` | the reset crossings of build/synth's netlist (`scripts/reset_paths`), and the same check on a synthesized copy of the RTL whose ring node takes a request on an asynchronous copy of the core reset (tests/faults/async_take.sed), which passes only if the check fails |
| `cases` | rewrites tests/cases from the reference model |

An ECO round may also read sign-off's own extraction of the same database:
`ECO_SPEF=build/signoff/basslet_deint/parasitics`.

The own checks cover what the signoff command does not measure, each shown failing once on a bad
input under tests/own or tests/faults:

| check | script |
|---|---|
| IR-drop feed points match their generator | `scripts/power_sources.py --check` |
| utilization, outline, pin sides, macro rows on the final layout | `scripts/check_floorplan.tcl` |
| scan shift through every chain of the final netlist | `scripts/scan_shift` |
| four-state Icarus run: no unknown control output after reset | `scripts/four_state` |
| reset crossings of the synthesized netlist: no `ring_clk` register takes `rst_n` through logic, nor does a `clk` register or SRAM pin that `ring_rst_n` does not clear take `ring_rst_n` | `scripts/reset_paths` |
| 6-cycle latency from the `tab_to` address to the packer input, on the RTL and on the final netlist | `scripts/latency`, `scripts/latency --netlist` |
| workload run of the bench on the final netlist: BENCH PASS and at most 2,083 cycles a symbol | `scripts/netlist_throughput` |
| nothing on TopMetal2; SRAM clock lead 0.9 to 1.2 ns at slow | `scripts/check_layout` |
| electromigration of the grid against the technology LEF's DC limits | `scripts/em_check` |

On a netlist, `scripts/latency` reads each reader register at the net that synthesis kept for
it. That is the flop output of the register's own name, or for `e0_copy` and the item registers
the port net that they drive (`reader_copy`, `item_valid`), and the check fails when one is
missing. Both netlist scripts take the cells from the kit's Liberty, as `scripts/four_state`
does, and the macros from the bench's SRAM model, with the scan inputs held low. Icarus cannot
read the bench's assertions or the array parameters of the model's package, so the scripts
simulate copies of both under build/own, and tests/own/bench_port_rules.sv checks the rules of
the assertions. On route-10's netlist the latency run took 6 to 9 minutes and the workload run 15
to 17, depending on the load of the machine.

`scripts/reset_paths` reads the netlist through Yosys and takes the role of every pin (clock,
clear or preset, next state, clock-gate enable) from the kit's typical Liberty and the SRAM's
Liberty. With `test_mode` and `scan_en` held low, it follows each reset forward through the logic
cells, and every flop whose clear or preset the walk reaches, through buffers or through logic,
adds its outputs to the walk. The walk stops at the data, enable and clock pins of flops and clock
gates and at the SRAM inputs. A `ring_clk` endpoint of `rst_n` fails, and so does a `clk` endpoint
of `ring_rst_n` unless the ring reset also clears that flop. Two endpoints are allowed in the
other domain: a synchronizer's first stage (the flow's `*stage1*`) that the reset reaches through
buffers alone and that feeds only flops of its own clock, and the second stage of a reset
synchronizer. The check also fails when it meets a cell that its Liberty does not describe, or
when a reset has no synchronizer in its own domain. On a netlist synthesized from the RTL of
`a7b01cd`, before the crossing read each reset through a level synchronizer, it names 78 ring
node flops behind the core reset's asynchronous copy and 90 `clk` pins behind the ring reset,
among them the enables of eight register clock gates and A_MEN, A_REN and A_WEN of both table
SRAMs.

Three scripts read power rather than check it: `scripts/power_estimate.tcl` repeats sign-off's
power calculation on any stage's database with the workload's activity, `scripts/clock_levels.tcl`
lists every cell of the clock networks, and `scripts/power_breakdown.py` sums the power by unit,
tree level and clock gate (runs/power.rst).

The SDC does not limit clock slew, so there is no own clock-slew check; sign-off's `clocks`
check holds every clock pin to 150 ps at typical, and the tree stage builds to 0.15 ns at slow.

`build/` is meant to be a link to a cache folder; a stage reruns when the content of its inputs
changes.

## Hand-off views

`make views` writes the views for chip integration to build/views from the final database
(build/final/basslet_deint.odb), through flow/views.tcl, and `make views-check` reads each one
back with `scripts/check_views`. Each timing model is written in an OpenROAD session that has only
its own corner loaded, from the `func` SDC without its `set_driving_cell`, and
flow/order_liberty.py then puts the pins in the order of the interface (clocks, resets and test,
FEQ, pass-through, LDPC, ring, scan) with buses kept whole. The SDC of each mode is the mode's
constraints as OpenROAD read them on the final layout, with every port budget tied to the
register clock pin that is nearest the mean arrival at all three corners, so it needs no
sign-off helper. The timing models and the read-back's timing use the kit's cell Liberty
release 0.1.4. The results below are from final-26's database, written by `make views` and read
back by `make views-check` at `42d0f5b` (views-26).

| view | file under build/views | read back by | result |
|---|---|---|---|
| layout | basslet_deint.gds, the final stage's stream | KLayout | one top cell, basslet_deint, with the die's extent (0, 0 to 1,951.20, 2,536.38 um) and no shape on TopVia2 or TopMetal2 |
| abstract | basslet_deint.lef | OpenROAD `read_lef` | class BLOCK of the die's size, 493 port bits each on its edge and layer, 16 VDD and 16 VSS straps on TopMetal1 at 39.6 + 120 k and 99.6 + 120 k um, obstructions on Metal1 to Metal5 and TopMetal1 and nothing on TopMetal2 |
| timing models | basslet_deint_slow.lib, basslet_deint_typ.lib, basslet_deint_fast.lib | OpenSTA `read_liberty` | 29 pins and buses in the interface order, VDD and VSS as pg_pin, 241 setup, 237 hold and 246 clock-to-output arcs, `clk` to `ldpc_valid` 3.884, 2.385 and 1.552 ns at slow, typical and fast |
| netlist | basslet_deint.v | OpenSTA, with the SPEF and SDC | 46,102 instances, 493 ports, linked without a warning |
| timing | the netlist, SPEF and SDC | OpenSTA with the kit's Liberty, every corner | worst setup +0.101 ns in `func` and +2.003 ns in `shift` at slow, worst hold +0.037 ns at fast in both, no corner negative |
| netlist with supplies | basslet_deint.pwr.v | OpenROAD, against the kit's LEF | 199,364 instances with the fill, all 398,736 supply pins on VDD or VSS |
| parasitics | basslet_deint.slow.spef, basslet_deint.typ.spef, basslet_deint.fast.spef | OpenSTA `read_spef` | every loaded net annotated in both modes |
| constraints | basslet_deint.func.sdc, basslet_deint.shift.sdc | OpenSTA `read_sdc` | read without a warning and `check_setup` clean in both modes |

`make views-check-fault` makes a Liberty file cut off after 100,000 bytes, a copy of the GDS
with one TopMetal2 box (tests/faults/topmetal2_shape.py) and a copy of the views whose `func` SDC
clocks `clk` at 8 ns under build/faults, and passes only if the read-back rejects all three. In
views-26 OpenSTA exited with an error on the cut Liberty file, KLayout found one shape on
TopMetal2, and the timing read -1.899 ns of setup at slow.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface, macro map, design review, integration notes, release note |
| rtl/ | SystemVerilog, one module per file |
| model/ | cycle-accurate reference model and the generator of tests/cases |
| tb/ | self-checking top-level testbench, and the SRAM simulation model that reports each macro access to it |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | one Yosys or OpenROAD script per stage |
| scripts/ | the project's own checks (floorplan targets, latency and others) |
| signoff/ | sign-off configuration, locked limits and the list of open items |
| runs/ | table of runs and records of the runs that decided something |

## Status

**RTL freeze.** The RTL was frozen at commit `5f0bea0` with the outline that 52% utilization gave:
a die of 1,951.20 x 2,536.38 um (core 1,932.00 x 2,521.26 um). The outline stays fixed in
flow/settings.tcl, and the floorplan check holds the die to it. Two changes came since then: the
demapper's odd-b constellations (commits `31544a1` and `747c255`), which a design review asked
for because the requirements call for the G.fast constellations of 1 to 12 bits, and the
demapper dropping bit 0 of each sample before its shift (`cd44832`), where synthesis had kept
one such bit through three registers that fed no LLR.

**Odd bit counts.** For odd b the specification (section Demapper) gives the G.9701
constellations (b = 1, the 8-point b = 3 and the cross constellations from b = 5) with exact
max-log LLRs. The reference model finds them by brute force over the constellation's points, and
the bench run `constellations` exercises every bit of every odd b with both signs below
saturation on both lanes, in every region of the received plane. Run `farend` sends tones of
every bit count through a far-end model with its own copy of the constellation tables and checks
each LLR's sign against the bit sent. The demapper has a fifth stage,
so the symbol buffer writes at edge t+9 and every LDPC output comes one cycle later. The change and
its review are in doc/design_review.rst.

**Back end.** The three causes of the timing misses of signoff-2 were each fixed in the flow and
judged before detailed routing: the demapper lanes are fenced in the north band during the first
global placement pass (runs/placement_bands.rst), the global-route estimate uses layer RC fitted
to extraction (runs/correlation.rst), and the clock gates are copied per group of at most 16
registers with the SRAM clock lead set in the tree (runs/clock_gates.rst). The electrical misses
that followed were fixed at their causes (runs/electrical.rst): the copies' `test_mode` and
enable nets are buffered with the case analysis lifted, a buffer beside each first-stage trunk
register drives the trunk, and the route stage repairs slew and capacitance on global-route
parasitics. The trunk pass keeps all 129 nets over the east column. The flow now times with the
cell Liberty and corner scaling that sign-off uses, and its slack agrees with sign-off's to
0.1 ps on route-10 (runs/extraction_gap.rst), so the ECO round repairs with no margin.

**Since signoff-3.** The fanout margin and the count of antenna diodes as loads are gone from
the flow (`87c728e`), the ECO round repairs with no margin (`2b16e9e`), and the placement stage
gives each SRAM data pin whose nearest cell is over 60 um away a buffer of its own (`88d1d28`),
which cleared the SRAM pins of signoff-3 (runs/electrical.rst). The build of signoff-4 then
showed two faults of the ECO stage: with parasitics from SPEF, `repair_design` found the pins over
their limits and made no move, and two antenna repair rounds left one Metal2 net. The ECO round
now upsizes each driver of a pin over its limit (`224d72a`), and an antenna stage repairs the
routed database with an incremental route (`217e8e8`). The timing simulation's fault copies now
take their extra delay from the path's slack (`91fc8f3`). runs/signoff.rst has the record.

**Release 1.0.** signoff-4's build was continued across three commits, so release 1.0 was built
again by one `make signoff` from an empty build folder at `f531680` (signoff-5). Every stage's
database came out byte for byte equal to the one of signoff-4's build, final-15 equals final-14,
and signoff-5 reads the same figures. The release run and the timing simulation judged that same
database. doc/release.rst is the release note.

**Release 1.1.** The kit's libs.ref cell Liberty (release 0.1.4) gives every input pin a
capacitance range where the platform's 0.1.3 gives one figure, and the timer loads late paths with
the upper end (1.089 of nominal at the median pin). Release 1.0's layout read -0.183 ns at slow with
it. The flow's run-time kit now takes its cell Liberty from libs.ref (`9e8bbc5`), so synthesis,
placement, the tree, routing and both ECO rounds size and repair with 0.1.4, and
signoff/basslet_deint.toml names the libs.ref file of each corner, with a variable that selects
0.1.3 instead. The flow's slack again agrees with sign-off's, to 1 ps on route-16. The RTL needed no
change: the reader's failing path was a matter of pin loads, and with placement sized for 0.1.4 it
reads +1.156 ns. Two ECO faults that the new layout showed were fixed in the ECO script. Its
antenna repair ran before the reroute and put diodes on global routes until the incremental route
failed (`8f1d4cf`), and a demapper output register within a few femtofarads of its limit went over
when the second round rerouted its net, so each round now upsizes the driver of every pin within
5% of its slew or capacitance limit (`4f4d20e`). runs/liberty_release.rst has the record.

**Release 1.2.** The power on the bench workload was read first (runs/power.rst):
the datapath is disabled in 84% of the workload's cycles while the tables load, the clock above
the group drivers ran in every cycle to 744 sinks, and three gates reloaded zeros in every
disabled cycle. The deinterleaver's pointer and step gates now open while disabled only until
their registers are zero, and the output FIFO head's only while `ldpc_valid` is high (`dbf83f3`).
The clock groups now take up to 64 registers within 200 um through at most 8 `sg13g2_buf_4`
leaves, and the region trees use `sg13g2_buf_4` inside (`692e515`). The route stage buffers every
logic cell whose net runs over 500 um on the global routes (`b3fb00a`, `42e2a6c`). A reviewer
proved the new enables equivalent to the old from reset and found three low-severity faults, now
fixed or stated (doc/design_review.rst). The bench, coverage, latency and four-state checks pass
on the new RTL, and synthesis gives 31,431 cells.

final-21 carried these changes through both ECO rounds. Its power was 12.878 mW, but setup at
slow missed by 0.100 ns in demapper lane 1: the gate cell drove up to 8 leaves across 200 um, and
the register arrivals spread over 0.724 ns. A drive buffer now follows each group driver, placed
beside it, with `buf_8` back inside the region trees (`65e680c`, `1cddbf0`).

One `make signoff` from an empty build folder at `0597f1b` (signoff-7, runs/signoff.rst) then
built that flow from synthesis to GDS in 3 h 9 min. Its final database (final-22) meets setup
and hold at every corner and every electrical limit, and draws 13.385 mW on the bench workload,
within the goal of 15.5 mW. Sign-off failed on one antenna: `sb_read_address[5]` runs 605 um of
Metal2 onto a mux input, and none of the 12 diodes that the repair rounds placed counted, since
the router joined each of them above Metal2. The antenna stage now adds a jumper to Metal4 beside
the gate for a net that two diode rounds leave over (`4d2197c`). From signoff-7's ECO database
that stage leaves no net over (final-23), and on final-23 sign-off's antenna, routing, DRC, LVS,
electrical, slack and corner checks pass, as does the timing group with release 0.1.3.

One `make signoff` from an empty build folder at `208e89d` (signoff-8), whose flow is that of
`4d2197c`, then built every stage byte for byte as before, final-23 included, and its sign-off run
ended **SIGNOFF PASS** with 29 checks passed. The own checks passed in the same run.
The release run and the timing simulation never ran on final-23, and release 1.2 was not made,
since the RTL faults below were found first.

**Reset crossing and writer mends.** Commit `2556fd4` mends the writer's bank choice after a
short symbol, the count of a double drop in DROP_COUNT, and both halves of the ring-to-core
crossing, which now read the other domain's reset through a level synchronizer
(runs/reset_crossing.rst, doc/design_review.rst, section Review of the reset crossing). The
reference model, four new bench cases, the bench's two response edges of the crossing, the
reset-pins bench and `scripts/reset_paths` came with it, and the interface and the specification
state the new edges. The layout was built again from synthesis. Three faults of the ECO rounds
showed on the way and were fixed in flow/eco.tcl: a listing check that stopped on a pin that
the violation count leaves out (`cc59f9b`), a reroute that took a long net 27% over its last
figure and past its capacitance limit, now met by upsizing every driver within 35% of a limit
(`c2dda39`, with the trunk's registers left out in `a8198c5`), and a hold miss of 3 ps that the
last reroute left, now met by a 20 ps hold margin (`42d0f5b`). One `make signoff` in a fresh clone
at `42d0f5b` (signoff-9) ended SIGNOFF PASS. Its own checks passed but one: the four-state
run of the final netlist was cut off when its simulator was stopped by hand during the run (a
stop meant for the timing simulation beside it), so `make signoff` exited with an error. The same
script run again on the same netlist straight after passed (`four_state: PASS`). The
build folder was empty when that clone's first `make signoff` started at `a8198c5`; it was stopped
in the first ECO round when the hold fault showed on final-25 (built beside it), and the run at
`42d0f5b` reused its stages up to the route, whose inputs had not changed (their databases are
byte for byte those of the first build, route-24). The release run has not run on final-26.

The design is flat, so flat timing across a hierarchy does not arise. signoff/pending lists
nothing.

## Known weaknesses

- One mutant survives: bit 3 of a constant in the packer's mask of held LLRs (for LLRs 8 to 10).
  It only exposes held LLRs above the held count, which are always 0 because the reader's
  bit-load mask clears every LLR at and above a word's bit count. No stimulus at the ports or
  macro pins can show it.
- A second mutant survives in the demapper of lane 1: a region flag stuck at 1 in the selection
  of the third label bit's second candidate (`basslet_demap_lane.sv`, the `pick_second` logic).
  The constellations run reaches every (lane, b, bit, sign, region, quadrant) combination that
  a received point can give with an unsaturated LLR, and a search over about 800,000 lane-1
  tones of every b found no received point that shows it. It looks redundant, but sign-off's
  proof stayed undecided, so it is listed rather than set aside.
- The b = 3 labels and the cross table of the odd-b constellations were typed in from the
  standard's constellation mapper clause; no copy of the standard is at hand to check them
  against, and the model's selftest checks only that they are consistent (distinct points, the
  cross shape). The far-end model of run `farend` has its own copy of the same tables, so it
  checks the RTL against them, not them against the standard.
- No run brings two queue events at the edge where a full reader queue retires its head. The
  reference model does not decide that case, so no case is generated for it.
- Release 1.0 (final-15) fails setup at slow in `func` by 0.183 ns when it is timed with the
  kit's cell Liberty release 0.1.4 (runs/liberty_release.rst). A chip that takes release 1.0 and
  times it with 0.1.4 sees that path fail. Releases 1.1 and 1.2 pass with both releases.
- Hold at fast has 37 ps of margin with 0.1.4 (63 ps with 0.1.3) on final-26. The FEQ
  inputs into the writer's beat register were the closest paths on final-23 and final-25
  (final-25 missed by 3 ps on `feq_i1[1]` before the ECO rounds took a hold margin); the worst
  path of final-26 was not read for this list. Hold on the FEQ inputs is
  timed with the budget's minimum input delay of 0 ns, so any clock skew at the chip that makes
  the FEQ's data arrive earlier than that comes out of this margin.
- In release 1.1, one gate of the reader's E6 select (an `sg13g2_a22oi_1`) drives about 760 um of
  wire across channel C, with a slew of 2.43 ns against its pin's limit of 2.51 ns at slow on
  final-16, and still within 5% of that limit on final-17 (the ECO log of eco2-17). The route
  stage of release 1.2 buffers such nets; on route-21c the longest E6 net from a logic cell is
  478 um.
- Release 1.2's RTL has a third surviving mutant: bit 1 of branch 45's pointer stuck at 0 in that
  pointer's new gate enable, so a pointer of exactly 2 is not cleared while disabled. The
  deinterleaver's output does not depend on where its pointers start, since every slot that a
  branch reads before it has written it falls in the start-up fill that is discarded, so only the
  `di_1` address pins show it, and the bench (locked) does not watch them. It is listed, not
  answered with a test.
- The antenna stage's jumper rewrites the guides of a net by its own rule (two GCells up to
  Metal4 beside the gate). It has been used on one net, sb_read_address[5] of final-23, and it
  does not check that the layer two above has room before the detailed route runs. final-26
  needed no antenna repair after the routing stage, so the rule did not run there.
- Mutants 15 and 29 (a lost reset of `u_ring_node.u_ack_sync.stage1` and of
  `u_ring_node.guard_second`) show only with a reset pulse that no ring edge samples, which the
  reset-pins bench makes in `test_mode`. That bench assumes that the node's slot rules hold with
  `test_mode` high and `scan_en` low, which the interface does not state, and sign-off counts it
  for mutants and coverage but not at a release, where the main bench's 25 of 30 is below the bar
  of 26. A release of the present design therefore needs a better test in the main bench, or a
  pending row.
- The bench's window for a response that a core reset meets pins only its earliest edge: a ring
  node that sent the abort's error one ring edge late would still pass. Case ring_reset_access
  places the ring reset only a ring cycle at a time around a register write, since the bench
  fixes the phase of the two clocks; the `tab_bs` writes move a clk cycle at a time.
- The two level synchronizers of the crossing have no reset, so that each follows the other
  domain's reset during its own. At power-up they are unknown until their clock has run two
  edges with the resets asserted, which the specification's minimum reset length covers.
- The clock gates assume the state that a reset gives, so a reset must follow scan before the
  block is used again (specification, Clocking and power).
- Sign-off's rtl check proves 19,078 of 19,199 compare points; the other 121, lane products of the
  demapper, rest on 20,000 random cycles (130 on final-23, 118 in release 1.1). DRC treats the SRAMs as black boxes and checks no
  density, the release run leaves out the kit's extra DRC rules on a design of this size, and
  power leaves out glitches.
