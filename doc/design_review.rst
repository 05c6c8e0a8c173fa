.. ============================================================================
.. design_review.rst : review findings of the plan and their fixes
.. ============================================================================

=============================
Kindula-DDC design review
=============================

Before any design work the plan, which became the Kindula-DDC design
specification, was reviewed by reviewers who had no part in it and were
given only the requirements and the plan. They worked concrete
cases through it step by step and reported only faults that they could show
with a failing case. The plan was then fixed, and no requirement was eased.

1. Findings on the plan
=======================

The findings of the review are listed below with the fix taken and the run
that covers each. Bench runs are named by their test, and flow runs by their
number from r01 onwards.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 37 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A threshold change from 20 to 200 at header n+1 reaches line n, which
       is compared while line n+1 streams in, so a residual of 800 gives no
       record. A new k reaches the last pairs of line n, and a new enable
       suppresses its records.
     - serious
     - Settings travel with their line. The loop takes k with the line's
       first pair, and b_line, threshold, enable and line number are stored
       in a line record per buffer at line end.
     - bench run settings
   * - R2
     - The 128-bit ring segment cannot hold 123 bits of settings and at
       least 48 bits of status. A naive overlay writes the status into a
       kernel set and clears the sticky flags when a captured frame is
       shifted back.
     - serious
     - The status is captured into the 71 bits of the kernel address and
       set. Kernel write valid and status clear are captured as 0, and the
       segment stays at 128 bits.
     - bench run ring
   * - R3
     - With ``m_defect_tready`` low for 1,100 cycles, line n's overflow
       record takes the one reserved FIFO slot and line n+1's count of 50
       dropped runs is never reported.
     - serious
     - Each beam has an overflow register outside its FIFO, served first by
       the merge. An unsent count accumulates, saturating at 2047, and the
       record names the first and last line of its span.
     - bench run backpressure
   * - R4
     - A core reset while a settings transfer is open applies the update
       after the reset or discards it, depending on a few nanoseconds of
       phase against the ring clock.
     - serious
     - After a core reset the core acknowledges without applying until it
       has seen the request low. An update open at a core reset is
       discarded, and the settings are the defaults.
     - bench runs reset_core, reset_both, and crossing, which starts each
       reset at its minimum length in every cycle of one settings transfer
   * - R5
     - A 15-cycle core reset in gapless traffic leaves the rendered stream
       about 20 beats behind the captured one, beyond the 16-beat FIFO, and
       pairing never resumes.
     - serious
     - The aligner drops both streams up to a matching header pair, drops
       and flags a captured line that the FIFO cannot reach, and resumes
       once idle time has made up the lag. The reset length up to which
       pairing resumes at the next line is stated in the Kindula-DDC
       interface specification, section 8.1.
     - bench runs reset_core (both sides of that length), errors (its
       second part, the former lag run)
   * - R6
     - A 10 um buffer channel leaves 6 x 42 um of rows (252 um2) between its
       halos for about 258 um2 of macro registers and hold buffers, before
       the comparator, packer and FIFO.
     - serious
     - The channel is widened to about 14 um and holds only the macro
       registers, hold buffers and packing. Line records, comparator, packer
       and record FIFO sit in a band north of each buffer pair.
     - flow runs r01 onwards (floorplan and placement)
   * - R7
     - A throughput figure that counts header cycles reads
       4 x 512 / 513 = 3.992 pixels per cycle with nothing stalled.
     - minor
     - The figure counts pixel beats per cycle in which the captured stream
       offered a pixel beat, and reads 4.000 when nothing is lost.
     - bench run workload
   * - R8
     - After a ring reset alone the core keeps threshold 40 and enable 1,
       but a capture reads the cleared update register, and a
       read-modify-write then disables the beam. A core reset alone gives
       the reverse.
     - minor
     - A capture loads the settings that the core has applied, returned
       through the status snapshot loop.
     - bench runs reset_ring, reset_core

The review also recomputed the plan's budgets and found them to hold. They
are listed below with the run that checks them.

