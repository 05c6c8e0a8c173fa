# Kindula-DDC

Kindula-DDC is the dual-beam die-to-database comparator of one column of a
reticle e-beam inspector's image ASIC. It pairs the captured image of each
beam with the rendered database pattern, models edge brightening with an
8-tap FIR, tracks the charging bias with a per-pair offset loop, compares
each line against the bias it reached, and reports runs of defective pixels
as 64-bit AXI4-Stream records. It is one flat ASAP7 block with five SRAM
macros, closed at 1.125 GHz at SS with OCV, with a 100 MHz register ring on
its own clock. The ASIC carries four instances. A second speed grade of the
same block, closed at 1.25 GHz, takes the same slot at the top, and a
compact derivative with the function of release 1.1 at 1.125 GHz takes a
slot 17.7% smaller. A low-power build with that function takes the slot
of release 1.0 and draws 26.7 mW on the workload against 39.7 mW.

![Final layout](doc/images/placed.png)

The picture shows the final layout of release 1.0 from run r44 (`make
readme-picture PICTURE_DB=build/flow/6_final.odb`). Every cell is coloured
by the unit whose registers its logic feeds: the five SRAMs on the south
edge in dark grey, beam 0 in blues in the west, beam 1 in greens in the
middle and east, the kernel table in orange, the register ring in pink, the
settings block in brown and the record merge in red along the north-east
edge. Clock-tree buffers are grey.

## Releases

Every configuration has a sign-off configuration of its own in signoff/,
and `make signoff` builds and signs off all five from this checkout. The
release notes (doc/release.rst) and the run records (runs/) give the
history of each release. The releases are listed in the table below.

| release | configuration | contents | implementation |
|---|---|---|---|
| 1.0 | kindula_ddc | the block at 1.125 GHz; a column is flagged when the residual's magnitude exceeds 16t | flow/, every stage from synthesis |
| 1.1 | kindula_ddc_eco | a column is flagged when the magnitude is at least 16t | functional ECO on the routed 1.0 database (eco/): source patches, the new threshold cones of the four flag registers transplanted, the old cones removed |
| 1.2 | kindula_ddc_1250 | the function of 1.1 closed at 1.25 GHz (800 ps) in the slot of 1.0, LEF equal to 1.0's | grade/, the 1.0 stages with settings of its own |
| 1.3 | every configuration | late and early timing models at SS and FF for setup and hold at a top | flow/timing_model.tcl, held to flat timing by the views check |
| 1.4 | kindula_ddc_compact | the function of 1.1 at 1.125 GHz in a 3:2 die of 137.970 x 93.420 um (17.7% smaller), with a LEF of its own | compact/, the 1.0 stages with settings of its own |
| 1.5 | kindula_ddc_lp | the function of 1.1 in the slot of 1.0 with a clock gate in front of each SRAM and of 71 register banks | lp/, two clock gate patches on the 1.1 sources |
| 1.6 | every configuration | rule 6 of the aligner, the ring's transfer from its power-up state and the snapshot copy across a core reset mended | every layout built anew |

**Release 1.6 (current release): three RTL faults mended in every
configuration.** Rule 6 of the aligner forgets its noted line when rule 3
starts a line, so a clean line whose rendered header reaches the head a
few cycles before its captured header is paired, also 256 line numbers
after a dropped line. The ring
reset pin holds the settings request low and the snapshot acknowledge high
at the core's synchronizers, so a core that leaves reset before the ring's
reset has acted takes no transfer of the ring's power-up state. The
snapshot request is left out of the core reset and the ring's acknowledge
resets high, so the snapshot changes only while the handshake is at rest
and the ring never copies it while it changes, also across a minimum core
reset and with `ring_clk` stopped. The bench runs `errors` and `directed`
hold the first two inputs, and the project's random-start and snapshot
checks (`make random-start-check`, `make snapshot-check`, on the RTL and
on the final netlists) the second and third; each check fails on the
crossings reverted (release notes, section 10). Every
layout was built anew from the mended RTL by run r44, the ECO of release
1.1 on r44's 1.0 layout, whose transplant removes 140 gates of the old
cones. The record rows come from `signoff run --record` runs of their own
on r44's layouts (run r45). The release run r46 cloned commit 159c9b1
into an empty folder beside the specification's locked limits and ran
`make signoff SIGNOFF_FLAGS=--release` in 123 minutes: `SIGNOFF PASS
kindula_ddc: 31 passed`, `SIGNOFF PASS kindula_ddc_eco: 32 passed`,
`SIGNOFF PASS kindula_ddc_1250: 31 passed`, `SIGNOFF PASS
kindula_ddc_compact: 31 passed` and `SIGNOFF PASS kindula_ddc_lp: 31
passed`, all 68 own checks passed, and its ten final DEF and netlist files
equal r44's (runs/r46.rst).

