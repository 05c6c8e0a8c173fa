====================================================================
r19 : release 1.0
====================================================================

The release run cloned commit e117cc7 into an empty folder beside the
specification's locked limits, with a folder name of the same length as
those of r17 and r18, and ran ``make signoff SIGNOFF_FLAGS=--release`` alone
on the machine. The commit differs from the flow of r17 only in the
committed timing models and in documents. The run took 67 minutes. The
sign-off command, with the release bars, gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  faults       9 of 9 items passed, 72 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS kindula_ddc: 31 passed; not applicable: frozen, antenna, levels

and every own check passed::

    PASS scan_shift
    PASS four_state
    PASS clock_trees
    PASS clock_report_fault
    PASS loop_groups
    PASS final_targets
    PASS views
    own checks failed: 0

Every database up to 4_2_cts_repair, the final DEF, the final netlist, the
LEF and both timing models were byte-identical to those of r17, so the
rebuilt check compared the committed views with equal files and the record
check found every figure equal to those that r17 recorded. A second
sign-off run on the build of r19 with ``--record`` (SIGNOFF PASS, 30
passed) then wrote runs/signoff.csv again, byte-identical to the file that
r17 had recorded.

Results
=======

The following table gives the release figures, the sign-off command's
unless the project's own report is named.

=================================  ==========================================
figure                             r19
=================================  ==========================================
setup, worst at SS (func)          +51.1 ps, TNS 0
setup, worst at SS (shift)         +120.5 ps
hold, worst at SS / FF (func)      +21.5 / +15.0 ps
hold, worst at SS / FF (shift)     +21.5 / +15.0 ps
loop_beam0 setup SS / FF           +90.5 / +432.5 ps (loop report)
loop_beam1 setup SS / FF           +74.4 / +410.4 ps (loop report)
clk insertion and skew at SS       217.7 to 257.6 ps, 39.9 ps (clock report)
static IR drop, VDD / VSS          2.01% / 2.43%
power on the workload at TT        39.7 mW, 29.4 mW of it the SRAMs
synthesized / placed cells         34,560 / 38,163
die                                15,654 um2 (goal at most 15,660)
SLVT share                         7.6% (floorplan check)
DRC markers judged / router        0 / 0
views check at SS and FF           241 figures each, worst -0.33 ps
=================================  ==========================================

Nothing failed. Not checked by this run: the views at a real top, the
flat-timing hold penalty at a top, and the SRAMs beyond their typical
views, as listed in the README.
