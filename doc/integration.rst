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
made it. The layouts described here are those of run r44, built from one
clean checkout, and the sign-off command's figures on them are those of
run r45. Release 1.2 adds a 1,250 MHz grade that takes the same
slot (section 11). Release 1.3 gives each layout a late and an early timing
model, whose contract and use at a top section 8 gives, signed off by the
release run r33. Release 1.4 adds a compact derivative with the function of
release 1.1 in a smaller outline, with its own pins and feed points
(section 12). Release 1.5 adds a low-power build with
the function of release 1.1 in the slot of release 1.0 (section 13).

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
kindula_ddc_SS.lib          lib               late timing model at SS (0.63 V, 100 C),
                                              for max analysis
kindula_ddc_SS_early.lib    lib               early timing model at SS, for min
                                              analysis
kindula_ddc_FF.lib          lib               late timing model at FF (0.77 V, 0 C)
kindula_ddc_FF_early.lib    lib               early timing model at FF
==========================  ================  ==========================================

The ASAP7 extraction rules hold a single process corner, so the SS and FF
SPEF files are the same nominal extraction. Only the cells' delays differ
between the corners. The SRAM views are typical only, and every figure that
rests on them, inside the block or in its timing models, is an estimate.
The kit has no layout for the SRAMs, so their cells in the GDS are empty and
must be replaced by the SRAM layout at the top.

The views/ folder holds committed copies of the LEF and of the four timing
models. The sign-off run's rebuilt check compares a rebuild against them,
and ``make check-views`` reads them back: the LEF against the final layout
and the RTL, every model in OpenSTA and Yosys, each model pair against flat
timing of the netlist and its SPEF at SS and FF, and both SDC files on the
netlist. Section 8 gives the models' contract and how a top reads them.

2. Pins
=======

All data streams and ``clk`` are on the north edge and the core reset, scan
and ring ports on the south edge. Every signal pin is a 0.024 x 0.192 um
shape on M5. The pin positions below are the pin centres of the LEF of run
r44, in micrometres from the die's west edge, with the origin at the die's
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
macro clock pins were read on the final layout of run r44 with its extracted
parasitics, in the functional mode, by scripts/clock_report.tcl (the script
of ``make clock-report``). They are given below in ps.

============  =========  =========  ==============  =======  ==============  =======  =======  =======
clock         ``func``   ``shift``  SS insertion    SS mean  FF insertion    FF mean  SS skew  FF skew
============  =========  =========  ==============  =======  ==============  =======  =======  =======
``clk``       888.88 ps  10 ns      216.4 to 265.2  248.0    124.9 to 156.8  146.3    48.9     31.9
``ring_clk``  10 ns      10 ns      190.7 to 202.8  196.5    107.0 to 120.3  114.0    12.1     13.3
============  =========  =========  ==============  =======  ==============  =======  =======  =======

The timing models carry these latencies. The port budgets below are the
time left outside the block, counted from the mean clock arrival at the
block's registers. A stream's TREADY takes its stream's budget. Every input
is assumed to be driven by ``BUFx2_ASAP7_75t_L`` and every output to drive
4 fF. Section 8.2 gives the stronger drive that three ring pins need.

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
asynchronous, and only its paths to first synchronizer stages are bounded,
without hold and with clock latency ignored. ``ring_rst_n`` also reaches the
first stages of the core's two crossing synchronizers, and those paths are
bounded at one core period. The minimum input and output delay is 0 on
every port.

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
                                        the settings crossing; settings to
                                        defaults
``ring_rst_n``    4 ``ring_clk``        ring shift register, held update, an
                  cycles, running       open transfer's request; the snapshot
                                        acknowledge is set; ``ring_so`` goes
                                        low
================  ====================  ========================================

The two resets need no order. A core reset leaves the ring domain as it is,
and the core needs ``ring_clk`` neither during its reset nor afterwards. A
ring reset leaves the core's settings, status and kernel table as they are.
While ``ring_rst_n`` is low the ring shows the core no settings request,
whatever state its flops powered up in and whether or not ``ring_clk`` has
started. With ``ring_rst_n`` low from power-up until the ring reset has
acted, the core therefore runs on its default settings until the first
update step, whichever reset is released first.

