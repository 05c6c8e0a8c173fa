# Kindula-DDC

Kindula-DDC is the dual-beam die-to-database comparator of one column of a
reticle e-beam inspector's image ASIC. It pairs the captured image of each
beam with the rendered database pattern, models edge brightening with an
8-tap FIR, tracks the charging bias with a per-pair offset loop, compares
each line against the bias it reached, and reports runs of defective pixels
as 64-bit AXI4-Stream records. It is one flat ASAP7 block with five SRAM
macros, aimed at 1.125 GHz at SS with OCV, with a 100 MHz register ring on
its own clock. The ASIC carries four instances.

![Final layout](doc/images/placed.png)

The picture shows the final layout of run r13 (`make readme-picture
PICTURE_DB=build/flow/6_final.odb`): the five SRAMs on the south edge in dark
grey, beam 0 in blue, beam 1 in green (front end darker, back end lighter),
the ring in purple, the settings block in brown, the kernel table in orange
and the record merge in red. Logic cells that flat synthesis left without a
unit's name, and the clock-tree and repair buffers, are light grey.

**Status: signed off on run r13.** The full `signoff run
signoff/kindula_ddc.toml` on the routed layout of r13 gave SIGNOFF PASS with
29 checks passing and none pending. `make signoff` from a clean checkout
(run r14) rebuilt every result in 52 minutes and gave SIGNOFF PASS again,
with a worst hold slack of +5.3 ps.

## Targets and results

Each figure names the run that produced it. The runs are listed in
runs/runs.csv and described in runs/. Sign-off figures are the `signoff`
command's, timed one corner a session on extracted parasitics.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS with 5% OCV | 888.88 ps, setup slack >= 0 | WNS +51.0 ps, TNS 0 | r13 |
| hold at FF (and SS) | slack >= 0 | +8.1 ps at FF, +7.6 ps at SS | r13 |
| scan shift, both clocks at 10 ns | slack >= 0 | setup +120.4 ps, hold +8.1 ps | r13 |
| loop_beam0 at SS / FF | slack > 0 | +90.8 / +432.6 ps | r13 |
| loop_beam1 at SS / FF | slack > 0 | +74.4 / +410.4 ps | r13 |
| throughput | 4 pixels per cycle, bit-exact | 4.000, every record bit-exact | bench run `workload` |
| size | about 48,000 cells, TAPS 6 to 8 | 34,560 synthesized at TAPS = 8, 37,938 placed | r13 |
| outline | 3:2 at 54% starting utilization | 147.852 x 98.550 um core, 54.06% synthesized, 61.1% final | r07, r13 |
| SLVT share | at most 32% of cells | 7.6% | r13 |
| pin edges and order | north streams and clk in channel order, ring and scan south | held by the floorplan check | r13 |
| routing layers | signals M1-M7, M8-M9 power | held by sign-off and the floorplan check | r13 |
| static IR drop | at most 3% per rail | 2.44% (17.1 mV) | r13 |
| clk skew at SS / TT / FF | | 39.8 / 32.4 / 28.6 ps, insertion 218 to 258 ps | r13 |
| DRC and LVS | no class beyond a stock block's | 0 markers judged, LVS clean | r13 |
| power on the workload (TT) | | 39.8 mW, 29.4 mW of it the SRAMs | r13 |

The SRAMs have typical-only views, so every path through them carries a 10%
derate and their figures are estimates. The block is flat, so there is no
hierarchy to time flat.

## Test command

```
make ci
```

CI runs `.ci/run`, which calls this command. It runs the model's own checks,
regenerates the bench cases and compares them with the committed ones, runs
`signoff run signoff/kindula_ddc.toml --only lock,design,bench,mutants`, the
four-state reset check, the flow through global placement with its failure
checks, the project's floorplan and scan target check (and its seen-to-fail
case), and `signoff run --early` on the placed database. It ends with a line
`N passed, N failed`.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS signs the block off. It also uses OpenROAD-flow-scripts
(`$FLOW_HOME`, asap7 platform) for synthesis, OpenROAD, Yosys, Verilator,
Icarus Verilog and Python 3.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | testbench, four-state check, scan shift simulation, macro model |
| model/ | reference model and the generator of tests/cases |
| tests/cases/ | generated bench cases and the floorplan check's fault inputs |
| constraints/ | SDC of the func and shift modes |
| flow/ | synthesis settings and the Tcl stages after synthesis |
| scripts/ | CI and the project's own checks |
| signoff/ | sign-off configuration, the specification's limits, pending items |
| doc/ | specification, interface, integration notes, review table |
| runs/ | run table and records |

## Open items

signoff/pending is empty: no check of the sign-off command fails. The
following are known weaknesses, found by the runs or by reasoning.

- Hold is the thinnest margin (+7.6 ps in r13, +5.3 ps in r14). A top that times the block flat
  should expect a few picoseconds less.
- The 2.44% static drop is the block's alone. The specification's 3% is
  shared with the top's own drop, which adds to it.
- The hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC) are
  written by `make handoff` but have not been read back at a top.
- The placer puts the ring and settings logic in the middle of the west half,
  not in the south-east corner that the floorplan plan gives, since no region
  fences are used.
- The bench compares each beam's records separately, so the merge's
  interleaving of the two beams and the span lines of overflow records are
  not checked by it.
- The count part of a status clear and an event in the same cycle as a clear
  are not reached by the bench, because the reference model cannot place
  dropped counts or the clear's cycle exactly.
- A core reset that swallows a captured header leaves gapless streams a line
  apart until the captured stream idles for a line period, as the interface
  specification states in section 8.1.
- The synthesized size is 34,560 cells at the largest TAPS of 8, against a
  planned 48,000.
- The RTL is frozen at commit 540bba6.
