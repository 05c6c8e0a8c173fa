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
receives and what it must provide.

1. Hand-off views
=================

The top receives the views below for the block.

====================  ==================================================
view                  contents
====================  ==================================================
GDS                   layout of the block, macros included
LEF                   abstract with outline, pins on their edges and
                      layers, supply pins on M9, obstructions
Liberty, SS           timing model at 0.63 V, 100 C
Liberty, FF           timing model at 0.77 V, 0 C
netlist               gate-level Verilog after scan insertion
SPEF                  extracted parasitics of the routed block
SDC                   constraints by mode (``func``, ``shift``)
====================  ==================================================

Every stream and ring port meets a register beside its pin, with
``m_defect_tdata`` passing only the output stage's read mux after it, so the
port arcs of the timing models do not run through the SRAM macros. Internal
macro paths rest on typical-only SRAM views with a 10% derate, and figures
from them are estimates.

2. Pins and edges
=================

All data streams and ``clk`` are on the north edge, 145 pins at a pitch of
about 1.08 um, in the neighbours' channel order from west to east: beam 0
rendered, beam 0 captured, beam 1 rendered, beam 1 captured, ``clk`` and
the defect records, each with TDATA bit 0 westmost. The rasterizer and the
deskew block therefore connect from the north. The core reset, scan and
ring ports, 25 pins at a pitch of 0.576 um, are in the south-east corner,
with the ring ports eastmost. Every signal pin is on M5. The planned pin
positions are given in the Kindula-DDC design specification, section 7.4,
and the final ones are those of the LEF.

Signals use M1 to M7 inside the block, and M8 and M9 over it carry the
block's power mesh. No top-level signal may be routed across the block.

3. Clocks and port budgets
==========================

The block has two clocks, asynchronous to each other. The top provides them
with the periods and port budgets below.

================  ==========  ==========  =====================================
clock             ``func``    ``shift``   ports and budget outside the block
================  ==========  ==========  =====================================
``clk``           888.88 ps   10 ns       rendered streams 356 ps, captured
                                          streams 445 ps, defect records 400 ps
``ring_clk``      10 ns       10 ns       ring ports 4.0 ns
================  ==========  ==========  =====================================

The budgets count from the mean clock arrival at the block's registers, and
the timing models carry the block's own clock latency. A stream's TREADY
takes its stream's budget. In ``shift`` every port is held to 4.0 ns at
10 ns. The block assumes ``BUFx2_ASAP7_75t_L`` driving every input and 4 fF
on every output. Both clocks have 27 ps of setup and 8 ps of hold
uncertainty in the block's own analysis.

4. Resets
=========

``rst_n`` and ``ring_rst_n`` are active low and may be asserted and released
at any time, because each enters a two-flop synchronizer in its own domain.
Each must be held low for at least 4 cycles of its own clock with that
clock running. A core reset leaves the ring domain as it is, and a ring
reset leaves the core's settings, status and kernel table as they are. No
core port accepts a transfer during a core reset, and the kernel table is
undefined until written. The exact timing and what each reset clears are in
the Kindula-DDC interface specification, section 8.

5. Register ring
================

Each instance has a ring segment of 128 bits between ``ring_si`` and
``ring_so``. The four instances form one daisy chain, with ``ring_so`` of
one instance driving ``ring_si`` of the next, so the ring is 512 bits long.
``ring_clk``, ``ring_rst_n``, ``ring_capture``, ``ring_shift`` and
``ring_update`` go to all four instances in parallel. A frame enters bit 0
first, so the frame of the instance nearest the chain's output is shifted in
first. A full pass of 512 shift steps takes 5.12 us at 100 MHz. An update
reaches the core's pending settings within 60 ns when no transfer is open,
and each beam applies them at its next header (Kindula-DDC interface
specification, section 5.4).

``ring_so`` comes straight from a register. The links between instances are
timed at the top with the instances' timing models, and the ``ring_clk``
skew between neighbouring instances enters their hold checks.

6. Power
========

The supply pins are the block's M9 straps, named VDD and VSS, and the top
connects its grid to them on M9. The block's static IR drop is held to 3% of
the supply on each rail, measured from those pins with the four
``fakeram_256x64`` macros at 3.0 mW each and the ``fakeram7_128x64`` at
1.5 mW. Drops add across the hierarchy, so this 3% is the block's share only.
The drop of the top's grid from the bumps to the block's pins comes on top
of it, and the top's share must be set so that the sum stays within the
ASIC's total budget.

7. Scan
=======

Scan uses 8 chains from ``scan_in[i]`` to ``scan_out[i]``, on the south
edge. Chains 0 to 6 run on ``clk`` and chain 7 on ``ring_clk``, and both
clocks run at 10 ns in shift. ``scan_en`` is 1 in shift and must be held at
0 in functional operation.

8. Delivery status
==================

The views are written by ``make handoff`` from the final layout into
build/handoff: the GDS, an abstract LEF, Liberty timing models at SS and FF
(each written in a session with that corner alone), the netlist, the SPEF
and the functional SDC. The layout they come from passed sign-off in run
r13, and run r14 rebuilds them from a clean checkout. They have not yet
been read back at a top. The block's own hold margin is +7.6 ps (run r13),
so a top should time the block flat or keep a few picoseconds of hold
margin at its boundary, since hold inside a block reads worse in flat
timing.