During a core reset no core port accepts a transfer, and after its release
the first captured beat is taken two ``clk`` edges after ``rst_n`` is first
sampled high, and the first rendered beat one edge later. A core reset
discards the line in progress. A settings transfer open at a core reset is
discarded, and its kernel write may or may not have been done. The kernel
table is not reset and is undefined until written.

5. Scan
=======

Scan uses 8 chains from ``scan_in[i]`` to ``scan_out[i]``, stitched by
placement and not inverting. Both clocks run at 10 ns in shift, with
``scan_en`` at 1, and ``scan_en`` must be 0 in functional operation. The
chains below, with their clock, length and number of falling-edge flops, are
those of run r44's stitching. Each chain runs from its first flop at ``scan_in[i]`` to its last flop
at ``scan_out[i]``.

=====  ============  =====  =======  ==============================================
chain  clock         flops  falling  first flop and last flop
=====  ============  =====  =======  ==============================================
0      ``clk``       826    0        u_front0.u_loop.pair_modeled[5]
                                     u_back0.u_line_buffer.u_buffer_a.read_data[1]
1      ``clk``       826    0        u_back0.u_line_buffer.u_buffer_b.read_data[1]
                                     u_front0.u_fir.u_lane1.product_q[1][41]
2      ``clk``       826    0        u_kernel.u_table.read_data[9]
                                     u_kernel.u_table.read_data[4]
3      ``clk``       826    0        u_kernel.u_table.write_data_q[24]
                                     u_kernel.u_table.read_data[41]
4      ``clk``       826    0        u_front1.u_fir.pending_taps_q[36]
                                     u_back1.u_line_buffer.u_buffer_b.read_data[3]
5      ``clk``       826    0        u_back1.u_line_buffer.u_buffer_b.read_data[4]
                                     u_front1.u_fir.u_lane1.active_taps_q[48]
6      ``clk``       826    0        u_core_reset.stage1_q
                                     u_back1.u_line_buffer.column_modeled[7]
7      ``ring_clk``  492    125      u_ring.update_q[67]
                                     u_ring.transfer_frame[117]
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
sign-off power figure on the sustained workload at TT is 39.7 mW (run r45),
of which 29.4 mW are the SRAMs, whose power rests on their Liberty views
and the specification's figures, so the figure is an estimate. Divided by
the analysis supply of 0.7 V, each rail carries 56.7 mA, or about 5.7 mA
per VDD bump and 7.1 mA per VSS bump on average. The current of each bump
was not read out.

The specification limits the static drop to 3% of the supply on each rail,
and drops add across the hierarchy, so the top's drop from its supply to
these points comes on top of the block's. The top must keep its own drop to
each rail within the rest of the limit, as given below.

=====  ==========================  ==========================
rail   block's drop (run r45)      left for the top
=====  ==========================  ==========================
VDD    2.01% (14.1 mV)             0.99% (6.9 mV at 0.7 V)
VSS    2.44% (17.1 mV)             0.56% (3.9 mV at 0.7 V)
=====  ==========================  ==========================

A top that feeds the block through fewer or other points than the table
above invalidates the block's figure, which must then be computed again.

8. Timing models and timing at the top
======================================

8.1 Contract
------------

Each layout has, at SS and at FF, a late timing model for max analysis
(``kindula_ddc_SS.lib``, ``kindula_ddc_FF.lib``) and an early one for min
analysis (``kindula_ddc_SS_early.lib``, ``kindula_ddc_FF_early.lib``, with
the libraries ``kindula_ddc_SS_early`` and ``kindula_ddc_FF_early``). All
four hold the cell ``kindula_ddc``. A top that reads the late model for max
and the early model for min analysis at a corner, applies the derates of
section 8.3 and keeps the transition at every pin within the range of
section 8.2 sees, at every port, rise and fall apart and at every load of
the tables, setup, hold and the earliest and latest clock-to-output that
are never optimistic against flat timing of the block's netlist and SPEF
with the block's own SDC and derates under the same conditions. The views
check holds each pair to this within 0.5 ps, at 1.44, 4 and 23.04 fF and at
both ends of each range (views/README.rst, section 3).

The arcs are timed against each port's own registers, with the block's
clocks, case analysis and derates. The block's port budgets, the bounds on
its resets and crossings and its clock uncertainty are not in the models,
and the top applies its own. Each reset pin and ``scan_in[7]`` therefore
carry the plain setup and hold arcs of their first register, and the top
bounds them as asynchronous inputs, as section 4 gives. No input reaches an
output inside the block, so the models have no combinational arc.