=========================================================  ==========================
budget                                                     covered by
=========================================================  ==========================
145 north pins at about 1.08 um pitch                      flow runs r01 onwards
outline of 158 x 106 um at 54% with the estimated areas    flow runs r01 onwards
record fields fill 64 bits, 13-bit peak covers 6,128       bench run limits
loop sum fits 13 bits, at most 2,556 before saturation     bench run limits
loop budget of about 745 ps against about 350 ps of logic  flow runs r01 onwards
read of line n may start up to 5 cycles after its last     bench run workload
write
losing beam's taps ready five edges after its header       bench run workload
=========================================================  ==========================

2. Cases of the second review
=============================

A second review of the same kind found four more cases by reading the plan
and the requirements. Each held for the plan. The outcome that the
Kindula-DDC interface specification now gives is listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 37 12

   * - id
     - failing case
     - severity
     - outcome in the interface specification
     - covered by
   * - S1
     - Line n pairs 100 beats, then the rasterizer holds TVALID low for 20
       cycles. The captured FIFO fills and 4 beats are lost, but the 100
       pairs have already moved the bias and entered the line buffer, and
       no rule says what becomes of the line.
     - serious
     - The aligner aborts the line (section 2.3). It sets
       ``fifo_overflow`` and discards the rest of the line on both streams.
       The line gives no records, its buffer is released, and the bias
       returns to its value at the start of the line.
     - bench runs directed (its second part, the former review run),
       errors
   * - S2
     - Captured header 5 comes at cycle 0 and rendered header 5 at cycle 20,
       so captured line 5 is dropped. If rendered header 5 waits for a
       captured header, it meets header 6 and the streams lock one line
       apart, losing every later line.
     - serious
     - SEEK rule 6 drains rendered lines whose captured line has been
       dropped since the last line started, and at a mismatch only the older
       line is dropped, compared modulo 512 (rules 4 and 5, section 2.2).
       The lag then ends once the captured stream has been idle for as many
       cycles as the rendered stream lags, and until then every gapless
       captured line is dropped. After a core reset no line is noted and a
       rendered header waits for the next captured header. Draining every
       rendered line there was not taken, because the rendered stream
       normally runs ahead. A reset that swallows a captured header
       therefore leaves the streams a line apart until the captured stream
       idles for a line period, which section 8.1 states.
     - bench runs directed (second part), errors (both parts)
   * - S3
     - An update enables beam 0 of one instance before its next header. A
       later ring write that changes only another instance shifts this
       instance's captured frame back, whose applied enable of 0 replaces
       the pending enable, and the beam discards its image without a flag.
     - serious
     - Each beam has a settings valid bit (frame bits 0 and 26), captured
       as 0. An update without it leaves that beam's pending and applied
       settings unchanged, and the frame uses 125 of its 128 bits
       (section 5.2).
     - bench runs directed (second part), ring
   * - S4
     - Clearing a captured flag takes at least 512 ring cycles in a ring of
       four instances, about 5,760 core cycles. A line dropped in that time
       sets a flag that was 0 in the captured frame, and the single clear
       bit erases it unread.
     - serious
     - Status clear resets only the flags returned as 1 and subtracts the
       returned counts, stopping at 0. An event in the same cycle as the
       clear wins (section 5.5).
     - bench run directed (flags, second part) and merge: dropped counts
       of 16 and 14 read back, a clear of 5 and 20 leaves 11 and 0, and a
       flag event and a dropped run in the same cycle as a clear are
       reached and shown by cover lines.

3. Findings on release 1.1
==========================

