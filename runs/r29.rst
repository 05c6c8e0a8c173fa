====================================================================
r29 : the 1,250 MHz grade, trial E, through sign-off and own checks
====================================================================

Trial E of the grade (run r27) ran in a trial build folder of the working
checkout with the settings of commit 39facbe: trial D's grid, margins and
loop leaves, a clock buffer of its own for the ring reset register, and a
hold margin of 20 ps in the repair on the extracted layout. Its stages to
the views and GDS repeated trial D's up to the clock tree. ``signoff run
signoff/kindula_ddc_1250.toml -D folder=NAME`` then judged it, and the own
checks ran on it through the grade's make rules.

Sign-off
========

The first full run passed 29 checks and failed only ``rebuilt``, for want
of a built LEF at the path that the configuration then named, and
``record``, since runs/signoff.csv had no row for the grade. The LEF built
by ``make handoff`` in the trial folder equalled views/kindula_ddc.lef byte
for byte, and its Liberty files were committed as views/1250. A second full
run with ``--record`` wrote the grade's rows into runs/signoff.csv.

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        4 of 4 items passed
    figures: ... setup_slack_ns=0.018182 hold_slack_ns=0.015983 power_mw=44.475 ir_drop_pct=2.3233 ...

The main figures are given below beside those of release 1.1.

================================  ======================  ======================
figure                            release 1.1, run r25    1,250 MHz grade, r29
================================  ======================  ======================
setup at SS, func                 +50.8 ps                +18.2 ps
hold at SS / FF                   +21.2 / +14.0 ps        +27.7 / +16.0 ps
scan shift setup / hold           +120.5 / +14.0 ps       +137.1 / +16.0 ps
loop_beam0 at SS / FF             +90.6 / +432.5 ps       +30.5 / +358.3 ps
loop_beam1 at SS / FF             +74.6 / +410.5 ps       +40.2 / +350.3 ps
IR drop VDD / VSS                 2.01% / 2.43%           1.73% / 2.32%
power on the workload at TT       39.7 mW                 44.5 mW
leakage at TT (SLVT cells)        0.733 (0.041) mW        0.746 (0.053) mW
SLVT share                        7.7%                    8.1% (3,331 of 41,211)
clk skew at SS / FF               40.0 ps                 45.6 / 28.6 ps
================================  ======================  ======================

The worst setup path at SS runs from the FIR adder tree's
``u_front0.u_fir.u_lane1.sum_high_q[0]`` to ``modeled``, and the worst hold
path at FF into a scan input. The SLVT share rose by 0.4 points and the
leakage at TT by 13 uW, 1.8%.

Own checks
==========

Run by the grade's make rules on the trial folder: the loop groups (SS
+30.5 and +40.2 ps, FF +358.3 and +350.3 ps, hold at least +22.1 ps), the
clock trees of both modes at three corners, the clock report's seen-to-fail
case (8,127 clock pins over the planted slew limit), the floorplan and scan
targets (fixed core and die, 53.95% of the core, eight chains of 826 and
492 flops, SLVT 8.1%), the shift simulation of every chain of the final
netlist (SCAN PASS), and the read-back of the views (LEF equal to the plan
and the final layout, Liberty read by OpenSTA and Yosys, 241 boundary
figures within tolerance at SS and FF), and the four-state reset check of
the grade's copy (XCHECK PASS, 1,819 core and 159 ring cycles). All passed.
The utilization fault ran in CI on the placed database (58.76% of the core
with 2,400 flops added, FAIL as wanted).