8.2 Transition ranges
---------------------

The ranges below bound the transition at each pin. The upper end of each
is written into the models as the pin's max_transition, so a top's
electrical check reports a pin driven more slowly. The lower end has no
Liberty form.

======================================  ============  ==================================
pins                                    range         reason
======================================  ============  ==================================
``clk``, ``ring_clk``                   10 to 60 ps   60 ps is the sign-off's clock-slew
                                                      limit at ASAP7 clock pins
``ring_shift``                          10 to 70 ps   the largest load of the data pins
                                                      (table below)
every other input                       10 to 40 ps   a BUFx2 gives at most 29 ps at SS
                                                      (scan_en, 4.2 fF), except at the
                                                      pins of the table below
======================================  ============  ==================================

Three ring pins load their driver more than a ``BUFx2_ASAP7_75t_L`` can
drive within the range on some layouts. The table gives each pin's load in
the SS timing model of each released layout (run r44) and the transition of
a BUFx2 at SS in ps, interpolated in the ASAP7 LVT SS Liberty at 10 ps at
its input and no wire. Where that is out of range (marked \*), a
``BUFx6f_ASAP7_75t_L`` keeps the pin within it, with at most 34 ps (at 14.72
fF). The top's wire to the pin adds to these loads, and at 0.7 fF without it
a BUFx2 gives 9.7 ps, just under the lower end.

==================  ===========  ===============  ===============  ===============  ===============
pin                 range        1.0 and 1.1      1,250 MHz grade  compact          low-power build
==================  ===========  ===============  ===============  ===============  ===============
``ring_shift``      10 to 70 ps  14.43 fF, 87\*   14.72 fF, 89\*   9.50 fF, 59      13.89 fF, 84\*
``ring_rst_n``      10 to 40 ps  12.47 fF, 76\*   7.67 fF, 49\*    0.68 fF, 10      7.27 fF, 46\*
``ring_capture``    10 to 40 ps  13.55 fF, 82\*   0.69 fF, 10      0.68 fF, 10      0.68 fF, 10
==================  ===========  ===============  ===============  ===============  ===============

Each arc is written at the end of its ranges that is pessimistic for its
use: the latest clock-to-output at a 60 ps clock, the earliest at 10 ps,
setup checks at a 10 ps clock and the slow end of the data range, and hold
checks at a 60 ps clock and 10 ps data. The clock-to-output tables are
indexed by the load from 1.44 to 92.16 fF.

8.3 Derates
-----------

The top applies its own on-chip variation to the block's delay arcs, the
clock-to-output, as to any cell:

.. code-block:: tcl

   set_timing_derate -early 0.95 -cell_delay
   set_timing_derate -late  1.05 -cell_delay

Each delay arc was divided by these factors when it was written, so that,
derated, it equals flat timing with the block's derates, including the 10%
on the SRAMs. The check arcs already hold the block's own derates on its
internal clock latency and data delay, which a top's derates cannot reach.
The top must apply no ``-cell_check`` derate to the block, and its net
derates apply only to its own nets. A top with larger derates than 5% makes
the delay arcs more pessimistic and leaves the check arcs as they are.

8.4 Reading the models in OpenSTA
---------------------------------

Each corner is read in a session of its own, with the late model for max
and the early one for min analysis:

.. code-block:: tcl

   read_liberty -max views/kindula_ddc_SS.lib
   read_liberty -min views/kindula_ddc_SS_early.lib

The views check reads the pair in this way in OpenSTA 3.1, in a wrapper
around one instance. The scene form of that version, ``define_scene`` with
``-liberty_max`` and ``-liberty_min``, needs a mode to be defined first and
was not tried.

8.5 Reading the models with the sign-off command
------------------------------------------------

The installed sign-off command reads one Liberty file for a hardened block at
each corner (``[[macro]] lib``, by corner name, then role), with a plain
``read_liberty``, and judges setup and hold at every corner that it loads.
It cannot read the pair at one corner. Each layout's views folder therefore
holds a configuration fragment for a top (``kindula_ddc_top.toml``) that
gives each process corner twice, as below.