The plan of release 1.1, an ECO on the released layout that makes the
threshold test inclusive (Kindula-DDC design specification, section 11),
was reviewed in the same way, with the released design given beside the
requirements and the plan. Each finding was checked against the released
design and the sign-off command's documentation, and the plan was fixed.
The findings are listed below with the fix taken and the check or run that
covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 37 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A bench run of its own for the threshold boundaries would be the
       thirteenth. Twelve is the most that sign-off takes, so the ECO
       configuration's design check fails in CI before any boundary case
       runs.
     - serious
     - The boundary cases join the existing ``limits`` run of the patched
       copy, and the twelve runs stay within the bench budget of 40 s.
     - bench run limits of the patched copy, one of its 12 runs, in the
       design and bench checks of the ECO configuration
   * - E2
     - Removing the old cones also removes the hold buffers on the flag
       registers' D pins, and the new cones have no hold padding. A repair
       after fill finds no free sites and comes after the GDS, netlist,
       SPEF and timing models are written, and a repair in the extracting
       session breaks the router (892,325 violations in the first try of
       the 1.0 hold repair, run r16).
     - serious
     - The ECO stages follow the order of the 1.0 hold repair: transplant,
       place and route, extraction in its own session, hold and slew repair
       to 15 ps with start cells locked and a reroute, then fill, database,
       extraction, GDS and views.
     - stage order of eco/eco.mk, run r20 and its record (6 hold buffers
       and 12 nets rerouted in the repair)
   * - E3
     - The sign-off bar for hold is zero and its record check allows
       17.8 ps, so an ECO that ends at +2 ps of hold at FF signs off, while
       hold at a top may read a few picoseconds worse.
     - serious
     - The ECO configuration has a goal ``hold_slack_ns`` of at least
       0.010.
     - goal hold_slack_ns of the ECO configuration, release runs
       r21 and r25 (+14.0 ps at FF in r25)
   * - E4
     - Every residual of a line has the fractional bits (-b_line) mod 16,
       so with b_line at 0 only 16t and 16t plus or minus 16 occur. A
       comparator that compares ``residual[13:4]`` with t, and so flags
       -16t + 1, then passes. At t = 255, +4081 needs b_line below 0 and
       -4081 above 0.
     - serious
     - The run steers b_line to 0, 1 and 15 modulo 16, of both signs, with
       small pair sums at k = 10 under a pass-through kernel, and the case
       generator asserts each (beam, lane, sign, offset, t) case.
     - generator assertion (64 of 64 cases), faults eco_release_1_0
       and eco_integer_bits of the ECO configuration, on which the bench
       must fail, and ``make eco-boundary``, which runs the boundary lines
       alone on the three comparators (run r26)
   * - E5
     - The router also moves neighbouring nets and clock trunks (the 1.0
       hold repair rerouted 453 nets for 156 buffers), and the names of the
       removed hold buffers follow a build that differs between folders. A
       bound counted from the changed pins fails the goals check, and a
       listed name that matches nothing fails.
     - serious
     - The goals take stated headroom over a trial run of the stages. The
       transplant prints the instances that it removed, and the flow fails
       when they differ from the frozen exceptions.
     - goals of the ECO configuration, set over run r20, and
       eco/check_removed.py in the transplant stage and in make signoff,
       seen to fail by fault eco_removed_list

4. Findings on the 1,250 MHz grade
==================================