![Final layout of the 1,250 MHz grade](doc/images/placed_1250.png)

![Final layout of the compact derivative](doc/images/placed_compact.png)

![Final layout of the low-power build](doc/images/placed_lp.png)

The three pictures above show the final layouts of the 1,250 MHz grade,
the compact derivative and the low-power build from run r44, coloured as
the first. The units of the grade and the low-power build lie much as in
release 1.0. The compact's kernel table stands between the buffer pairs
with only its halos beside it, and its logic lies above it.

## Targets and results

Each figure names the run that produced it. The runs are listed in
runs/runs.csv and described in runs/. Sign-off figures are the `signoff`
command's, timed one corner a session on extracted parasitics. Every column
below is that of the layouts of run r44, signed off by the record runs r45
(the sign-off figures) and read by the project's own reports on r44 (loops,
SLVT share, clock insertion, hold behind a top's clock path). The release
run r46 rebuilt every layout byte for byte and gave the same sign-off
figures.

| target | specification | release 1.0 | release 1.1 | 1,250 MHz grade (release 1.2) | compact (release 1.4) | low-power (release 1.5) |
|---|---|---|---|---|---|---|
| core clock at SS with 5% OCV | 888.88 ps, setup slack >= 0 | WNS +44.4 ps, TNS 0 | WNS +44.4 ps, TNS 0 | 800 ps: WNS +1.7 ps, TNS 0 | WNS +1.0 ps, TNS 0 | WNS +13.0 ps, TNS 0 |
| hold at FF and SS, both modes | slack >= 0; the block keeps 10 ps | +32.8 ps at SS, +14.8 ps at FF | +32.8 ps at SS, +15.0 ps at FF (goal >= 10 ps) | +32.4 ps at SS, +18.8 ps at FF (goal >= 10 ps) | +35.9 ps at SS, +17.2 ps at FF (goal >= 10 ps) | +31.4 ps at SS, +14.4 ps at FF (goal >= 10 ps) |
| scan shift, both clocks at 10 ns | slack >= 0 | setup +115.3 ps, hold +14.8 ps | setup +115.3 ps, hold +15.0 ps | setup +175.8 ps, hold +18.8 ps | setup +169.8 ps, hold +17.2 ps | setup +110.4 ps, hold +14.4 ps |
| loop_beam0 at SS / FF | slack > 0 | +93.3 / +438.0 ps | +93.3 / +438.0 ps | +63.4 / +371.2 ps | +140.4 / +457.6 ps | +79.9 / +430.4 ps |
| loop_beam1 at SS / FF | slack > 0 | +61.1 / +416.6 ps | +58.6 / +415.3 ps | +66.8 / +372.5 ps | +136.4 / +450.8 ps | +58.1 / +402.0 ps |
| throughput | 4 pixels per cycle, bit-exact | 4.000, every record bit-exact | 4.000, every record bit-exact | 4.000 at 800 ps (5.0 Gpixel/s), every record bit-exact | 4.000, every record bit-exact | 4.000, every record bit-exact |
| threshold test | 1.0 exceeds 16t, 1.1 at least 16t | bench run `limits` | patched `limits` run, 64 of 64 boundary cases; fails on the 1.0 test and on integer bits only | that of 1.1: the patched `limits` run at 0.800 ns, 64 of 64 boundary cases; fails on the 1.0 test and on integer bits | that of 1.1: the patched `limits` run, the 1.1 cases at 0.88888 ns; fails on the 1.0 test and on integer bits | that of 1.1: the patched `limits` run, the 1.1 cases at 0.88888 ns; fails on the 1.0 test and on integer bits |
| size | about 35,000 cells at TAPS = 8, at most 70,000 | 34,262 synthesized, 37,791 placed | 34,590 synthesized, 37,917 placed | 34,590 synthesized, 40,678 placed (at most 70,000 synthesized) | 34,590 synthesized, 40,240 placed | 32,735 synthesized, 40,150 placed |
| ECO | no start cell moved; LEF unchanged | | 266 added, 140 removed, 0 moved, 512 nets rerouted; LEF equal | new implementation; LEF equal to 1.0's | new implementation; new LEF (views/compact) | new implementation; LEF equal to 1.0's |
| outline | 3:2 at 54% starting utilization, die at most 15,660 um2 | 147.852 x 98.550 um core, die 15,654 um2, 53.93% synthesized | unchanged (frozen) | core and die of 1.0 at fixed coordinates, 54.16% synthesized (at most 56%) | at most 12,950 um2 at 66% or denser: 133.650 x 89.100 um core, die 137.970 x 93.420 um = 12,889 um2 at fixed coordinates, 66.27% synthesized; four instances 51,557 um2 against 62,616 um2 for 1.0 (-17.7%) | core and die of 1.0 at fixed coordinates, 52.84% synthesized |
| SLVT share | at most 32% of cells | 6.8% (2,585 of 37,791) | 6.9% (2,613 of 37,917) | 9.4% (3,840 of 40,678) | 9.3% (3,730 of 40,240) | 4.7% (1,894 of 40,150) |
| pin edges and order | north streams and clk in channel order, ring and scan south | held by the floorplan check and the views check | unchanged (frozen), held by both checks | unchanged, held by both checks | same order and edges on the compact outline, held by both checks | unchanged, held by both checks |
| routing layers | signals M1-M7, M8-M9 power | held by sign-off and the floorplan check | the same; M8 and M9 frozen | the same, M8 and M9 as in 1.0 | the same; M5 straps of its own over the macro row | the same, M8 and M9 as in 1.0 |
| static IR drop | at most 3% per rail | VDD 2.01% (14.1 mV), VSS 2.44% (17.1 mV) | VDD 2.01% (14.1 mV), VSS 2.44% (17.1 mV) | at most 2.5% per rail: VDD 1.93% (13.5 mV), VSS 2.32% (16.2 mV) | at most 2.5% per rail, 40 feed points each: VDD 1.62% (11.3 mV), VSS 1.36% (9.6 mV) | VDD 1.21% (8.5 mV), VSS 1.64% (11.5 mV) at the 1.0 feed points |
| clk skew at SS |  | 48.9 ps, insertion 216.4 to 265.2 ps | 48.8 ps, insertion 216.4 to 265.3 ps | 45.8 ps, insertion 217.1 to 262.9 ps | 49.1 ps, insertion 219.1 to 268.2 ps | 73.4 ps, insertion 252.4 to 325.8 ps |
| DRC and LVS | no class beyond a stock block's | 0 markers judged, LVS clean | 0 markers judged, LVS clean | 0 markers judged, LVS clean | 0 markers judged, LVS clean | 0 markers judged, LVS clean |
| power on the workload (TT) |  | 39.7 mW | 39.7 mW | 44.4 mW at 1.25 GHz | 39.8 mW; routed wire 166,814 um against 159,352 um for 1.1 | 26.67 mW (at most 29.0); standard cells 8.53 mW (at most 9.3): clock 4.14, registers 3.54, logic 0.84; macros 18.14 mW (estimate); 4,925 of 5,782 registers on clk gated |
| hand-off views | pass sign-off from a clean checkout | rebuilt equal, read back by `make check-views` | LEF equal to 1.0's, Liberty rebuilt equal, read back by `make eco-check-views` | LEF equal to 1.0's, Liberty in views/1250 rebuilt equal, read back by `make grade-check-views` | LEF and late and early models in views/compact rebuilt equal, read back by `make compact-check-views` | LEF equal to 1.0's, late and early models in views/lp rebuilt equal, read back by `make lp-check-views` |
| timing models (release 1.3) | a top can use them for setup and hold | late and early pair at SS and FF, 4,624 figures per corner against flat timing, none optimistic (views check of r46) | the same | the same | the same | the same |
| hold behind a top clock path |  | +15.00 ps at FF against +14.79 alone | +15.00 against +15.00 | +18.85 against +18.85 | +17.58 against +17.24 | +14.44 against +14.44 |

