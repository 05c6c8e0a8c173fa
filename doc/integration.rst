.. ============================================================================
.. integration.rst : what the ASIC top receives and must provide
.. ============================================================================

===============================
Kindula-DDC integration notes
===============================

Kindula-DDC is hardened once as a flat ASAP7 block and placed four times on
the image ASIC, one instance per dual-beam column. Each instance is the full
comparator of its column. The ports and their rules are defined in the
Kindula-DDC interface specification, and the design, floorplan and budgets
in the Kindula-DDC design specification. These notes give what the top
receives and what it must provide. Every measured figure names the run that
made it. Runs r17 and r18 are two clean rebuilds of one commit with
byte-identical final layouts, and the release run named in the release
notes repeats them. Release 1.2 adds a 1,250 MHz grade that takes the same
slot (section 11).

1. Hand-off views
=================

``make handoff`` writes the views below into build/handoff from the final
layout. Each view that needs timing is written in an OpenROAD session with
one corner alone, so that no view mixes the corners' clock latencies.

==========================  ================  ==========================================
file                        make target       contents
==========================  ================  ==========================================
kindula_ddc.gds             handoff           layout of the block, with empty SRAM cells
kindula_ddc.lef             lef               abstract: outline, pins, supply pins on
                                              M9, obstructions on every used layer
kindula_ddc.v               netlist           gate-level netlist after scan insertion,
                                              without fillers and tap cells
kindula_ddc_SS.spef         spef              extracted parasitics for the SS corner
kindula_ddc_FF.spef         spef              extracted parasitics for the FF corner
kindula_ddc_func.sdc        sdc               constraints of the functional mode
kindula_ddc_shift.sdc       sdc               constraints of the scan shift mode
kindula_ddc_SS.lib          lib               timing model at SS (0.63 V, 100 C)
kindula_ddc_FF.lib          lib               timing model at FF (0.77 V, 0 C)
==========================  ================  ==========================================

The ASAP7 extraction rules hold a single process corner, so the SS and FF
SPEF files are the same nominal extraction. Only the cells' delays differ
between the corners. The timing models are written from the functional SDC
without its driving cells, so that no arc includes a driver at the clock
port. The SRAM views are typical only, and every figure that rests on them,
inside the block or in its timing models, is an estimate. The kit has no
layout for the SRAMs, so their cells in the GDS are empty and must be
replaced by the SRAM layout at the top.

The views/ folder holds committed copies of the LEF and of both Liberty
files, written from the layout of run r17. The sign-off run's rebuilt check
compares a rebuild against them, and ``make check-views`` reads them back:
the LEF against the final layout and the RTL, both Liberty files in OpenSTA
and Yosys, and the timing models against flat timing of the netlist and its
SPEF at SS and FF. The models are un-derated, written with unloaded outputs
and a 10 ps transition at every input, so the top applies its own derates,
drivers and loads. They hold the latest clock-to-output of each output
only, and the earliest change comes up to 138 ps (SS) and 105 ps (FF)
sooner at ``m_defect_tdata`` (run r17). Output hold is signed off inside the
block against a minimum output delay of 0 ps, and the top must not derive
it from the models.

2. Pins
=======

All data streams and ``clk`` are on the north edge and the core reset, scan
and ring ports on the south edge. Every signal pin is a 0.024 x 0.192 um
shape on M5. The pin positions below are the pin centres of the LEF of run
r17, in micrometres from the die's west edge, with the origin at the die's
south-west corner. The die is 152.172 x 102.870 um.

==============================  ====  =====  =====  ================  ================
group (west to east)            pins  edge   layer  first pin (x)     last pin (x)
==============================  ====  =====  =====  ================  ================
``s_rend0_*``                   20    north  M5     3.180             22.428
``s_capt0_*``                   19    north  M5     23.436            41.628
``s_rend1_*``                   20    north  M5     42.684            61.884
``s_capt1_*``                   19    north  M5     62.940            81.132
``clk``                         1     north  M5     82.140            82.140
``m_defect_*``                  66    north  M5     83.196            149.004
``rst_n``, ``scan_en``          2     south  M5     135.180           135.756
``scan_in[7:0]``                8     south  M5     136.332           140.364
``scan_out[7:0]``               8     south  M5     140.940           144.972
ring ports                      7     south  M5     145.548           149.004
==============================  ====  =====  =====  ================  ================