The plan of release 1.2, a 1,250 MHz grade with the function of release 1.1
in the slot of the 1,125 MHz grade (Kindula-DDC design specification,
section 12), was reviewed in the same way, with the released design and the
grade's limits given beside the requirements and the plan. Finding G6 was
first seen when the committed cases were run at 0.800 ns before the review,
and is listed with the others. Each finding was checked against the
released design and the sign-off command's documentation, and the plan and
the grade's limits were fixed before the grade's design work began. The
findings are listed below with the fix taken and the check or run that
covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 37 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The floorplan of release 1.0 sizes the outline from the synthesized
       netlist at 54%. A grade netlist of 7,889 um2, only 12 um2 above the
       7,877 um2 of release 1.0, gets 366 rows and a die of 15,734 um2,
       which exceeds the 15,660 um2 goal and changes the LEF. If the outline
       is held instead, one register inside each of the 32 multipliers
       (512 flops, 149 um2) brings the netlist to 55.1% of the core, and
       the check of 54.0 +/- 0.5% fails.
     - serious
     - The grade places the core and die of release 1.0 at fixed
       coordinates and does not derive them from its netlist. Its own
       floorplan check holds the synthesized utilization at 56% of that
       core at most, and the fixed core and die exactly.
     - the grade's floorplan check in CI and in ``make signoff``, fault
       grade_utilization of the grade configuration and ``make
       grade-utilization-fails``
   * - G2
     - The grade draws about 12% more current at 1.25 GHz, so the VSS drop
       of 2.43% grows to about 2.7%. The integration notes leave the top
       0.57% on VSS, and with the top's own current 12% higher the two
       drops add to about 3.4%, above the 3% limit, while the block alone
       passes.
     - serious
     - The grade's limits hold the block at 2.5% per rail. Most of the
       drop lies in the south over the SRAM row, and the grade widens the
       M6 straps from 0.288 to 0.416 um and halves the M7 strap pitch from
       10.8 to 5.4 um over the core. M8, M9 and the supply pins are
       unchanged.
     - IR limit of 2.5% in the grade's locked limits, ir check of the
       grade's sign-off (2.32% on VSS in run r29, against 2.73% with the
       1.0 grid in run r27)
   * - G3
     - The captured budget of 445 ps is 356 ps of the deskew block's share
       and 89 ps of wire across the die. Scaling only the share to 800 ps
       gives 320 + 89 = 409 ps. The 400 ps that was first planned scales
       the wire as well, and leaves a top path 9 ps short while the block
       signs off.
     - serious
     - The captured streams have 410 ps of input delay in the grade's
       limits and SDC.
     - grade SDC and limits (410 ps), sdc and constrained checks of the
       grade configuration
   * - G4
     - No existing check shows that releases 1.0 and 1.1 still rebuild
       unchanged. The LEF's obstructions are one rectangle per layer,
       Liberty may differ by 1% or 0.5 ps, the frozen check compares with
       the 1.0 database of the same run, and runs r21 and r22 removed the
       same 172 gates as r19 although their layouts differed. A change for
       the grade in a shared script that moves internal cells of 1.0 passes
       them all.
     - serious
     - ``make signoff`` compares SHA-256 digests of the final DEF and final
       netlists of every released layout with digests committed from the
       run that built them. The grade's constraints and settings live
       in files that the 1.0 and ECO build rules never read, and the shared
       scripts keep the 1.0 value of every setting that is not given.
     - ``make check-digests`` in ``make signoff``, with its fault ``make
       check-digests-fails``, digests in views/release_digests.sha256
   * - G5
     - Sign-off reads the ``cells`` setting of 70,000 as the planned size
       and allows 1.5 times it in logic cells, so a netlist of 105,000
       cells passes.
     - minor
     - The grade's limits add a goal ``synth_cells`` of at most 70,000.
     - goal synth_cells in the grade's locked limits, goals check
   * - G6
     - The bench cases place ring operations, snapshots and crossings in
       core cycles for the ratio of 10 ns to 0.88888 ns. At 0.800 ns the
       committed cases fail 5 of the 12 runs, and a generator with its core
       period set to 0.800 ns fails its own timing plans for reset_ring,
       reset_core, merge and crossing.
     - serious
     - The model and the case generator take the core period as an input,
       plan those runs from it, and still write the 1,125 MHz cases byte
       for byte. The grade's bench runs on cases generated at 0.800 ns.
     - generator option ``--core-period-ns``, CI's cases_current comparison
       at 0.88888 ns, the grade's bench at 0.800 ns (12 runs), coverage and
       mutants on the grade's RTL

5. Findings on the timing models
================================

