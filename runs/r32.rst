======================================================================
r32 : first release run of 1.3, the timing models of all three layouts
======================================================================

Commit 9fc410c was cloned into an empty release folder beside the
specification's locked limits, with an empty build folder of its own, and
``make signoff SIGNOFF_FLAGS="--release --record"`` ran under the minimal
environment of run r21. It built the three layouts, their views and the new
timing models, and ran the three configurations and every own check, in 71
minutes. CI ran at low priority beside it for part of the time.

Result
======

The sign-off command refused the pair of flags before it ran any check::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

That line, once for each configuration, counts as the run's three failures.
Every one of the 31 own checks passed, the new ones among them (the views
check with its model comparisons on each layout, its three fault cases, the
top clock measurement on each layout and its fault). The release run r33
repeats the run with ``--release`` alone, and the record was written by
``signoff run CONFIG --record`` on this run's build, one configuration a
run in a checkout of its own.

The three record runs, started on this run's build from checkouts of the
same commit, gave::

    SIGNOFF PASS kindula_ddc: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS kindula_ddc_eco: 31 passed; not applicable: antenna, levels, record
    SIGNOFF PASS kindula_ddc_1250: 30 passed; not applicable: frozen, antenna, levels, record

They wrote runs/signoff.csv again with every figure unchanged, so the file
did not differ from the committed one. Each ``rebuilt`` check compared five
views (the LEF and the four models) and passed.

The final DEF and netlists of the three layouts equal the digests of r19,
r25 and r31, and each of the twelve timing models that the run wrote equals
the committed one byte for byte.

Timing models against flat timing
=================================

Each views check compared 4,624 figures per corner (every port, rise and
fall apart, at both ends of each transition range and at 1.44, 4 and
23.04 fF) and found none optimistic by more than 0.5 ps and none
pessimistic beyond the tolerance where an arc was written. The largest
figure of each kind was 0.00 ps at two decimals on all three layouts, at
SS and FF. The three fault cases of ``make check-views-fails`` failed the
comparison as follows (1.0, SS).

======================  =====================================================
fault                   most optimistic figure
======================  =====================================================
fall from late          +143.6 ps, ``m_defect_tdata[57]`` earliest fall
point moved             +5.25 ps, ``m_defect_tdata[57]`` latest rise, 4 fF
check arcs underated    +32.6 ps, ``ring_shift`` setup, 1,170 figures
======================  =====================================================

Moves from the committed models
===============================

The tables below give, per port group, how far the new arcs lie from those
of the committed models of release 1.2 (commit e8b55ab), as new minus
committed over the group's pins and both edges. Clock-to-output figures are
at 4 fF. The late column holds the check arcs, which both new models share,
and the late model's clock-to-output. The early column holds the early
model's clock-to-output against the committed latest one. They were made
by ``python3 scripts/model_table.py OLD NEW`` for each model.

Release 1.0, moves in ps:

================  ================  =================  =================  =================  =================
ports             arc               SS, late           SS, early          FF, late           FF, early
================  ================  =================  =================  =================  =================
rendered in       hold              +29.3 to +35.1                        +17.2 to +20.0
rendered in       setup             +20.7 to +28.5                        +15.9 to +20.6
rendered ready    clock to output   +13.3 to +13.4     -16.3 to -14.0     +7.6 to +7.7       -8.4 to -6.8
captured in       hold              +29.7 to +33.8                        +17.4 to +19.2
captured in       setup             +24.3 to +27.5                        +18.1 to +20.2
defect out        clock to output   +13.2 to +13.7     -159.9 to -16.8    +7.6 to +7.9       -122.8 to -8.4
defect ready      hold              +31.2 to +32.4                        +18.2 to +19.1
defect ready      setup             +27.9 to +28.1                        +19.5 to +20.6
scan in           hold              +25.0 to +32.8                        +15.4 to +18.7
scan in           setup             +19.3 to +27.9                        +12.1 to +19.8
scan out          clock to output   +10.7 to +13.6     -23.0 to -10.1     +5.7 to +7.8       -11.6 to -5.0
ring in           hold              +23.0 to +28.0                        +13.4 to +16.2
ring in           setup             +20.0 to +42.6                        +12.2 to +29.5
ring out          clock to output   +10.6 to +10.7     -14.7 to -14.6     +5.7 to +5.7       -8.0 to -7.8
resets            hold              new                                   new
resets            setup             +15.8 to +20.9                        +9.6 to +13.5
clocks            latency, max      +10.0 to +14.7                        +5.2 to +10.4
clocks            latency, min      -0.0 to -0.0                          -0.0 to -0.0
================  ================  =================  =================  =================  =================

Release 1.1, moves in ps:

