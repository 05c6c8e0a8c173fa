.. ============================================================================
.. release.rst : release notes of Kindula-DDC 1.0 to 1.6
.. ============================================================================

==============================
Kindula-DDC release notes
==============================

Release 1.0 of Kindula-DDC is the flat ASAP7 block built from commit
e117cc7 by the clean-checkout run r19. The run cloned that commit into an
empty folder beside the specification's locked limits and ran ``make
signoff SIGNOFF_FLAGS=--release``, which rebuilt every stage from synthesis
to GDS and the hand-off views, then ran the sign-off command with the
release bars and the project's own checks. The sign-off command gave SIGNOFF PASS with 31 checks passed and frozen,
antenna and levels not applicable, and every own check passed, so release
1.0 is signed off. Release 1.1 (section 5) changes the comparator's
threshold test by an ECO on this layout, and is signed off by the release
run r25. Release 1.2 (section 6) adds a 1,250 MHz grade with the function
of release 1.1, built anew in the same slot, while releases 1.0 and 1.1
stay as released and form the 1,125 MHz grade. Release 1.3 (section 7)
replaces the timing models of all three layouts with late and early models
that a top can use for setup and hold, and is signed off by the release run
r33 on commit da86221.

1. Hand-off views
=================

The views below are written by ``make handoff`` into build/handoff from the
final layout, and ``make signoff`` writes them as part of its run. The LEF
and the two timing models are also committed in views/, and the sign-off
run's rebuilt check found the rebuilt files equal to the committed ones.

=========================  ===========  ==========================================
file                       target       contents
=========================  ===========  ==========================================
kindula_ddc.gds            handoff      layout, with empty SRAM cells
kindula_ddc.lef            lef          abstract, committed as views/kindula_ddc.lef
kindula_ddc.v              netlist      final netlist, without fill and tap cells
kindula_ddc_SS.spef        spef         parasitics for SS (maximum RC)
kindula_ddc_FF.spef        spef         parasitics for FF (minimum RC)
kindula_ddc_func.sdc       sdc          functional constraints
kindula_ddc_shift.sdc      sdc          scan shift constraints
kindula_ddc_SS.lib         lib          timing model at SS, committed in views/
kindula_ddc_FF.lib         lib          timing model at FF, committed in views/
=========================  ===========  ==========================================

ASAP7 has one set of extraction rules, so both SPEF files are the same
extraction. The timing models are un-derated and written with unloaded
outputs and a 10 ps transition at every input. ``make check-views`` read
them back in the release run and found their setup, hold and latest
clock-to-output within 3 ps or 2% of flat timing at SS and FF. Release 1.3
(section 7) replaces these models with a late and an early model at each
corner. The Kindula-DDC integration notes give the pins, clocks, budgets, supply points,
resets, scan chains and ring frame that the top needs.

2. Figures
==========

The main figures of the release run are given below. The README's table of
targets gives the rest.

==============================  ==========================================
figure                          release run r19
==============================  ==========================================
setup, worst at SS              +51.1 ps, TNS 0
hold, worst in any mode         +15.0 ps at FF, +21.5 ps at SS
loop groups at SS               beam 0 +90.5 ps, beam 1 +74.4 ps
static IR drop                  VDD 2.01%, VSS 2.43% (limit 3%)
power on the workload at TT     39.7 mW (SRAMs estimated)
cells, synthesized and placed   34,560 and 38,163
die                             152.172 x 102.870 um (15,654 um2)
SLVT share                      7.6%
throughput                      4.000 pixels per cycle, bit-exact
==============================  ==========================================

3. Changes since the first sign-off
===================================

The first sign-off (run r13) had a worst hold slack of +7.6 ps, and its
clean rebuild (run r14) +5.3 ps. Release 1.0 adds the following.

- A hold ECO on the routed database repairs to 15 ps on extracted
  parasitics (run r16), so every mode keeps at least 10 ps at both corners.
- The hand-off views are written per corner and mode, committed where a
  rebuild must repeat them, and read back by ``make check-views``.
- The bench checks every field of overflow records, the merge's order, the
  counts of a status clear, and each reset started in every cycle of a
  settings transfer and of a status snapshot (runs merge and crossing).
- The specification gives the size of each unit from a hierarchical
  synthesis, and the limits hold the corrected size and the die area.

4. Open items
=============