The plan of release 1.3, timing models that a top can use for setup and
hold on all three layouts (Kindula-DDC design specification, section 13),
was reviewed in the same way, with the committed views, their scripts and
the views check given beside the requirements and the plan. The findings
are listed below with the fix taken and the check or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 37 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The sign-off command reads one Liberty file per corner for a
       hardened block (``[[macro]] lib``, by role or corner name). A top
       that gives it the late model at FF times hold from
       ``m_defect_tdata[60]`` with a clock-to-output of 322.7 ps at
       1.44 fF, 105 ps after the earliest change. A pattern that matches
       both files binds the cell to the last one read for min and max,
       which makes setup out of the block at SS up to 138 ps optimistic.
     - serious
     - The integration notes give the reading in OpenSTA (late model for
       max, early for min, at each corner) and, for the command, a
       paired-corner configuration fragment beside the views, each
       process corner once with the late models and once with the early
       ones.
     - ``signoff validate`` of a top configuration that includes the
       fragment, in CI (step top_fragment)
   * - H2
     - The committed models' input checks carry no on-chip variation, and
       the views check removes every derate. At ``s_capt0_tdata[3]`` the
       FF hold arc is L - D + h = 65.7 ps without derates, while flat
       timing with 5% needs 1.05 L - 0.95 D + h, at least 71.4 ps with L
       at least 114.2 ps. The arc is 5.7 ps optimistic at FF and 9.3 ps at
       SS, and setup is optimistic in the same way. A top's derates do not
       reach inside a check arc.
     - serious
     - Each check arc is written from flat timing with the block's own
       derates, and each delay arc divided by the derate that the top
       applies. The views check times both sides with derates and fails
       on more than 0.5 ps of optimism. The models of 1.0, 1.1 and the
       grade are replaced.
     - views check on all three layouts in ``make signoff``, fault case
       underated of ``make check-views-fails``
   * - H3
     - The functional SDC drives every input, ``clk`` included, with a
       BUFx2, so a sweep of the clock pin's transition changes nothing.
       Internal launch and capture share the root, so internal slack
       cannot move either. What moves is the boundary: the root BUFx12
       takes 34.3 ps at a 10 ps transition and 44.0 ps at 45 ps at SS, so
       every capture behind an input and every clock-to-output is 9.7 ps
       later than the models written at 10 ps.
     - serious
     - The integration notes state a transition range for each pin. Each
       arc is written at the end of its range that is pessimistic for its
       use. One flat run per layout and corner with a 400 ps top clock
       path and the slowest stated transition at ``clk`` measures the
       internal figures against the block alone.
     - views check at both ends of each range, ``make top-clock`` on each
       layout in ``make signoff``
   * - H4
     - The views check keeps one path per port at one load (4 fF) and
       allows the larger of 3 ps and 2% either way (4.4 ps at FF, 7.1 ps
       at SS). An early model whose fall tables came from the late one
       would pass wherever the earliest flat change is a rise, while up to
       116 ps late. A fault that shifts every arc by 100 ps shows none of
       this.
     - serious
     - The check compares rise and fall apart at 1.44, 4 and 23.04 fF and
       at both ends of each transition range, and allows 0.5 ps on the
       optimistic side.
     - faults fall_from_late and point_moved of ``make
       check-views-fails``
   * - H5
     - With the views scripts changed, the rebuilt check allows 1% or
       0.5 ps, so a 4.9 ps move of the 494.9 ps SS arc at
       ``m_defect_tdata[57]`` would pass, and the digests held only the
       DEF and netlists of 1.0 and 1.1.
     - minor
     - The models are replaced by H2 and H3, and the run record tables
       how far each port group's arcs moved. The digests hold the
       grade's final DEF and netlist as well.
     - ``make check-digests`` and ``make check-digests-fails`` in ``make
       signoff``, run record r32

6. Findings on the compact derivative
=====================================

