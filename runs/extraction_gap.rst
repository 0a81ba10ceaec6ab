Flow timing against sign-off on route-10
========================================

On the same routed database the route stage read route-10 at +0.031 ns of setup slack (slow,
``func``), where sign-off's run layout-10 read +0.432 ns. Both name the same worst path, from
``u_lane0.lane_half[1].position[5].exp_copy[0]_reg`` to ``u_lane0.stage4_product[83]_reg`` in the
demapper, and both read constraints/func.sdc. A flow that reads 0.4 ns worse than sign-off makes
the ECO round repair paths that sign-off passes, so this record finds the difference and makes
the flow's own figures agree with sign-off's.

What was run
------------

All runs are on route-10's final database (``FINAL_FROM=route``) and use 2 threads. Probe sessions
in OpenROAD timed the slow corner alone and crossed the two standard-cell Liberty releases with
the flow's and sign-off's slow SPEF. Those sessions, the net and Liberty comparisons and the
endpoint lists stayed in the build folder and are not part of the repository. After the changes
below, the Figures section of flow/route.tcl was run on the routed database, flow/final.tcl ran
in full, flow/eco.tcl ran as far as its report ahead of the edits, and ``scripts/check_layout``
and ``scripts/clock_skew --parasitics extract --corners fast`` ran on the new final views.

Diagnosis
---------

The extraction is the same in both. The platform's rcx_patterns.rules is a link to the kit's
IHP_rcx_patterns.rules, which sign-off reads, and the via resistances that sign-off sets are the
technology LEF's. Both logs give ``Extract 45630 nets, 275932 rsegs, 275932 caps, 417744 ccs``.
Only the corner scaling differs. Sign-off keeps the nominal values in its slow SPEF and declares
``*C_UNIT 1.12 PF`` and ``*R_UNIT 1 OHM``, while the flow multiplied both R and C by 1.11. Over the
27 nets of the worst path this gives 179.1 fF of wire in the flow against 180.7 fF in sign-off,
and 5,908 ohm against 5,322 ohm. The analysis settings also agree. The derates come from the SDC,
both reports show clock reconvergence pessimism, and a plain OpenROAD session with sign-off's
Liberty and SPEF gives exactly sign-off's +0.4323 ns.

The difference is the standard-cell Liberty. The flow's run-time kit copied it from the PDK's
libs.ref (``$Revision: 0.1.4 $``), and sign-off reads the copy in the OpenROAD platform
(``$Revision: 0.1.3 $``). Delay tables and nominal pin capacitances are the same in both, apart
from the tables of sg13g2_dfrbpq_1 (0.7%) and the RESET_B pins of sg13g2_sdfrbp_1 and _2 (4% and
1%). Release 0.1.4, however, gives every input pin a real
``rise_capacitance_range`` and ``fall_capacitance_range``, where 0.1.3 repeats the nominal value.
The timer loads late paths with the upper end of the range and early paths with the lower end.
Over the 412 ranges the upper end is 1.089 of nominal at the median and 1.365 at the 95th
percentile, and the lower end is 0.907. On the worst path the pins add 341.6 fF in the flow
against 305.3 fF in sign-off, and its cells are 1.6 to 7.0% slower (3.9% at the median).
Deleting the range lines from
0.1.4 gave +0.4507 ns, the same as 0.1.3.

=================  ==================  ======================
slow setup WNS     flow SPEF (R, C x   sign-off SPEF (R x 1,
                   1.11)               C x 1.12)
=================  ==================  ======================
Liberty 0.1.4      +0.0315 (the flow)  +0.0132
Liberty 0.1.3      +0.4508             +0.4323 (sign-off)
=================  ==================  ======================

The worst path in the flow (0.1.4, flow SPEF) and in sign-off, in ns:

==================  =======  ========  ===========
term                flow     sign-off  flow's loss
==================  =======  ========  ===========
launch clock        3.2895   3.2590    0.0305
data path           9.1738   8.8095    0.3643
capture clock       2.9362   2.9647    0.0285
CRPR credit         0.1979   0.1736    -0.0243
library setup       0.3392   0.3376    0.0016
slack               0.0315   0.4323    0.4008
==================  =======  ========  ===========