The north pins follow the neighbours' channel order and run west to east at
a pitch of 1.008 um, with one step in about ten of 1.056 um to stay on the
M5 tracks. Within a stream group, TDATA comes first from bit 0 at the west,
followed by TUSER, TLAST, TVALID and TREADY where the group has them. The
defect group ends with ``m_defect_tvalid`` and ``m_defect_tready``. The
south pins stand at a pitch of 0.576 um. Scan ports run from bit 0 at the
west, and the ring ports are, west to east, ``ring_rst_n``, ``ring_clk``,
``ring_si``, ``ring_shift``, ``ring_capture``, ``ring_update`` and
``ring_so``.

The supply pins are the block's M9 straps, 1.6 um wide and 21.6 um apart per
rail, named VDD and VSS. Signals use M1 to M7 inside the block, and M8 and M9
carry its power mesh. The LEF obstructs every layer that the block uses, so
no top-level signal may be routed across the block.

3. Clocks and port budgets
==========================

The block has two clocks, asynchronous to each other, with 27 ps of setup
and 8 ps of hold uncertainty and 5% on-chip variation in the block's own
analysis. Their insertion delays from the clock pin to the register and
macro clock pins were read on the final layout of run r17 with its extracted
parasitics, in the functional mode, by scripts/clock_report.tcl (the script
of ``make clock-report``). They are given below in ps.

============  =========  =========  ==============  =======  ==============  =======  =======  =======
clock         ``func``   ``shift``  SS insertion    SS mean  FF insertion    FF mean  SS skew  FF skew
============  =========  =========  ==============  =======  ==============  =======  =======  =======
``clk``       888.88 ps  10 ns      217.7 to 257.6  243.1    126.5 to 155.2  143.4    39.9     28.7
``ring_clk``  10 ns      10 ns      168.1 to 187.9  179.2    94.1 to 115.3   106.0    19.7     21.2
============  =========  =========  ==============  =======  ==============  =======  =======  =======

The timing models carry these latencies. The port budgets below are the
time left outside the block, counted from the mean clock arrival at the
block's registers. A stream's TREADY takes its stream's budget. Every input
is assumed to be driven by ``BUFx2_ASAP7_75t_L`` and every output to drive
4 fF.

=======================================  ==================  ==================
ports                                    ``func``            ``shift``
=======================================  ==================  ==================
``s_rend0_*``, ``s_rend1_*``, in, out    356 ps on clk       4.0 ns on clk
``s_capt0_*``, ``s_capt1_*``             445 ps on clk       4.0 ns on clk
``m_defect_*``, in, out                  400 ps on clk       4.0 ns on clk
``scan_in[6:0]``, ``scan_out[6:0]``      400 ps on clk       4.0 ns on clk
``scan_in[7]``, ``scan_out[7]``          400 ps on clk       4.0 ns on ring_clk
``ring_si``, ``ring_so``, steps          4.0 ns on ring_clk  4.0 ns on ring_clk
``scan_en``                              held at 0           held at 1
``rst_n``                                within 888 ps       within 10 ns
``ring_rst_n``                           within 10 ns        within 10 ns
=======================================  ==================  ==================

The scan ports carry nothing in ``func``, where they are timed at the defect
stream's budget so that the stitched paths stay timed. Each reset pin is
asynchronous, and only its path to the first synchronizer stage is bounded,
without hold and with clock latency ignored. The minimum input and output delay is 0 on every port.

4. Resets
=========

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both
are active low and may be asserted and released at any time, because each
enters a two-flop synchronizer in its own domain. The table below gives
their minimum lengths and effects, which the Kindula-DDC interface
specification defines in section 8.

================  ====================  ========================================
reset             minimum low           clears
================  ====================  ========================================
``rst_n``         4 ``clk`` cycles,     every pipeline of the core, queued
                  with ``clk`` running  records and counts, the core side of
                                        both crossings; settings to defaults
``ring_rst_n``    4 ``ring_clk``        ring shift register, held update, the
                  cycles, running       ring side of both crossings, an open
                                        transfer; ``ring_so`` goes low
================  ====================  ========================================

