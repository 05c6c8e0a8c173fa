.. ============================================================================
.. README.rst : release 1.1, the inclusive threshold as an ECO
.. ============================================================================

=============================
Kindula-DDC release 1.1 ECO
=============================

Release 1.1 of Kindula-DDC flags a column when the magnitude of its residual
is at least 16 t, where release 1.0 flags it only when the magnitude exceeds
16 t (Kindula-DDC interface specification, section 3.3). The change is made
as a functional ECO on the routed database of release 1.0, whose RTL and
scripts stay as they are, so make still rebuilds release 1.0 first. This
folder holds the patches, the scripts of the ECO stages and their make
rules. The plan is given in the Kindula-DDC design specification, section
11.

1. Patched sources
==================

``make eco-src`` copies rtl/, model/, tb/ and tests/cases/README.rst into
build/eco/src, applies the patches below in name order with ``patch -p1``,
and runs the patched case generator, which writes the copy's bench runs into
build/eco/src/tests/cases. The sources of release 1.0 are never touched.

=========================  ==============================  ===================================
patch                      files                           change
=========================  ==============================  ===================================
01_comparator.patch        rtl/ddc_comparator.sv           ``>=`` and ``<=`` in the threshold
                                                           test of ``flag_even_q`` and
                                                           ``flag_odd_q``
02_model.patch             model/kindula_model.py,         inclusive test in the model's runs,
                           model/check_model.py            model checks at the threshold
03_cases.patch             model/generate_cases.py         boundary lines in the ``limits``
                                                           run, and the check that every
                                                           boundary case is reached
04_cases_readme.patch      tests/cases/README.rst          the ``limits`` run's description
=========================  ==============================  ===================================

The bench keeps its twelve runs, the most that sign-off takes, so the
boundary cases join the ``limits`` run. For each beam they hold three lines
at each of the thresholds 0, a middle value (106 for beam 0, 149 for beam 1)
and 255, with b_line steered to 0, 15 and -15, to 32, 33 and -33, and to 0,
1 and -1, at k = 10 under the pass-through kernel set 4. The generator
checks all 64 (beam, lane, sign, offset, t) cases against the model's b_line,
prints ``limits boundary cases 64 of 64 reached``, and exits with an error
when one is missing. The run grows from 14,910 to 25,244 cycles.

