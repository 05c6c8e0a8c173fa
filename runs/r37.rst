=====================================================================
r37 : release run of 1.4, the four layouts signed off
=====================================================================

Commit 8ba8cfd was cloned into an empty release folder beside the
specification's locked limits, with an empty build folder of its own, and
``make signoff SIGNOFF_FLAGS=--release`` ran under the minimal environment
of run r21 (``env -i`` with an empty HOME). It built the layouts of
release 1.0, the 1.1 ECO, the 1,250 MHz grade and the compact derivative
with their views, three at a time, and ran the four configurations and
every own check as four parts side by side, in 87 minutes. The later
commits change documents and run records only.

Result
======

::

    SIGNOFF PASS kindula_ddc: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS kindula_ddc_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS kindula_ddc_1250: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS kindula_ddc_compact: 31 passed; not applicable: frozen, antenna, levels
    own checks failed: 0

All 38 own checks passed: 10 on release 1.0, 11 on the 1.1 ECO with the
digests, 9 on the grade and 8 on the compact (scan shift through every
chain, clock trees and their fault, loop groups, floorplan and scan
targets on the final layout, the outline fault, the views check with its
model comparisons, and the top clock measurement). The ECO's and the
compact's shift simulations, which had shared a folder in r36, both
passed. In each configuration the lock, rebuilt, faults, goals and record
checks passed; the compact's record check compared 16 figures with the row
written in r35.

Layouts
=======

The final DEF and netlists of the four layouts equal the eight digests of
views/release_digests.sha256: those of 1.0, 1.1 and the grade from r19,
r25 and r31, and the compact's from r36, which equal r35's (8 of 8), and
the digest check failed on its planted fault in the 1.1, grade and compact
netlists. The compact's LEF and four timing models equal the committed
views/compact byte for byte.

Compact figures (equal to r35)::

    setup +6.2 ps at SS      hold +37.1 ps SS, +17.4 ps FF     loops +44.9 / +92.8 ps at SS
    IR VDD 1.62%, VSS 1.36%  power 39.82 mW at TT              die 12,889 um2
    views check: 4,624 figures per corner, 0 optimistic, 0 too pessimistic
    top clock path: FF hold +17.36 ps behind it and alone
