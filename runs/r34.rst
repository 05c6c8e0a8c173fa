==================================================================
r34 : outline study of the compact derivative, 66% and 70% trials
==================================================================

Two trial outlines of the compact derivative were built from synthesis
through global route in trial folders of the working checkout (commit
4aedd65 with its settings; ``make compact-global-route
COMPACT_BUILD=build/compact_t66`` and, for 70%, the same with
``COMPACT_SETTINGS="compact/flow.env compact/outline_70.env"``), side by
side at the flow's pinned thread counts. Each was read at placement, at the
tree and at global route from the flow's ``figures`` lines and path
reports, from the global router's congestion report, from
``scripts/density_report.tcl`` and from the drop estimate of
``scripts/ir_estimate.tcl`` with the trial's feed points.

Synthesis
=========

The patched copy of release 1.1 with the 1.1 settings (flow/config.mk)
gave 34,424 cells, 7,861.5 um2 of cells and macros by footprint, the same
figures as the 1.1 and grade syntheses of r33. In about 1.5 minutes.

Trials
======

=====================  ==========================  ==========================
                       66%                         70%
=====================  ==========================  ==========================
core                   133.650 x 89.100 um         129.600 x 86.400 um
die                    137.970 x 93.420 um         133.920 x 90.720 um
die area               12,889 um2                  12,149 um2
synthesized share      66.02%                      70.21%
macro row              13 um channels, 4 um gaps   13 um channels, 20.72 um
                       beside the kernel table,    gap between the pairs, the
                       16.05 um east strip         kernel table over it
placed (3_3)           +32.7 ps, loops +79.8 /     +40.4 ps, loops +91.0 /
                       +97.4 ps, 70.0% placed      +107.3 ps, 74.4% placed
tree (4_2)             +22.4 ps, hold +13.1 ps     -242.8 ps, TNS -1,420 ps,
                                                   hold -5.2 ps
global route (5_1)     +6.1 ps, hold +9.8 ps,      -42.0 ps, TNS -123 ps,
                       loops +37.1 / +61.0 ps      hold +4.5 ps, loops +54.4 /
                                                   +71.6 ps
overflow               none on any layer           none on any layer
tracks used (M2..M7)   40.0 32.0 17.6 4.4 3.8      44.5 39.0 19.3 8.5 11.1
                       0.3%                        0.9%
legalization after     9,819 um in all, 14.3 um    25,965 um in all, 26.7 um
the tree               at most                     at most
FIR columns, placed    mean 67.2% / 69.0%, at      mean 76.4% / 77.2%, at
                       most 80.5% / 75.2%          most 84.5% / 86.1%
FIR columns, routed    mean 71.3% / 73.2%          mean 84.3% / 84.7%
globally
channels, placed       64.2% / 72.5%, no hold      68.9% / 81.6%
                       buffers
channels, globally     81.5% / 90.8%, 501 / 502    88.6% / 97.3%, 599 / 432
routed                 hold buffers                hold buffers
drop, grade grid       VDD 2.56%, VSS 2.23%        VDD 1.98%, VSS 2.71%
drop, compact grid     VDD 2.06%, VSS 1.77%        VDD 2.39%, VSS 2.68%
=====================  ==========================  ==========================

Setup figures are the worst slack at SS in func with scan flops, clock
gates, OCV and uncertainty, from the flow's estimate at each stage. The
FIR column of a beam is the set of 10 um bins that hold at least 25 of
its FIR registers; fill is cell area over row area. The layout pictures
of both placements are doc/images/compact_trial_66.png and
doc/images/compact_trial_70.png.

Reading
=======

