Basslet-DEINT release 1.0
=========================

Release 1.0 of ``basslet_deint`` is commit ``f531680`` (RTL ``cd44832``). The block was built by
one ``make signoff`` from an empty build folder at that commit, which is run signoff-5 of the
run records, with its final database final-15. The hand-off views, the timing simulation and the
release run ``signoff run signoff/basslet_deint.toml --release`` all come from that database at
that commit. Commits after ``f531680`` change only this note, the README, the integration notes,
the macro map and the run records.

The release run and the timing simulation were made on the final views of the earlier build of
signoff-4 (final-14), which had the same flow and settings, while the clean build ran. Every
database of the clean build came out byte for byte equal to that build's, final-15 among them
(SHA-256 ``1bcce1a1...`` in both sign-off reports), and so did the final netlist. The GDS and the
SPEF files differ only in the dates that their headers carry. The release run therefore judged
the layout of final-15.

Verdicts
--------

``make signoff`` (signoff-5, ``signoff run --record`` and ``make own-checks``)::

    SIGNOFF PASS basslet_deint: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release run (release-1)::

    SIGNOFF PASS basslet_deint: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run adds the ``record`` check, which found all 16 main figures within 2% of
runs/signoff.csv. Its DRC ran the 590 rules that the release bars give a design of over 10,000
cells, where signoff-5 ran all 862. Both found no marker. ``make own-checks`` passed every
item in signoff-5, and ``make signoff`` ended with status 0.

Hand-off
--------

``make views`` writes the views from the final database to build/views, and ``make views-check``
reads each back with the tool that uses it. It passed on final-15.

=====================================  ====================================================
view                                   files under build/views
=====================================  ====================================================
layout                                 basslet_deint.gds
abstract                               basslet_deint.lef
timing models, slow, typical, fast     basslet_deint_slow.lib, basslet_deint_typ.lib,
                                       basslet_deint_fast.lib
netlist, without and with supplies     basslet_deint.v, basslet_deint.pwr.v
parasitics, slow, typical, fast        basslet_deint.slow.spef, basslet_deint.typ.spef,
                                       basslet_deint.fast.spef
constraints, ``func`` and ``shift``    basslet_deint.func.sdc, basslet_deint.shift.sdc
=====================================  ====================================================

What each SRAM holds is in the Basslet-DEINT macro map. Pins, supplies, feed points, scan and the
use of the timing models are in the Basslet-DEINT integration notes.

Figures
-------

Every figure below is sign-off's own (signoff-5) unless a script is named, and the scripts ran on
final-15.

==============================  ===================================  ==============================================
item                            specification                        release 1.0
==============================  ===================================  ==============================================
setup at slow                   met in ``func`` and ``shift``        +0.180 ns and +1.870 ns
hold                            met at slow and fast                 +0.170 ns slow, +0.099 ns typical, +0.055 ns fast
port skew                       0.5 ns                               0.153 ns
clock-pin slew                  150 ps at typical                    53 ps
slew, capacitance, fanout       the Liberty limits                   no pin over; closest 296.1 fF of 300
SRAM clock lead (slow)          0.9 to 1.2 ns                        0.971 to 1.067 ns (``scripts/check_layout``)
cells                           about 30,000                         31,197 at synthesis (5,486 flops), 46,206 placed
utilization                     52% at RTL freeze                    59.2% placed, die 1,951.20 by 2,536.38 um
throughput                      at most 2,083 cycles a symbol        1,945 on RTL and final netlist
tone-order latency              6 cycles                             6 on RTL and final netlist (``scripts/latency``)
static IR drop                  3% per rail                          0.14% VDD, 0.14% VSS
electromigration                the technology LEF's DC limits       0.432 of a limit (``scripts/em_check``)
DRC, LVS                        clean                                clean, clean
power at typical                (none given)                         18.1 mW, 8.7 mW of it in the clock network
timing simulation, slow, fast   every cycle as the model             185,390 of 185,390 cycles, no timing-check violation
==============================  ===================================  ==============================================

Open items
----------

Nothing is listed in signoff/pending. These remain, and the README lists them with their causes:

- Two mutants survive, one in the packer's mask of held LLRs and one in the lane-1 selection of
  the demapper. Neither has a stimulus that shows it at a port or macro pin.
- The b = 3 labels and the cross table of the odd-b constellations have not been checked against
  the text of the standard.
- No run brings two reader-queue events at the edge where a full queue retires its head.
- The flow and sign-off time with the cell Liberty of release 0.1.3. The kit's release 0.1.4
  reads route-10 about 0.4 ns worse at slow. ``make views-check`` times the hand-off netlist,
  SPEF and SDC with release 0.1.4 and reads a worst setup slack of -0.183 ns at slow in ``func``
  on final-15, where sign-off reads +0.180 ns. A chip that times the block with release 0.1.4
  will see that path fail.
- Sign-off's rtl check proves 19,081 of 19,199 compare points. The other 118 (lane products of
  the demapper) rest on 20,000 random cycles.
- DRC treats the SRAMs as black boxes and does not check density. Power leaves out glitches.
- The closest capacitance margin is 3.9 fF (``u_writer.demap_word1[8]``, 296.1 fF of 300).
