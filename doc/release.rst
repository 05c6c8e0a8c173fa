.. ============================================================================
.. release.rst : release notes of Kindula-DDC 1.0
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
1.0 is signed off.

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
clock-to-output within 3 ps or 2% of flat timing at SS and FF. The
Kindula-DDC integration notes give the pins, clocks, budgets, supply points,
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

signoff/pending has no rows. The known weaknesses are listed in the README
under Open items. The ones that concern the top are these.

- The views have not been read at a real top.
- The timing models hold the latest clock-to-output only, and the earliest
  change at ``m_defect_tdata`` comes up to 138 ps sooner at SS. Output hold
  is signed off inside the block, and the top must not derive it from the
  models.
- The 4 to 6 ps by which hold may read worse in flat timing at a top is an
  assumption taken from the sign-off command's documentation, not
  measured here.
- The IR figure holds only for the supply points of the integration notes,
  section 7.
