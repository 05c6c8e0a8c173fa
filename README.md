# Kindula-DDC

Kindula-DDC is the dual-beam die-to-database comparator of one column of a
reticle e-beam inspector's image ASIC. It pairs the captured image of each
beam with the rendered database pattern, models edge brightening with an
8-tap FIR, tracks the charging bias with a per-pair offset loop, compares
each line against the bias it reached, and reports runs of defective pixels
as 64-bit AXI4-Stream records. It is one flat ASAP7 block with five SRAM
macros, aimed at 1.125 GHz at SS with OCV, with a 100 MHz register ring on
its own clock. The ASIC carries four instances.

![Placed block](doc/images/placed.png)

The picture shows the placed design of run r04 (`make readme-picture`): the five
SRAMs on the south edge in dark grey, beam 0 in blue, beam 1 in green (front
end darker, back end lighter), the ring in purple, the settings in brown,
the kernel table in orange and the merge in red. Logic cells that flat
synthesis left without a unit's name are light grey.

**Status: not signed off.** The RTL, testbench, constraints and the flow
through detailed placement are in place; the clock tree, routing and the
full sign-off run are open (see "Open items").

## Targets and results

Each figure names the run that produced it; the runs are listed in
runs/runs.csv and described in runs/.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS with 5% OCV | 888.88 ps, setup slack >= 0 | +77.3 ps WNS after placement, ideal clocks | r04 |
| loop path groups at SS | slack > 0 | loop_beam0 +105.2 ps, loop_beam1 +112.6 ps | r04 |
| loop path groups at FF | slack > 0 | +444.2 ps, +435.8 ps | r04 |
| hold at FF | slack >= 0 | -14.6 ps before hold repair (ideal clocks) | r04 |
| throughput | 4 pixels per cycle, bit-exact | 4.000, every record bit-exact | bench `workload` |
| cells | about 48,000 (TAPS 6 to 8) | 34,565 synthesized at TAPS = 8 | r03 |
| utilization | 54% at the start | 54.06% synthesized, 57.2% placed | r03, r04 |
| SLVT share | at most 32% of cells | 8.2% | r04 |
| routing layers | signals M1-M7 | M1-M7 (global route) | r04 |
| static IR drop | at most 3% per rail | not measured yet | |
| sign-off | SIGNOFF PASS | not run on a routed layout | |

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

Every known miss stands in signoff/pending. The block is flat, so there is
no hierarchy to time flat.
