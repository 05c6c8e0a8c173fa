====================================================================
r04 : scan enable tree and port buffers
====================================================================

The placement report of r03 listed 6,339 slew violations, all on one net::

    Pin                                    Limit    Slew   Slack
    scan_en                               320.00 50188.32 -49868.32 (VIOLATED)

Cause
=====

Every scan flop and clock gate takes SE from scan_en, which the functional
SDC holds at 0 by case analysis. The resizer leaves a constant net alone, so
repair_design never buffered the 6,338 loads, and buffer_ports skips an
input under case analysis. The net would have reached the clock tree and
routing as one wire from the port.

Fix
===

The repair stage now releases the case analysis on scan_en, puts a buffer
on every port and then repairs. A first try left scan_en with the 400 ps
budget of the other scan ports, and repair_timing then spent its moves on
5,028 SE endpoints (WNS -15.6 ps on those paths alone), which matter only in
shift mode at 10 ns. The functional SDC now gives scan_en a zero input delay,
with a comment, since the case analysis times nothing through it in that
mode.

The following table shows the repair stage before and after.

============================  ===========  ===========  ===========
figure                        r03          r04, 400 ps  r04, 0 ps
============================  ===========  ===========  ===========
scan_en buffers               0            148          148
port buffers                  0            141          141
slew violations               6,339        0            0
endpoints taken by repair     none         5,028        1,687
cells                         33,492       34,019       33,789
cell area                     5,088.8 um2  5,216.7 um2  5,163.7 um2
WNS at SS (func)              +77.9 ps     +77.3 ps     +77.3 ps
hold at FF (ideal clocks)     -14.6 ps     -14.6 ps     -14.6 ps
============================  ===========  ===========  ===========

The other figures of r04 are those of r03: TNS 0, loop_beam0 +105.2 ps at
SS and +444.2 ps at FF, loop_beam1 +112.6 ps and +435.8 ps, SLVT 8.2% of
cells, 57.2% of the core filled. Global routing of the placed design
(make congestion) used 11.9% of the resources with no overflow, 31% on M2
and 22% on M3.

The scan_en tree that repair_design builds is a chain of eleven BUFx24
stages, 761 ps from the port to the last SE pin at SS. That is well inside
the shift budget (4.0 ns at 10 ns), but it is not a balanced tree.

The worst hold path at FF, -14.6 ps with ideal clocks, is an SRAM address
(u_back0.u_line_buffer.u_buffer_b.address_q[4] to addr_in[4]) against the
macro's 50 ps hold time. Hold is repaired after the clock tree.

Checks
======

make ci-flow passed on this run. make ci-flow-fails and make
check-floorplan-fails each damaged a scratch copy or the SDC, and every
fault was rejected::

    fault sdc_unconstrained: ci: output m_defect_tvalid is unconstrained
    fault sdc_unmatched: [WARNING STA-0349] instance 'u_front2.u_loop.bias_q*' not found.
    fault supply_open: ci: u_back0.u_comparator.flag_enable$_DFF_P_/VDD is on no supply net
    fault macro_orient: FAIL  macro_placement    u_back0.u_line_buffer.u_buffer_a.u_macro R180 at 2.16 -39.84 LOCKED
    fault macro_edge: FAIL  macro_placement    u_back0.u_line_buffer.u_buffer_a.u_macro MY at 2.16 7.16 LOCKED
    fault keepout: FAIL  keepouts           1 rows or cells within 2 um of a macro _31912_; ...
    fault pin_order: FAIL  pin_order_north    expected s_rend0_tdata[0], found s_rend0_tdata[1]
    fault pin_side: FAIL  pin_order_north    expected m_defect_tdata[52], found scan_en
    fault signal_layer: FAIL  pin_layers         signal pins above M7: 1 {m_defect_tdata[0]}
    fault slvt_share: FAIL  slvt_share         33411 of 33475 cells SLVT, 99.8%
    fault plain_flop: FAIL  scan_flops         6274 scan flops; plain 1 fault_plain_flop; ...

OpenSTA's check_setup did not report an output whose delay had been unset,
so ci_checks.tcl also asks, for each output that a path reaches, for a
constrained path. That check found the first fault above.
