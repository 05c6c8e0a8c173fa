====================================================================
r31 : release run of 1.2, the 1,250 MHz grade beside 1.0 and 1.1
====================================================================

Commit 4e3f501, which reads 1.0's stitched chain list in the ECO's shift
simulation (run r30), was cloned into an empty release folder beside the
specification's locked limits, with an empty build folder of its own, and
``make signoff SIGNOFF_FLAGS=--release`` ran under the minimal environment
of run r21 (``env -i`` with PATH, FLOW_HOME, PDK_ROOT, PYTHON_EXE, an
empty HOME and TMPDIR). It built the layouts of release 1.0, the 1.1 ECO
and the grade, and ran the three configurations and their own checks, in
78 minutes. CI ran at low priority beside it for part of the time.

Result
======

::

    SIGNOFF PASS kindula_ddc: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS kindula_ddc_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS kindula_ddc_1250: 31 passed; not applicable: frozen, antenna, levels
    own checks failed: 0

All 25 own checks passed. The ECO's shift simulation, which had failed in
r30, passed. The digest check found the final DEF and netlists of 1.0 and
1.1 equal to those of r19 and r25 (4 of 4) and failed on its planted
fault. The grade's final DEF (sha256 1b0c5d8e...) and netlist, its LEF and
both Liberty files were byte-identical to those of the trial r29 and of
r30, and its LEF equals views/kindula_ddc.lef.

The main figures are given below. Those of 1.0 and 1.1 equal r19's and
r25's.

=========================  ==============  ==============  ===================
figure                     1.0             1.1             1,250 MHz grade
=========================  ==============  ==============  ===================
clk period                 888.88 ps       888.88 ps       800 ps
setup at SS                +51.1 ps        +50.8 ps        +18.2 ps
hold, worst (FF)           +15.0 ps        +14.0 ps        +16.0 ps
IR drop, worst rail        2.43%           2.43%           2.32%
power at TT                39.7 mW         39.7 mW         44.5 mW
=========================  ==============  ==============  ===================

Not done
========

The grade's views were not read at a real top, and the run did not
measure the flat-timing hold penalty that the integration notes assume.