==========  ================================  ==================================
corner      block model                       block paths judged right
==========  ================================  ==================================
SS          ``kindula_ddc_SS.lib``             setup
SS_rcmin    ``kindula_ddc_SS_early.lib``       hold
TT          ``kindula_ddc_SS.lib``             none, the block has no TT model
FF          ``kindula_ddc_FF_early.lib``       hold
FF_rcmax    ``kindula_ddc_FF.lib``             setup
==========  ================================  ==================================

The _rcmin and _rcmax names give the kit's SS and FF cell libraries with the
other RC, and ASAP7 has one set of extraction rules, so they change only the
block model that is read. At SS and FF_rcmax a top's hold figures for paths
through the block, and at SS_rcmin and FF its setup figures, come from the
other model and are optimistic. Since every item must pass, and the top's
worst setup and hold are taken over all corners, the right corner of each
pair still decides. Paths that do not touch the block are timed twice. The
block has no TT model, so TT reads the late SS model. The command then
counts the block's SS model as a typical-only view and asks the top's SDC
for a 10% derate on the block's instance at SS, which makes its delay arcs
more pessimistic.

``signoff validate`` accepts a top configuration that includes each of the
three fragments (tests/cases/top_fragment.toml, CI step top_fragment). It
reads only the corners, and leaves the block's ``[[macro]]`` entry unread,
so it also accepted fragments with a missing Liberty file or another cell.
scripts/check_top_fragment.py, in the same CI step, therefore reads each
named Liberty file in OpenSTA and checks its library and cell and the LEF's
macro, and CI sees it fail on three damaged fragments. No whole sign-off run
of a top was made, and the fragment names no GDS, which a top's run of the
levels and deck checks needs from the block's build. All three layouts
name their cell ``kindula_ddc``, so a top includes one fragment only.

8.6 Hold inside the block at a top
----------------------------------

Each clock pin drives the block's tree through its own root buffers, so a
top's clock path and its transition at the pin are common to every internal
launch and capture, and common-path pessimism removal takes the top's part
back. ``make top-clock`` (``eco-top-clock``, ``grade-top-clock``,
``compact-top-clock``, ``lp-top-clock``) measures this on each layout. It
times the final netlist and SPEF at SS and FF in
``func``, once alone as the block's sign-off does and once behind a top
clock path of nine BUFx12 stages, each driving 90 um of M7, with the block's
5% derates reaching the stages. The last stage drives ``clk`` through 42 fF
of top route, which gives 59.8 ps at the pin at SS (31.4 ps at FF). Paths
from inputs and to outputs are left out. The results on the layouts of run
r44 are given below in ps.

=======  ======  ===========  ===========  ===========  ===========  ==========
layout   corner  top path     setup alone  setup, top   hold alone   hold, top
=======  ======  ===========  ===========  ===========  ===========  ==========
1.0      SS      372 to 418   +44.41       +44.41       +32.85       +33.51
1.0      FF      231 to 260   +403.00      +403.00      +14.79       +15.00
1.1      SS      372 to 418   +44.41       +44.41       +32.80       +33.45
1.1      FF      231 to 260   +402.59      +402.59      +15.00       +15.00
grade    SS      372 to 418   +1.70        +5.01        +37.67       +40.08
grade    FF      231 to 260   +332.80      +332.80      +18.85       +18.85
compact  SS      372 to 418   +1.03        +4.37        +35.89       +39.23
compact  FF      231 to 260   +395.66      +397.00      +17.24       +17.58
lp       SS      372 to 418   +12.96       +12.96       +31.35       +34.76
lp       FF      231 to 260   +395.42      +395.42      +14.44       +14.44
=======  ======  ===========  ===========  ===========  ===========  ==========

No internal endpoint lost more than 0.1 ps behind the top path on any of
the five layouts (the worst moved by -0.006 ps). Between 2,797 and 3,764 of
about 12,930 endpoints gained 1.0 to 3.4 ps, because the
``clk`` pin feeds two root buffers and the block alone, timed with a derated
driving cell at the pin, takes no pessimism back there. These measurements
replace the 4 to 6 ps that earlier notes assumed from another design: on
this block a top's clock path costs no internal hold, provided that the
top's timer removes common-path pessimism. With that removal turned off,
1.0 read -33.7 ps of hold at FF behind the same path on the layout of run
r31 (``make top-clock-fails``). Timing the block flat at a top with
``read_spef -path`` left the 170 nets that cross the boundary, ``clk``
among them, partly annotated, and the measurement writes their block-side
parasitics again at the top's level. A top that times the block flat must do the same.

