====================================================================
r30 : first release run of 1.2, one own check lost to a race
====================================================================

Commit e0dbeeb was cloned into an empty release folder beside the
specification's locked limits, with an empty build folder of its own, and
``make signoff SIGNOFF_FLAGS=--release`` ran under the minimal environment
of run r21. It built the layouts of release 1.0, the 1.1 ECO and the
1,250 MHz grade (two make jobs), then ran the three sign-off configurations
and their own checks as three parts side by side, in 76 minutes.

Result
======

All three configurations signed off:

::

    SIGNOFF PASS kindula_ddc: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS kindula_ddc_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS kindula_ddc_1250: 31 passed; not applicable: frozen, antenna, levels
    own checks failed: 1

The final DEF and netlists of 1.0 and 1.1 equalled the digests of r19 and
r25 (``release_digests``, 4 of 4), and the digest check failed on its
planted fault as it must. The grade's final DEF and netlist, LEF and both
Liberty files were byte-identical to those of the trial r29, so its figures
are r29's: setup +18.2 ps at SS, hold +16.0 ps at FF and +27.7 ps at SS,
loops +30.5 and +40.2 ps at SS, IR drop 1.73% on VDD and 2.32% on VSS, and
44.5 mW at TT.

The failed own check
====================

``eco_scan_shift`` failed with ``SCAN FAIL: build/flow/6_final.chains is
missing``. The ECO's shift simulation read the chain list that the 1.0
shift simulation copies, and with the parts side by side it ran about three
minutes before that copy was made. The simulation itself did not run. The
rule now reads the stitched list of 1.0 (commit 4e3f501), whose content the
copy repeats. Run by hand on this run's ECO layout with that list, the
simulation printed ``SCAN PASS``. The release run r31 ran again on the
fixed commit.
