====================================================================
r11 : first routed layout and its sign-off
====================================================================

The eleventh run routed the clock-tree database of r10 (make route), added
fill and wrote the final database, DEF, netlist, SPEF and GDS (make final).
It was then judged by the full sign-off run. Global routing used 13.5% of
the resources with no overflow, the most on M2 (33.3%) and M3 (24.9%), so
detailed routing was started. It ended with no violation after the fourth
iteration::

    [INFO DRT-0199]   Number of violations = 9688.
    [INFO DRT-0199]   Number of violations = 889.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

Results
=======

The following table gives each stage's figures. The flow's own figures are
two-corner sessions (placement or global-route parasitics, and the extracted
SPEF at the last stage). The sign-off figures are one corner a session.

===========================  ============  ============  ============
figure                       global route  final (flow)  sign-off
===========================  ============  ============  ============
WNS at SS                    +28.3 ps      +50.2 ps      +50.2 ps
TNS at SS                    0.0 ps        0.0 ps        0.0 ps
hold at FF                   +12.3 ps      +5.9 ps       +5.9 ps
loop_beam0 at SS / FF        +61.7 / +419  +94.0 / +435  -
loop_beam1 at SS / FF        +51.5 / +400  +76.0 / +412  -
clk skew                     -             41.0 ps (SS)  41.0 ps
port register skew           -             -             25.8 ps
clock pin slew (TT)          -             34.2 ps       34.2 ps
overflow                     0             -             -
router violations            -             0             0
cells (no fill, no taps)     37,929        37,929        37,929
cell area                    5,663.6 um2   5,663.6 um2   5,663.6 um2
power (workload, TT)         -             -             39.8 mW
===========================  ============  ============  ============

The loop groups at hold are +19.7 and +20.0 ps at FF. The clock report
gives ring_clk 25.1 ps of skew and 166 to 191 ps of insertion at SS.

Sign-off
========

The full run passed 25 checks, among them slack in both modes at SS, TT and
FF, clocks, routing, DRC (18,437 markers in 15 rules that stock blocks break
too) and LVS. It failed four::

    fail slew/func/FF: 45 pins over; worst clone5062/A 0.3532 ns (at most 0.32)
    fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], scan_in[7]
    fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 4 more: no [[timing.port]] gives input_ns
    fail drop/VDD: 3.1934 % (at most 3), 22.4 mV at u_back0.u_line_buffer.u_buffer_a.u_macro
    fail drop/VSS: 4.0079 % (at most 3), 28.1 mV at u_kernel.u_table.u_macro
    error run: runs/signoff.csv has no row for kindula_ddc

Causes and fixes, all taken into r12:

- The slew misses sit on one net of the scan_en tree (92 loads), which gate
  cloning in the global-route repair loaded after repair_design had run. The
  global-route stage now repairs slew again after timing, with 20% margin.
- The scan inputs had no load when the placement repair buffered the ports,
  so stitching joined three chains' first SI straight to the port. The clock
  tree stage now puts a BUFx2 on every scan input.
- The configuration gave the scan ports no budget in func, where the SDC
  times them with the defect stream's 400 ps. It now has an entry for them.
- The supply bumps stood in rows that left the south edge, where the SRAMs
  draw 13.5 mW, more than 30 um from the nearest VSS bump. They now stand in
  four offset rows with each rail's bumps about 50 um apart. A run of the ir
  check alone on this layout then read 2.44%.
- The record row is written by the final run with --record.