Nothing is pending: the project has no signoff/pending file. The known weaknesses are listed in the README
under Open items. The ones that concern the top are these.

- The views have not been read at a real top.
- The timing models of release 1.0 held the latest clock-to-output only,
  with the earliest change at ``m_defect_tdata`` up to 138 ps sooner at SS.
  Release 1.3 (section 7) replaces them with late and early models.
- The hold penalty at a top, first assumed at 4 to 6 ps, was measured in
  release 1.3 (section 7).
- The IR figure holds only for the supply points of the integration notes,
  section 7.

5. Release 1.1
==============

5.1 Change
----------

Release 1.1 flags a column when the magnitude of its residual is at least
16 t, where release 1.0 flags it only when the magnitude exceeds 16 t. The
Kindula-DDC interface specification gives both tests in section 3.3.
Records therefore differ from those of release 1.0 only where a residual's
magnitude equals 16 t exactly. A beam enabled with t = 0 reports every
column of each line, as one run of 1,024 pixels. Ports, ring frame, record
format, latency and settings are unchanged.

Release 1.1 was built from commit 5c3b34d by the release run r25, the same
``make signoff SIGNOFF_FLAGS=--release`` run that rebuilt release 1.0 from
a clean checkout beside the specification's locked limits. It is an ECO on
the final database of release 1.0, made by the stages of the Kindula-DDC
design specification, section 11, and judged with its own configuration.
Both configurations gave SIGNOFF PASS (release 1.0: 31 passed, with frozen,
antenna and levels not applicable; release 1.1: 32 passed, with antenna and
levels not applicable), and every own check passed on both layouts, so
release 1.1 is signed off. The 1.0 layout of r25 is byte-identical to that
of r19, and the ECO's to that of the trial run r20. The earlier release
runs r21 and r22 failed only the ``rebuilt`` check, because the clock-tree
repair did not repeat then (section 5.3).

5.2 ECO figures
---------------

The figures of the ECO stages are given below, from the trial run r20 and
from the release run r25, which built the same ECO layout byte for byte.

=====================================  ==============  ============================
figure                                 trial run r20   release run r25
=====================================  ==============  ============================
changed registers                      4               4
cells added by the transplant          291             291
gates removed by the transplant        172             172
nets routed again by the transplant    362             362
hold buffers added by the repair       6               6
nets routed again by the repair        12              12
=====================================  ==============  ============================

The main sign-off figures of release 1.1 are given below beside those of
release 1.0.

==============================  ======================  ==========================================
figure                          release 1.0, run r19    release 1.1, run r25
==============================  ======================  ==========================================
setup, worst at SS              +51.1 ps, TNS 0         +50.8 ps, TNS 0
hold, worst at FF / SS          +15.0 / +21.5 ps        +14.0 / +21.2 ps (goal at least +10 ps)
loop groups at SS, beam 0 / 1   +90.5 / +74.4 ps        +90.6 / +74.6 ps
static IR drop, VDD / VSS       2.01% / 2.43%           2.01% / 2.43%
cells placed                    38,163                  38,288
start cells moved               .                       0 (goal 0)
SLVT share                      7.6%                    7.7%
throughput                      4.000 pixels per cycle  4.000 pixels per cycle
==============================  ======================  ==========================================

5.3 Views
---------

``make eco-handoff`` writes the views of release 1.1 into build/eco/handoff
from the ECO's final layout, with the same targets and settings as those of
release 1.0 (section 1), and ``make handoff`` builds them too. The top must
read them again as given below.

=========================  ======================================================
file                       release 1.1
=========================  ======================================================
kindula_ddc.lef            equal to that of release 1.0 (views/kindula_ddc.lef),
                           compared by the ECO's rebuilt check
kindula_ddc.v              new
kindula_ddc_SS.spef        new
kindula_ddc_FF.spef        new
kindula_ddc_SS.lib         new, committed as views/1.1/kindula_ddc_SS.lib
kindula_ddc_FF.lib         new, committed as views/1.1/kindula_ddc_FF.lib
kindula_ddc.gds            new
kindula_ddc_func.sdc       same constraints, rewritten
kindula_ddc_shift.sdc      same constraints, rewritten
=========================  ======================================================

The LEF is unchanged because the ECO keeps outline, pins and obstructions,
so the top's floorplan and routing stay. In a build of the working folder
the two SDC files differed from those of release 1.0 only in the register
that the port delays reference and in the order of two derates. Pins,
clocks, port budgets, supply points, resets, scan chains and ring frame are
those of release 1.0, and the open items of section 4 concern release 1.1
as well.