Two more faults came to light along the way. adjust_rc scales the nominal extraction on every
call, not what the call before it left, so the step that the flow passed (0.89/1.11 for fast,
1/0.89 for typ) wrote the fast SPEF at 0.80 of nominal and the final stage's typ SPEF at 1.12.
Only slow was right. Secondly, the SDC finds the register at the mean clock arrival, from which
the port budgets count, as it is read. The flow read it before the parasitics and sign-off reads
it after, so port paths differ. At fast the worst hold path is a port path (``feq_i1[1]`` to
``u_writer.beat_samples[13]_reg``), and with the same Liberty and SPEF the flow read +0.057 ns
where sign-off reads +0.043 ns.

Fix
---

- flow/setup.tcl copies the standard-cell Liberty from ``$FLOW_HOME/platforms/ihp-sg13g2/lib``,
  the release that sign-off times with. LEF and GDS still come from libs.ref, and the Makefile's
  setup stamp follows the new files.
- flow/backend.tcl gives ``rc_scales`` a resistance and a capacitance factor for each corner, as
  sign-off scales them: ``slow {1.0 1.12} fast {1.0 0.88} typ {1.0 1.0}``. The global-route
  estimate (``set_global_route_rc``), scripts/clock_skew.tcl and scripts/sram_clock_lead.tcl take
  the pair.
- ``write_corner_spefs`` in flow/common.tcl writes the corner SPEF files for the route, ECO and
  final stages and passes each corner's own factors to adjust_rc.
- ``read_parasitics`` in flow/common.tcl reads the SPEF files, the SDC again, then the SPEF files
  once more, as sign-off does. The route, ECO and final stages use it.
- doc/integration.rst gives the timing models' corner scaling as it now is.

Results
-------

The extracted lines of the route stage's report on route-10, before (route.rpt of route-10) and
after (its Figures section run again on the routed database)::

    func slow setup wns 0.031 tns 0.000, hold wns 0.167 tns 0.000 (extracted)
    func fast setup wns 3.614 tns 0.000, hold wns 0.014 tns 0.000 (extracted)

    func slow setup wns 0.432 tns 0.000, hold wns 0.188 tns 0.000 (extracted)
    func fast setup wns 3.630 tns 0.000, hold wns 0.042 tns 0.000 (extracted)

flow/final.tcl gives the same four figures in final.rpt, and flow/eco.tcl reports them ahead of
its edits. The typical clock-pin slew in final.rpt is now 0.055 ns (0.061 ns before), and the
mean register clock arrival at fast in ``scripts/clock_skew`` is 1.254 ns (1.216 ns before).
Sign-off gives 55.3 ps and 1.254 ns.

=============================  ==========  ==========  ==========
figure (route-10)              flow        flow        sign-off
                               before      after       layout-10
=============================  ==========  ==========  ==========
setup WNS, slow (ns)           +0.031      +0.432      +0.432
hold WNS, slow (ns)            +0.167      +0.188      +0.188
setup WNS, fast (ns)           +3.614      +3.630      +3.629
hold WNS, fast (ns)            +0.014      +0.042      +0.043
mean clk arrival, fast (ns)    1.216       1.254       1.254
clock-pin slew, typ (ns)       0.061       0.055       0.055
=============================  ==========  ==========  ==========

Over 1,294 setup endpoints (the 500 worst of each path group), the flow less sign-off was -0.401
to +0.005 ns before, with a median of -0.327 ns over sign-off's worst 200. After the change it is
-0.0001 to +0.0001 ns.

What was not checked
--------------------

- No stage before routing was run again. Synthesis, placement, clock tree synthesis and the ECO's
  repairs now read release 0.1.3 and will come out a little differently on a rebuild.
- The global-route estimates of the grt and route stages now use resistance at nominal and
  capacitance at 1.12. The layer capacitance of the estimate was fitted against the earlier
  extraction (the estimates-against-extraction record), and neither estimate was run again.
- The ECO round was run only as far as its report ahead of the edits.
- The timing models and the read-back in scripts/views_timing.tcl, which still reads libs.ref,
  were not compared with sign-off. The typical corner was compared only by its clock slew.
- Release 0.1.4's pin capacitance ranges may be the better model. Sign-off's Liberty is chosen in
  its own configuration (``[[corner]]``), which was not changed. With 0.1.4 and sign-off's SPEF,
  route-10 reads +0.013 ns.
