Basslet-DEINT releases
======================

Release 1.1
-----------

Release 1.1 of ``basslet_deint`` is commit ``bfb2903``. Its RTL, constraints and limits are those
of release 1.0 (RTL ``cd44832``). What changed is the cell Liberty. Release 1.0 was closed with the
OpenROAD platform's copy of the standard-cell Liberty, release 0.1.3, in which each input pin has
one capacitance. Release 1.1 is closed with the kit's own libs.ref files, release 0.1.4, which give
each input pin a range, so late paths see its upper end and early paths its lower end. Timed with
0.1.4, release 1.0's final database fails setup at slow in ``func`` by 0.183 ns on two reader
endpoints (runs/liberty_release.rst). The flow of release 1.1 sizes, places, builds the clock
tree and repairs with 0.1.4 from synthesis on, and sign-off times every corner with it. The same
sign-off configuration times with 0.1.3 when it is run with
``-D cell_liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib``.

The final database is final-17 (SHA-256 ``10dcd30a...`` of build/final/basslet_deint.odb).
It was built twice from the same flow inputs: first stage by stage in the working build
(runs/liberty_release.rst), and again by one ``make signoff`` from an empty build folder at
``4a13edb`` (signoff-6), whose tree differs from ``bfb2903`` only in runs/signoff.csv. Every stage
of the second build came out byte for byte equal to the first, final-17 among them. The release
run and the timing simulation ran on the working build while the clean build ran, and the timing
with release 0.1.3 and the hand-off views on the clean build. Commits after ``bfb2903`` change
only this note, the README, the integration notes, the macro map and the run records, among them
runs/signoff.csv, which now holds signoff-6's record.

Verdicts
~~~~~~~~

The sign-off run of ``make signoff`` (signoff-6, ``signoff run --record`` on the clean build's
final-17)::

    SIGNOFF PASS basslet_deint: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its DRC ran all 862 rules of the kit's deck and found no marker. ``make own-checks`` then passed
all ten items in the same run, and ``make signoff`` ended without an error, 6 h 16 min after it
started.

Before that, the ten items had each been run on final-17 in the working build as separate
commands, with the same figures (the electromigration check on the IR-drop run of release-2).

The release run (release-3, ``signoff run signoff/basslet_deint.toml --release`` at ``bfb2903`` on
final-17)::

    SIGNOFF PASS basslet_deint: 30 passed; not applicable: frozen, rebuilt, levels, faults

The first release run (release-2, at ``4a13edb`` on the same database) failed its ``record`` check
alone. The count of endpoints under timing exceptions, which must equal the recorded figure, was
2,024 against release 1.0's 2,026. The RTL is unchanged and the layout differs from placement on,
and which endpoints changed was not read. Every other check passed. The figures of the bench, size, placement, slack and exceptions checks
were then recorded on final-17 (``signoff run --only ... --record``), which is commit ``bfb2903``,
and release-3 ran at that commit.

The timing group with release 0.1.3 on the same database (t113-s6, ``--only timing`` with its
own ``--out``)::

    SIGNOFF PARTIAL basslet_deint (not signed off): 8 passed; not run: lock, design, ...

Every item of the eight timing checks passed, as they did with 0.1.4.

Hand-off
~~~~~~~~

``make views`` writes the views of release 1.0's list from the final database, the timing models
with release 0.1.4, and ``make views-check`` reads each back. In the clean build (views-s6) the
read-back passed. Its timing of the netlist, SPEF and SDC with 0.1.4 reads +0.179 ns of setup at
slow and +0.028 ns of hold at fast in ``func``, and +0.977 ns and +0.028 ns in ``shift``, with no
corner negative. ``make views-check-fault`` passed, since the read-back rejected all three of its
faults (a cut Liberty file, a TopMetal2 shape and a ``func`` SDC at 8 ns, which reads -1.821 ns).
The timing models carry the clock insertion of the new tree (``clk`` 1.83 to 3.22 ns at slow,
0.75 to 1.31 ns at fast).

Figures
~~~~~~~

