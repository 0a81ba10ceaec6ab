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

The picture shows the routed layout of the present netlist (run route-10, final views written
from it): the eight SRAMs in two columns, the two demapper lanes (red and blue) filling the north
band, the symbol-buffer write registers and the reader in channel C, the packer, deinterleaver
and framer in the spine and the south band, and filler in grey. The pass-through trunk, which
runs on TopMetal1 over the east column between its register stages at the north and south edges,
is not drawn in this picture. runs/units.png is the same colouring on the placed design (place-9).

The design is **not signed off**. Since the last full sign-off (run signoff-2 on commit `c7ea1ed`,
runs/signoff.rst) the demapper has gained G.9701's odd-b constellations (30,968 cells at
synthesis), and the back end was reworked at the three causes that run found: the lanes are held
in the north band, the global-route estimate is fitted to extraction, and every clock gate is
copied per group of registers with one buffer below it. The new netlist has been taken through
detailed routing (run route-10, commit `a7daa9a`); the ECO rounds, the whole `signoff run` and
`make signoff` have not been run on it. The items still open are in signoff/pending.

## Targets and results

Each figure names its run and commit; the run records are in runs/. Rows marked signoff-2 are
from the earlier netlist (RTL `5f0bea0`, commit `c7ea1ed`) and have not been repeated on the
present one.

