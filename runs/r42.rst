======================================================================
r42 : release run of 1.5, and r43, its sign-off part again at 7600d26
======================================================================

r42
===

Commit 3449b79 was cloned into an empty folder beside the specification's
locked limits, with build/ linked to an empty folder, and ``env -i`` with an
empty HOME ran ``make signoff SIGNOFF_FLAGS=--release``. It built the five
layouts at ``make -j 4`` and ran the sign-off command and the own checks as
five parts, in 106 minutes (01:38 to 03:24 UTC).

::

    SIGNOFF PASS kindula_ddc: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS kindula_ddc_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS kindula_ddc_1250: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS kindula_ddc_compact: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS kindula_ddc_lp: 31 passed; not applicable: frozen, antenna, levels
    check_digests: 8 of 8 files equal their releases
    own checks failed: 1

The low-power build's final DEF and netlist equal those of trial r40
(sha256 3ed50c43... and 90f20a5d...), so its record row of r41 and its
committed views held (``record`` 17 of 17, ``rebuilt`` 5 of 5). The four
released layouts equalled the digests of r19, r25, r31 and r36.

52 of the 53 own checks passed. ``lp_views`` failed one item:

::

    FAIL sdc_shift  0 unmatched, 52 check_setup lines (8628 unconstrained
    endpoints, 8178 excluded as captured and 398 as launched by registers
    behind the 146 clock gates whose SE is held at 1)
    info sdc_shift finding: unconstrained u_back0.u_comparator.flag_even_q$_DFF_P_/D

OpenSTA passes no edge through a clock gate whose test enable is held at 1,
so in shift the registers behind such a gate are neither launched nor
captured, and the sign-off command times them itself. The views check
excluded an unconstrained endpoint as launched only where its data came
through buffers straight from such a register. The low-power build's
comparator test stage, left ungated for the fault cases, takes its data
through the comparison logic from gated stages, so 52 of its endpoints
were findings. The same check had not been read to its end on trial r40,
where it fails the same way.

Commit 7600d26 excludes an endpoint as launched when every start of its
data cone is such a register. On r42's hand-off views the low-power build's
check then passed (450 excluded as launched), release 1.0's passed, and
the 1.0 fault ``views_sdc_delay`` (an output of the shift view left without
its delay) still failed with ``finding: unconstrained scan_out[2]``.

r43
===

The clone of r42 was brought to commit 7600d26 (which changes the views
check, the digest list and its fault, and documents) and ran
``scripts/signoff.sh`` with ``SIGNOFF_FLAGS=--release`` on r42's layouts,
the second half of ``make signoff``. A whole new release run did not fit in
the session.

It ran from 03:28 to 04:12 UTC (44 minutes) and gave SIGNOFF PASS for the
same five configurations with the same counts (31, 32, 31, 31 and 31
passed), and ``own checks failed: 0``, 53 of 53. The views check of the
low-power build passed with 450 endpoints excluded as launched, and
``check_digests`` gave 10 of 10 with the low-power build's DEF and netlist
in the list; its fault, which now changes the low-power netlist too, failed
as it must.