Up to run r22 the Liberty did not repeat between clean rebuilds: the
mirroring step of the clock-tree repair gave one of several placements from
the same input (run r23), so r21 and r22 differed from r19 and from each
other, their Liberty by up to 4 and 79 ps. Since commit c604ed3 the
mirroring runs in a session of its own, and the clean runs r24 and r25
rebuilt the 1.0 layout of r19 and the ECO layout of r20 byte for byte,
with views equal to the committed ones: those of release 1.0 from r19 in
views/, those of release 1.1 from r20 in views/1.1. A top must still read
the Liberty, netlist, SPEF and GDS of one and the same build.

6. Release 1.2: the 1,250 MHz grade
===================================

6.1 Change
----------

Release 1.2 adds a second speed grade of the block, ``kindula_ddc_1250``,
closed at 800 ps (1.25 GHz) at SS with OCV and with hold met at FF. It has
the function of release 1.1, with its ports, ring frame, record format,
latency and settings, and sustains 5.0 Gpixel/s. It takes the slot of the
1,125 MHz grade at the top, with the core and die of release 1.0 at fixed
coordinates, the same pins, macro row and M8 and M9 mesh, so its LEF equals
that of release 1.0. It is a new implementation from synthesis on, built
from the sources of release 1.1 by the stages of release 1.0 with settings
of its own, as the Kindula-DDC design specification gives in section 12.
Its port budgets and what the top must provide are given in the Kindula-DDC
integration notes, section 11.

Releases 1.0 and 1.1 stay as released. The grade's constraints and settings
are kept in files that their build rules never read, and ``make signoff``
compares their final DEF and final netlists with the digests of the release
runs r19 and r25.

6.2 Views
---------

``make grade-handoff`` writes the views of the grade into
build/grade/handoff from its final layout, with the targets and settings of
section 1, and ``make signoff`` builds them too. The top must read them as
given below.

=========================  ======================================================
file                       release 1.2, the 1,250 MHz grade
=========================  ======================================================
kindula_ddc.lef            equal to that of release 1.0 (views/kindula_ddc.lef),
                           compared by the grade's rebuilt check
kindula_ddc.v              new
kindula_ddc_SS.spef        new
kindula_ddc_FF.spef        new
kindula_ddc_SS.lib         new, committed as views/1250/kindula_ddc_SS.lib
kindula_ddc_FF.lib         new, committed as views/1250/kindula_ddc_FF.lib
kindula_ddc.gds            new
kindula_ddc_func.sdc       new, at 800 ps with the grade's port budgets
kindula_ddc_shift.sdc      same constraints, rewritten
=========================  ======================================================

The netlist, SPEF and GDS are not committed. ``make grade-check-views``
reads the grade's views back with the check of release 1.0.

6.3 Sign-off
------------

The grade is judged by its own sign-off configuration, which includes the
grade's locked limits and names its design at 0.800 ns, its synthesized and
final netlists, its final database and its GDS. Its goals require at least
10 ps of hold slack, at most 70,000 synthesized cells, a die of at most
15,660 um2 and the bench's throughput. Its rebuilt LEF must equal
views/kindula_ddc.lef and its Liberty files those in views/1250/. Fault
cases require the bench at 0.800 ns to fail on the 1.0 threshold test and on
a test of the residual's integer bits alone, and the grade's floorplan check
to fail on a netlist above 56% of the fixed core.

``make signoff`` builds the layouts of releases 1.0 and 1.1 beside that of
the grade, runs the three sign-off configurations, and runs the own checks
on each layout, which for the grade are the scan shift simulation of every
chain, the four-state reset check, the clock trees and their seen-to-fail
case, the loop groups at SS and FF, the floorplan and scan targets with the
utilization fault, and the read-back of the views. CI adds the grade's
lock, design and bench checks at 0.800 ns, its flow through global
placement with its constraint and floorplan checks, the utilization fault
and the early sign-off of its placed database.