The two resets need no order. A core reset leaves the ring domain as it is
and does not need ``ring_clk``, and a ring reset leaves the core's settings,
status and kernel table as they are. During a core reset no core port
accepts a transfer, and after its release the first captured beat is taken
two ``clk`` edges after ``rst_n`` is first sampled high, and the first
rendered beat one edge later. A core reset discards the line in progress. A
settings transfer open at a core reset is discarded, and its kernel write
may or may not have been done. The kernel table is not reset and is
undefined until written.

5. Scan
=======

Scan uses 8 chains from ``scan_in[i]`` to ``scan_out[i]``, stitched by
placement and not inverting. Both clocks run at 10 ns in shift, with
``scan_en`` at 1, and ``scan_en`` must be 0 in functional operation. The
chains below, with their clock, length and number of falling-edge flops, are
those of run r17's stitching, which equals that of runs r13, r14 and r18. Each chain runs from its first flop at ``scan_in[i]`` to its last flop
at ``scan_out[i]``.

=====  ============  =====  =======  ==============================================
chain  clock         flops  falling  first flop and last flop
=====  ============  =====  =======  ==============================================
0      ``clk``       826    0        u_back0.u_line_buffer.u_buffer_a.read_data[1]
                                     u_back0.u_line_buffer.u_buffer_b.read_data[5]
1      ``clk``       826    0        u_back0.u_line_buffer.u_buffer_b.read_data[2]
                                     u_front0.u_fir.u_lane1.active_taps_q[38]
2      ``clk``       826    0        u_kernel.u_table.read_data[11]
                                     u_kernel.u_table.write_data_q[44]
3      ``clk``       826    0        u_settings.kernel_write_data[44]
                                     u_kernel.u_table.read_data[42]
4      ``clk``       826    0        u_front1.u_fir.pending_taps_q[39]
                                     u_back1.u_line_buffer.u_buffer_a.read_data[5]
5      ``clk``       826    0        u_back1.u_line_buffer.u_buffer_b.read_data[3]
                                     u_back1.u_line_buffer.u_buffer_b.enable_q
6      ``clk``       826    0        u_core_reset.stage1_q
                                     u_back1.u_line_buffer.column_modeled[7]
7      ``ring_clk``  492    125      u_ring.update_q[64]
                                     u_ring_reset.stage2_q
=====  ============  =====  =======  ==============================================

The flop names above leave out the suffix that synthesis adds to each
register name (for example ``$_DFF_P_``). Chain 7 holds the ring's update
register, which is clocked on the falling edge of ``ring_clk``. Its 125
falling-edge flops are stitched ahead of its rising-edge flops, so a pattern
shifts through it without losing a bit. No
chain crosses clocks, and no chain ends on the first stage of a
synchronizer.

6. Register ring
================

Each instance has a ring segment of 128 bits between ``ring_si`` and
``ring_so``. The four instances form one daisy chain, with ``ring_so`` of
one instance driving ``ring_si`` of the next, so the ring is 512 bits long.
``ring_clk``, ``ring_rst_n``, ``ring_capture``, ``ring_shift`` and
``ring_update`` go to all four instances in parallel. A frame enters bit 0
first, so the frame of the instance nearest the chain's output is shifted in
first. A full pass of 512 shift steps takes 5.12 us at 100 MHz. The bit
fields of the update frame and of the capture frame are tabled in the
Kindula-DDC interface specification, sections 5.2 and 5.3, and the transfer
to the core in section 5.4.

``ring_so`` comes straight from a register. The links between instances are
timed at the top with the instances' timing models, and the ``ring_clk``
skew between neighbouring instances enters their hold checks.

7. Power
========

The block's static IR drop was computed with ideal supplies at the supply
points below, which model bumps of 16 um centred on the block's M9 straps.
Each bump feeds its strap at five points 4 um apart along the pad, from the
first to the last y given. The rows are 25 um apart, along a row the rails
alternate 32.4 um apart, and alternate rows are offset, so each rail's bumps
stand about 50 um apart. Coordinates are in um in the LEF's frame, and the
same points are listed in the sign-off configuration's power sources.

=====  ============  ======================  ======================
row    y (um)        VDD strap x (um)        VSS strap x (um)
=====  ============  ======================  ======================
1      4.0 to 20.0   14.96, 79.76, 144.56    47.36, 112.16
2      29.0 to 45.0  58.16, 122.96           25.76, 90.56
3      54.0 to 70.0  14.96, 79.76, 144.56    47.36, 112.16
4      79.0 to 95.0  58.16, 122.96           25.76, 90.56
=====  ============  ======================  ======================

