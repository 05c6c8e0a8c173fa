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
of release 1.0 and draws 26.8 mW on the workload against 39.7 mW.

![Final layout](doc/images/placed.png)

The picture shows the final layout of release 1.0, drawn from run r17,
whose final DEF equals that of r19 (`make readme-picture
PICTURE_DB=build/flow/6_final.odb`). Every cell is coloured
by the unit whose registers its logic feeds: the five SRAMs on the south
edge in dark grey, beam 0 in blues in the west, beam 1 in greens in the
middle and east, the kernel table in orange, the register ring in pink, the
settings block in brown and the record merge in red along the north-east
edge. Clock-tree buffers are grey.

**Release 1.5: the low-power build (kindula_ddc_lp) (current release).**
Release 1.5 adds a low-power build for a top with a tighter power budget:
the function of release 1.1 in the outline, pins, clocks, port budgets,
modes and feed points of release 1.0 at 1.125 GHz, with an abstract equal
to 1.0's and timing models of its own (views/lp). Two patches on the 1.1
copy (lp/patches) put a clock gate in front of each SRAM clock pin,
enabled by the `ce_in` that the macro samples on the same edge, and 71
more in front of the register banks that load on few cycles and the
pipelines that load on valid pairs, so 4,925 of the 5,782 registers on
`clk` are gated (1.1: 2,196). The tree stage keeps each SRAM on its gate,
clocks the gate two levels above the nearest leaf and gives the pin a
BUFx12; a floorplan check holds every SRAM to its own gate. The breakdown
r38 of 1.1's sign-off gave the before column. On the sustained workload at
TT, where the captured stream offers a beat on 65.0% of the cycles, the
record run r41 gave 26.78 mW (goal at most 29.0, 1.1: 39.70) and 8.64 mW
in the standard cells (goal at most 9.3, 1.1: 10.35): registers 3.54 mW
(-2.15), clock network 4.26 mW (+0.52), logic 0.84 mW (-0.08), and the
macros 18.14 mW (-11.22, an estimate, since the SRAM views charge their
clock pin on every edge). Setup is +29.5 ps at SS, hold +14.7 ps at FF,
drop 1.22% / 1.64%. The first layout r39 failed only the port skew, since
the tree clocked the gated registers 45 ps ahead of the others; run r40
put a BUFx4 in front of each register gate (+0.38 mW) and took smaller
tree buffers in larger clusters (-0.15 mW). The release run r42 cloned
commit 3449b79 beside the specification's locked limits and ran `make
signoff SIGNOFF_FLAGS=--release` in 106 minutes: `SIGNOFF PASS
kindula_ddc: 31 passed`, `SIGNOFF PASS kindula_ddc_eco: 32 passed`,
`SIGNOFF PASS kindula_ddc_1250: 31 passed`, `SIGNOFF PASS
kindula_ddc_compact: 31 passed` and `SIGNOFF PASS kindula_ddc_lp: 31
passed`, the four released layouts equal to their digests and the
low-power layout equal to r40's. 52 of its 53 own checks passed; the views
check of the low-power build failed on shift endpoints fed through logic
from gated registers, a limit of the check's own rule, which commit 7600d26
widened. Run r43 ran the sign-off part again with the release bars on
r42's layouts at 7600d26: SIGNOFF PASS for all five, 53 of 53 own checks,
digests 10 of 10 with the low-power build's added (runs/r42.rst). A whole
release run at 7600d26 was not made.

![Final layout of the low-power build](doc/images/placed_lp.png)

The picture above shows the low-power build's final layout from run r40
(`make readme-picture PICTURE_DB=build/lp/flow/6_final.odb
PICTURE_PNG=doc/images/placed_lp.png`), coloured as the first. Its units
lie much as in release 1.0.

**Release 1.4: the compact derivative (kindula_ddc_compact), signed off.** Release 1.4 adds a compact derivative for a top that
gives the block a smaller slot: the function of release 1.1 with the
clocks, port budgets, modes, constraints and pin order of the 1,125 MHz
grade, in a 3:2 die of 137.970 x 93.420 um (12,889 um2, at most 12,950 by
the specification) at 66% starting utilization, 17.7% below release 1.0,
so four instances take 51,557 um2 instead of 62,616 um2. It is a new
implementation from synthesis on with a new LEF (views/compact), built by
the 1.0 stages with settings of its own (compact/flow.env). The outline
study r34 placed and globally routed 66% and 70% trials. The 70% trial
lost 243 ps at the clock tree with its FIR columns 77% full, so 66% was
taken at fixed coordinates, with 13 um channels, the kernel table between
4 um gaps, M5 straps of its own over the macro row, and feed points of its
own (integration notes, section 12). The closure run r35 signed it off at
+6.2 ps setup, +17.4 ps hold at FF and 1.62% / 1.36% drop. The release
run r37 cloned commit 8ba8cfd into an empty folder beside the
specification's locked limits and ran `make signoff
SIGNOFF_FLAGS=--release` in 87 minutes. It gave `SIGNOFF PASS kindula_ddc:
31 passed`, `SIGNOFF PASS kindula_ddc_eco: 32 passed`, `SIGNOFF PASS
kindula_ddc_1250: 31 passed` and `SIGNOFF PASS kindula_ddc_compact: 31
passed`, and all 38 own checks passed on the four layouts. The final DEF
and netlists of 1.0, 1.1 and the grade equalled the digests of r19, r25
and r31, and the compact's equalled r35's, whose digests views/ now holds
too. The first release run r36 signed off all four configurations but lost
the ECO's shift simulation to the compact's, which shared its folder
(runs/r36.rst). The commits after 8ba8cfd change documents and run
records only.

![Placement of the compact derivative](doc/images/placed_compact.png)

The third picture shows the compact's detailed placement from run r35
(`make readme-picture PICTURE_DB=build/compact/flow/3_3_detail_place.odb
PICTURE_PNG=doc/images/placed_compact.png`), coloured as the first. The
kernel table stands between the buffer pairs with only its halos beside
it, and its logic lies above it.

**Release 1.3: timing models for setup and hold, signed off.** Release 1.3 replaces the hand-off timing models of all three
layouts (1.0, the 1.1 ECO and the 1,250 MHz grade) with a late model for
max and an early model for min analysis at SS and FF, written by the
project's own script (flow/timing_model.tcl) and held to flat timing of the
block with its own derates: a top that reads the pair, applies 5% derates
to the delay arcs and keeps each pin's transition within its stated range
is never shown a figure more optimistic than flat timing. The earlier
models kept only the latest clock-to-output, up to 165 ps after the
earliest change (run r32), and carried no derates in their checks. The layouts are
unchanged, and their digests are held against r19, r25 and r31. Behind a
top clock path of about 400 ps no internal endpoint of any layout lost more
than 0.002 ps of hold (runs r32 and r33), which replaces the 4 to 6 ps that the integration
notes had assumed. The integration notes, section 8, give the contract,
the ranges, the derates, how a top reads the pair (in OpenSTA, or with the
sign-off command through the paired-corner fragment in views/) and these
measurements. The release run r33 cloned commit da86221 into an empty folder
beside the specification's locked limits and ran `make signoff
SIGNOFF_FLAGS=--release` in 94 minutes. It gave `SIGNOFF PASS
kindula_ddc: 31 passed`, `SIGNOFF PASS kindula_ddc_eco: 32 passed` and
`SIGNOFF PASS kindula_ddc_1250: 31 passed` (not applicable: frozen, antenna
and levels, or antenna and levels for the ECO), and every own check passed
on each layout, the views check with its model comparisons and fault cases
and the top clock measurement among them. The first release run r32 passed
every own check but got no verdict, since the command refuses `--release`
with `--record`. Each configuration, run with `--record` alone on r32's
build, passed and left runs/signoff.csv unchanged (runs/r32.rst).

**Release 1.2: the 1,250 MHz grade (kindula_ddc_1250), signed off.**
Release 1.2
adds a second speed grade with the function of release 1.1, closed at
800 ps at SS with OCV and hold met at FF, for 5.0 Gpixel/s. It takes the
slot of the 1,125 MHz grade: the core and die of release 1.0 at fixed
coordinates, the same pins, macro row and M8/M9 grid, and a LEF equal to
the committed 1.0 LEF. It is a new implementation from synthesis on, built
by the 1.0 stages with settings of its own (grade/README.rst). Releases 1.0
and 1.1 stay as released, and `make signoff` compares their final DEF and
netlists with the digests of r19 and r25. The release run r31 cloned
commit 4e3f501 into an empty folder beside the specification's locked
limits and ran `make signoff SIGNOFF_FLAGS=--release`, which built the
three layouts and signed off the three configurations in 78 minutes. It gave
`SIGNOFF PASS kindula_ddc: 31 passed`, `SIGNOFF PASS kindula_ddc_eco: 32
passed` and `SIGNOFF PASS kindula_ddc_1250: 31 passed` (not applicable:
frozen, antenna and levels, or antenna and levels for the ECO), and every
own check passed on each layout. The layouts of 1.0 and 1.1 equalled r19
and r25 byte for byte, and the grade's layout and views equalled those of
the trial r29, whose figures the grade's column gives. The first release
run r30 had signed off all three configurations too, but lost one own
check, the ECO's shift simulation, to an ordering race between the parts
of `make signoff` (runs/r30.rst).

![Final layout of the 1,250 MHz grade](doc/images/placed_1250.png)

The second picture shows the grade's final layout from run r29, coloured as
the first. Its units lie much as in release 1.0.

**Release 1.1: signed off.** Release 1.1 flags a
column when the residual's magnitude is at least 16t, where 1.0 flags it
when the magnitude exceeds 16t. It is a functional ECO on the routed 1.0
database: the RTL, model and case generator changes are patches in eco/
that make applies to a copy of the sources, and the ECO stages transplant
the new threshold cones of the four flag registers into a copy of the 1.0
final database. The release run r25 cloned commit 5c3b34d into an empty
folder beside the specification's locked limits and ran `make signoff
SIGNOFF_FLAGS=--release`, which rebuilt and signed off release 1.0, then
built the ECO and signed it off with its own configuration, in 83
minutes. It gave `SIGNOFF PASS kindula_ddc: 31 passed; not applicable:
frozen, antenna, levels` and `SIGNOFF PASS kindula_ddc_eco: 32 passed; not
applicable: antenna, levels`, and every own check passed on both layouts.
Its 1.0 layout is byte-identical to r19's and its ECO layout to that of the
trial r20, so the committed views of both releases (views/ and views/1.1)
passed the `rebuilt` check. The earlier release runs r21 and r22 had failed
that check alone, because the clock-tree repair's mirroring step did not
repeat; run r23 found the step and commit c604ed3 runs it in a session of
its own. The views of both releases are listed in doc/release.rst.

**Release 1.0: signed off.** The release run r19 cloned commit e117cc7 into
an empty folder beside the specification's locked limits and ran `make
signoff SIGNOFF_FLAGS=--release`, which rebuilt every stage from synthesis
to GDS, the hold ECO and the hand-off views, and ran the sign-off command
with the release bars and the project's own checks in 67 minutes. It gave
`SIGNOFF PASS kindula_ddc: 31 passed; not applicable: frozen, antenna,
levels` and passed every own check. Its views stay committed in views/,
and the release run r25 rebuilt its layout byte for byte.

## Targets and results

Each figure names the run that produced it. The runs are listed in
runs/runs.csv and described in runs/. Sign-off figures are the `signoff`
command's, timed one corner a session on extracted parasitics. Runs r17 and
r18 are two clean rebuilds of one commit that gave byte-identical final DEF,
netlist and views, and the release runs r19, r24 and r25 gave the same 1.0
layout again. The 1.1 column is that of the release run r25, whose ECO
layout equals that of the trial r20. The compact's column is that of its
closure run r35, whose layout the release runs r36 and r37 rebuilt byte
for byte. The low-power column is that of the record run r41 on
the layout of trial r40, which the release run r42 rebuilt.

| target | specification | release 1.0, run r19 | release 1.1, run r25 | release 1.2 (1,250 MHz), runs r29 and r31 | compact (release 1.4), runs r35 and r37 |low-power (release 1.5), runs r41 and r42 |
|---|---|---|---|---|---|---|
| core clock at SS with 5% OCV | 888.88 ps, setup slack >= 0 | WNS +51.1 ps, TNS 0 | WNS +50.8 ps, TNS 0 | 800 ps: WNS +18.2 ps, TNS 0 | WNS +6.2 ps, TNS 0 |WNS +29.5 ps, TNS 0 |
| hold at FF and SS, both modes | slack >= 0; the block keeps 10 ps | +21.5 ps at SS, +15.0 ps at FF | +21.2 ps at SS, +14.0 ps at FF (goal >= 10 ps) | +27.7 ps at SS, +16.0 ps at FF (goal >= 10 ps) | +37.1 ps at SS, +17.4 ps at FF (goal >= 10 ps) |+25.4 ps at SS, +14.7 ps at FF (goal >= 10 ps) |
| scan shift, both clocks at 10 ns | slack >= 0 | setup +120.5 ps, hold +15.0 ps | setup +120.5 ps, hold +14.0 ps | setup +137.1 ps, hold +16.0 ps | setup +74.7 ps, hold +17.4 ps |setup +109.4 ps, hold +14.7 ps |
| loop_beam0 at SS / FF | slack > 0 | +90.5 / +432.5 ps | +90.6 / +432.5 ps | +30.5 / +358.3 ps | +44.9 / +409.8 ps |+53.9 / +407.4 ps |
| loop_beam1 at SS / FF | slack > 0 | +74.4 / +410.4 ps | +74.6 / +410.5 ps | +40.2 / +350.3 ps | +92.8 / +427.2 ps |+65.4 / +417.2 ps |
| throughput | 4 pixels per cycle, bit-exact | 4.000, every record bit-exact | 4.000, every record bit-exact | 4.000 at 800 ps (5.0 Gpixel/s), every record bit-exact | 4.000, every record bit-exact |4.000, every record bit-exact |
| threshold test | 1.0 exceeds 16t, 1.1 at least 16t | bench run `limits` | patched `limits` run, 64 of 64 boundary cases; fails on the 1.0 test and on integer bits only | that of 1.1: the patched `limits` run at 0.800 ns, 64 of 64 boundary cases; fails on the 1.0 test and on integer bits | that of 1.1: the patched `limits` run, the 1.1 cases at 0.88888 ns; fails on the 1.0 test and on integer bits |that of 1.1: the patched `limits` run, the 1.1 cases at 0.88888 ns; fails on the 1.0 test and on integer bits |
| size | about 35,000 cells at TAPS = 8, at most 70,000 | 34,560 synthesized, 38,163 placed | 34,419 synthesized, 38,288 placed | 34,419 synthesized, 41,211 placed (at most 70,000 synthesized) | 34,419 synthesized, 40,224 placed |32,720 synthesized, 40,395 placed |
| ECO | no start cell moved; LEF unchanged | | 297 added, 172 removed, 0 moved, 561 nets rerouted; LEF equal | new implementation; LEF equal to 1.0's | new implementation; new LEF (views/compact) |new implementation; LEF equal to 1.0's |
| outline | 3:2 at 54% starting utilization, die at most 15,660 um2 | 147.852 x 98.550 um core, die 15,654 um2, 54.06% synthesized | unchanged (frozen) | core and die of 1.0 at fixed coordinates, 53.95% synthesized (at most 56%) | at most 12,950 um2 at 66% or denser: 133.650 x 89.100 um core, die 137.970 x 93.420 um = 12,889 um2 at fixed coordinates, 66.02% synthesized, 74.2% placed after the tree; four instances 51,557 um2 against 62,616 um2 for 1.0 (-17.7%) |core and die of 1.0 at fixed coordinates, 52.85% synthesized |
| SLVT share | at most 32% of cells | 7.6% (2,900 of 38,163) | 7.7% (2,933 of 38,288) | 8.1% (3,331 of 41,211); leakage 0.746 mW at TT against 0.733 mW | 5.5% (2,197 of 40,224); leakage 0.728 mW at TT |4.8% (1,942 of 40,395); threshold voltages as in 1.0; leakage 0.727 mW at TT |
| pin edges and order | north streams and clk in channel order, ring and scan south | held by the floorplan check and the views check | unchanged (frozen), held by both checks | unchanged, held by both checks | same order and edges on the compact outline, held by both checks |unchanged, held by both checks |
| routing layers | signals M1-M7, M8-M9 power | held by sign-off and the floorplan check | the same; M8 and M9 frozen | the same, M8 and M9 as in 1.0 | the same; M5 straps of its own over the macro row |the same, M8 and M9 as in 1.0 |
| static IR drop | at most 3% per rail | VDD 2.01% (14.1 mV), VSS 2.43% (17.0 mV) | VDD 2.01% (14.1 mV), VSS 2.43% (17.0 mV) | at most 2.5% per rail: VDD 1.73% (12.1 mV), VSS 2.32% (16.3 mV) | at most 2.5% per rail, 40 feed points each: VDD 1.62% (11.3 mV), VSS 1.36% (9.5 mV) |VDD 1.22% (8.5 mV), VSS 1.64% (11.5 mV) at the 1.0 feed points |
| clk skew at SS | | 39.9 ps, insertion 217.7 to 257.6 ps | 40.0 ps | 45.6 ps, insertion 219.1 to 264.7 ps | 59.3 ps, insertion 223.7 to 283.0 ps |65.9 ps, insertion 262.2 to 328.1 ps |
| DRC and LVS | no class beyond a stock block's | 0 markers judged, LVS clean | 0 markers judged, LVS clean | 0 markers judged, LVS clean | 0 markers judged, LVS clean |0 markers judged, LVS clean |
| power on the workload (TT) | | 39.7 mW | 39.7 mW | 44.5 mW at 1.25 GHz | 39.8 mW; routed wire 167,196 um against 157,418 um for 1.1 |26.78 mW (at most 29.0); standard cells 8.64 mW (at most 9.3): clock 4.26, registers 3.54, logic 0.84; macros 18.14 mW (estimate); 4,925 of 5,782 registers on clk gated |
| hand-off views | pass sign-off from a clean checkout | rebuilt equal, read back by `make check-views` | LEF equal to 1.0's, Liberty rebuilt equal, read back by `make eco-check-views` | LEF equal to 1.0's, Liberty in views/1250 rebuilt equal, read back by `make grade-check-views` | LEF and late and early models in views/compact rebuilt equal, read back by `make compact-check-views` |LEF equal to 1.0's, late and early models in views/lp rebuilt equal, read back by `make lp-check-views` |
| timing models (release 1.3) | a top can use them for setup and hold | late and early pair at SS and FF, 4,624 figures per corner against flat timing, none optimistic (r32, r33) | the same (r32, r33) | the same (r32, r33) | the same writer and check, 4,624 figures per corner, none optimistic (r35) |the same writer and check (r40 layout) |
| hold behind a top clock path | | +14.99 ps at FF against +14.96 alone | +14.91 against +14.91 | +15.98 against +15.98 | +17.36 against +17.36 (r35) |+14.70 against +14.69 (r40 layout) |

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
four-state reset check, the flow through global placement with its failure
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
gave `31 passed, 0 failed` in 1,033 s (17.2 minutes) on a clean clone of
7600d26 with an empty HOME beside run r43, and in 1,565 s at the lowest
priority beside the release run r42 (3449b79). The commits after 7600d26
change documents and run records only. Before the
low-power group it gave `23 passed, 0 failed` in 635 s (aaf5aa2).

`make signoff` rebuilds everything from a clean checkout: release 1.0, then
the ECO of release 1.1 on its final database, and beside them the 1,250 MHz
grade, the compact derivative and the low-power build. It then runs the
sign-off command on the five configurations and the project's own checks on
each layout, as five parts side by side (scan shift simulation of every
chain, four-state reset check, clock trees, loop groups, floorplan and scan
targets, read-back of the hand-off views, for the ECO the list of removed
gates, for the grade the fault of its utilization ceiling, for the compact
the fault of its outline, for the low-power build the macro gate assertion,
the gate closing check, the ungated-macro fault on the final layout, the
abstract against release 1.0's and its fault and the power breakdown
against r38, the fault cases of the model comparison, the top clock
measurement on each layout and its fault, and the digests of the released
layouts). The compact's RTL is that of release 1.1, whose four-state check
runs on the same patched copy. It took 106 minutes on this machine's
15 cores in run r42, and the sign-off part alone 44 minutes in run r43.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS signs the block off. It also uses OpenROAD-flow-scripts
(`$FLOW_HOME`, asap7 platform) for synthesis, OpenROAD and OpenSTA, Yosys,
Verilator, Icarus Verilog, KLayout and Python 3.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | testbench, four-state check, scan shift simulation, macro model |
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
| lock | Only where the specification's lock folder is not beside the checkout. In the release runs r19, r25, r31, r33 and r37 it was, and the check passed for every configuration. |

## Open items

Nothing is pending: the project has no signoff/pending file. The following are the known weaknesses,
found by the runs, by probes of the bench or by reasoning.

- The timing models are held to flat timing of the block only under the
  conditions of the integration notes, section 8: each pin's transition
  within its stated range, the top's derates of 0.95 and 1.05 on delay arcs
  and none on check arcs. The lower end of each range (10 ps) has no
  Liberty form. The models carry no arc for the block's exceptions: each
  reset pin and `scan_in[7]` get the plain checks of their first register,
  and the top bounds them itself. The views check and the model writer
  share the boundary constraints (flow/boundary.tcl), so a fault in those
  constraints would reach both sides.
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
  reset, and probes showed the design meets it with 3 to 5 ring cycles to
  spare. After a reset of both domains, no probe could make a stale read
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
- The RTL of release 1.0 is frozen at commit 540bba6. Release 1.1 changes
  it only by eco/patches/01_comparator.patch.
- The ECO's [frozen] exceptions name the 172 gates that the transplant
  removed in run r20, and its goals rest on that run. A 1.0 build that
  differed from r19 could remove other gates, and the transplant stage then
  fails by design. The 1.0 builds of r21 and r22, which differed from r19,
  removed the same 172.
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
- The ECO's repair stage reports setup with `scan_en` released in the
  functional SDC, which read -4.14 ps after the hold repair in run r20.
  Neither sign-off mode times those scan-enable paths at 1.125 GHz, and
  sign-off read +50.8 ps (func) and +120.5 ps (shift).
- The first layout picture shows release 1.0. Release 1.1 adds 297 cells
  in the comparators' region and keeps every other cell in place.
- The 1,250 MHz grade closes with less room than the 1,125 MHz grade:
  setup +18.2 ps at SS, the loops +30.5 and +40.2 ps, hold +16.0 ps at FF
  (run r29). Its worst setup paths end in the FIR adder tree and the
  multipliers. The loops were not shortened in RTL and the multipliers got
  no register inside, since the cell-level means closed the grade (run
  r27), so the grade has no patch of its own and no margin from RTL.
- The grade's clock-tree settings name registers of this netlist: the bias
  registers of each loop share a leaf, and the ring reset synchronizer's
  first stage gets a clock buffer of its own. A netlist that renamed them
  would lose both, and its sign-off would show it.
- The grade's crossing entry for chain 7 names every register under
  `u_ring` as a possible chain end, because the chain is stitched by
  placement and its last register differs from that of release 1.0.
- The compact derivative closes setup with little room: +6.2 ps at SS
  (run r35). The worst path runs from `u_front0.u_aligner.r_beat[1]`
  through two hold buffers (HB4xp67, 88 and 96 ps), which the repairs at
  the tree and at global route inserted while the path still had setup to
  spare, and an AND2 into a fanout of 19. A trial that kept hold buffers
  off paths within 30 ps of setup instead of 10 gave the same tree and
  global route, and was stopped; no ECO was made for the margin.
- The compact's channels between the buffer pairs end 86% and 94% full
  with about 670 hold buffers each (release 1.0: 68% and 69%), and its clk
  skew at SS is 59.3 ps (1.0: 39.9 ps). Both routed clean and met timing,
  but a later ECO there has little room.
- The compact's outline was chosen on flow estimates at global route and
  on the project's own drop estimate (scripts/ir_estimate.tcl), which read
  1.2 to 1.3 times the sign-off figure on release 1.0, the grade and the
  compact. The 70% trial was not routed in detail.
- The compact's drop rests on its own feed points (integration notes,
  section 12.3), the top's bump pattern of release 1.0 set on the compact's
  straps; a top that feeds it otherwise must compute the drop again.
- The compact's crossing entry for chain 7 names every `u_ring.transfer_frame`
  register as a possible chain end, since the chain is stitched by
  placement; its clock-tree settings name registers of this netlist, as
  the grade's do. Its four-state check is that of release 1.1, whose
  patched copy is its RTL.
- The low-power build's clock network draws 4.26 mW, 0.52 mW more than
  release 1.1's, although the gated registers no longer switch their leaves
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
- The low-power repair stage routes all of about 36,000 signal nets again,
  since the router stopped at DRT-1231 on untouched register pins beside
  new hold buffers (runs r39 and r40). The router's cause was not examined.
- The low-power build's clock-tree settings name registers of its netlist,
  as the grade's do, and its chain-7 crossing entry names every
  `u_ring.shift_q` register. Its worst clock-pin slew at SS is 74.8 ps, at
  a line buffer's macro gate, which is clocked two levels above the leaves;
  sign-off's clock and electrical checks pass.
- At 0.800 ns two ring cycles are exactly 25 core cycles, so each bench run
  of the grade tries one phase of the ring clock against the core clock.
  The model covers every phase, the bench does not.
- The grade's IR drop rests on the same supply bumps as release 1.0 and on
  the macro powers of its limits, so the top's share (1.27% on VDD and
  0.68% on VSS of the 3%) holds only with those bumps.

