================================================================
r33 : release run of 1.3, the timing models of all three layouts
================================================================

Commit da86221 was cloned into an empty release folder beside the
specification's locked limits, with an empty build folder of its own, and
``make signoff SIGNOFF_FLAGS=--release`` ran under the minimal environment
of run r21. It built the layouts of release 1.0, the 1.1 ECO and the
1,250 MHz grade with their views and timing models, and ran the three
configurations and every own check, in 94 minutes. The three record runs
of r32 and CI ran beside it for part of the time, which made it slower
than r32 (71 minutes). The later commits change
documents and run records only.

Result
======

::

    SIGNOFF PASS kindula_ddc: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS kindula_ddc_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS kindula_ddc_1250: 31 passed; not applicable: frozen, antenna, levels
    own checks failed: 0

All 31 own checks passed, among them the new ones: the views check with
its model comparisons on each layout (views, eco_views, grade_views), its
fault cases (views_faults), the top clock measurement on each layout
(top_clock, eco_top_clock, grade_top_clock) and its fault
(top_clock_fault). The lock, rebuilt, faults and record checks passed in
each configuration.

The final DEF and netlists of the three layouts equalled the digests of
r19, r25 and r31 (6 of 6), and the check failed on its planted fault in
the 1.1 and grade netlists. The twelve timing models that the run wrote
equal the committed ones byte for byte, so each configuration's rebuilt
check passed on its five views. The views check compared 4,624 figures per
corner on each layout with none optimistic and none beyond the tolerance,
and failed on its three planted faults as in r32. The top clock
measurement passed on each layout with the figures of r32, and failed
with pessimism removal off.

Not done
========

The models were not read at a real top, and no whole sign-off run of a top
read the paired-corner fragment.
