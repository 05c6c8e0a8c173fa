====================================================================
r02 : scan swap of the falling-edge ring register
====================================================================

The second run reached the scan stage, which replaces every flop by its scan
twin, and stopped there::

    scan: u_ring.update_q\[0\]$_DFFE_NP_ (DFFLQx4_ASAP7_75t_L) has no scan twin
    Error: scan.tcl, 49 scan: 125 flops left without scan

Cause
=====

The ring's update register (125 bits) is written on the falling edge of
ring_clk. Yosys mapped it to DFFLQx4, which has a Q output and no scan twin,
just as it maps rising-edge flops to DFFHQx4 unless that cell is barred.

Fix
===

DFFLQx4 joined DFFHQx4 in the cells barred from synthesis and repair. The
register now maps to DFFLQNx1, and the scan stage replaces it by SDFLx1,
whose function with SE low is the same. The stage then replaced 6,274 flops
(6,149 SDFH and 125 SDFL).

The falling-edge flops will need their own place in chain 7 when the chains
are stitched, since a chain that mixes edges needs a lockup latch or the
falling-edge flops at its end.