This gives 10 VDD bumps (50 points) and 8 VSS bumps (40 points). The
sign-off power figure on the sustained workload at TT is 39.7 mW (run r17),
of which 29.4 mW are the SRAMs, whose power rests on their Liberty views and
the specification's figures, so the figure is an estimate. Divided by the analysis supply of 0.7 V,
each rail carries 56.7 mA, or about 5.7 mA per VDD bump and 7.1 mA per VSS
bump on average. The current of each bump was not read out.

The specification limits the static drop to 3% of the supply on each rail,
and drops add across the hierarchy, so the top's drop from its supply to
these points comes on top of the block's. The top must keep its own drop to
each rail within the rest of the limit, as given below.

=====  ==========================  ==========================
rail   block's drop (run r17)      left for the top
=====  ==========================  ==========================
VDD    2.01% (14.1 mV)             0.99% (6.9 mV at 0.7 V)
VSS    2.43% (17.0 mV)             0.57% (4.0 mV at 0.7 V)
=====  ==========================  ==========================

A top that feeds the block through fewer or other points than the table
above invalidates the block's figure, which must then be computed again.

8. Timing at the top
====================

The block's worst hold slack is +21.5 ps at SS and +15.0 ps at FF in run
r17, in both modes, after the hold ECO repaired every endpoint to 15 ps on
the extracted layout. The sign-off command's documentation (``signoff help
closing``, section asap7, at 20,000 cells and more) reports a study in
which hold inside a block read 4 to 6 ps worse in flat timing at a top than
in the block alone. This project has not measured that effect, so it is an
assumption here. On it, the block's hold margin at a top would be between
+9.0 and +11.0 ps at FF. The top should still time the block flat with its
netlist and SPEF at FF, and repair any hold path that fails there.

9. What was not checked
=======================

The following items have not been checked by any run.

- No view has been read at a real top. The LEF, the timing models and the
  SPEF have not been placed, routed or timed in a top-level design.
- The flat-timing hold penalty of section 8 is taken from the sign-off
  command's documentation, not measured.
- The current of each supply bump, and the drop of any top-level grid, were
  not computed.
- The SRAM timing and power rest on typical-only views and the
  specification's power figures, and the GDS holds no SRAM layout.

10. Release 1.1
===============

Release 1.1 reports a column whose residual magnitude equals 16 t, which
release 1.0 does not (Kindula-DDC interface specification, section 3.3).
Such a column can extend or join runs, and a line without one gives the
records of release 1.0. A beam enabled with t = 0 reports every column of
each line, as one record with a run length of 1,024.

The ECO keeps outline, pins, obstructions, clock tree, placement, power grid
and scan chains. The LEF is that of release 1.0, and the pins, port
budgets, resets, scan chains, ring frame and supply points of sections 2 to
7 hold for release 1.1, while the figures measured in those sections are
those of release 1.0. The top must read the netlist, SPEF, timing models
and GDS of release 1.1 again. They are written into build/eco/handoff by
``make eco-handoff``, and the two timing models are committed in views/1.1/.
The hold and IR figures of release 1.1 are given in the release notes,
section 5, and the drop left for the top follows from them as in section 7.
Hold was repaired to 15 ps as in release 1.0, and the ECO's sign-off
requires at least 10 ps.

11. The 1,250 MHz grade
=======================

11.1 Views
----------

Release 1.2 adds a 1,250 MHz grade of the block for an ASIC whose core
clock runs at 1.25 GHz. It has the function of release 1.1 and takes the
same slot at the top, with the outline, pins, obstructions and supply pins
of release 1.0. Its layout is a new implementation, so the top must read
its own netlist, SPEF, timing models and GDS. ``make grade-handoff`` writes
them into build/grade/handoff with the targets and settings of section 1,
and ``make signoff`` builds them too. The views of the grade are given
below.

==========================  ====================================================
file                        1,250 MHz grade
==========================  ====================================================
kindula_ddc.lef             equal to that of release 1.0 (views/kindula_ddc.lef),
                            compared by the grade's rebuilt check
