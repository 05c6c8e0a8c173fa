# Kindula-DDC

Kindula-DDC is the dual-beam die-to-database comparator of one column of a
reticle e-beam inspector's image ASIC. It pairs the captured image of each
beam with the rendered database pattern, models edge brightening with an
8-tap FIR, tracks the charging bias with a per-pair offset loop, compares
each line against the bias it reached, and reports runs of defective pixels
as 64-bit AXI4-Stream records. It is one flat ASAP7 block with five SRAM
macros, closed at 1.125 GHz at SS with OCV, with a 100 MHz register ring on
its own clock. The ASIC carries four instances.

![Final layout](doc/images/placed.png)

The picture shows the final layout of release 1.0, drawn from run r17,
whose final DEF equals that of r19 (`make readme-picture
PICTURE_DB=build/flow/6_final.odb`). Every cell is coloured
by the unit whose registers its logic feeds: the five SRAMs on the south
edge in dark grey, beam 0 in blues in the west, beam 1 in greens in the
middle and east, the kernel table in orange, the register ring in pink, the
settings block in brown and the record merge in red along the north-east
edge. Clock-tree buffers are grey.

**Release 1.0: signed off.** The release run r19 cloned commit e117cc7 into
an empty folder beside the specification's locked limits and ran `make
signoff SIGNOFF_FLAGS=--release`, which rebuilt every stage from synthesis
to GDS, the hold ECO and the hand-off views, and ran the sign-off command
with the release bars and the project's own checks in 67 minutes. It gave
`SIGNOFF PASS kindula_ddc: 31 passed; not applicable: frozen, antenna,
levels` and passed every own check. The hand-off views are listed in
doc/release.rst and doc/integration.rst.

## Targets and results

Each figure names the run that produced it. The runs are listed in
runs/runs.csv and described in runs/. Sign-off figures are the `signoff`
command's, timed one corner a session on extracted parasitics. Runs r17 and
r18 are two clean rebuilds of one commit that gave byte-identical final
DEF, netlist and views, and the release run r19 gave the same again.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS with 5% OCV | 888.88 ps, setup slack >= 0 | WNS +51.1 ps, TNS 0 | r19 |
| hold at FF and SS, both modes | slack >= 0; the block keeps 10 ps | func +21.5 ps at SS, +15.0 ps at FF; shift the same | r19 |
| scan shift, both clocks at 10 ns | slack >= 0 | setup +120.5 ps, hold +15.0 ps | r19 |
| loop_beam0 at SS / FF | slack > 0 | +90.5 / +432.5 ps | r19 |
| loop_beam1 at SS / FF | slack > 0 | +74.4 / +410.4 ps | r19 |
| throughput | 4 pixels per cycle, bit-exact | 4.000, every record bit-exact | bench run `workload` |
| size | about 35,000 cells at TAPS = 8, at most 70,000 | 34,560 synthesized, 38,163 placed | r19 |
| outline | 3:2 at 54% starting utilization, die at most 15,660 um2 | 147.852 x 98.550 um core, die 15,654 um2, 54.06% synthesized | r19 |
| SLVT share | at most 32% of cells | 7.6% (2,900 of 38,163) | r19 |
| pin edges and order | north streams and clk in channel order, ring and scan south | held by the floorplan check and the views check | r19 |
| routing layers | signals M1-M7, M8-M9 power | held by sign-off and the floorplan check | r19 |
| static IR drop | at most 3% per rail | VDD 2.01% (14.1 mV), VSS 2.43% (17.0 mV) | r19 |
| clk skew at SS / TT / FF | | 39.9 / 32.5 / 28.7 ps, insertion 217.7 to 257.6 ps at SS | r19 |
| DRC and LVS | no class beyond a stock block's | 0 markers judged, LVS clean | r19 |
| power on the workload (TT) | | 39.7 mW | r19 |
| hand-off views | pass sign-off from a clean checkout | rebuilt equal, read back by `make check-views` | r19 |

The SRAMs have typical-only views, so every path through them carries a 10%
derate and their figures are estimates. The IR figure assumes supply bumps
of 16 um centred on the block's M9 straps, in four rows 25 um apart with
each rail's bumps about 50 um apart (50 feed points on VDD, 40 on VSS, listed
in the sign-off configuration's power sources and in doc/integration.rst,
section 7). The specification's 3% is shared with the top, whose own drop
adds to the block's. The block is flat, so there is no hierarchy to time
flat.

## Test command

```
make ci
```

CI runs `.ci/run`, which calls this command. It runs the model's own checks,
regenerates the bench cases and compares them with the committed ones, runs
`signoff run signoff/kindula_ddc.toml --only lock,design,bench,coverage,mutants`,
the four-state reset check, the flow through global placement with its
failure checks, the project's floorplan and scan target check (and its
seen-to-fail cases), and `signoff run --early` on the placed database. It
ends with a line `N passed, N failed`.

`make signoff` rebuilds everything from a clean checkout and runs the
sign-off command and the project's own checks (scan shift simulation of
every chain, four-state reset check, clock trees, loop groups, floorplan and
scan targets, read-back of the hand-off views). It takes about 70 minutes on
this machine's 15 cores.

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
| constraints/ | SDC of the func and shift modes |
| flow/ | synthesis settings, the Tcl stages after synthesis, hand-off views |
| scripts/ | CI, `make signoff` and the project's own checks |
| signoff/ | sign-off configuration, the specification's limits, pending items |
| views/ | committed LEF and Liberty views that sign-off compares with a rebuild |
| doc/ | specification, interface, integration notes, review table, release notes |
| runs/ | run table and records |

## Checks that do not apply

The sign-off run reports these checks as not applicable, each for the
reason given.

| check | reason |
|---|---|
| frozen | The configuration freezes nothing. The hold ECO is a stage of the flow, and no change has been asked for as an ECO on a frozen design. |
| antenna | The ASAP7 kit has no antenna rules. |
| levels | The block is flat and holds no hardened block. |
| lock | Only where the specification's lock folder is not beside the checkout. In the release run r19 it was, and the check passed. |

## Open items

signoff/pending has no rows: no check of the sign-off command and no own
check fails. The following are known weaknesses, found by the runs, by
probes of the bench or by reasoning.

- Hold inside a block may read worse in flat timing at a top. The figure of
  4 to 6 ps comes from the sign-off command's documentation (`signoff help
  closing`, asap7 at 20,000 cells and more), which reports it for another
  design. This project has not measured it, so it is an assumption. The ECO
  keeps 15 ps in the block for it.
- The timing models hold the latest clock-to-output of each output only. The
  earliest change comes up to 138 ps (SS) and 105 ps (FF) sooner, at
  `m_defect_tdata`. Output hold is covered by the block's own sign-off
  against the specification's minimum output delay of 0 ps, so the top must
  not derive output hold from the models. The models carry no OCV derate,
  and the top applies its own.
- The views have not been read at a real top.
- A stage from the clock tree repair on gives results that follow the
  process's memory layout (run r15): a build in a folder whose name has
  another length, or with another environment, differs by a few
  picoseconds (r13 against r14: 2.3 ps of hold). Builds in equal folders
  give byte-identical final layouts and views (runs r17, r18 and r19).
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
  the cycle of a status clear came after the release run and were judged
  by `signoff run --only design,bench,coverage,mutants`, by `--only
  gatesim` on the netlists of r19 (24 of 24) and by CI, not by a full
  sign-off run.
- A core reset that swallows a captured header leaves gapless streams a line
  apart until the captured stream idles for a line period, as the interface
  specification states in section 8.1.
- The RTL is frozen at commit 540bba6.
