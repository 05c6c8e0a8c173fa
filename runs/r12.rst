====================================================================
r12 : scan port buffers, slew repair and bumps, and one routing marker
====================================================================

The twelfth run rebuilt the back end from the stitched database with the
fixes of r11: a BUFx2 on each scan input in the clock-tree stage, a second
slew repair with 20% margin after the timing repair of the global-route
stage, a budget for the scan ports in func in the sign-off configuration,
and supply bumps in four offset rows. Global routing again had no overflow
(13.48% of the resources), and detailed routing ended with no violation
after four iterations in 904 s.

Results
=======

The following table compares the sign-off figures of r11 and r12.

===========================  ============  ============
figure                       r11           r12
===========================  ============  ============
WNS at SS (func)             +50.2 ps      +51.0 ps
hold at FF (func)            +5.9 ps       +8.1 ps
setup / hold, shift          +123.6 / +5.9 +120.4 / +8.1 ps
clk skew                     41.0 ps       39.8 ps
port register skew           25.8 ps       25.3 ps
clock pin slew               34.2 ps       30.6 ps
worst slew, FF               353 ps        within limit
IR drop, worst rail          4.01%         2.44%
router violations            0             1
placed cells                 37,929        37,938
cell area                    5,663.6 um2   5,664.3 um2
power (workload, TT)         39.8 mW       39.8 mW
===========================  ============  ============

The flow's own final report gives loop_beam0 +90.8 ps and loop_beam1
+74.4 ps at SS, +432.6 and +410.4 ps at FF, and +17.7 and +20.7 ps of hold
at FF.

Sign-off
========

The full run, with --record, passed 27 checks and failed one::

    fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: _12506_ and _12513_ at 31.923 59.265 um

The router's own last check had reported no violation. Both nets were
unrouted and routed again on their guides in a scratch session, which ended
with no violation in 4 min 21 s. That is now the ECO stage (make eco, and
make final ECO=1), which r13 records.

A first ECO script, which repaired slew and timing on extracted parasitics
and then routed incrementally, was dropped: its detailed routing started
over on every net and stood at 770,623 violations within iteration 0.