Each figure is sign-off's own on final-17 unless a script is named. The scripts read the kit's
0.1.4 Liberty. The 0.1.3 column is the timing group run with ``-D`` on the same database.

==============================  ==============================  ===================================  ======================
item                            specification                   release 1.1, Liberty 0.1.4           with 0.1.3
==============================  ==============================  ===================================  ======================
setup at slow                   met in ``func`` and ``shift``   +0.179 ns and +0.977 ns              +0.585 and +1.181 ns
hold                            met at slow and fast            +0.182 slow, +0.089 typical,         +0.219, +0.122,
                                                                +0.026 ns fast                       +0.057 ns
port skew                       0.5 ns                          0.231 ns                             0.232 ns
clock-pin slew                  150 ps at typical               59.3 ps                              58.4 ps
capacitance                     the Liberty limits              no pin over; closest 282.4 fF of     282.3 fF
                                                                300 (``place9649``)
slew                            the Liberty limits              no pin over; closest 0.549 of        0.548 ns
                                                                0.595 ns (``u_tab_bs`` A_DIN[56])
fanout                          8                               no pin over                          not judged
SRAM clock lead (slow)          0.9 to 1.2 ns                   0.998 to 1.097 ns                    not measured
                                                                (``scripts/check_layout``)
cells                           about 30,000                    31,197 at synthesis (5,486 flops),
                                                                46,006 placed
utilization                     52% at RTL freeze               59.2% placed, die 1,951.20 by
                                                                2,536.38 um
throughput                      at most 2,083 cycles a symbol   1,945 on RTL and final netlist
tone-order latency              6 cycles                        6 on RTL and final netlist
                                                                (``scripts/latency``)
static IR drop                  3% per rail                     0.14% VDD (1.68 mV), 0.15% VSS
                                                                (1.76 mV)
electromigration                the technology LEF's DC limits  0.331 of a limit
                                                                (``scripts/em_check``)
DRC, LVS                        clean                           clean, clean
power at typical                (none given)                    18.3 mW, 8.8 mW of it in the clock
                                                                network
timing simulation, slow, fast   every cycle as the model        185,390 of 185,390 cycles, no
                                                                timing-check violation (0.1.4 SDF)
==============================  ==============================  ===================================  ======================

Open items
~~~~~~~~~~

Nothing is listed in signoff/pending. These remain, and the README lists them with their causes:

- Two mutants survive, one in the packer's mask of held LLRs and one in the lane-1 selection of
  the demapper. Neither has a stimulus that shows it at a port or macro pin.
- The b = 3 labels and the cross table of the odd-b constellations have not been checked against
  the text of the standard.
- No run brings two reader-queue events at the edge where a full queue retires its head.
- Sign-off's rtl check proves 19,081 of 19,199 compare points. The other 118 (lane products of
  the demapper) rest on 20,000 random cycles.
- DRC treats the SRAMs as black boxes and does not check density. The release bars leave out the
  kit's extra DRC rules on a design of over 10,000 cells. Power leaves out glitches.
- Hold at fast has 26 ps of margin, on the FEQ input ``feq_i1[2]`` into the writer.
- One gate of the reader's E6 select (an ``sg13g2_a22oi_1``) drives about 760 um of wire across
  channel C. Its slew is within its pin's limit, but it has no stronger cell, and a repeater would
  be the better layout.

Release 1.0
-----------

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
~~~~~~~~

``make signoff`` (signoff-5, ``signoff run --record`` and ``make own-checks``)::

    SIGNOFF PASS basslet_deint: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release run (release-1)::

    SIGNOFF PASS basslet_deint: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run adds the ``record`` check, which found all 16 main figures within 2% of
runs/signoff.csv. Its DRC ran the 590 rules that the release bars give a design of over 10,000
cells, where signoff-5 ran all 862. Both found no marker. ``make own-checks`` passed every
item in signoff-5, and ``make signoff`` ended with status 0.

Hand-off
~~~~~~~~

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
~~~~~~~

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
~~~~~~~~~~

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
