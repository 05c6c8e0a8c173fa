===================================================================
r39 : first layout of the low-power build, routed and signed
===================================================================

The low-power build was built from synthesis to its hand-off views in the
working checkout (commit ab4f8c6 with patches 01 and 02, ``make
lp-layout``, build/lp), with the outline, macro row, pins and grid of
release 1.0 and the repair and clock-tree settings of lp/flow.env. The
sign-off command then ran on the layout (``signoff run
signoff/kindula_ddc_lp.toml -j 6``).

Synthesis gave 32,720 cells (7,701.1 um2 with the SRAMs, 52.85% of the
fixed core), against 34,419 for release 1.1: the 71 new gates replace the
load multiplexers of 2,574 registers. The tree stage put each SRAM clock
pin on its own gate, clocked two levels above the nearest leaf, with a
BUFx12 beside the pin.

Stages
======

Worst slack at SS in ``func`` from the flow's estimate, in ps.

==================  ======  ======  ===============  ================
stage               setup   hold    loops at SS      placed cells
==================  ======  ======  ===============  ================
3_3 placed          +50.1   -14.5   +61.9 / +81.4    32,249, 56.2%
4_2 tree            +18.5   +10.4   +56.3 / +30.6    38,195, 61.2%
5_1 global route    +5.4    +10.9   +32.0 / +10.1    38,271, 61.3%
6_final             +32.1   +18.4   +52.5 / +36.8
==================  ======  ======  ===============  ================

The repair on the extracted layout inserted 84 hold buffers and stopped
twice in detailed routing on DRT-1231, a register pin without an access
point: first ``u_back0.u_record_fifo.g_entry[5].entry_q[25]`` D, then,
with the nets of every neighbouring cell routed again too,
``u_back1.u_record_fifo.g_entry[6].entry_q[6]`` SI. Both registers stood
beside new hold buffers. With new buffers kept one site off their
neighbours, the third attempt routed clean with no violation, and this
layout is that attempt's. The same setting did not hold in run r40, where
both trials stopped on DRT-1231 again, so the repair stage now routes
every signal net again on its global route (ECO_REROUTE_ALL), and the
padding was dropped.

Sign-off
========

``SIGNOFF FAIL kindula_ddc_lp: 28 passed; failed: clocks, record``. The
record row did not exist yet. The clocks check failed one item:

    fail port_skew/func/SS/clk: 0.04883 ns (at most 0.044444),
    u_front0.u_aligner.rend_skid_q[9]$_DFF_P_/CLK at 0.3279, mean 0.279;
    29 of 241 port registers over

With the register banks gated, 4,925 of the 5,782 registers on ``clk``
sit behind a clock gate. The tree builder takes the gates as sinks with
insertion delay and clocks the gated registers about 45 ps ahead of the
ungated ones (at placement with estimated wires: 320.1 ps against 365.7 ps
on average). The mean arrival follows the gated majority, and the ungated
port registers of the aligners and the record merge lie up to 48.8 ps
after it. A buffer in front of each register clock gate was tried on the
tree database of this run: one BUFx12 moved the gated mean by 21.5 ps,
two by 44.9 ps, one BUFx4 by 24.2 ps. One BUFx4 was taken
(CTS_GATE_BUFFER), since each buffer runs at the full clock rate and the
BUFx4 draws about a third of a BUFx12. Run r40 builds the tree with it.

Every other check passed: slack at all corners and modes, crossings (with
chain 7 ending on ``u_ring.shift_q[121]``), equivalence, bench, coverage,
mutants (29 of 30 and 20 of 20), gate-level simulation, DRC, LVS, IR,
goals and faults.

Power
=====

``make lp-power-breakdown`` on this sign-off (scripts/power_breakdown.py
with runs/r38_power_breakdown.json as the before column) gave the groups
below, in mW, on the sustained workload at TT. The captured stream offers
a beat on 65.0% of the workload's cycles, so the gains of the pipelines
gated on valid beats hold at that rate. The macros' part rests on the
SRAMs' abstract views, whose clock pin draws 1.345 pJ on every edge, and
is an estimate.

=================================  ============  ======  ================
group                              release 1.1   r39     change
=================================  ============  ======  ================
``power_mw``                       39.703        26.551  -13.152
``clock_power_mw``                 3.741         4.037   +0.296
``sequential_power_mw``            5.687         3.525   -2.162
``combinational_power_mw``         0.916         0.847   -0.070
``cell_power_mw``                  10.345        8.409   -1.935
``macro_power_mw``                 29.358        18.141  -11.217
``leakage_power_mw``               0.733         0.727   -0.006
=================================  ============  ======  ================

Both goals were met (``power_mw`` at most 29.0, ``cell_power_mw`` at most
9.3). The registers lost 2.16 mW, but the clock network grew by 0.30 mW:
895 tree buffers against 576, 146 gates against 64 and 396 dummy loads
against 201, since every gate gets a subtree of its own.

Not checked here
================

The own checks of make signoff were not all run on this layout: the
floorplan check (with macro_clock_gates), the clock and loop reports and
the abstract check passed, the others were left to the later runs.