The trial run r29 gave every check of the grade's configuration a pass
but ``rebuilt`` and ``record``, before its views and figures were
committed. The release run r31 cloned commit 4e3f501 beside the
specification's locked limits and ran ``make signoff
SIGNOFF_FLAGS=--release``. It gave ``SIGNOFF PASS kindula_ddc_1250: 31
passed; not applicable: frozen, antenna, levels`` with SIGNOFF PASS for
releases 1.0 and 1.1 beside it, and every own check passed on the three
layouts. The grade's layout and views equalled those of r29, and the
layouts of 1.0 and 1.1 those of r19 and r25, byte for byte.

6.4 Figures
-----------

The main sign-off figures of the grade are given below beside those of
release 1.1.

==============================  ======================  ==========================
figure                          release 1.1, run r25    release 1.2, r29 and r31
==============================  ======================  ==========================
core clock                      888.88 ps               800 ps
setup, worst at SS              +50.8 ps, TNS 0         +18.2 ps, TNS 0
hold, worst at FF / SS          +14.0 / +21.2 ps        +16.0 / +27.7 ps
loop groups at SS, beam 0 / 1   +90.6 / +74.6 ps        +30.5 / +40.2 ps
static IR drop, VDD / VSS       2.01% / 2.43%           1.73% / 2.32%
power on the workload at TT     39.7 mW                 44.5 mW
cells synthesized / placed      34,419 / 38,288         34,419 / 41,211
SLVT share                      7.7%                    8.1%
throughput                      4.000 pixels per cycle  4.000 pixels per cycle
==============================  ======================  ==========================

The power and IR figures rest on the SRAMs' typical views, so they are
estimates.

7. Release 1.3: timing models for setup and hold
================================================

7.1 Change
----------

Release 1.3 replaces the timing models of release 1.0, the 1.1 ECO and the
1,250 MHz grade. It changes views, their scripts, the views check and
documents, and no RTL, constraint, flow stage or layout. Each layout now has
a late model for max analysis and an early model for min analysis at SS
and at FF, written by flow/timing_model.tcl in one OpenSTA session a corner
from the hand-off netlist and SPEF. The earlier models came from OpenROAD's
timing-model writer, which keeps only the latest clock-to-output, sets the
derates aside and writes every arc at a 10 ps transition. The contract of
the new pair, its transition ranges and derates, and how a top reads it are
given in the Kindula-DDC integration notes, section 8.

=========================  ======================================================
file                       each layout (views/, views/1.1/, views/1250/)
=========================  ======================================================
kindula_ddc_SS.lib         late model at SS, replaced
kindula_ddc_SS_early.lib   early model at SS, new
kindula_ddc_FF.lib         late model at FF, replaced
kindula_ddc_FF_early.lib   early model at FF, new
kindula_ddc_top.toml       corner fragment for a top's sign-off configuration,
                           new
=========================  ======================================================

The LEF, netlists, SPEF, SDC and GDS of the three layouts are unchanged.
The views check reads each pair against flat timing with the block's
derates at three loads and both ends of each transition range, and fails
on 0.5 ps of optimism or on pessimism beyond the larger of 3 ps and 2%
where an arc was written. It is seen to fail on three damaged models
(``make check-views-fails``). ``make top-clock`` and its ECO and grade
forms time each layout behind a model of a top's clock path.

7.2 Sign-off
------------

The sign-off configurations of the three layouts judge the early models by
``rebuilt`` beside the late ones, and ``make signoff`` runs, on each
layout, the views check with its model comparisons and the top clock
measurement, and on release 1.0 the fault cases of both. The digests now
hold the grade's final DEF and netlist of r31 beside those of 1.0 and 1.1.

The first release run r32 (commit 9fc410c) passed every own check, but the
sign-off command refused ``--release`` together with ``--record``, so that
run gave no verdict. Each configuration was then run with ``--record`` alone
on r32's build: SIGNOFF PASS, with every recorded figure unchanged. The
release run r33 cloned commit da86221 beside the specification's locked
limits and ran ``make signoff SIGNOFF_FLAGS=--release`` in 94 minutes. It
gave ``SIGNOFF PASS kindula_ddc: 31 passed``, ``SIGNOFF PASS kindula_ddc_eco:
32 passed`` and ``SIGNOFF PASS kindula_ddc_1250: 31 passed`` (not
applicable: frozen, antenna and levels, or antenna and levels for the ECO),
and every own check passed on each layout. The final DEF and netlists of
the three layouts equalled those of r19, r25 and r31, and the twelve models
the committed ones.

7.3 Figures
-----------

