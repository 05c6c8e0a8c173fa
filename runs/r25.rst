====================================================================
r25 : release run of 1.1, SIGNOFF PASS for both releases
====================================================================

Commit 5c3b34d was cloned into an empty release folder beside the
specification's locked limits, with an empty build folder of its own, and
``make signoff SIGNOFF_FLAGS=--release`` ran under the minimal environment
of r21 (``env -i`` with PATH, FLOW_HOME, PDK_ROOT, PYTHON_EXE, an empty
HOME and TMPDIR). It rebuilt release 1.0 from synthesis to GDS and views,
built the ECO of release 1.1 on the 1.0 final database, and signed off both,
in 83 minutes. For its first 40 minutes it shared the machine with run r24,
and a CI check of the same commit ran beside it.

Result
======

::

    SIGNOFF PASS kindula_ddc: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS kindula_ddc_eco: 32 passed; not applicable: antenna, levels
    own checks failed: 0

Every own check passed on both layouts: scan_shift, four_state,
clock_trees, clock_report_fault, loop_groups, final_targets and views, and
for the ECO eco_removed and the same seven on its layout. In the ECO's
configuration lock (1 of 1), frozen (10 of 10), goals (7 of 7), equiv,
rtl, gatesim (24 of 24), mutants, faults (3 of 3), rebuilt (3 of 3) and
record (16 of 16) passed. The record check compared the run's figures with
runs/signoff.csv, which holds those of the trial r20; they were equal, so
the file was not written again.

The 1.0 final DEF (md5 2140b9f6) equals r19's, and the ECO's final DEF
(md5 4cc69431) equals that of r20, r23 and r24. Both rebuilt checks thus
found the committed LEF and Liberty of views/ and views/1.1 equal.

Figures
=======

==============================  ======================  ======================
figure                          release 1.0             release 1.1
==============================  ======================  ======================
setup, worst at SS (func)       +51.076 ps              +50.773 ps
hold, worst at SS / FF          +21.520 / +14.961 ps    +21.229 / +14.042 ps
setup, shift at SS              +120.543 ps             +120.543 ps
loop groups at SS, beam 0 / 1   +90.5 / +74.4 ps        +90.6 / +74.6 ps
loop groups at FF, beam 0 / 1   +432.5 / +410.4 ps      +432.5 / +410.5 ps
IR drop, worst rail             2.434 %                 2.434 %
cells placed                    38,163                  38,288
SLVT share                      2,900 (7.6 %)           2,933 (7.7 %)
ECO cells added / removed       .                       297 / 172
ECO cells moved, nets rerouted  .                       0 / 561
power on the workload (TT)      39.68 mW                39.70 mW
==============================  ======================  ======================

The loop figures are from the run's own loop reports of each layout
(flow/reports and eco/flow/reports, loop_slow.rpt and loop_fast.rpt).
