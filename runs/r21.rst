====================================================================
r21 : first release run of 1.1, failed on the committed Liberty
====================================================================

Commit bf3029b was cloned into an empty release folder beside the
specification's locked limits, with an empty build folder of its own, and
``make signoff SIGNOFF_FLAGS=--release`` ran under a minimal environment (``env
-i`` with PATH, FLOW_HOME, PDK_ROOT, PYTHON_EXE, HOME and TMPDIR). It
rebuilt release 1.0, built the ECO of release 1.1 on the 1.0 final
database, and signed off both, in 85 minutes.

Result
======

Both configurations failed one check, ``rebuilt``, and passed every other
check and every own check::

    SIGNOFF FAIL kindula_ddc (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, antenna, levels
    SIGNOFF FAIL kindula_ddc_eco (not signed off): 31 passed; failed: rebuilt; not applicable: antenna, levels
    own checks failed: 2

The LEF of both releases equalled the committed one. The Liberty did not::

    fail views/kindula_ddc_SS.lib: 4 entries differ from build/handoff/kindula_ddc_SS.lib:
      kindula_ddc/ring_capture/timing/rise_constraint/values (325.36609 against 321.44003), ...
    fail views/1.1/kindula_ddc_SS.lib: 70 entries differ from build/eco/handoff/kindula_ddc_SS.lib: ...

Cause
=====

The 1.0 rebuild was not byte-identical to r19. Every stage to the clock
tree gave the same logs, and from the clock tree repair on the layout
differed in a few repair buffers, as run r15 found for another environment:
the final DEF had two more components, the 1.0 hold ECO found 228 endpoints
under its margin where r19 found 229, and setup read +50.9 ps where r19
read +51.1 ps. The committed 1.0 Liberty came from r17 and r19, and the
committed 1.1 Liberty from the trial r20, which ran on r19's database in
the working folder. Constraint arcs of ``ring_capture`` and ``scan_in[7]``
moved by up to 4 ps, beyond the rebuilt check's 1% or 0.5 ps.

Every other figure lay within the record's 2% of runs/signoff.csv, and the
ECO removed the same 172 gates as r20, so its stage check passed.

What followed
=============

The Liberty of both releases was first committed from this run (commit
6e0229d), and the release was run again as r22 from a clean clone in a
folder of the same name length with the same environment, which had
repeated a build byte for byte before (r17 and r18). It did not: r22's 1.0
hold ECO inserted 156 hold buffers where this run inserted 143, and its
Liberty moved by up to 79 ps in port constraint arcs. No committed Liberty
can match every clean rebuild, so the ``rebuilt`` item of each
configuration stands in signoff/pending. The committed 1.0 views went back
to those of r19, and views/1.1 keeps the Liberty of this run.

Figures
=======

The table gives the main sign-off figures of the run.

===============================  ==============  ==============
figure                           1.0             1.1 (ECO)
===============================  ==============  ==============
setup, worst at SS (func)        +50.9 ps        +50.6 ps
setup, worst at SS (shift)       +121.2 ps       +121.2 ps
hold, worst at SS                +21.9 ps        +21.5 ps
hold, worst at FF                +15.0 ps        +14.9 ps
loop beam 0, SS / FF             +90.5 / +432.5  +90.6 / +432.5
loop beam 1, SS / FF             +74.6 / +410.5  +74.9 / +410.6
placed cells                     38,162          38,286
cells added / removed            \-              296 / 172
cells resized / moved            \-              0 / 0
nets rerouted                    \-              565
IR drop, VDD / VSS               2.01 / 2.43 %   2.01 / 2.43 %
SLVT share                       7.6 %           7.7 %
===============================  ==============  ==============

In the ECO, the transplant added 291 cells, removed 172 and routed 362
nets again, and the repair found 9 endpoints under 15 ps of hold, added 5
hold buffers and routed 10 nets again.