The main figures of the models against flat timing and of the top clock
measurement are given below for release 1.0, with the moves from the
committed models of release 1.2 at 4 fF. Those of release 1.1 and the
grade are in the run record r32 and the integration notes, section 8.6.

===============================================  ================================
figure                                           r32 and r33
===============================================  ================================
figures compared by the views check, per corner  4,624
model optimistic by more than 0.5 ps             none
model beyond the tolerance where written         none
earliest m_defect_tdata change, moved            up to -160 ps (SS), -123 ps (FF)
input check arcs, moved                          +9.6 to +42.6 ps
latest clock-to-output, moved                    +5.7 to +13.7 ps
internal hold behind a top clock path, FF        +14.99 ps (+14.96 alone)
===============================================  ================================

8. Release 1.4: the compact derivative
======================================

8.1 Change
----------

Release 1.4 adds a compact derivative of the block, ``kindula_ddc_compact``:
the function of release 1.1 with the clocks, port budgets, modes and pin
order of the 1,125 MHz grade, in a 3:2 die of 137.970 x 93.420 um
(12,889 um2, 17.7% below release 1.0) at 66% starting utilization. It is a
new implementation from synthesis on with a new LEF, and releases 1.0, 1.1
and the 1,250 MHz grade stay as released. The Kindula-DDC design
specification, section 14, gives the outline, the macro row, the grid and
the settings, and the integration notes, section 12, what the top
receives.

=========================  ======================================================
file (views/compact/)      contents
=========================  ======================================================
kindula_ddc.lef            abstract with the compact's outline and pins, new
kindula_ddc_SS.lib         late timing model at SS, new
kindula_ddc_SS_early.lib   early timing model at SS, new
kindula_ddc_FF.lib         late timing model at FF, new
kindula_ddc_FF_early.lib   early timing model at FF, new
kindula_ddc_top.toml       corner fragment for a top's sign-off configuration,
                           new, naming the compact's LEF
=========================  ======================================================

