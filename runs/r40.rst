================================================================
r40 : clock gate buffers and the tree trial of the low-power build
================================================================

Two trials were built from the tree stage on, both from the placement of
run r39 (build/lp-t2 and build/lp-t3, ``make lp-layout`` with
LP_BUILD set, the second with a settings file of its own after
lp/flow.env). Both give each of the 141 register clock gates a BUFx4 in
front of its clock pin (CTS_GATE_BUFFER), which r39 found needed for the
port skew. The second also lets the tree use BUFx4, BUFx6f and BUFx8
beside BUFx12 (CTS_BUFFERS) in clusters of up to 30 registers
(CTS_CLUSTER_SIZE) instead of BUFx12 alone in clusters of 20.

Both repairs on the extracted layout stopped at DRT-1231 again with the
one-site padding of r39 (``u_front1.u_aligner.u_fifo.g_entry[2].entry_q[2]``
D in the first). The router stops on an untouched net whose old wire ends
on an access point that a new neighbour has taken, so the stage now routes
every signal net again on its global route (ECO_REROUTE_ALL, about 36,000
nets more). Both then routed clean, with 9 and 12 hold buffers, against 84
in r39: with the gated registers no longer ahead of the others, fewer
paths fall short of the hold margin.

Figures
=======

Slack in ps at SS in ``func`` from the flow's estimate, then the
sign-off's power in mW on the workload at TT. The first trial's power was
summed from power/instances.tsv of its sign-off run, which was stopped
once the power check had passed and so wrote no group figures; the
clock and combinational groups are given together there. The second's
came from ``signoff run ... --only power,clocks,slack,electrical``,
which passed all four.

==============================  ==============  ==============  ==============
figure                          r39             gate buffers    and tree
==============================  ==============  ==============  ==============
setup, tree                     +18.5           +18.9           +19.7
setup, global route             +5.4            +1.6            +1.4
setup, final                    +32.1           +28.6           +29.5
hold, final (FF)                +18.4           +16.2           +14.7
loops at SS, final              +52.5 / +36.8   +57.8 / +64.8   +53.9 / +65.4
port skew at SS                 48.8 (fail)     pass            26.6
clock tree cells (CTS)          862             862             840
``clock_power_mw``              4.037           (5.266 with     4.260
``combinational_power_mw``      0.847           the next row)   0.836
``sequential_power_mw``         3.525           3.524           3.541
``cell_power_mw``               8.409           8.790           8.637
``power_mw``                    26.551          26.931          26.778
==============================  ==============  ==============  ==============

The 141 BUFx4 cost 0.38 mW, since each runs at the full clock rate, more
than the 0.18 mW that a third of a BUFx12 suggested. The smaller tree
buffers and larger clusters gave back 0.15 mW at equal timing, and were
taken. The clock network still draws 0.52 mW more than in release 1.1:
the gates' subtrees and their dummy loads outweigh the leaf buffers that
the gated registers no longer switch on idle cycles.

The second trial is the layout of the record run r41. On it the own
checks of make signoff passed: floorplan targets (with every SRAM on its
own gate), clock and loop reports and the clock report's fault, the
ungated-macro fault on the final layout, shift simulation, abstract check
and its fault. The top clock measurement read the figures but failed for
want of the record row, which r41 wrote. The views check failed its shift
SDC item, which was not read until the release run r42 failed the same
way (runs/r42.rst).

At SS the clock tree reached ``clk``'s 5,787 sinks between 262.2 and
328.1 ps (mean 297.6 ps, skew 65.9 ps), and 46.2 ps at FF. The worst
sink slew at SS was 74.8 ps, at the clock pin of the line buffer gate
``u_back0.u_line_buffer.u_buffer_a.u_macro_gate.u_icg``, which is
clocked from a net two levels above the leaves.