- 70%: the placed figure (+40.4 ps) was better than at 66%, since the
  wires were shorter, but the rows were too full to take the tree. The
  beam 1 FIR spread into the gap under the kernel table (picture), the
  FIR columns were 77% full before the tree, and legalizing the clock and
  repair buffers moved cells 26,000 um in all. The worst path after the
  tree ran from ``u_front1.u_fir.u_lane0.active_taps_q[60]`` to
  ``product_q[1][62]`` through INVx1 and OR3x1 stages at 66 to 123 ps of
  slew: -242.8 ps. Repair at global route brought it to -42.0 ps, which
  release 1.0's loss of 26 ps from placement to sign-off cannot absorb in
  the other direction. The VSS drop estimate was 2.71% (2.68% with the
  compact's grid), highest over the north middle, where the aligners and
  FIR meet: the whole core's current density, not one spot.
- 66%: every stage stayed positive, with no overflow and the layers
  above M4 nearly unused. The worst path at global route (+6.1 ps) runs
  from ``u_front0.u_fir.u_lane0.active_taps_q[3]`` (an SDFHx1 into a
  fanout of 11, 133 ps from clock to QN) through the multiplier, with
  its launch clock 21.6 ps later than its capture clock. The 1,250 MHz
  grade read +3.0 ps at global route and +20.6 ps at sign-off (r27). The
  channels fill to 81.5% and 90.8% at global route with about 500 hold
  buffers each (release 1.0 at the end: 68% and 69%): they are the
  tightest rows of the layout, and the first place to read after routing.

The 66% outline meets the four conditions of the plan (no overflow,
placed setup of at least +26 ps, positive loop groups, drop within 2.5%
per rail with the compact's grid). The 70% outline meets the first three
as placed, and misses the drop as the estimate reads it (2.71% on VSS
with the grade's grid, 2.68% with the compact's). The estimate reads 1.2
to 1.3 times the sign-off figure (below), so scaled it would be about 2.1%
to 2.2%, and the drop alone would not have decided. What decides is that
the 70% outline closes no timing after the tree: -242.8 ps at the tree and
-42.0 ps at global route, against release 1.0's 26 ps of loss from
placement to sign-off. The 66% outline is taken, at the coordinates
above, in compact/flow.env.

Congestion maps
===============

The global router reported no overflow on either trial. Where its demand
lay was read from the routing guides (``scripts/congestion_map.tcl`` on
each 5_1 database: the highest share of any one layer's tracks per 10 um
bin in %, north row first, straps not taken off; the 66% core is 14 bins
wide, the 70% core 13)::

    66%                                                   70%
    y 80 |  37  77  67  63  59  69  64  60  55  65  62  69  36   1    16  56  58  59  53  51  45  52  53  46  50  45   6
    y 70 |  35  67  82  65  69  75  69  65  69  71  69  73  75  17    56  78  77  85  91  80  77  87  74  83  85  82  70
    y 60 |  64  67  73  69  66  72  68  76  69  69  62  70  67  21    73  79  82  72  55  14  25  80  74  76  75  75  75
    y 50 |  45  72  77  67  76  68  64  75  74  66  61  69  67  17    71  79  78  75  52  26  25  74  78  84  75  73  70
    y 40 |   4  29  60  51  53  69  71  44  52  74  52  52  69  22    40  50  68  51  42  35  42  51  58  68  49  52  67
    y 30 |   0  10  55   1   9  68  63   8   8  62   6   6  69  19     0  16  64   4  12  78  36  11  29  42  23  30  71
    y 20 |   0  12  54   3  16  52  39  20  20  77   6   6  71  20     0  23  72   4   7  78  34  17  40  55  34  26  68
    y 10 |   0   5  47   2  15  11   4   6   6  67   9  10  65  16     0  15  73   5   8  82  31  23  55  61  41  27  54
    y  0 |   0   5  42   1   5   3   1   1   3  56   8   8   4   0     0   5  44   1   8  72  33  20  45  49  41  29   4

At 66% the highest bins are on M2 in the FIR columns (82% at x 20 to
30 um, y 70 to 80 um) and on M3 in the beam 1 channel (77% at x 90 to
100 um, y 20 to 30 um); M4 reaches 58%, M5 29%, M6 22% and M7 5%. At 70%
the north band above the kernel table reads 74% to 91% across the core
(M2 91% at x 40 to 50 um), and the gap under the kernel table 72% to 82%,
where the beam 1 FIR spread; M5 to M7 carry two to five times the 66%
demand (52%, 41%, 26%).

Power grid
==========

The estimate (``make compact-ir-estimate``) takes each standard cell's
power from OpenSTA at TT with one toggle rate, scaled to the 10.34 mW that
the sign-off command gave release 1.1's standard cells on the workload in
r33, and each SRAM's from the same run (3.175 mW, the kernel table
3.155 mW); it feeds each rail at the configuration's feed points. Read on
the placed databases of r33 with their grids and feed points, it gave
VDD 2.64%, VSS 3.08% for release 1.0 (sign-off: 2.01%, 2.43%) and VDD
2.15%, VSS 2.72% for the 1,250 MHz grade (sign-off: 1.73%, 2.32%): it
reads 1.2 to 1.3 times the sign-off figure, and is taken as it reads.

On the 66% placement the grade's grid left the drop at the SRAMs: 17.9 mV
on VDD at the kernel table against at most 13.7 mV elsewhere. The same
placement was given other grids (``compact/regrid.tcl``, then
flow/pdn.tcl):

===============================================  =========  =========
grid below M8 (M8 and M9 as release 1.0)         VDD        VSS
===============================================  =========  =========
grade's M6 and M7 straps                         2.56%      2.23%
 + M5 straps 0.120 um at 1.08 um over the SRAMs  2.17%      1.86%
 + those and core M5 straps 0.216 um wide        2.16%      1.86%
 + M5 straps 0.216 um at 1.08 um over the SRAMs  2.06%      1.77%
===============================================  =========  =========

The last is taken (PDN_SRAM_M5_STRAP). Wider core M5 straps gained
0.1 mV and are not taken. Over the macro row the new straps trim the
core's M5 straps at the macro grid's edge, so the first rows north of the
halo read up to 3 mV more (10.6 against 7.8 mV); the worst stays at the
kernel table. Map of the 66% placement with the compact's grid
(``scripts/ir_map.py``, worst VDD drop per 10 um bin in mV, north row
first)::

    y    90 |  7.7  8.3  8.6  8.7  7.9  6.8  6.5  6.6  6.6  7.5  7.1  6.2  4.9  3.4
    y    80 |  8.1  9.0  8.7  8.7  8.4  7.6  6.3  7.0  7.4  7.7  7.5  6.3  4.8  4.3
    y    70 |  6.4  6.9  9.4  7.6  7.1  6.1  5.5  6.1  7.3 10.4  9.9  7.2  5.9  5.1
    y    60 |  5.2  6.0  6.8  7.2  7.3  7.7  5.7  5.6  6.5  6.9  7.4  7.0  6.4  6.6
    y    50 |  4.8  6.1  7.6  8.1  7.9  7.1  5.9  5.3  6.3  7.3  7.7  7.6  6.8  6.5
    y    40 |  9.8  9.8  9.9  8.8  8.8  7.6  7.0 10.3 10.6 11.3  9.1  9.2  8.1  6.4
    y    30 |    .    . 11.8    .    .  8.9  7.8  8.0    . 11.0 10.1    .  7.3  6.5
    y    20 |    .  7.9 12.3    . 12.2 10.0  9.4  9.1  7.8 10.2 10.0 10.2  9.0  8.4
    y    10 |    .    . 10.0    .    .    . 14.5    .    . 11.0 11.0    . 10.1  8.8
    y     0 |    .    . 10.2    .    .    .    .    .    . 10.2 10.0    .  9.2  8.6

The SRAMs show as the single bins of their origins (14.5 mV at the
kernel table); '.' is a bin over a macro with no cell.

The trials' global routes read the grade's grid; the compact's grid is in
the closure run (r35).

Other findings
==============

- Chain 7 ends at 66% on ``u_ring.transfer_frame[117]`` (stitched by
  placement), not on the ring reset synchronizer as in release 1.0, so
  the crossing entry of the 1,125 MHz grade's modes does not serve the
  compact. The entry is taken from the closure run's stitching.
- The estimate is the project's own and reads a placement without clock
  tree or routing; the sign-off command's ir check on the routed layout
  decides.