The compact's netlist, SPEF, SDC and GDS are written by ``make
compact-handoff`` into build/compact/handoff. The project's changes
outside the compact's own files are settings that the 1.0 build does not
read (the macro stage's channel, gap and kernel table place, the grid's
M5 straps over the SRAMs, the floorplan check's bounds), the 1.0 supply
points moved into a file of their own (signoff/kindula_ddc.supply.toml),
and the settings frame's crossing entry, which now names the settings
registers as its ends.

8.2 Outline study and closure
-----------------------------

Two trial outlines, 66% and 70%, were placed and globally routed (run
r34). The 70% trial placed at +40.4 ps but read -242.8 ps after the tree
and -42.0 ps at global route, with its FIR columns 77% full, and its drop
estimate was 2.7% on VSS. The 66% trial stayed positive at every stage
with no overflow. The 66% outline was taken at fixed coordinates, with
M5 straps of its own over the macro row, where the estimate put the worst
drop. The closure run r35 routed it clean and signed it off.

8.3 Sign-off
------------

The compact's record row was written by a ``--record`` run of its own in a
separate checkout on the closure build (run r35), since the sign-off command
refuses ``--release`` together with ``--record``. The first release run r36
(commit a45973b) gave SIGNOFF PASS for all four configurations, but lost
one own check, the ECO's shift simulation, to the compact's, which used the
same simulation folder at the same time; commit 8ba8cfd gives the compact's
simulation a copy of its own. The release run r37 cloned commit 8ba8cfd
beside the specification's locked limits and ran ``make signoff
SIGNOFF_FLAGS=--release`` in 87 minutes. It gave ``SIGNOFF PASS
kindula_ddc: 31 passed``, ``SIGNOFF PASS kindula_ddc_eco: 32 passed``,
``SIGNOFF PASS kindula_ddc_1250: 31 passed`` and ``SIGNOFF PASS
kindula_ddc_compact: 31 passed`` (not applicable: frozen, antenna and
levels, or antenna and levels for the ECO), and all 38 own checks passed.
The final DEF and netlists of the four layouts equalled their digests (8 of
8), those of the compact from r36, and the compact's views the committed
ones.

8.4 Figures
-----------

The compact's main figures are given below beside those of release 1.1.
The Kindula-DDC design specification, section 14.6, gives the full table.

=====================================  ==================  ==================
figure                                 release 1.1 (r25)   compact (r35, r37)
=====================================  ==================  ==================
die                                    15,654 um2          12,889 um2
setup at SS                            +50.8 ps            +6.2 ps
hold at FF                             +14.0 ps            +17.4 ps
static IR drop, VDD / VSS              2.01% / 2.43%       1.62% / 1.36%
power on the workload at TT            39.70 mW            39.82 mW
routed wire length                     157,418 um          167,196 um
cells placed                           38,288              40,224
=====================================  ==================  ==================

9. Release 1.5: the low-power build
===================================

9.1 Change
----------

Release 1.5 adds a low-power build of the block, ``kindula_ddc_lp``: the
function of release 1.1 in the outline, pins, clocks, port budgets, modes
and feed points of release 1.0 at 1.125 GHz, with a clock gate in front of
each SRAM clock pin and of the register banks and pipelines that load on
few or on valid cycles. It is a new implementation from synthesis on, and
releases 1.0, 1.1, the 1,250 MHz grade and the compact stay as released.
The Kindula-DDC design specification, section 15, gives the gates, the tree
and the settings, and the integration notes, section 13, what the top
receives.

=========================  ======================================================
file (views/lp/)           contents
=========================  ======================================================
kindula_ddc_SS.lib         late timing model at SS, new
kindula_ddc_SS_early.lib   early timing model at SS, new
kindula_ddc_FF.lib         late timing model at FF, new
kindula_ddc_FF_early.lib   early timing model at FF, new
kindula_ddc_top.toml       corner fragment for a top's sign-off configuration,
                           new, naming release 1.0's LEF
=========================  ======================================================

The abstract is release 1.0's, byte for byte (views/kindula_ddc.lef). The
build's netlist, SPEF, SDC and GDS are written by ``make lp-handoff`` into
build/lp/handoff. The project's changes outside the build's own files are
settings that the other builds do not read: the tree stage's handling of
gated SRAM clock pins, the buffers in front of register clock gates, the
tree's buffer list and cluster size, the repair stage's rerouting of every
net, and the floorplan check's query of the SRAM gates.

9.2 Measures and trials
-----------------------

The breakdown r38 of release 1.1's sign-off power gave the before column.
Run r39 built the first layout with both RTL patches and failed only the
port skew of the clocks check: the tree clocked the gated registers about
45 ps ahead of the ungated ones. Run r40 gave each register gate a BUFx4,
which passed it at a cost of 0.38 mW, and tried smaller tree buffers in
larger clusters, which gave back 0.15 mW and was taken.

==============================  ==========  ==========  ==========
measure                         cells, mW   macros, mW  run
==============================  ==========  ==========  ==========
SRAM clock gates (estimate)                 -11.22      r39
register gates                  -2.23                   r39
buffers before register gates   +0.38                   r40
tree buffers and clusters       -0.15                   r40
==============================  ==========  ==========  ==========

The register gates' figure is the change of the register and
combinational groups from release 1.1 to r39; the clock network rose by
0.30 mW in r39 with the gates' subtrees.

9.3 Sign-off
------------

The record row was written by a ``--record`` run of its own in a separate
checkout on the layout of trial r40 (run r41), which gave ``SIGNOFF PASS
kindula_ddc_lp: 30 passed``.

The release run r42 cloned commit 3449b79 beside the specification's
locked limits and ran ``make signoff SIGNOFF_FLAGS=--release`` in 106
minutes. It gave ``SIGNOFF PASS kindula_ddc: 31 passed``, ``SIGNOFF PASS
kindula_ddc_eco: 32 passed``, ``SIGNOFF PASS kindula_ddc_1250: 31
passed``, ``SIGNOFF PASS kindula_ddc_compact: 31 passed`` and ``SIGNOFF
PASS kindula_ddc_lp: 31 passed``. The four released layouts equalled their
digests, and the low-power layout equalled that of r40. 52 of 53 own checks
passed: the views check of the low-power build flagged 52 shift endpoints
fed through logic from gated registers, which its rule excluded only when
fed straight from one. Commit 7600d26 widened the rule to the whole data
cone, and run r43 ran the sign-off part of ``make signoff`` again with the
release bars on r42's layouts at that commit: SIGNOFF PASS for the five
configurations, 53 of 53 own checks, and the digests 10 of 10 with the
low-power build's added. A whole release run at 7600d26 was not made.

9.4 Figures
-----------

The build's main figures are given below beside those of release 1.1. The
Kindula-DDC design specification, section 15.5, gives the full table.

=====================================  ==================  ==================
figure                                 release 1.1         low-power (r41)
=====================================  ==================  ==================
power on the workload at TT            39.70 mW (r37)      26.78 mW
standard cells                         10.35 mW (r37)      8.64 mW
setup at SS                            +50.8 ps (r25)      +29.5 ps
hold at FF                             +14.0 ps (r25)      +14.7 ps
static IR drop, VDD / VSS              2.01% / 2.43%       1.22% / 1.64%
routed wire length                     157,418 um          159,265 um
cells placed                           38,288              40,395
=====================================  ==================  ==================

10. Release 1.6: three RTL faults mended
========================================

10.1 Change
-----------

Release 1.6 mends three faults of the RTL that every configuration shares,
and builds every layout anew from the mended RTL. The function, ports,
clocks, outlines, pins and abstracts stay as released.

=====================================  ==========================================
fault                                  mend
=====================================  ==========================================
rule 6 dropped a clean line every 256  the noted line is forgotten when rule 3
line numbers after any dropped line    starts a line (interface specification,
                                       section 2.2)
a core that left reset before the      the ring reset pin holds the settings
ring's reset had acted took a          request low and the snapshot acknowledge
transfer of the ring's power-up state  high (design specification, section 6)
a minimum core reset reloaded the      the snapshot request is left out of the
snapshot while the ring could still    core reset, and the ring's acknowledge
copy it                                resets high, so the snapshot changes only
                                       while the handshake is at rest
=====================================  ==========================================

The constraints bound the ring reset pin's two new paths, into the first
stages of the core's synchronizers, to one core period. The hand-off
timing models of every configuration are new. The LEF of release 1.0,
which releases 1.1, 1.2 and 1.5 share, and the compact's LEF are unchanged.

10.2 Tests
----------

Each fault has a test that failed before its mend. The ``errors`` run
drops captured line 40 and then streams 560 clean lines with a 4-cycle
gap before each captured header. On the previous aligner it lost lines 296
and 552. The ``directed`` run starts ``ring_clk`` 35 ns late, after the
core has left reset, streams lines with no update step and reads the
defaults back. ``make random-start-check`` runs it from 64 random start
states, and the previous RTL failed 9 of them. ``make snapshot-check``
sweeps 2,000 minimum core resets across the snapshot handshake and 240
with ``ring_clk`` stopped, and fails when the ring copies less than one
core period after the snapshot changed. On the previous RTL 131 copies came
too soon. Both checks also run on netlists, and fail on the reverted RTL
and on a netlist synthesized from it.


10.3 Sign-off
-------------

Run r44 built every layout from the mended RTL. The ECO of release 1.1
removes 140 gates of the old threshold cones on r44's 1.0 layout, and the
compact's hold repair routes every net again, as the low-power build's
does. Every abstract equals the committed LEF byte for byte. The record
rows were written by ``--record`` runs of their own on r44's layouts (run
r45).