9. What was not checked
=======================

The following items have not been checked by any run.

- No view has been read at a real top. The LEF, the timing models and the
  SPEF have not been placed, routed or timed in a top-level design.
- The top clock path of section 8.6 is a model of a top, and only ``clk``
  has one. TT and the shift mode were not measured there.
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
``clk``       217.1 to 262.9  246.7    125.8 to 156.1  144.9    45.8     30.4     r44
``ring_clk``  183.9 to 215.3  189.8    105.0 to 126.1  111.4    31.4     21.1     r44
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
VDD    1.93% (13.5 mV)             1.07% (7.5 mV)              r45
VSS    2.32% (16.2 mV)             0.68% (4.8 mV)              r45
=====  ==========================  ==========================  ======

The sign-off power on the sustained workload at TT at 1.25 GHz is 44.4 mW
(run r45), beside 39.7 mW for the 1,125 MHz grade. Like that figure it
rests on the SRAMs' Liberty views and the specification's macro powers, so
it is an estimate.

Hold was repaired to 20 ps on the extracted layout, 5 ps more than in
release 1.0, and the grade's sign-off requires at least 10 ps. Its worst
hold slack is +32.4 ps at SS and +18.8 ps at FF (run r45). Its timing
models, their contract and the hold behind a top's clock path are those of
section 8, and the items of section 9 that were not checked apply to the
grade as well.

12. The compact derivative
==========================

12.1 Outline and views
----------------------

Release 1.4 adds a compact derivative of the block for a top that gives it
a smaller slot. It has the function of release 1.1, the clocks, modes, port
budgets and constraints of release 1.0 (sections 3 and 5), and the same
ports in the same order, so the cell keeps the name ``kindula_ddc``. Its
layout is a new implementation with a new outline, so the top must read
all of its views, the LEF included, from one build: ``make
compact-handoff`` writes them into build/compact/handoff with the targets
and settings of section 1, and ``make signoff`` builds them too.

==========================  ====================================================
file                        compact derivative
==========================  ====================================================
kindula_ddc.lef             new outline and pins, committed as
                            views/compact/kindula_ddc.lef
kindula_ddc.v               new
kindula_ddc_SS.spef         new
kindula_ddc_FF.spef         new
kindula_ddc_SS.lib          new, committed in views/compact, with the early
kindula_ddc_FF.lib          models kindula_ddc_SS_early.lib and
                            kindula_ddc_FF_early.lib of section 8
kindula_ddc.gds             new
kindula_ddc_func.sdc        same constraints as release 1.0, rewritten
kindula_ddc_shift.sdc       same constraints as release 1.0, rewritten
kindula_ddc_top.toml        corner fragment of section 8.5, in views/compact
==========================  ====================================================

The die is 137.970 x 93.420 um (12,889 um2) with the core at 2.160 to
135.810 um in x and 2.160 to 91.260 um in y, against 152.172 x 102.870 um
for releases 1.0 and 1.1 and the 1,250 MHz grade. The LEF closes M1 to M7
over the core as section 2 gives for release 1.0.

12.2 Pins
---------

All signal pins are 0.024 x 0.192 um on M5 at the die's edge, in the order
of section 2. Coordinates are the pin's centre in x, in um in the LEF's
frame.

============================================  ======  =================================
pins                                          edge    x (um)
============================================  ======  =================================
``s_rend0_tdata[0]`` to ``m_defect_tready``   north   3.180 to 134.796, 145 pins at
                                                      0.912 or 0.960 um (mean 0.914)
``s_capt0_tvalid``, ``s_rend1_tdata[0]``      north   37.884, 38.796
``s_capt1_tvalid``, ``clk``,                  north   73.548, 74.460, 75.372
``m_defect_tdata[0]``
``rst_n``, ``scan_en``                        south   120.972, 121.548
``scan_in[0]`` to ``scan_in[7]``              south   122.124 to 126.156, 0.576 apart
``scan_out[0]`` to ``scan_out[7]``            south   126.732 to 130.764, 0.576 apart
``ring_rst_n``, ``ring_clk``, ``ring_si``,    south   131.340, 131.916, 132.492,
``ring_shift``, ``ring_capture``,                     133.068, 133.644, 134.220,
``ring_update``, ``ring_so``                          134.796
============================================  ======  =================================

