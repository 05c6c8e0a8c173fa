====================================================================
r13 : routing ECO and the signed-off layout
====================================================================

The thirteenth run took the routed database of r12 through the ECO stage
(make eco), which unroutes the two nets of the corner spacing marker on M3
(_12506_ and _12513_) and routes them again on their guides. The detailed
router reads every net again, so the stage took 374 s, and it ended with no
violation::

    [INFO DRT-0199]   Number of violations = 16.
    [INFO DRT-0199]   Number of violations = 0.

The final views were then written from the ECO database (make final ECO=1),
and the full sign-off run, with --record, gave::

    SIGNOFF PASS kindula_ddc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A second full run without --record then compared its figures with that row
and passed all 29 checks::

    SIGNOFF PASS kindula_ddc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Results
=======

The following table gives the figures of the signed-off layout. Slack,
clock and power figures are sign-off's, one corner a session; the loop
groups and ring_clk come from the project's own reports on the same layout.

=============================  ===================
figure                         r13
=============================  ===================
WNS at SS, func                +51.0 ps
TNS at SS, func                0.0 ps
worst hold (func SS / FF)      +7.6 / +8.1 ps
setup / hold, shift            +120.4 / +8.1 ps
loop_beam0 setup, SS / FF      +90.8 / +432.6 ps
loop_beam1 setup, SS / FF      +74.4 / +410.4 ps
loop_beam0 / 1 hold at FF      +17.7 / +20.7 ps
clk insertion at SS            218 to 258 ps (mean 243)
clk skew at SS / TT / FF       39.8 / 32.4 / 28.6 ps
ring_clk skew at SS            19.7 ps (insertion 168 to 188)
port register skew             25.3 ps
clock pin slew (TT)            30.6 ps
router violations              0
DRC                            0 (18,423 stock markers)
IR drop, worst rail            2.44% (17.1 mV)
power (workload, TT)           39.8 mW, of which 29.4 mW macros
placed cells                   37,938
cell area                      5,664.3 um2
utilization                    61.1%
wire length                    156,153 um, 361,133 vias
=============================  ===================

Hold is the thinnest margin. The block's own hold is +7.6 ps at worst,
and hold inside a block read 4 to 6 ps worse in flat timing at a top, so
the top's integration must time the block flat. The static drop of 2.44%
is the block's alone, against the specification's 3% for the whole supply
path.

The scan shift simulation passed on the final netlist through all eight
chains (make scan-sim-final, SCAN PASS). The clock report rejected its fault
case, a clock-path slew limit of 5 ps (make clock-report-fails).

Not checked here: the hand-off views were written (make handoff) but not
read back at a top.