The release run r46 cloned commit 159c9b1 beside the specification's
locked limits and ran ``make signoff SIGNOFF_FLAGS=--release`` in 123
minutes. It gave ``SIGNOFF PASS kindula_ddc: 31 passed``, ``SIGNOFF PASS
kindula_ddc_eco: 32 passed``, ``SIGNOFF PASS kindula_ddc_1250: 31
passed``, ``SIGNOFF PASS kindula_ddc_compact: 31 passed`` and ``SIGNOFF
PASS kindula_ddc_lp: 31 passed``, and all 68 own checks passed. Its ten
final DEF and netlist files equal those of r44.

10.4 Figures
------------

The main sign-off figures of the five layouts (run r45, equal in r46) are
given below.

==================  ========  ========  ========  ================
configuration       setup SS  hold FF   power     IR VDD / VSS
==================  ========  ========  ========  ================
release 1.0         +44.4 ps  +14.8 ps  39.69 mW  2.01% / 2.44%
release 1.1         +44.4 ps  +15.0 ps  39.71 mW  2.01% / 2.44%
1,250 MHz grade     +1.7 ps   +18.8 ps  44.36 mW  1.93% / 2.32%
compact             +1.0 ps   +17.2 ps  39.83 mW  1.62% / 1.36%
low-power build     +13.0 ps  +14.4 ps  26.67 mW  1.21% / 1.64%
==================  ========  ========  ========  ================