The committed LEF gives every pin shape; the views check compares each
with the final layout.

12.3 Supply pins and feed points
--------------------------------

The supply pins are the M9 straps of the mesh of section 7, 1.6 um wide at
a pitch of 21.6 um for each rail and running the core's height: VSS centred
at x = 4.16 + 21.6 k um (k = 0 to 6), VDD at x = 14.96 + 21.6 k um (k = 0
to 5). The block's static drop was computed with ideal supplies at the
feed points below, which are the top's bump pattern of section 7 set on
the compact's straps: bumps of 16 um centred on a strap of their rail, each
feeding it at five points 4 um apart, rows 25 um apart and each rail's
bumps about 50 um apart. A point whose square would leave the strap's end
is moved to the end, under its pad (y = 3.0 and 90.4 um). The same points
are listed in the compact's sign-off configuration, written by
compact/feed_points.py.

=====  ============  ======================  ======================
row    y (um)        VDD strap x (um)        VSS strap x (um)
=====  ============  ======================  ======================
1      3.0 to 17.2   14.96, 79.76            47.36, 112.16
2      26.2 to 42.2  58.16, 122.96           25.76, 90.56
3      51.2 to 67.2  14.96, 79.76            47.36, 112.16
4      76.2 to 90.4  58.16, 122.96           25.76, 90.56
=====  ============  ======================  ======================

This gives 8 bumps and 40 points on each rail. The table of section 7 does
not serve the compact: laid over its die, the VDD column at x = 144.56 um
and the row up to y = 95 um fall off it.

The compact's limits hold its static drop within 2.5% on each rail, with
the macro powers of release 1.0, so that the top keeps at least 0.5% of the
3% in the slot.

=====  ==========================  ==========================  ======
rail   block's drop                left for the top            run
=====  ==========================  ==========================  ======
VDD    1.62% (11.3 mV)             1.38% (9.7 mV)              r45
VSS    1.36% (9.5 mV)              1.64% (11.5 mV)             r45
=====  ==========================  ==========================  ======

The sign-off power on the sustained workload at TT is 39.8 mW (run r45),
an estimate like that of section 7.

12.4 Timing at the top
----------------------

Hold was repaired to 20 ps on the extracted layout, and the compact's
sign-off requires at least 10 ps: its worst hold slack is +35.9 ps at SS
and +17.2 ps at FF (run r45). Its setup slack at SS is +1.0 ps (run r45),
on a path inside the block (``u_front1.u_aligner.u_fifo.head_data[4]`` to
``u_front1.u_aligner.u_fifo.write_pointer_q[0]``); the ports keep the
budgets of section 3. Its timing models, their contract, transition ranges
and derates are those of section 8, and the items of section 9 that were
not checked apply to the compact as well. Its scan chains are the 8 chains
of section 5 with the same ports and clocks, stitched from the compact's
own placement: chain 7 ends on ``u_ring.shift_q[126]`` (run r44).

The clock figures of the compact's final layout, read as in section 3, are
given below in ps.

============  ==============  =======  ==============  =======  =======  =======  ======
clock         SS insertion    SS mean  FF insertion    FF mean  SS skew  FF skew  run
============  ==============  =======  ==============  =======  =======  =======  ======
``clk``       219.1 to 268.2  248.3    126.7 to 160.4  146.7    49.1     33.8     r44
``ring_clk``  175.4 to 206.5  180.5    99.7 to 118.3   104.6    31.2     18.6     r44
============  ==============  =======  ==============  =======  =======  =======  ======

12.5 What differs from release 1.1
----------------------------------

Function, ports, pin order, port budgets, modes, constraints, scan ports,
ring frame and record format are those of release 1.1. The outline, pin
coordinates, supply straps' extent, feed points, netlist, parasitics,
timing models and GDS are the compact's own. A top that moves from release
1.1 to the compact changes the block's slot, its supply bumps and every
view, and keeps its netlist and constraints.

13. The low-power build
=======================

13.1 Views
----------

