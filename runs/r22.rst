====================================================================
r22 : second release run of 1.1, a rebuild that did not repeat r21
====================================================================

Commit 6e0229d, which then held the Liberty of both releases from run r21,
was cloned into an empty release folder beside the specification's locked
limits, with an empty build folder of its own, and ``make signoff
SIGNOFF_FLAGS=--release`` ran under the same minimal environment as r21 in
a folder of the same name length.

The 1.0 rebuild
===============

Every database up to the clock tree (4_1_cts) was byte-identical to r21's.
The clock-tree repair was the first stage to differ, as in run r15, and the
1.0 hold ECO then found another start::

    r21: worst slack min 7.24   Found 228 endpoints   Inserted 143 hold buffers
    r22: worst slack min 7.92   Found 232 endpoints   Inserted 156 hold buffers

The final 1.0 layout read setup +48.4 ps and hold +15.0 ps in the flow's
own report (r21: +50.9 and +15.0). Its Liberty differed from r21's in 112
SS and 318 FF entries beyond the rebuilt check's 1% or 0.5 ps, by up to
79 ps in port constraint arcs. The ECO's transplant removed the same 172
gates as r20 and r21, so its stage check passed on this layout too.

Result
======

Both configurations failed only ``rebuilt``, against the Liberty of r21
that the commit held::

    SIGNOFF FAIL kindula_ddc (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, antenna, levels
    SIGNOFF FAIL kindula_ddc_eco (not signed off): 31 passed; failed: rebuilt; not applicable: antenna, levels
    fail views/kindula_ddc_SS.lib: 128 entries differ from build/handoff/kindula_ddc_SS.lib
    fail views/1.1/kindula_ddc_SS.lib: 102 entries differ from build/eco/handoff/kindula_ddc_SS.lib

The ECO on this layout added 299 cells (8 hold buffers in the repair, for
12 endpoints), removed 172, moved none and rerouted 574 nets, inside the
goals. Sign-off read setup +48.1 ps, hold +21.8 ps at SS and +14.6 ps at FF
for release 1.1 (1.0 of this run: +48.4, +21.2 and +14.9 ps). Every own check
passed on both layouts (the run's ``own checks failed: 2`` counts the two
sign-off verdicts). The run took 81 minutes.

Conclusion
==========

Equal folders and one minimal environment did not make two clean builds
equal, so no committed Liberty can pass the ``rebuilt`` check of every
clean rebuild. The item stands in signoff/pending for both configurations.
The cause of the difference between r21 and r22 is not found; the only
known differences are the time of the run, the load of the machine (r21
shared it with a CI run) and the files that r21 had left in the run's HOME.