The plan of release 1.4, a compact derivative with the function of
release 1.1 in a 3:2 outline of at most 12,950 um2 (Kindula-DDC design
specification, section 14), was reviewed in the same way, with the
released design, its run records and the compact's limits given beside
the requirements and the plan. Each finding was checked against the
released scripts, run records and sign-off configuration. The findings
are listed below with the fix taken and the check or run that covers
each.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 37 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - I1
     - The released macro row is 131.6 um: five 16.72 um macros, two
       14 um channels and 10 um gaps beside the kernel table. A gap wider
       than the two halos and narrower than about 10 um leaves rows with
       no M5 strap pair, and the grid stage fails its connectivity check
       (PSM-0069, run r01). At 66% the row has 117.65 um west of the
       16 um east strip: with 4 um gaps each channel is at most 13.0 um;
       with 10 um gaps the channels are 7 um. At 70% the channels would
       be 11.2 um and 85% full before any hold buffer. The released row
       script stops on both outlines, and the floorplan check wants
       14.0 +/- 0.5 um channels.
     - serious
     - flow/macros.tcl takes the channel, the gap beside the kernel
       table and the table's place as settings of a derivative
       (MACRO_CHANNEL, MACRO_GAP, MACRO_KERNEL), and stops on a gap
       between 4 and 10 um. The compact takes 13 um channels, 4 um gaps
       and a 16.05 um east strip, from the 285 to 290 um2 of registers
       and hold buffers that each 14 um channel of release 1.0 held at
       the end (r33); at 70% the kernel table stood over a 20.72 um gap
       between the pairs. The floorplan check reads the channel from
       CHECK_CHANNEL and judges each gap beside the kernel table
       (macro_gaps). The 1.0 build reads none of these settings, and
       its macro stage gives the committed database byte for byte.
     - outline study r34; macro_channels and macro_gaps of the compact's
       floorplan check in CI (compact_flow_ci) and on the final layout
       (compact_final_targets)
   * - I2
     - At 330 rows the die is 137.970 x 93.420 um = 12,889 um2; at 331
       rows it is 12,962 um2 or more, over the goal. The flow takes the
       row count nearest the target utilization, and at 66% that is 331
       once the synthesized area passes about 7,882 um2 (1.0:
       7,876 um2). An aspect tolerance of 1% also allows a width that the
       goal does not.
     - serious
     - The compact's core and die are fixed at coordinates
       (FLOORPLAN_CORE in compact/flow.env). Its floorplan check holds
       them (CHECK_CORE, CHECK_DIE), the aspect within 0.5% of 3:2, the
       synthesized utilization between 65% and 67%, and the die within
       12,950 um2 (die_area).
     - fault die_331_rows (``make compact-outline-fails``, in CI as
       compact_outline_fault and in the configuration as
       compact_die_331_rows)
   * - I3
     - Laid over the compact die, the 1.0 bump table loses its VDD column
       at x = 144.56 um and its row at y = 95 um: 38 feed points on VDD
       instead of 50 and 38 on VSS instead of 40. With a fifth more
       current density, the VSS drop would reach about 3% on the 1.0 grid
       and about 2.55% with the grade's straps, over the 2.5% limit.
     - serious
     - The top's bump pitch is set on the compact's straps
       (compact/feed_points.py): the 1.0 columns that fall on the die and
       four rows centred on the straps, 40 points on each rail, listed
       in the compact's configuration and in the integration notes. The
       drop of both trial placements was estimated with them, and the
       grid below M8 gets the grade's M6 and M7 straps and M5 straps of
       its own over the macro row, where the estimate put the worst drop.
     - outline study r34 (estimate and map); the sign-off command's ir
       check on the compact's routed layout
   * - I4
     - Taking an outline whose placed setup is within 5% of the period
       accepts -44 ps, while release 1.0 lost 26 ps from placement to
       sign-off (+77.3 ps in r07, +51.1 ps in r19).
     - minor
     - An outline is taken only with placed setup of at least +26 ps at
       SS, positive loop groups, no overflow and an estimated drop within
       2.5% per rail.
     - outline study r34
   * - I5
     - The plan gave CI about 25 minutes, while release 1.3 brought it to
       about 20 (649 s).
     - minor
     - The compact's CI steps (lock and design, flow through global
       placement with the floorplan check, its fault and the early
       sign-off) run as a group after release 1.1's, beside the others.
     - CI of aaf5aa2 on a clean clone: 23 steps in 635 s (README, test
       command)