Release 1.5 adds a low-power build of the block for a top with a tighter
power budget. It has the function of release 1.1 in the slot of release
1.0: the same outline, pins, macro row, supply straps, clocks, modes, port
budgets and constraints (sections 2 to 7), and the cell keeps the name
``kindula_ddc``. Its layout is a new implementation, so the top reads its
netlist, parasitics, timing models and GDS from one build: ``make
lp-handoff`` writes them into build/lp/handoff, and ``make signoff`` builds
them too.

==========================  ====================================================
file                        low-power build
==========================  ====================================================
kindula_ddc.lef             equal to release 1.0's, byte for byte
kindula_ddc.v               new
kindula_ddc_SS.spef         new
kindula_ddc_FF.spef         new
kindula_ddc_SS.lib          new, committed in views/lp, with the early models
kindula_ddc_FF.lib          kindula_ddc_SS_early.lib and
                            kindula_ddc_FF_early.lib of section 8
kindula_ddc.gds             new
kindula_ddc_func.sdc        same constraints as release 1.0, rewritten
kindula_ddc_shift.sdc       same constraints as release 1.0, rewritten
kindula_ddc_top.toml        corner fragment of section 8.5, in views/lp
==========================  ====================================================

The abstract lists the same implant obstructions as release 1.0, since the
threshold voltages in use are the same. Its timing models follow the
contract, ranges and derates of section 8, and the items of section 9 that
were not checked apply to it as well.

13.2 Power
----------

The power on the sustained workload at TT is given below per instance and
for the four instances of the ASIC, beside release 1.1, both from run r45.
The captured stream offers a beat on 65.0% of the workload's cycles, and
the gates in front of the pipelines save in proportion to the idle cycles,
so a top with a busier stream draws more. The macros' part rests on the
SRAMs' abstract views and the specification's fixed figures, and is an
estimate.

=====================================  ==================  ==================
group                                  release 1.1         low-power
=====================================  ==================  ==================
standard cells, one instance           10.35 mW            8.53 mW
macros, one instance                   29.36 mW            18.14 mW
whole, one instance                    39.71 mW            26.67 mW
whole, four instances                  158.8 mW            106.7 mW
=====================================  ==================  ==================

13.3 Supply and drop
--------------------

The supply pins and the feed points are those of section 7. At the
low-power build's power each rail carries 38.1 mA at 0.7 V. The block's
static drop and what is left for the top within the specification's 3% are
given below.

=====  ==========================  ==========================  ======
rail   block's drop                left for the top            run
=====  ==========================  ==========================  ======
VDD    1.21% (8.5 mV)              1.79% (12.5 mV)             r45
VSS    1.64% (11.5 mV)             1.36% (9.5 mV)              r45
=====  ==========================  ==========================  ======

A top that budgets its own drop for release 1.1 (section 7) keeps within
the limit with the low-power build.

13.4 Timing at the top
----------------------

Hold was repaired to 20 ps on the extracted layout, and the build's
sign-off requires at least 10 ps: its worst hold slack is +31.4 ps at SS
and +14.4 ps at FF, and its setup slack at SS is +13.0 ps (run r45). The
ports keep the budgets of section 3. Its scan chains are the 8 chains of
section 5 with the same ports and clocks, stitched from its own placement:
chain 7 ends on ``u_ring.update_step_q`` (run r44). In scan shift every
clock gate is held open by ``scan_en``.

The clock figures of the final layout, read as in section 3, are given
below in ps. The SRAMs are clocked through gates of their own, each
behind a buffer beside its macro.

============  ==============  =======  ==============  =======  =======  =======  ======
clock         SS insertion    SS mean  FF insertion    FF mean  SS skew  FF skew  run
============  ==============  =======  ==============  =======  =======  =======  ======
``clk``       252.4 to 325.8  292.0    145.0 to 187.7  169.4    73.4     42.7     r44
``ring_clk``  176.0 to 215.5  182.3    100.2 to 123.4  105.6    39.6     23.2     r44
============  ==============  =======  ==============  =======  =======  =======  ======

13.5 What differs from release 1.1
----------------------------------

Function, ports, pin order, outline, LEF, port budgets, modes,
constraints, supply pins, feed points, scan ports, ring frame and record
format are those of release 1.1. The netlist, parasitics, timing models and
GDS are the low-power build's own. A top that moves from release 1.1 to
the low-power build keeps its floorplan, bumps, netlist and constraints,
and reads the new views.
