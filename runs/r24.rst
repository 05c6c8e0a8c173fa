====================================================================
r24 : clean release run of the mirroring fix, before the new views
====================================================================

Commit c604ed3, the first with the clock-tree repair's mirroring in a
session of its own (run r23), was cloned into an empty release folder
beside the specification's locked limits, with an empty build folder of
its own, and ``make signoff SIGNOFF_FLAGS=--release`` ran
under the minimal environment of r21. The commit still held the two rows
of signoff/pending and r21's Liberty in views/1.1. The run took 83 minutes,
and for its last 40 it shared the machine with run r25.

The 1.0 rebuild
===============

Every database up to 4_1_cts was byte-identical to r19's, the new
4_2_cts_repair.odb too (e777b985), and so was the final DEF (md5
2140b9f6). The sign-off figures equalled r19's (setup +51.076 ps, hold
+14.961 ps at FF). The rebuilt LEF and both Liberty files were equal to
the committed views, so the only failure of the 1.0 configuration was the
pending row that no longer had a miss under it::

    FAIL  rebuilt      3 of 4 items passed, 0 s
            fail pending/*: nothing fails under the pending row kindula_ddc:rebuilt: remove the row
    SIGNOFF FAIL kindula_ddc (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, antenna, levels

The ECO
=======

The ECO removed the same 172 gates and gave a final DEF (md5 4cc69431)
and two Liberty files byte-identical to those of the trial r20 and of the
ECO run of r23, so they differed from the r21 Liberty that the commit held
(70 SS and 47 FF entries, as r21 against r20)::

    SIGNOFF FAIL kindula_ddc_eco (not signed off): 31 passed; failed: rebuilt; not applicable: antenna, levels

Every own check passed on both layouts; ``own checks failed: 2`` counts
the two verdicts. Its figures are those of r20: 297 added, 172 removed, 0
moved, 561 nets rerouted, setup +50.773 ps, hold +14.042 ps at FF.

Conclusion
==========

The split stage repeats r19 in a clean checkout, so commit 5c3b34d removed
the pending rows and committed the 1.1 Liberty of r23, which r24 had
rebuilt byte for byte. Run r25 judged that commit.