The SRAMs have typical-only views, so every path through them carries a 10%
derate and their figures are estimates. The IR figure assumes supply bumps
of 16 um centred on the block's M9 straps, in four rows 25 um apart with
each rail's bumps about 50 um apart (50 feed points on VDD, 40 on VSS, listed
in the sign-off configuration's power sources and in doc/integration.rst,
section 7). The specification's 3% is shared with the top, whose own drop
adds to the block's. The compact has feed points of its own, 40 on each
rail (integration notes, section 12.3), and keeps 2.5%. The block is flat, so there is no hierarchy to time
flat.

## Test command

```
make ci
```

CI runs `.ci/run`, which calls this command. It runs four groups side by
side at pinned thread counts (5, 4, 3 and 3 cores), each in order. The
1,125 MHz group runs the model's own checks, regenerates the bench cases and
compares them with the committed ones, runs `signoff run
signoff/kindula_ddc.toml --only lock,design,bench,coverage,mutants`, the
four-state reset check, the random-start check of the late ring clock run
and the snapshot check, each with its fault on the reverted crossings
(`make random-start-check`, `make snapshot-check` and their `-fails`
targets), the flow through global placement with its failure
checks, the project's floorplan and scan target check (and its seen-to-fail
cases), and `signoff run --early` on the placed database. Once the patched
copy of release 1.1 is made (`make eco-src`), the release 1.1 group runs
`signoff run signoff/kindula_ddc_eco.toml --only lock,design,bench` and the
boundary lines alone on three comparators (`make eco-boundary` and its
seen-to-fail target), and the grade's group makes the grade's sources and
cases at 0.800 ns (`make grade-src`), runs `signoff run
signoff/kindula_ddc_1250.toml --only lock,design,bench`, the grade's flow
through global placement with its constraint and floorplan checks, the
fault of its 56% ceiling, and `signoff run --early` on its placed database.
After release 1.1's group, the compact's group runs `signoff run
signoff/kindula_ddc_compact.toml --only lock,design`, the compact's flow
through global placement with its constraint and floorplan checks, the
fault of its outline (a die of 331 rows, 12,962 um2) and `signoff run
--early` on its placed database. The low-power group makes its sources
(`make lp-src`), runs `signoff run signoff/kindula_ddc_lp.toml --only
lock,design,bench,mutants`, the macro clock gate assertion against a gate
enabled one cycle late (`make lp-gate-assertion`), the clock gate closing
check and its mutant fault (`make lp-gate-closing`,
`make lp-gate-closing-fails`), its flow through global placement with the
constraint and floorplan checks, the fault of an ungated SRAM clock pin and
`signoff run --early` on its placed database. Two steps read the
configuration fragment for a top with `signoff validate` and with
scripts/check_top_fragment.py on each layout, and see that check fail on
three damaged fragments. CI ends with a line `N passed, N failed`, and
gave `35 passed, 0 failed` in 1,140 s (19.0 minutes) on a clean clone of
2d0c631 with an empty HOME, beside the compact's record run r45 and the
start of the release run r46. The commits after 2d0c631 change record rows,
documents and run records only. Before the checks of release 1.6 it gave
`31 passed, 0 failed` in 1,277 s on 6810e6f, the commit that copied in the
specification's new bench.