7. Findings on the low-power build
==================================

The plan of release 1.5, a low-power build with the function of release
1.1 in the slot of release 1.0 (Kindula-DDC design specification, section
15), was reviewed in the same way, with the released design, the power
report of a clean-checkout sign-off of release 1.0 and the build's limits
given beside the requirements and the plan. Each finding was checked
against the released scripts, the power report and the sign-off's power
figures. The findings are listed below with the fix taken and the check or
run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 37 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - On the workload each line buffer's ``ce_in`` is asserted on 32.4%
       of the cycles and the kernel table's on 0.27% (run r38), so gating
       the macro clocks saves about 11.2 mW by the SRAMs' abstract views,
       and a goal on the whole power alone would pass with no other
       measure, even with 1 mW more tree power.
     - serious
     - The limits hold the standard cells alone (``cell_power_mw``, the
       clock, register and combinational groups) to at most 9.3 mW, and
       the whole to at most 29.0 mW. The macros' part is marked as an
       estimate wherever it appears, and the offered beat rate of the
       workload (65.0%) is given with every gain from gating on valid
       beats.
     - the goals of the sign-off run on the low-power layout (r41 and
       the release run); breakdown r38 against the after column of
       ``make lp-power-breakdown``
   * - J2
     - The released tree stage takes every macro clock pin off its net and
       joins it to the nearest register leaf after the tree. With a gate
       in front of the macro, the gate would then drive nothing and every
       macro would be clocked on every cycle. CI's flow stops at global
       placement and would not see it.
     - serious
     - Under CTS_MACRO_GATES, which no other build reads, the tree stage
       keeps each macro pin on its gate, takes the gate's clock pin off
       the root instead, and joins it to the tree after it. The
       floorplan check holds every macro clock pin to its own gate
       (macro_clock_gates).
     - fault macro_ungated (``make lp-macro-gate-fails``, in CI as
       lp_macro_gate_fault on the placed database, in make signoff on the
       final layout, and in the configuration as lp_macro_ungated);
       lp_final_targets
   * - J3
     - The wrapper's gate is ICGx1. Driving a 25 fF macro clock pin it
       gives about 220 ps of transition at TT, over the sign-off's 60 ps
       and beyond the macro's tables, and its delay differs from the
       released BUFx12 tap by 153 ps at SS and 59 ps at FF.
     - serious
     - Each gate drives a BUFx12 beside its macro's pin and is clocked
       two tree levels above the nearest register leaf, so that the
       gate's delay is made up (CTS_MACRO_GATE_LEVELS). Setup and hold
       at the macro pins are judged by the sign-off at SS and FF, and
       shift hold on the new tree by the sign-off's shift mode and the
       shift simulation.
     - slack, clocks and electrical checks of the sign-off runs;
       lp_scan_shift
   * - J4
     - Of 0.732 mW of leakage the macros leak 0.645 mW and the standard
       cells 0.088 mW, so a move away from SLVT saves under 0.04 mW and
       would drop the SLVT implant layers from the abstract.
     - minor
     - No leakage recovery. The threshold voltages stay as in release
       1.0, and a check holds the abstract's outline, pins and routing
       obstructions to release 1.0's; the low-power abstract equals it
       byte for byte, which ``rebuilt`` holds.
     - lp_abstract and lp_abstract_fault (``make lp-lef-check``,
       ``make lp-lef-check-fails``); rebuilt
   * - J5
     - The build has RTL of its own, yet its CI group would run no bench,
       so a lost macro access or a failing assertion would show only in
       ``make signoff``.
     - minor
     - The low-power CI group runs lock, design, bench and mutants, the
       macro clock gate assertion with its late-gate fault, and the
       clock gate closing check with its fault, beside its flow through
       global placement and its early sign-off.
     - CI group lp (README, test command)

8. Results
==========

This document records the findings and the runs that cover them, not their
results. The results of the bench runs and flow runs are recorded in runs/
and summarized in the README.
