====================================================================
r03 : first placement of the RTL
====================================================================

The third run went from synthesis through detailed placement on the RTL as
it stood, and decided the flow's settings for placement. Synthesis gave
34,565 cells (7,802.1 um2 with the SRAMs), of which 6,274 flops and 64 clock
gates, against the planned 48,000 cells. The core is 147.852 x 98.550 um, so
the synthesized netlist fills 54.06% of it.

Results
=======

Timing is taken with ideal clocks, scan flops in place, 5% OCV, 10% on the
SRAMs and 27 ps of setup uncertainty. Hold is read at FF before any hold
repair, which waits for the clock tree.

The following table gives the figures of the placed design.

=========================  ==========
figure                     r03
=========================  ==========
cells (no taps)            33,492
cell area                  5,088.8 um2
utilization                56.7%
SLVT share                 8.1%
WNS at SS                  +77.9 ps
TNS at SS                  0.0 ps
loop_beam0 at SS / FF      +105.2 / +444.2 ps
loop_beam1 at SS / FF      +112.4 / +435.8 ps
hold at FF                 -14.6 ps
routing overflow (GPL)     0.78, 15 tiles (0.03%)
=========================  ==========

The worst path of clk runs from the FIR window register to a product
register of the multiplier lanes::

    Startpoint: u_front0.u_fir.window_q[0][49]$_SDFFCE_PP0P_
    Endpoint: u_front0.u_fir.u_lane0.product_q[1][31]$_DFF_P_
                                 747.1   data arrival time
                                  77.9   slack (MET)

It has 22 cells after the flop, and the window register's QN drives 11 loads
through one buffer. The loop paths are bias register to bias register in
about 728 ps, with 105 ps to spare.

Checks
======

The first ci-flow run failed in its own supply check on 1,610 pins of the
place* and wire* buffers that timing-driven global placement inserts. The
stage now runs global_connect after placement. The floorplan check then
failed on 212 cells that global placement had left within 2 um of a macro,
since it does not follow the cut rows. The tapcell stage now adds a hard
placement blockage over each macro's 2 um halo. The figures above did not
move with either fix.

Not checked here: the clock tree, hold repair, routing and scan chains,
which are not stitched yet.