kindula_ddc.v               new
kindula_ddc_SS.spef         new
kindula_ddc_FF.spef         new
kindula_ddc_SS.lib          new, committed as views/1250/kindula_ddc_SS.lib
kindula_ddc_FF.lib          new, committed as views/1250/kindula_ddc_FF.lib
kindula_ddc.gds             new
kindula_ddc_func.sdc        new, with the clock and budgets of section 11.2
kindula_ddc_shift.sdc       same constraints as release 1.0, rewritten
==========================  ====================================================

Both grades name their top cell ``kindula_ddc``, so a top reads the views of
one grade only, and all of them from one build. The pins, pin order, supply
pins and supply points of sections 2 and 7, the resets of section 4 and the
ring of section 6 hold for the grade. Its scan chains are the 8 chains of
section 5 with the same ports and clocks, stitched from the grade's own
placement, so the flops named in that section hold for release 1.0 only.

11.2 Clocks and port budgets
----------------------------

The grade's core clock is 800 ps in ``func``. ``ring_clk`` and scan shift
stay at 10 ns, and the uncertainties and on-chip variation are those of
section 3. The port budgets are given below, counted from the mean clock
arrival at the block's registers, with the drivers and loads of section 3.

=======================================  ==================  ==================
ports                                    ``func``            ``shift``
=======================================  ==================  ==================
``s_rend0_*``, ``s_rend1_*``, in, out    320 ps on clk       4.0 ns on clk
``s_capt0_*``, ``s_capt1_*``             410 ps on clk       4.0 ns on clk
``m_defect_*``, in, out                  360 ps on clk       4.0 ns on clk
``scan_in[6:0]``, ``scan_out[6:0]``      360 ps on clk       4.0 ns on clk
``scan_in[7]``, ``scan_out[7]``          360 ps on clk       4.0 ns on ring_clk
``ring_si``, ``ring_so``, steps          4.0 ns on ring_clk  4.0 ns on ring_clk
``scan_en``                              held at 0           held at 1
``rst_n``                                within 800 ps       within 10 ns
``ring_rst_n``                           within 10 ns        within 10 ns
=======================================  ==================  ==================

The rendered and defect budgets keep the neighbours' share of the cycle, and
the captured budget keeps the 89 ps of wire across the die whole, as the
Kindula-DDC design specification derives in section 12.2. The clock figures
of the grade's final layout, read as in section 3, are given below in ps.

============  ==============  =======  ==============  =======  =======  =======  ======
clock         SS insertion    SS mean  FF insertion    FF mean  SS skew  FF skew  run
============  ==============  =======  ==============  =======  =======  =======  ======
``clk``       219.1 to 264.7  247.3    126.9 to 155.5  146.0    45.6     28.6     r29
``ring_clk``  175.6 to 191.8  183.1    99.7 to 117.3   109.4    16.2     17.6     r29
============  ==============  =======  ==============  =======  =======  =======  ======

11.3 Power and timing at the top
--------------------------------

The grade's limits hold its static IR drop at 2.5% on each rail, with 3.4 mW
for each 256x64 macro and 1.7 mW for the kernel table, so that the top keeps
at least 0.5% of the 3% in the slot. The drop is computed with the supply
points of section 7, which the grade's sign-off shares with release 1.0.
The block's drop and what it leaves for the top are given below.

=====  ==========================  ==========================  ======
rail   block's drop                left for the top            run
=====  ==========================  ==========================  ======
VDD    1.73% (12.1 mV)             1.27% (8.9 mV)              r29
VSS    2.32% (16.3 mV)             0.68% (4.7 mV)              r29
=====  ==========================  ==========================  ======

The sign-off power on the sustained workload at TT at 1.25 GHz is 44.5 mW
(run r29), beside 39.7 mW for the 1,125 MHz grade. Like that figure it
rests on the SRAMs' Liberty views and the specification's macro powers, so
it is an estimate.

Hold was repaired to 20 ps on the extracted layout, 5 ps more than in
release 1.0, and the grade's sign-off requires at least 10 ps. Its worst
hold slack is +27.7 ps at SS and +16.0 ps at FF (run r29). The assumption of section 8, that hold may read 4 to 6 ps
worse in flat timing at a top, and the items of section 9 that were not
checked, apply to the grade as well.