`make signoff` rebuilds everything from a clean checkout: release 1.0, then
the ECO of release 1.1 on its final database, and beside them the 1,250 MHz
grade, the compact derivative and the low-power build. It then runs the
sign-off command on the five configurations and the project's own checks on
each layout, as five parts side by side (scan shift simulation of every
chain, four-state reset check, random-start and snapshot checks on the RTL
and on the final netlists of 1.0, 1.1 and the low-power build, with their
faults on the reverted crossings for 1.0, clock trees, loop groups,
floorplan and scan targets, read-back of the hand-off views, for the ECO the list of removed
gates, for the grade the fault of its utilization ceiling, for the compact
the fault of its outline, for the low-power build the macro gate assertion,
the gate closing check, the ungated-macro fault on the final layout, the
abstract against release 1.0's and its fault and the power breakdown
against r38, the fault cases of the model comparison, the top clock
measurement on each layout and its fault, and the digests of the released
layouts). The compact's RTL is that of release 1.1, whose four-state check
runs on the same patched copy. It took 123 minutes on this machine's 15
cores in run r46.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS signs the block off. It also uses OpenROAD-flow-scripts
(`$FLOW_HOME`, asap7 platform) for synthesis, OpenROAD and OpenSTA, Yosys,
Verilator, Icarus Verilog, KLayout and Python 3.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | testbench, four-state check, scan shift simulation, random-start and snapshot checks, macro models |
| model/ | reference model and the generator of tests/cases |
| tests/cases/ | generated bench cases and the fault inputs of the project's checks |
| constraints/ | SDC of the func and shift modes (the grade's func SDC in constraints/grade_1250) |
| flow/ | synthesis settings, the Tcl stages after synthesis, hand-off views |
| eco/ | release 1.1: source patches, the ECO stages and their make rules |
| grade/ | release 1.2, the 1,250 MHz grade: its settings, synthesis setup, design file and make rules |
| compact/ | release 1.4, the compact derivative: its settings, the 70% trial's settings, the feed-point generator and make rules |
| lp/ | release 1.5, the low-power build: its clock gate patches, settings, design file and make rules |
| scripts/ | CI, `make signoff` and the project's own checks |
| signoff/ | sign-off configuration, the specification's limits, pending items |
| views/ | committed LEF and the late and early timing models that sign-off compares with a rebuild (those of 1.1 in views/1.1, the grade's in views/1250, the compact's with its own LEF in views/compact, the low-power build's in views/lp), the configuration fragment for a top in each, and the digests of the released layouts |
| doc/ | specification, interface, integration notes, review table, release notes |
| runs/ | run table and records |

## Checks that do not apply

The sign-off run reports these checks as not applicable, each for the
reason given.

| check | reason |
|---|---|
| frozen | Release 1.0, the 1,250 MHz grade, the compact derivative and the low-power build: their configurations freeze nothing, and their hold ECO is a stage of the flow. The configuration of release 1.1 freezes the 1.0 layout, and there the check is judged. |
| antenna | The ASAP7 kit has no antenna rules. |
| levels | The block is flat and holds no hardened block. |
| lock | Only where the specification's lock folder is not beside the checkout. In every release run it was, and the check passed for every configuration. |

## Open items

Nothing is pending: the project has no signoff/pending file. The following are the known weaknesses,
found by the runs, by probes of the bench or by reasoning.

- The timing models are held to flat timing of the block only under the
  conditions of the integration notes, section 8: each pin's transition
  within its stated range, the top's derates of 0.95 and 1.05 on delay arcs
  and none on check arcs. The lower end of each range (10 ps) has no
  Liberty form, and a BUFx2 at the smallest pin loads gives 9.7 ps at SS
  without the top's wire. The models carry no arc for the block's
  exceptions: each reset pin and `scan_in[7]` get the plain checks of their
  first register, and the top bounds them itself. The views check and the
  model writer share the boundary constraints (flow/boundary.tcl), so a
  fault in those constraints would reach both sides.
- The installed sign-off command takes one Liberty per corner for a
  hardened block, so a top judged by it reads the pair only as the paired
  corners of the fragment in views/ (integration notes, section 8.5).
- Hold inside the block behind a top's clock path was measured with a model
  of a top (`make top-clock`): nine BUFx12 stages in front of `clk`, at SS
  and FF in `func`. No internal endpoint lost more than 0.002 ps, which
  rests on the top's timer removing common-path pessimism. `ring_clk`, TT
  and the shift mode were not measured there.
- The views have not been read at a real top.
- Repeatability rests on runs, not on a proof. Run r23 found that
  `optimize_mirroring`, run in the session that had just inserted the
  clock-tree repair's cells, gave one of several placements from one input
  (r15 had blamed the process environment, which r23 showed wrong). Since
  commit c604ed3 it runs in a session of its own, and three runs of the
  stage, the clean runs r24 and r25, and the ECO of r23 repeated byte for
  byte. No other stage was seen to differ from equal input, but the
  OpenROAD steps were not examined for other orders of this kind.
- The placer puts the ring and settings logic in the middle of the block,
  and the comparators and packers in the north, not where the floorplan plan
  put them. The specification (section 7.6) gives the measured slack and
  wire length that show the positions do not limit timing or routing.
- The bench checks the merge's order rules cycle by cycle only inside one
  burst of the `merge` run, and its lock-step check of "beam 0 first" rests
  on the model's assumption that both beams take equal time from a run's
  end to its record. The `crossing` run reads the status at the first
  ring edge after the specification's bound of 10 ring cycles past each
  reset. Probes of the RTL before release 1.6 showed the design met it
  with 3 to 5 ring cycles to spare. Since release 1.6 a snapshot in flight
  at a core reset completes before the next one starts, which can take up
  to about three ring cycles of that spare, and the spare was not probed
  again; the `crossing` run passes on the RTL and on every netlist. After a reset of both domains, no probe could make a stale read
  fail, so the stale check there rests on the generator's assertion alone.
  These two bench changes and the `merge` run's cover of a dropped run in
  the cycle of a status clear came after the release run r19. They were
  first judged by `signoff run --only design,bench,coverage,mutants` and by
  `--only gatesim` on the netlists of r19, and the release run
  r21 ran them again through a full sign-off of both releases.
- Any fault that leaves the rendered stream more than 16 beats behind (a
  missing or short captured line, a captured header with another line
  number, a rendered header 17 or more cycles late, an abort for
  `fifo_overflow`, a long core reset) drops every gapless captured line
  until the captured stream has been idle for as many cycles as the rendered
  stream lags, as the interface specification states in section 2.2. A core
  reset that swallows a captured header is the case of a whole line period.
- The RTL of release 1.0 was frozen at commit 540bba6 and changed since
  only by the three mends of release 1.6. Release 1.1 changes it only by
  eco/patches/01_comparator.patch.
- The ECO's [frozen] exceptions name the 140 gates that the transplant
  removed in run r44, and its goals rest on that run. A 1.0 build that
  differed from r44 could remove other gates, and the transplant stage then
  fails by design.
- The `directed` run's late ring clock cannot show a stray kernel write at
  start-up, since the kernel table is undefined until written. It checks
  settings, flags, counts, b_line and that no record appears.
- `make random-start-check` starts from 0/1 values, never X, and models no
  metastability; its netlist form is a zero-delay simulation with scan held
  off. Of 64 starts, 9 showed the power-up transfer on the previous RTL and
  6 on a netlist synthesized from it, so a start state that shows it is
  not always drawn in a short run of fewer seeds. `make snapshot-check`
  sweeps core resets only, with no ring reset in the sweep, and changes
  only beam 0's `line_dropped` flag between resets; it checks the copy's
  timing at zero delay, not the 888 ps bound of the constraints. Both
  checks name registers of the RTL and of the netlists, and fail when a
  name is missing. `make signoff` runs them on the netlists of 1.0, 1.1 and
  the low-power build. The grade and the compact share release 1.1's RTL,
  and their final netlists of run r44 were checked once outside `make
  signoff` (run r44).
- The low-power build's bench takes about 41 s of simulation since the
  `errors` run streams 560 lines after its dropped line, above the 40 s
  that the sign-off command's guidance gives for all runs together; its
  bench, gate-level and mutant runs pass. The `errors` run's stimulus file
  is about 11 MB.
- The interface specification's statement that update steps 7 or more
  ring cycles apart are never lost (section 5.4) rests on a measurement of
  the design outside this repository's runs; no bench run probes the
  spacing of update steps.
- The `duplicates` tool lists shapes shared by the new benches and scripts
  with older ones (the 256x64 SRAM model of the random-start check with the
  128x64 model, port lists of the snapshot bench with the locked bench and
  the scan bench, and the Verilator build lines of the two new scripts).
  They were not factored.
- In the patched `limits` run, the 1.0 comparison is first caught by the
  older lines at t = 0 (each becomes one run of 1,024 columns under 1.1),
  and the bench prints only its first 20 errors, so that run's log does not
  show the new boundary lines failing. `make eco-boundary` (run r26, in CI
  since, not in the release run r25) runs the boundary lines alone: they
  pass on 1.1 and fail on the 1.0 and the integer-bits comparators. Its
  bench is the project's Verilator build with a mended copy of the kit's
  SRAM model, not the sign-off command's. At t = 0 only the lines with
  b_line = 0 tell the two releases apart, and the integer-bits fault
  differs from 1.1 only at a magnitude of 16t - 1 on the negative side,
  which lines with b_line 15 modulo 16 reach.
- The first layout picture shows release 1.0. Release 1.1 adds 266 cells
  in the comparators' region and keeps every other cell in place (r44).
- The 1,250 MHz grade closes with almost no room: setup +1.7 ps at SS
  (run r45; +18.2 ps on the layout of r29 before release 1.6), the loops
  +63.4 and +66.8 ps, hold +18.8 ps at FF. Its worst setup paths end in
  the FIR adder tree and the multipliers. The loops were not shortened in
  RTL and the multipliers got no register inside, since the cell-level
  means closed the grade (run r27), so the grade has no patch of its own
  and no margin from RTL. The mends of release 1.6 do not touch those
  paths; the layout differs since its netlist differs, and no ECO was made
  for margin.
- The grade's clock-tree settings name registers of this netlist: the bias
  registers of each loop share a leaf, and the ring reset synchronizer's
  first stage gets a clock buffer of its own. A netlist that renamed them
  would lose both, and its sign-off would show it.
- The crossing entries for chain 7 of every configuration name every
  register under `u_ring` as a possible chain end, because the chain is
  stitched by placement and its last register differs from layout to
  layout (integration notes, sections 5, 12 and 13).
- The compact derivative closes setup with almost no room: +1.0 ps at SS
  (run r45; +6.2 ps on the layout of r35), on a path from
  `u_front1.u_aligner.u_fifo.head_data[4]` to the FIFO's write pointer.
  Its channels between the buffer pairs were 86% and 94% full with about
  670 hold buffers each on r35's layout (release 1.0: 68% and 69%), and its
  clk skew at SS is 49.1 ps (r44). It routed clean and met timing, but a
  later ECO there has little room, and none was made for margin.
- The compact's outline was chosen on flow estimates at global route and
  on the project's own drop estimate (scripts/ir_estimate.tcl), which read
  1.2 to 1.3 times the sign-off figure on release 1.0, the grade and the
  compact. The 70% trial was not routed in detail.
- The compact's drop rests on its own feed points (integration notes,
  section 12.3), the top's bump pattern of release 1.0 set on the compact's
  straps; a top that feeds it otherwise must compute the drop again.
- The compact's clock-tree settings name registers of this netlist, as
  the grade's do. Its four-state check is that of release 1.1, whose
  patched copy is its RTL.
- The low-power build's clock network draws 4.14 mW, 0.39 mW more than
  release 1.1's (run r45), although the gated registers no longer switch their leaves
  on idle cycles: 146 gates with subtrees and dummy loads of their own, and
  a BUFx4 at the full clock rate in front of each of the 141 register
  gates (0.38 mW, run r40). The BUFx4 are there because the tree builder
  clocked the gated registers about 45 ps ahead of the ungated ones, which
  put the ungated port registers outside the port budgets' skew (run r39).
  A tree that balanced gated and free branches itself would save that
  power; none was tried. The smaller tree buffers and larger clusters of
  r40 gave back 0.15 mW.
- The low-power build's macro saving (11.2 mW) rests on the SRAMs' abstract
  views, whose clock pin draws the same energy on every edge; a compiled
  SRAM gates much of it inside, so that part is an estimate. The gains of
  the pipelines gated on valid beats hold at the workload's offered rate of
  65.0%, and shrink toward a third as the stream gets busier.
- The sign-off's mutant run on the low-power RTL leaves one survivor (29 of
  30): the beam-1 comparator output gate's test enable inverted, which keeps
  that gate open and the function unchanged. The bench cannot see it. The
  clock gate closing check (`make lp-gate-closing`, in CI and make signoff)
  catches it, and its fault is that mutant.