The patched ``limits`` run already fails on the 1.0 comparator at its older
t = 0 lines, and the bench prints only its first errors, so that run alone
does not show the boundary lines telling the releases apart.
``make eco-boundary`` (eco/boundary_check.py) therefore writes a run of the
boundary lines alone, with the generator's assertion of the 64 cases, and
runs the bench on it in Verilator with three comparators: the patched RTL
must pass, and the 1.0 RTL and the patched RTL with
tests/cases/eco_integer_bits.patch must fail. ``make eco-boundary-fails``
gives it the patched RTL in place of the 1.0 one, and the check must fail.
The SRAM model is a run-time copy of the kit's fakeram_256x64 with a plain
write (the kit's ORs each write into the old word), and the clock gate model
is eco/boundary_icg.sv. Both targets run in CI; they came after the release
run r25 and are not part of ``make signoff``. The figures are in run r26.

2. Stages
=========

The stages follow the order of the 1.0 hold repair. Each layout stage runs
in an OpenROAD session of its own in build/eco/flow, and extraction never
shares a session with a repair. The stages, their make targets and their
outputs are listed below.

==================  ============  ===========================  ================================
stage               target        script                       output in build/eco
==================  ============  ===========================  ================================
synthesis           eco-synth     flow synthesis, 1.0 setup    synth/1_synth.v
changed registers   eco-layout    changed_registers.py         changed/transplant.tcl
transplant          eco-layout    transplant.tcl,              flow/5_1_transplant.odb,
                                  check_removed.py             flow/removed.txt
extraction          eco-layout    flow/extract.tcl             flow/5_1_transplant.spef
repair              eco-layout    repair.tcl                   flow/5_2_repair.odb
final               eco-layout    flow/final.tcl               flow/6_final.odb, DEF, SPEF
GDS                 eco-layout    1.0 rule                     flow/6_final.gds
views               eco-handoff   1.0 rules                    handoff/
==================  ============  ===========================  ================================

changed_registers.py compares the two synthesized netlists endpoint by
endpoint. Cones of equal structure are equal, 4,096 random values tell most
changed cones apart, and ABC's ``cec`` proves the rest equal or names one more
that differs. It writes the new cones as Tcl data for the transplant.

transplant.tcl works on a copy of the final 1.0 database. It removes the
fillers, creates the new cells under names starting with ``eco11_``, moves
each changed register's D pin to its new cone and removes the gates of the
old cone that then drive nothing, with any hold buffers on the old D pins.
It prints every removed instance into removed.txt, and check_removed.py
fails the stage when that list differs from the exceptions of the sign-off
configuration's [frozen] table. New cells start at the mean place of their
neighbours and are legalized with every start cell locked. A net whose pins changed, or one
of whose cells moved, loses its wires and is routed again.
layout_changes.tcl holds these steps for both layout stages. They repeat
the steps of the 1.0 hold repair (flow/eco.tcl), which stays as released so
that make rebuilds the 1.0 database unchanged.

repair.tcl reads the extracted SPEF of the transplant, releases
``scan_en`` as the 1.0 repairs do, and repairs slew and hold to 15 ps with
the hold buffers allowed and start cells locked. The nets that it changed
are routed again.

The figures of the trial run r20 are given below.

==================================  ======
figure                              r20
==================================  ======
changed registers                   4
cells added by the transplant       291
gates removed by the transplant     172
nets routed again, transplant       362
hold buffers added by the repair    6
nets routed again, repair           12
==================================  ======

The changed registers are ``flag_even_q`` and ``flag_odd_q`` of
``u_back0.u_comparator`` and ``u_back1.u_comparator``.

3. Sign-off
===========

Release 1.1 is signed off by signoff/kindula_ddc_eco.toml, which includes the
block's locked limits and the settings shared with release 1.0. It names
the ECO's database, the patched RTL, eco/design.json for the bench on the
copy, and the synthesized netlist of the patched RTL. Its [frozen] table
starts from the final 1.0 database and keeps ports, pins, pin order,
outline, clock tree, placement and the power layers M8, V8 and M9, with the
removed gates as the only exceptions. Its goals hold every start cell in
place and hold slack at 10 ps or more, and bound the cells and rerouted nets
with headroom over run r20. The LEF rebuilt for release 1.1 must equal
views/kindula_ddc.lef, and its Liberty files those in views/1.1/. The fault
cases below must each fail.

==================  ==========================================================
fault               input
==================  ==========================================================
eco_release_1_0     the 1.0 threshold test put back into the copy, on which
                    the ``limits`` run must fail the bench
eco_integer_bits    a test of the residual's integer bits against t, on which
                    the ``limits`` run must fail the bench
eco_removed_list    one more name in removed.txt, which check_removed.py must
                    reject
==================  ==========================================================

CI runs ``make eco-src``, the sign-off groups lock, design and bench of
this configuration, and ``make eco-boundary`` with its seen-to-fail target. ``make signoff`` builds and signs off release 1.0, then
builds the ECO, runs this configuration and the own checks below on the
ECO's layout.

========================  ====================================================
target                    check
========================  ====================================================
eco-removed               removed instances equal the [frozen] exceptions
eco-scan-sim              scan shift through every chain, with the 1.0 chains
eco-xcheck                four-state reset check on the patched RTL
eco-clock-report          skew, insertion delay and clock-path slew of both
                          trees in each mode and corner
eco-clock-report-fails    the clock report seen to fail on a slew limit
eco-loop-report           loop path groups at SS and FF
eco-check-final           floorplan and scan targets
eco-check-views           read-back of the 1.1 views
========================  ====================================================

4. Files
========

The files of this folder are listed below.

=========================  =====================================================
file                       contents
=========================  =====================================================
eco.mk                     make rules of the patched copy, stages and checks
patches/                   patches of the copy, applied in name order
changed_registers.py       registers whose next state the patch changes
transplant.tcl             new cones into the 1.0 layout, old gates removed
layout_changes.tcl         legalizing and rerouting only what changed
repair.tcl                 hold and slew repair after the transplant
check_removed.py           removed instances against the [frozen] exceptions
boundary_check.py          the boundary lines alone on three comparators
boundary_icg.sv            clock gate model for that check's Verilator bench
design.json                design of the patched copy for sign-off
=========================  =====================================================