================  ================  =================  =================  =================  =================
ports             arc               SS, late           SS, early          FF, late           FF, early
================  ================  =================  =================  =================  =================
rendered in       hold              +29.3 to +35.1                        +17.2 to +20.0
rendered in       setup             +20.7 to +28.5                        +15.9 to +20.6
rendered ready    clock to output   +13.3 to +13.4     -16.3 to -14.0     +7.6 to +7.7       -8.4 to -6.8
captured in       hold              +29.7 to +33.8                        +17.4 to +19.2
captured in       setup             +24.4 to +27.5                        +18.1 to +20.2
defect out        clock to output   +13.2 to +13.7     -159.9 to -16.8    +7.6 to +7.9       -122.8 to -8.4
defect ready      hold              +31.2 to +32.4                        +18.2 to +19.1
defect ready      setup             +27.9 to +28.1                        +19.5 to +20.6
scan in           hold              +25.0 to +32.8                        +15.4 to +18.7
scan in           setup             +19.3 to +27.9                        +12.1 to +19.8
scan out          clock to output   +10.7 to +13.6     -23.0 to -10.1     +5.7 to +7.8       -11.6 to -5.0
ring in           hold              +23.0 to +28.0                        +13.4 to +16.2
ring in           setup             +20.0 to +42.6                        +12.2 to +29.5
ring out          clock to output   +10.6 to +10.7     -14.7 to -14.6     +5.7 to +5.7       -8.0 to -7.8
resets            hold              new                                   new
resets            setup             +15.8 to +20.9                        +9.6 to +13.5
clocks            latency, max      +10.0 to +14.7                        +5.2 to +10.4
clocks            latency, min      -0.0 to -0.0                          -0.0 to -0.0
================  ================  =================  =================  =================  =================

The 1,250 MHz grade, moves in ps:

================  ================  =================  =================  =================  =================
ports             arc               SS, late           SS, early          FF, late           FF, early
================  ================  =================  =================  =================  =================
rendered in       hold              +29.5 to +34.9                        +17.2 to +19.9
rendered in       setup             +22.4 to +28.7                        +16.7 to +20.9
rendered ready    clock to output   +13.4 to +13.7     -19.1 to -15.1     +7.8 to +7.9       -9.5 to -7.2
captured in       hold              +30.1 to +34.9                        +17.7 to +19.9
captured in       setup             +24.7 to +28.8                        +18.3 to +20.8
defect out        clock to output   +13.3 to +13.7     -164.7 to -19.1    +7.7 to +7.9       -116.1 to -9.6
defect ready      hold              +31.0 to +32.6                        +18.2 to +19.1
defect ready      setup             +27.7 to +27.8                        +19.4 to +20.5
scan in           hold              +24.2 to +33.8                        +16.1 to +19.1
scan in           setup             +19.1 to +28.5                        +11.8 to +20.0
scan out          clock to output   +10.4 to +13.7     -16.0 to -10.0     +5.6 to +7.9       -8.4 to -5.0
ring in           hold              +22.1 to +27.6                        +12.9 to +16.0
ring in           setup             +19.7 to +39.1                        +12.0 to +25.4
ring out          clock to output   +10.2 to +10.2     -18.5 to -18.4     +5.4 to +5.5       -10.4 to -10.3
resets            hold              new                                   new
resets            setup             +16.0 to +21.1                        +9.8 to +13.6
clocks            latency, max      +9.5 to +14.8                         +5.0 to +10.4
clocks            latency, min      -0.0 to -0.0                          -0.0 to -0.0
================  ================  =================  =================  =================  =================

The check arcs moved by the block's derates on its internal latency and
data delay and by the pessimistic ends of the transition ranges. The
latest clock-to-output moved by the 60 ps clock transition. On 1.0 the
earliest change at ``m_defect_tdata`` comes up to 160 ps (SS) and 123 ps
(FF) before the committed arc, which a top had to use for hold. The resets have hold
arcs that the committed models lacked, since the new models drop the
block's false hold paths on them.

Top clock path
==============

``make top-clock`` and its ECO and grade forms passed on all three
layouts. The 1.0 report read::

    SS: top path insertion 418.0 ps late, 372.3 ps early; transition at the clk pin 59.9 ps rise, 48.1 ps fall
    SS     setup      51.076     54.330     +3.253
    SS     hold       28.984     32.237     +3.253
    FF     setup     410.390    410.390     +0.000
    FF     hold       14.961     14.990     +0.029
    SS hold  over 12931 endpoints: ... 0 lose more than 0.1 ps, 3654 gain more than 1 ps
    PASS internal setup and hold behind the top clock path are met at SS and FF

The figures of all three layouts are given in the integration notes,
section 8.6. ``make top-clock-fails`` read -33.7 ps of hold at FF with
pessimism removal off, and failed as it must.

Not done
========

The release bars were not applied to this build, since the run with them
stopped at the flags. The models were not read at a real top.