| target | specification | result | run |
|---|---|---|---|
| throughput | 2,083 cycles a symbol at 1,800 tones and 16,384 soft bits | 1,945 cycles (`bench_symbol_cycles`) on the RTL. Final netlist of route-10 in Icarus without delays: 1,945 cycles, BENCH PASS | `make test` on `61fcb6a`; `scripts/netlist_throughput` on route-10 |
| bench | self-checking, cycle for cycle against the model | 16 of 16 items pass (12 runs of 15 cases) | `make test` on `61fcb6a` |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30 (93%), 20 of 20 (100%); two survivors, listed under weaknesses | `make test` on `61fcb6a` |
| coverage | 90% lines and branches | 100% lines, 99.18% branches | `make test` on `61fcb6a` |
| cells | about 30,000 (the lock allows 44,000) | 30,968 at synthesis (5,489 flops) | synth-4, `747c255` |
| outline | 1.3:1, long side north-south, 52% at RTL freeze, die at most 4,948,985 um2 | 1,951.20 x 2,536.38 um die (4,948,985 um2, 1.2999), frozen; 54.42% at the floorplan with the odd-b netlist | synth-4, `make floorplan` |
| setup, slow | met in both modes | +0.432 ns in `func`, +1.886 ns in `shift` (signoff's own extraction and timing); +0.031 ns in the flow | layout-10 on route-10, `a7daa9a` |
| hold | met at slow and fast | +0.188 ns slow, +0.043 ns fast (worst over both modes) | layout-10 |
| port skew | 0.5 ns (signoff's bar) | 0.206 ns | layout-10 |
| clock skew | (none given) | register arrival spread 0.453 ns at slow, 0.161 ns at fast in `clk`; 0.022 ns in `ring_clk` | `scripts/clock_skew` on route-10 |
| clock-pin slew | 150 ps at typical (signoff) | met: at most 61 ps at typical, 88 ps at slow | layout-10, final stage |
| SRAM clock lead | 0.9 to 1.2 ns at slow | 0.935 to 1.088 ns after routing (1.032 to 1.105 ns after the tree) | `scripts/check_layout` on route-10, cts-10 |
| slew, capacitance | the Liberty limits | **missed**: 674 slew and 99 capacitance pins over at slow (clock-gate copies' test_mode and enable nets, trunk first stage); no ECO round yet | layout-10 |
| routing, antennas, parasitics | no violation, no open | 0 router violations, no open net, no antenna violation, every net extracted | layout-10 |
| global route | no overflow, trunk on TopMetal1 over the east column | 0 overflow in the main pass; 128 of 129 trunk nets over the east column, 1 let over the west column in the trunk pass | route-10 |
| equivalence, structure, crossings | proved, clean | pass, with the clock-gate copies | layout-10 |
| scan | shift through every chain | 9 chains (8 in `clk`, 1 of 104 flops in `ring_clk`) shift through on the routed netlist | `scripts/scan_shift` on route-10 |
| rebank, output timing | cycle for cycle as the reference model, sustained run with a table swap | RTL: every bench run, every cycle at every port (`make test`). Final netlist with routed delays (SDF, Icarus): workload at slow with inputs at the end of their budgets and at fast with inputs at their start, each 185,390 of 185,390 cycles, 11 symbols, 14,583 LDPC words and 1,943 ring responses compared, 0 violations of the script's own 10,835 setup and hold windows; both slowed-flop copies fail as they must. These runs were on eco-5's views of the earlier netlist (`c7ea1ed`), not on the present one, and the SDF carries no derate or uncertainty | `make timing-sim` (`scripts/timing_sim`) |
| tone-order latency | 6 cycles | 6 cycles for every position and fill item of two cases, on the RTL and on the final netlist of route-10 | `scripts/latency`, `scripts/latency --netlist` on route-10 |
| pass-through | exactly 2 cycles | checked every cycle by the bench | bench, all runs |
| static IR drop | 3% per rail, fed at the chip's TopMetal2 crossings | 0.19% on VDD (2.25 mV), 0.16% on VSS | signoff-2 |
| electromigration | the technology LEF's DC limits | at most 0.437 of the Metal1 limit | `scripts/em_check`, signoff-2 |
| DRC, LVS | clean | DRC clean; LVS: one open net of the ECO round (since fixed), the other items pass | signoff-2 |
| power | (none given) | 16.3 mW at typical on the bench workload | signoff-2 |

## Using the repository

Tools: the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and the
IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2`. Nothing of the PDK is copied into the repository; the
flow's setup stage makes a run-time copy under build/ without the 2048x64 macro.

The test command, which CI runs through `.ci/run`:

    make test

It runs `signoff run signoff/basslet_deint.toml --only lock,design,bench,coverage,mutants`. CI also
checks the generated cases against their generator, runs the latency and four-state scripts on
the RTL, the flow through placement (`make ci-flow`), the early sign-off on the placed database
and the floorplan check, which is also shown failing on a flipped macro and a moved pin.

Besides comparing the ports with the model in every cycle, the bench checks every ring response
at the ring edge of the interface's response timing, the symbol-buffer macro accesses that the
SRAM model reports, and in run `farend` the codeword marks against a model of the far-end
transmitter. Three runs play two cases each, one after the other (`+case=ring,reset_sweep`,
`+case=drops,double_drop` and `+case=ring_reset,both_resets`), which keeps the bench within the
sign-off command's twelve runs.

| make target | what it does |
|---|---|
| `synth` | run-time kit copy, then flat synthesis to build/synth |
| `floorplan`, `pdn`, `place` | outline, macros, pins and scan flops; power grid; placement (timing-driven, reset buffer trees) with timing in both modes |
| `grt` | global route of the placed design, with the trunk report |
| `scan`, `cts`, `route`, `eco`, `eco2`, `final` | scan chains, clock tree, detailed routing, two ECO rounds on the routed database (the second from the first's database and parasitics), final views and GDS |
| `views` | hand-off views from the final database to build/views (below) |
| `views-check`, `views-check-fault` | each view read back by the tool that uses it; the read-back shown failing on a truncated Liberty file and a GDS with a TopMetal2 shape |
| `signoff` | everything through `final`, then `signoff run signoff/basslet_deint.toml --record` and `own-checks`; fails if any of them fails. Not run by CI |
| `own-checks` | the project's own checks on the final views (below) |
| `netlist-checks-fault` | the netlist latency check on a copy of the final netlist with the reader's E5 valid flag one flop late (tests/own/late_reader.sed) and on one without the `reader_copy` net, and the throughput check with a bound of 1,900 cycles; passes only if all three fail. Not run by CI |
| `timing-sim` | the bench's workload case on the final netlist with the routed delays in Icarus, at slow and at fast, and two copies with a slowed flop that must fail (`scripts/timing_sim`). Takes hours, not run by CI |
| `check_floorplan` | utilization, outline, keep-outs, pin sides, macro rows and orientations, layers |
| `ci-flow` | the flow through placement, the early sign-off and the floorplan check |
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
sign-off helper. The results below are from eco-5's final database (commit `c7ea1ed`), the one
that signoff-2 judged.

| view | file under build/views | read back by | result |
|---|---|---|---|
| layout | basslet_deint.gds, the final stage's stream | KLayout | one top cell, basslet_deint, with the die's extent (0, 0 to 1,951.20, 2,536.38 um), 22 layers and no shape on TopVia2 or TopMetal2 |
| abstract | basslet_deint.lef | OpenROAD `read_lef` | class BLOCK of the die's size, 493 port bits each on its edge and layer, 16 VDD and 16 VSS straps on TopMetal1 at 39.6 + 120 k and 99.6 + 120 k um, obstructions on Metal1 to Metal5 and TopMetal1 and nothing on TopMetal2 |
| timing models | basslet_deint_slow.lib, basslet_deint_typ.lib, basslet_deint_fast.lib | OpenSTA `read_liberty` | 29 pins and buses in the interface order, VDD and VSS as pg_pin, 245 setup, 241 hold and 246 clock-to-output arcs, `clk` to `ldpc_valid` 3.833, 2.474 and 1.500 ns at slow, typical and fast |
| netlist | basslet_deint.v | OpenSTA, with the SPEF and SDC | 35,935 instances, 493 ports, linked without a warning |
| netlist with supplies | basslet_deint.pwr.v | OpenROAD, against the kit's LEF | 193,191 instances with the fill, all 386,390 supply pins on VDD or VSS |
| parasitics | basslet_deint.slow.spef, basslet_deint.typ.spef, basslet_deint.fast.spef | OpenSTA `read_spef` | **fails** on `eco_clock_delay3_out`, which has no parasitics (the open net of signoff-2, in signoff/pending). Every other loaded net is annotated |
| constraints | basslet_deint.func.sdc, basslet_deint.shift.sdc | OpenSTA `read_sdc` | read without a warning and `check_setup` clean. `func` setup -0.651, +2.491, +3.624 ns and hold +0.084, -0.010, +0.031 ns at slow, typical and fast. `shift` setup +1.264, +4.406, +6.727 ns, hold as in `func` |

The typical hold figure of -0.010 ns is a scan-data pin (SCD) in a lane of the demapper, timed
with the flow's parasitics, which are the nominal extraction scaled by corner. Sign-off extracts
its own and found hold met at every corner. `make views-check-fault` makes a Liberty file cut off
after 100,000 bytes and a copy of the GDS with one TopMetal2 box (tests/faults/topmetal2_shape.py)
under build/faults, and passes only if the read-back rejects both (OpenSTA reports a `syntax error` at
line 4297, KLayout one shape on TopMetal2).

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification, interface, macro map, design review, integration notes |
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
flow/settings.tcl, and the floorplan check holds the die to it. The one change since then is the
demapper's odd-b constellations (commits `31544a1` and `747c255`), which a design review asked
for because the requirements call for the G.fast constellations of 1 to 12 bits.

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
registers with the SRAM clock lead set in the tree (runs/clock_gates.rst). The odd-b netlist, through
detailed routing without an ECO round (route-10), met setup and hold at slow and fast in both
modes in signoff's own timing (run layout-10), with the SRAM lead in the band and port skew at
0.206 ns. Its open class is electrical: the clock-gate copies' test_mode and enable nets are not
buffered again after the copies are made, and the ECO round that repairs them has not yet run.

The design is flat, so flat timing across a hierarchy does not arise. Open items, with their
figures and causes, are in signoff/pending.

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
  cross shape).
- The routed database has not been through the ECO rounds, the final views or the whole
  sign-off with the present netlist and flow; the figures above say which run each comes from.
- The global-route estimate is fitted to one routed database (route-5); it was within 0.3 ns of
  extraction on 17 of the 20 worst paths there, and route-10 is its first check on another.
- The clock-gate copies that the tree stage makes have not yet been through sign-off's
  equivalence and structure checks.
- No run brings two queue events at the edge where a full reader queue retires its head. The
  reference model does not decide that case, so no case is generated for it.

