====================================================================
r14 : make signoff from a clean checkout
====================================================================

The fourteenth run cloned the repository at commit d3b06b3's flow (README
and document changes aside) into an empty folder, with an empty HOME, and
ran ``make signoff``. It rebuilt synthesis, placement, scan stitching, the
clock trees, routing, the routing ECO, the final views and the hand-off
views, then ran the sign-off command and the project's own checks. It took
52 minutes. The detail-placed database was byte-identical to the one of
r13, and the ECO found and cleared the same corner-spacing marker::

    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

The sign-off command gave::

    SIGNOFF PASS kindula_ddc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable in a clone outside the project's own
working folder, where the specification's lock folder is not beside it; in
the working folder it passes (r13).

Results
=======

The following table compares the rebuilt layout with r13.

=============================  ==============  ==============
figure                         r13             r14
=============================  ==============  ==============
setup slack (worst, any mode)  +51.0 ps        +50.9 ps
hold slack (worst, any mode)   +7.6 ps         +5.3 ps
loop_beam0 setup SS / FF       +90.8 / +432.6  +90.8 / +432.6
loop_beam1 setup SS / FF       +74.4 / +410.4  +74.5 / +410.5
clk skew at SS                 39.8 ps         40.1 ps
cells / cell area              37,938 / 5,664  37,938 / 5,664
power (workload, TT)           39.8 mW         39.8 mW
=============================  ==============  ==============

The worst hold slack moved by 2.3 ps, within the record check's tolerance,
which passed. It comes from the re-extracted parasitics of the rerouted
ECO nets' neighbours.

Own checks
==========

The scan shift simulation passed through all eight chains of the final
netlist, the four-state check passed, the clock report and its fault case
passed, and the loop report gave the figures above. The floorplan and scan
target check on the final layout failed once, on six scan flops whose SE
net is driven through a hold buffer (HB4xp67) that the check did not follow
as a buffer. The check now follows hold buffers too, and passes on the
rebuilt final layout.
