====================================================================
r10 : scan stitching and the clock trees
====================================================================

The tenth run took the placed database of r04 through scan stitching, the
clock trees of clk and ring_clk and their setup and hold repair (make cts).
The chains were stitched on the legal placement, eight of them as planned::

    chain clock     flops falling inverting  hops um ports um
    0-6   clk         826       0        no  1145-1397  36-255
    7     ring_clk    492     125        no     1765      120
    scan_stitch: 6274 flops on 8 chains, 1 chain ends moved off a synchronizer

Repair of the new scan nets found two slew violations and put in five
buffers. Both trees use BUFx12 alone, with the M5 wire model for clock nets.

SRAM clock pins
===============

The tree builder puts macro clock pins on a tree of their own, so the SRAM
clock pins were taken off the root before the tree was built and joined to
the register tree after it. A first try joined each pin to the nearest leaf
net. Two faults showed:

- The leaf search also took the leaves that feed the 64 clock gates, which
  arrive early. One SRAM was clocked 93 ps at FF, against 160 ps at its
  read register.
- An SRAM clock pin loads 25 fF, as much as about 40 flops. The two buffers
  of beam 1 landed on one leaf, whose slew rose to 61.4 ps at TT and 85.8 ps
  at SS, at u_back1.u_line_buffer.u_buffer_b.address_q[2].

Each SRAM clock pin now gets a BUFx12 of its own, driven from the net above
the nearest leaf whose buffer drives flops, so it arrives with the sibling
leaves. The clock report of the repaired tree, on placement parasitics:

=========================  ===========  ===========
figure                     first try    r10
=========================  ===========  ===========
clk skew, TT               38.4 ps      31.9 ps
worst clk slew, TT         61.4 ps      49.0 ps
worst sink slew, TT        61.4 ps      32.8 ps
clk insertion, SS          233-292 ps   241-281 ps
clk skew, SS / FF          58.9 / -     39.8 / 27.5 ps
ring_clk skew, SS / FF     -            26.6 / 27.3 ps
ring_clk insertion, SS     -            199-226 ps
WNS at SS                  +39.6 ps     +27.8 ps
hold at FF                 +11.0 ps     +11.0 ps
cells                      37,955       37,880
cell area                  5,663.5 um2  5,656.5 um2
=========================  ===========  ===========

The worst clock slew of r10 is at the root buffer's input, which the clock
port's driver reaches over the wire from the north edge. On ring_clk it is
98.7 ps at TT, at the input of clkbuf_leaf_19_ring_clk, while the ring
flops see 33.3 ps at most.

Repair
======

Setup repair first met 320 violating endpoints, the worst -208.1 ps at
u_ring.shift_q[7]/SE. The flow releases the case analysis on scan_en so that
the stitched chains get their hold repair, and the enable then reaches the
ring flops through the crossing bound of 888 ps. Hold repair found 3,192
endpoints, the worst -52.2 ps at the SI pin of u_core_reset.stage1_q, the
first flop of chain 6, and put in 741 buffers (1,873 in the first try). The
HB delay cells were freed for this stage.

Loop groups after the stage, on placement parasitics: loop_beam0 +95.8 ps
at SS and +438.5 ps at FF, loop_beam1 +78.8 and +416.5 ps, hold +19.4 and
+18.9 ps at FF.

Not checked here: routing, extracted parasitics and sign-off, which follow
in r11.