- In the low-power build's workload run 44 gates never open (the record
  FIFO entries, entries 1 to 14 of each aligner FIFO and the overflow
  gates), so for them the closing check judges only that no edge passes.
  The gated pipeline stages keep old data on idle cycles, where release 1.1
  shifted idle values; records are unchanged, since every reader checks
  valid first, but the two differ register by register on idle cycles.
- The macro gate assertion compares the gate's enable with the macro's
  `ce_in` at each edge; the closing check compares the gated clock's edges
  with the enable. Neither runs on the netlist.
- The repair stages of the low-power build and of the compact route all of
  about 36,000 signal nets again, since the router stopped at DRT-1231 on
  untouched register pins beside new hold buffers (runs r39 and r40 for
  the low-power build, r44 for the compact). The router's cause was not
  examined.
- The low-power build's clock-tree settings name registers of its netlist,
  as the grade's do. Its worst clock-pin slew at SS is 79.2 ps (run r44),
  at a line buffer's macro gate, which is clocked two levels above the
  leaves; sign-off's clock and electrical checks pass.
- At 0.800 ns two ring cycles are exactly 25 core cycles, so each bench run
  of the grade tries one phase of the ring clock against the core clock.
  The model covers every phase, the bench does not.
- The grade's IR drop rests on the same supply bumps as release 1.0 and on
  the macro powers of its limits, so the top's share (1.27% on VDD and
  0.68% on VSS of the 3%) holds only with those bumps.

