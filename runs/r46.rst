==================================
r46 : release run of 1.6
==================================

Commit 159c9b1 was cloned into an empty folder beside the specification's
locked limits, with build/ linked to an empty folder, and ``env -i`` with an
empty HOME ran ``make signoff SIGNOFF_FLAGS=--release``. It built the five
layouts at ``make -j 4`` and ran the sign-off command and the own checks as
five parts, from 14:51 to 16:54 UTC (123 minutes). The first minutes
overlapped the end of a CI run.

::

    SIGNOFF PASS kindula_ddc: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS kindula_ddc_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS kindula_ddc_1250: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS kindula_ddc_compact: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS kindula_ddc_lp: 31 passed; not applicable: frozen, antenna, levels
    check_digests: 10 of 10 files equal their releases
    own checks failed: 0

The ten final DEF and netlist files equal those of r44, so the committed
timing models (``rebuilt``) and the record rows of r45 (``record``, within
2%) held for every configuration, and the figures of r45 are those of this
run.
All 68 own checks passed: 17 in the part of release 1.0, 15 in that of
release 1.1, 9 for the grade, 8 for the compact and 19 for the low-power
build.

The random-start and snapshot checks ran on the RTL of 1.0, 1.1 and the
low-power build and on their final netlists, and failed as they must on
the reverted crossings, in RTL and in a netlist synthesized from them.
Sign-off's gatesim ran the ``errors`` and ``directed`` runs on the
synthesized and final netlists of each configuration from three random
starts and from all ones.
