=====================================================================
r36 : first release run of 1.4, four layouts, one own check lost
=====================================================================

Commit a45973b was cloned into an empty release folder beside the
specification's locked limits, with an empty build folder of its own, and
``make signoff SIGNOFF_FLAGS=--release`` ran under the minimal environment
of run r21 (``env -i`` with an empty HOME). It built the layouts of
release 1.0, the 1.1 ECO, the 1,250 MHz grade and the compact derivative
with their views, three at a time, and ran the four configurations and
every own check as four parts side by side, in 88 minutes. CI of the same
commit ran beside it at low priority for 11 minutes.

Result
======

::

    SIGNOFF PASS kindula_ddc: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS kindula_ddc_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS kindula_ddc_1250: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS kindula_ddc_compact: 31 passed; not applicable: frozen, antenna, levels
    own checks failed: 1

37 of the 38 own checks passed; ``eco_scan_shift`` failed. The compact's
record check compared its figures with the row written in r35 and
passed.

Cause of the failure
====================

The shift simulation (tb/scan/run.sh) works in build/scan/sim under the
tree it is run from. The ECO's simulation runs the patched copy of release
1.1 (build/eco/src), and the compact's ran the same copy, so both used
build/eco/src/build/scan/sim. The compact's started at 18:22:33 and
emptied the folder while the ECO's was compiling; the ECO's ended at
18:23:09 without a verdict, and the compact's passed (SCAN PASS, every
chain shifted). Commit 8ba8cfd runs the compact's simulation from a copy
of the scan bench in build/compact/scan_src. This is the kind of ordering
fault that r30 found between the ECO and the 1.0 part.

Layouts
=======

- The final DEF and netlists of 1.0, 1.1 and the grade equal the digests
  of r19, r25 and r31 (6 of 6), and the digest check failed on its planted
  fault.
- The compact's final DEF and netlist equal those of the closure run r35
  byte for byte (sha256 08d39e80... and 82c6b1b0...), and its LEF and four
  timing models equal the committed views/compact. Commit 8ba8cfd adds
  the two digests to views/release_digests.sha256; on this build
  ``make check-digests`` gives 8 of 8 and ``make check-digests-fails``
  fails on the changed 1.1, grade and compact netlists.
- The compact's figures equal those of r35: setup +6.2 ps at SS, hold
  +37.1 ps at SS and +17.4 ps at FF, IR 1.62% on VDD and 1.36% on VSS,
  39.82 mW on the workload.

The release run r37 repeats this one on 8ba8cfd.
