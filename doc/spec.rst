.. ============================================================================
.. spec.rst : design, clocking, floorplan and budgets of the block
.. ============================================================================

==================================
Kindula-DDC design specification
==================================

Kindula-DDC is the die-to-database comparator of one dual-beam column of the
reticle inspector's image ASIC, which carries four instances. It compares the
captured image of both beams against the rendered database pattern, after an
edge model and a drift correction, and reports runs of defective pixels as
64-bit records. The block is hardened flat in ASAP7 and closed at 1.125 GHz
(888.88 ps) at SS (0.63 V, 100 C), with hold also met at FF. It sustains one
pixel pair per beam per cycle, 4.5 Gpixel/s in total.

What is seen at the ports and in the register ring is defined in the
Kindula-DDC interface specification. This document gives the design behind
it, its clocking and floorplan, and the budgets derived from them. Every
figure here is planned or derived from the ASAP7 views unless a run is named
with it (section 10). Release 1.1 changes only the comparator's threshold
test, by an ECO on the layout of release 1.0 (section 11). Release 1.2 adds
a 1,250 MHz grade with the function of release 1.1, built anew in the same
slot (section 12), release 1.4 a compact derivative in a smaller slot
(section 14), and release 1.5 a low-power build in the slot of release 1.0
(section 15).

1. Design
=========

1.1 Data flow
-------------

Each beam has its own pipeline. The aligner pairs the captured stream, which
cannot stall, with the rendered stream, which it pops with TREADY. The edge
FIR turns rendered pixels into modeled pixels, the offset loop tracks the
charging bias over the line, and the line buffer holds the line until its
final bias is known. The comparator then reads the line back against that
bias, and the defect packer turns flagged columns into records. The units of
one beam are listed below in pipeline order.

=================  ============================================  ==========================================
unit               function                                      storage
=================  ============================================  ==========================================
aligner            pin registers on both streams, pairing by     captured FIFO, 16 beats of TDATA, TUSER
                   header line number, line abort                and TLAST (18 bits), per-entry clock gates
edge FIR           2 lanes of ``TAPS`` multipliers (8-bit        pending taps, one active copy per lane
                   unsigned by 8-bit signed), pipelined adder
                   tree, rounding at 2^-6 and clamp to 0-255
offset loop        bias update once per pixel pair, carried      12-bit bias, bias saved at the line start
                   from line to line
line buffer        ping-pong of two macros, one word per two     two ``fakeram_256x64``
                   cycles, a word being {m3..m0, c3..c0}
comparator         flags column i when abs(16c - 16m - b_line)
                   exceeds 16 t (release 1.0) or is at least
                   16 t (release 1.1, section 11)
defect packer      merges flagged columns into runs with their   record FIFO, 8 records of line, start
                   peak, counts runs that find the FIFO full     column, length and peak (43 bits),
                                                                 overflow register
=================  ============================================  ==========================================

The captured pixels travel beside the rendered ones through registers that
match the FIR latency, so each pair reaches the loop with its modeled
pixels. Every setting that a line uses travels with that line, because line
n is compared while line n+1 streams in. The loop takes k when the line's
first pair reaches it. At line end the bias b_line, threshold, enable and
line number are stored in a line record beside the buffer that holds the
line, and the comparator and packer read the line with that record.

Three units are shared by the beams. The kernel table is one
``fakeram7_128x64`` holding 128 kernel sets, read at each header pair and
written over the ring. The record merge serves both beams' overflow
registers and record FIFOs into one registered output stage of two entries,
so ``m_defect_tready`` drives only the output stage's read pointer. The
register ring and its two crossings carry the settings to the core and the
status back (section 6).

1.2 Top-level instances
-----------------------

The flow finds objects by the instance names below, so they are fixed.

====================================  ==========================================
instance                              contents
====================================  ==========================================
``u_front0``, ``u_front1``            aligner, FIR and loop of each beam
                                      (``u_aligner``, ``u_fir``, ``u_loop``)
``u_back0``, ``u_back1``              line buffer (``u_line_buffer`` with
                                      ``u_buffer_a`` and ``u_buffer_b``), line
                                      records, comparator, packer, record FIFO
``u_kernel``                          kernel table, arbitration, macro wrapper
``u_settings``                        core side of both crossings, pending and
                                      applied settings, status
``u_ring``                            shift, update and transfer registers,
                                      ring side of both crossings
``u_merge``                           record merge and output stage
``u_core_reset``, ``u_ring_reset``    reset synchronizers
====================================  ==========================================

The bias register of each loop is ``bias_q``, which the loop path groups
name. Every macro sits behind a wrapper as ``u_macro``, and every clock gate
is an ``ICGx1_ASAP7_75t_R`` behind one wrapper as ``u_icg``.

2. Clocks and modes
===================

The core clock runs the whole data path. The ring clock runs only the
register ring and its half of the two crossings. The two clocks are
asynchronous to each other. Their periods in each mode are given below.

=============  ===========  ===========  ========================================
clock          ``func``     ``shift``    domain
=============  ===========  ===========  ========================================
``clk``        888.88 ps    10 ns        both beam pipelines, kernel table,
                                         merge, core side of both crossings
``ring_clk``   10 ns        10 ns        ring shift, update and transfer
                                         registers, ring side of both crossings
=============  ===========  ===========  ========================================

Every clock in every mode has 27 ps of setup and 8 ps of hold uncertainty.
On-chip variation is 5%, as early and late derates on cells and nets. The
SRAM macros have typical views only, which serve both corners under a
further 10% derate on their own delays. Every figure that rests on those
views is an estimate, and is marked so.

The crossings are bounded rather than cut. Paths between the domains have a
maximum delay of one core period with clock latency ignored and no hold
check, because the data waits in held registers while the request or
acknowledge passes a two-flop synchronizer. The path from each reset pin to
every synchronizer that it reaches has the same kind of bound, one period of
that synchronizer's clock.

The loop of each beam, ``bias_q`` to ``bias_q``, forms its own path group
(``loop_beam0``, ``loop_beam1``), reported at SS and FF. In ``shift``,
``scan_en`` is 1, both clocks run at 10 ns and every port is held to 4.0 ns.

3. Resets
=========

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each
pin enters a two-flop synchronizer in its own domain, whose output serves
as a synchronous reset. No flop has an asynchronous reset, and the
synchronizers' own flops are not reset. ``ring_rst_n`` also acts directly on
the two signals that the ring sends to the core (section 6). Reset timing,
minimum lengths, what each reset clears and the ports' behaviour during
reset are given in the Kindula-DDC interface specification, section 8.

4. Pipeline
===========

The stages of one beam are listed below in core cycles. The counts marked
as fixed come from the Kindula-DDC interface specification (cited as
"interface" with its section) or from the budgets of section 9, and the
others are planned figures that the RTL settles.

================================  ===========  ==============================
stage                             registers    origin
================================  ===========  ==============================
pin registers, both streams       1            fixed (interface, 2.1)
captured FIFO write, head         1 + 1        fixed (interface, 2.1)
rendered head and skid            1            fixed (interface, 2.1)
aligner to multipliers            5            at least 5 (section 9.2)
multipliers                       1            planned
adder tree in two halves          1            planned
final add, rounding and clamp     1            planned
loop term 16(c0+c1-m0-m1) >>> k   1            fixed (section 9.1)
bias update                       1            fixed, never pipelined
line record after the last pair   3 at most    planned (section 9.3)
write packing, macro input        2            planned
read start after the last write   3            planned, 5 at most (9.3)
macro read to output register     3            planned
comparator                        3            planned
packer into the record FIFO       1            planned
merge output stage                2 entries    fixed (interface, 4.2)
================================  ===========  ==============================

The header pair leaves the aligner in cycle H, and the first pixel pair can
follow in cycle H+1. Records leave the block about one line period after
their pixels entered it, because a line is compared only once its final
bias is known.

5. Memories
===========

The five macros are ASAP7 platform SRAMs, each behind a wrapper that
registers every input and output beside the macro. Their sizes and the
power used for IR-drop analysis are given below.

================================  ====================  =============  ==========  ========
instance                          macro                 size (um)      area (um2)  power
================================  ====================  =============  ==========  ========
beam 0 buffer A                   ``fakeram_256x64``    16.72 x 42.00  702.2       3.0 mW
beam 0 buffer B                   ``fakeram_256x64``    16.72 x 42.00  702.2       3.0 mW
beam 1 buffer A                   ``fakeram_256x64``    16.72 x 42.00  702.2       3.0 mW
beam 1 buffer B                   ``fakeram_256x64``    16.72 x 42.00  702.2       3.0 mW
kernel table                      ``fakeram7_128x64``   16.72 x 21.60  361.2       1.5 mW
total                                                                  3,170.1     13.5 mW
================================  ====================  =============  ==========  ========

The typical view gives a clock-to-output of 218 ps and a setup and hold of
50 ps on every input. With the 10% derate these become 240 ps late and
196 ps early, and 55 ps of setup and hold. These are estimates. The read
path from the macro to its output register then has about 597 ps left for
the wire, after 27 ps of uncertainty and about 25 ps of register setup. On
the input side a register beside the macro launches at FF with a
clock-to-Q of about 27 ps, against the 55 ps of hold and 8 ps of
uncertainty, so each macro input needs about 36 ps of hold delay. The hold
buffers therefore sit in the buffer channels with the registers.

The macros have their pins on the west edge on M4 in orientation N, and
obstruct M1 to M4. Kernel sets survive a reset and are undefined until
written.

6. Register ring and crossings
==============================

The ring segment is a 128-bit shift register between ``ring_si`` and
``ring_so``. Its steps, frame layout and capture frame are defined in the
Kindula-DDC interface specification, sections 5.1 to 5.3. The update
register loads at the falling edge of ``ring_clk`` after an update step, as
in the Update-DR state of a test access port (report on formal property
verification and post-silicon support, section 4.3.2), so shifting never
disturbs the settings in use.

Two crossings join the domains, and both are four-phase request and
acknowledge loops with each control signal synchronized by two flops. The
settings crossing copies the update register into a transfer register in the
ring domain, which holds its value until the acknowledge returns. An update
step while a transfer is open is held and sent when it closes. The core side
takes the transfer into each beam's pending settings, applies them at that
beam's next header pair, and performs the kernel write once. After a core
reset it acknowledges without taking a request until it has seen the request
low, as the Kindula-DDC interface specification gives in section 5.4.

The snapshot crossing runs continuously in the other direction. The core
loads the status and the applied settings into a snapshot register only when
the handshake is at rest, with its request low and the acknowledge seen low,
and then raises the request. The ring copies the register into its capture
source when its synchronized request rises, and the core holds the register
unchanged until it sees the acknowledge. The ring therefore never copies
data that is changing, at any phase of the handshake. The core's snapshot
request and register are left out of the core reset, so the request is
never withdrawn before the acknowledge. A reset that withdrew an open
request could not tell whether the ring was still about to copy, and a new
snapshot loaded then could change under the copy. A core reset therefore
lets the snapshot in flight complete, and a stopped ``ring_clk`` only holds
the handshake where it is. A ring reset does not clear the ring's copy. The
status clear is applied on the core side by the rule of interface
specification section 5.5.

``ring_rst_n`` gates the two signals that leave the ring for the core. While
the pin is low the settings request is held low and the snapshot
acknowledge high, whatever state the ring's flops powered up in, so no
transfer reaches the core from that state, the ring copies no snapshot and
the core withdraws its request. This also settles the core's request from
its power-up state. The ring's acknowledge register resets to 1, so the
acknowledge stays high until the synchronized reset has ended. The first
snapshot after a ring reset is copied about 5 ring cycles after the pin is
released, once the synchronized reset has ended, the acknowledge has fallen
and the new request has passed the ring's synchronizer. The pin reaches only
the first stages of the core's two synchronizers, and those paths are
bounded at one core period (section 2).

7. Floorplan
============

7.1 Outline
-----------

The outline is a 3:2 rectangle at 54% starting utilization. The flow counts
it on the synthesized netlist, macros included, before scan insertion, and
rounds the core to whole rows of 0.27 um and sites of 0.054 um. The die adds
a margin of 2.16 um (8 rows) on every side. The planned figures below give
the core outline. First synthesis fixed it at a core of 147.852 x 98.550 um
and a die of 152.172 x 102.870 um (runs r03 and r07).

==================================  =================
quantity                            planned value
==================================  =================
standard cells, with scan flops     about 5,900 um2
macros (section 5)                  3,170 um2
total                               about 9,070 um2
core area at 54%                    about 16,800 um2
width, sqrt(1.5 x area)             about 158.7 um
height, width / 1.5                 about 105.8 um
planned core                        158 x 106 um
planned die                         about 163 x 110 um
==================================  =================

A core of 158 by 106 um holds 16,748 um2, so the planned areas fill it to
54.2%. Scan replaces each ``DFFHQNx1_ASAP7_75t_L`` (0.292 um2) with an
``SDFHx1_ASAP7_75t_L`` (0.365 um2). Because the flow counts the netlist
before that step, the placed utilization exceeds the starting figure by
about 0.44% per thousand flops, and the outline that the flow derives comes
out slightly smaller than the estimate above, which includes the scan flops.

7.2 Regions
-----------

The data enters at the north, flows south through the FIR to the buffers at
the south edge, and returns as records to the north-east. Beam 0 occupies
the west column, under its input pins and over its buffer pair. Beam 1's
input pins lie in the middle of the north edge and its buffer pair further
east (sections 7.3 and 7.4), so its front end sits under its pins, its back
end over its buffers, and its pairs run south-east between them. The
regions of the plan are listed below.

===========================================  ==========================================
region                                       contents
===========================================  ==========================================
north band, under each beam's pins           pin registers and aligner
middle band of each beam                     tap registers, multipliers, adder trees,
                                             offset loop
south edge                                   macro row (section 7.3)
buffer channels                              macro input and output registers, their
                                             hold buffers, write packing, read unpacking
gaps beside the kernel table                 kernel table registers and hold buffers
band just north of each buffer pair          line records, comparator, packer, record
                                             FIFO, overflow register
north-east, under the defect pins            record merge and output stage
south-east, east of the macro row            register ring, crossings, reset
                                             synchronizers
===========================================  ==========================================

The flow uses no region fences, so the placer settles where each unit goes,
and the README picture shows the final layout of run r17. It keeps the beam
columns, the aligners under their pins and the buffer channels as planned,
with two departures. The comparators, packers and record FIFOs stand in the north
band near the record merge (beam 0's at about x = 56 to 98 um, beam 1's at
x = 128 to 140 um, y = 73 to 91 um), not just north of their buffer pairs.
The ring, the settings and the crossings stand in the middle of the die
rather than in the south-east corner, which section 7.6 explains and shows
to be harmless.

7.3 Macro row
-------------

The five macros stand flush with the south core edge, in orientation N or
FN only. West to east, the row holds beam 0 buffer A in FN, a channel, beam
0 buffer B in N, the kernel table in N, beam 1 buffer A in FN, a channel and
beam 1 buffer B in N, so each pair faces its channel with its pins. The row
starts at the core's west edge, the east eighth of the core (at least 16 um)
stays free of macros for the south pins and their port buffers, and the
kernel table sits between the pairs with equal gaps on either side. In the
final layout the placer fills the rest of that strip with beam 1 logic. The
planned positions in a 158 um core are given below.

=================  ===========  ==============================
macro              orientation  x from the core's west edge (um)
=================  ===========  ==============================
beam 0 buffer A    FN           0 to 16.7
beam 0 buffer B    N            30.7 to 47.4
kernel table       N            60.8 to 77.5
beam 1 buffer A    FN           90.8 to 107.5
beam 1 buffer B    N            121.5 to 138.3
=================  ===========  ==============================

Each channel is 14 um wide. Between the 2 um halos this leaves rows 10 um
wide and 42 um long, about 420 um2, for the registers and hold buffers of
two macros, estimated at about 258 um2. A 10 um channel would leave only
252 um2, which is why the line records, comparator, packer and record FIFO
sit in the band north of each pair instead.

7.4 Pins
--------

All data streams and ``clk`` are on the north edge, and the ring, scan and
reset ports on the south edge, every pin on M5 tracks. The north edge
carries 145 pins in the neighbours' channel order, west to east, from 1 um
inside the core's west edge to 1 um inside its east edge. In a 158 um core
their pitch is about 1.08 um, some 22 tracks of M5. Within a stream group
TDATA runs from bit 0 at the west, followed by TUSER, TLAST, TVALID and
TREADY where the group has them. The groups and their planned pin centres
are given below.

=====================  ======  ==============================
group (west to east)   pins    x from the core's west edge (um)
=====================  ======  ==============================
``s_rend0_*``          20      1.0 to 21.6
``s_capt0_*``          19      22.7 to 42.2
``s_rend1_*``          20      43.3 to 63.8
``s_capt1_*``          19      64.9 to 84.4
``clk``                1       85.5
``m_defect_*``         66      86.6 to 157.0
=====================  ======  ==============================

The core clock thus enters 6.5 um east of the middle of the north edge. The
record group takes 45% of the edge, which is why beam 1's input pins lie
west of its buffer pair. The south edge carries 25 pins at a pitch of
0.576 um (12 tracks of M5), ending 1 um inside the core's east edge, so
they occupy about 14 um of the south-east corner, east of the macro row.
West to east they are ``rst_n``, ``scan_en``, ``scan_in[7:0]``,
``scan_out[7:0]`` and the seven ring ports. Port registers sit beside their
pins and near the mean clock arrival.

7.5 Layers and power grid
-------------------------

Signals use M1 to M7, and M8 and M9 carry power only. The grid is built
from the layers below, with the pitch counted for each pair of VDD and VSS
straps.

=====  ==================================================  ==========  ==========
layer  use                                                 width (um)  pitch (um)
=====  ==================================================  ==========  ==========
M1     rails along the rows                                0.018       0.54
M2     rails along the rows                                0.018       0.54
M5     straps, also over the macros to their M4 rails      0.120       5.4
M6     straps                                              0.288       5.4
M7     straps for the via stack                            0.544       10.8
M8     mesh                                                1.600       21.6
M9     mesh, whose straps are the supply pins VDD, VSS     1.600       21.6
=====  ==================================================  ==========  ==========

The routing layers M5 to M7 cross the macros, which obstruct only M1 to M4.

7.6 Ring and settings placement
-------------------------------

Most registers of the register ring and the settings block stand in the
upper middle of the die, west of its centre line and north of the macro row,
where beam 0's FIR meets beam 1's front end. The ring's registers have
a median position of x = 69 um and y = 72 um on the 152 x 103 um die, and
the settings' registers of x = 64 um and y = 75 um. About a quarter of the
ring's registers, most of them holding the kernel set, stand beside the
kernel table in the south. Only the ring reset synchronizer, the core
reset's first stage and the port buffers of ``ring_si``, ``ring_so``,
``ring_capture`` and ``ring_update`` remain by their pins in the south-east
corner.

The placer puts them there because of their connections. The ring has seven
pins, but the settings it carries drive registers in both beams' front ends,
and the kernel set drives the kernel table's write port. Without a fence, the
wire-length objective pulls both blocks between those loads. The position
costs nothing, for three reasons. The ring clock has a 10 ns period and the
ring ports a 4.0 ns budget, so the long wires from the south pins leave more
than 5 ns of setup slack. The crossings between ring and settings are bounded at
one core period, and they stay short because the two blocks lie side by
side. The region's routing use stays below that of the busiest parts of the
core.

The figures below were measured on the final layout of run r13 in OpenROAD
sessions that load it with flow/corner.tcl and the functional mode
(``read_mode func``), with its extracted SPEF, one corner a session. The
first table gives the worst slack of the paths that start or end at a
register of either block, against the worst of the whole block.

==============================  ========  ========  ========  ========
paths                           setup SS  hold SS   setup FF  hold FF
==============================  ========  ========  ========  ========
from ``u_ring`` registers       +120.4    +34.0     +461.3    +13.8
to ``u_ring`` registers         +97.1     +34.0     +243.9    +13.8
from ``u_settings`` registers   +113.9    +35.9     +445.6    +10.5
to ``u_settings`` registers     +113.9    +20.8     +369.0    +11.7
from ring input ports           +5,357.1  +71.3     +5,583.1  +36.2
to ``ring_so``                  +5,749.0  +184.4    +5,847.6  +98.1
whole block                     +51.0     +7.6      +243.9    +8.1
==============================  ========  ========  ========  ========

All figures are in ps. The worst ring setup paths are the bounded crossing
from the transfer frame into the settings' dropped-run counters (+120.4 ps)
and ``scan_in[7]`` into the head of chain 7 (+97.1 ps), which the functional
mode times at the defect stream's budget. The worst setup of the whole block
at FF is that same scan input path.

The routed wire of the signal nets on the registers of each block is given
below. The longest net of each is a scan input, which runs from its port
buffer in the south-east corner to the head of its chain.

==============================  ======  ==========  =======  ========
nets                            count   length      mean     longest
==============================  ======  ==========  =======  ========
on ``u_ring`` registers         1,184   5,216 um    4.4 um   113.3 um
on ``u_settings`` registers     858     4,769 um    5.6 um   96.9 um
every signal net but clocks     37,517  141,831 um  3.8 um
==============================  ======  ==========  =======  ========

Routing use was read from the routed wires of the final DEF in tiles of
10 x 10 um, as the share of each layer's tracks that the wires fill, and is
given below for M2 to M7 together. Tiles over the macros are left out. The
busiest tiles lie under the north pins and above the gap between beam 0's
buffer B and the kernel table, not among the ring's tiles, whose busiest
ranks sixth of 104. A global route of the final placement, made in memory
with the flow's layer adjustment of 0.25, gave no overflow on any layer and
13.9% use of the routing resources.

=========================================  =====  ==========  =========
tiles                                      count  mean use    worst use
=========================================  =====  ==========  =========
ring and settings hold 30% of cell area    10     12.9%       14.3%
every other tile with logic                94     9.0%        17.3%
=========================================  =====  ==========  =========

8. Scan
=======

Scan uses 8 chains from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 hold
the ``clk`` flops and chain 7 the ``ring_clk`` flops, so no chain crosses
clocks. Chains are stitched by placement, and no chain ends on the first
stage of a synchronizer. ``scan_en`` drives every scan mux and the test
enable of every clock gate. The scan ports stand in the RTL with
``scan_out`` tied low until stitching.

Chain 7 holds the ring's update register, which is clocked on the falling
edge. Its falling-edge flops are stitched ahead of the rising-edge flops of
that chain. A falling-edge flop that follows a rising-edge flop on the same
clock would take that flop's new value within the shift cycle, and the bit
before it would be lost.

9. Budgets
==========

9.1 Offset loop
---------------

The loop must update once per pixel pair, since each pair's bias depends on
the previous one. The term 16(c0+c1-m0-m1) >>> k is therefore computed one
stage ahead, and only the shift of b by k-1, a three-input add and the
saturation remain in the loop. The cycle leaves the logic budget below,
with the scan flop ``SDFHx1_ASAP7_75t_L`` at SS read from the kit's Liberty
at moderate slew and load.

==================================  ===========
item                                ps
==================================  ===========
period                              888.88
setup uncertainty                   -27
clock-to-Q                          about -55
setup                               about -25
left before derate                  about 782
logic and wire after the 5% derate  about 745
==================================  ===========

About 745 ps, or some 750 ps in round figures, remain for a three-level mux
(k-1 from 2 to 9), a three-input 13-bit add and the saturation, which are
estimated at about 350 ps. The sign bit of b feeds the sign extension of
every shift amount, so it has the largest fanout in the loop. The
initial-bias load at a line's first pair and the restore after an abort add
a select at the loop, which the margin covers.

The sum fits 13 bits. With b from -2048 to 2047 and the pixel term at most
16 x 510 / 8 = 1,020 in magnitude at k = 3, the sum b + term - (b >>> 2)
lies between -2,556 and 2,556 before saturation. Larger k gives smaller
sums.

9.2 Kernel fetch
----------------

A header pair leaving the aligner in cycle H requests its kernel set in the
same cycle, and beam 0 wins when both beams request together. For the
winner the wrapper registers the address at the end of H, the macro reads at
the end of H+1, and the output register presents the set in H+3. The
pending taps beside the multipliers hold it from H+4, and for the losing
beam from H+5.

The first pixel pair can leave the aligner in H+1. The active taps copy the
pending taps at the edge that loads that pair into the multipliers, so for
the losing beam that edge can come no earlier than the end of H+5. The pixel
path from the aligner output to the multipliers therefore has at least 5
register stages, and the first pair reaches the multipliers in H+6 at the
earliest. Five stages are planned. The read and the fanout of the set to the
16 multipliers cannot be given more cycles, because the first pixel may
follow its header by one cycle. The next header comes at least 513 cycles
later, so pending taps are never overwritten before their copy.

9.3 Line buffer timing
----------------------

Line n is written into one macro at one word per two cycles while line n-1
is read from the other at the same rate. A macro is never read and written
in one cycle, so the read of line n must end before line n+2 starts writing
into the same macro.

Let W be the cycle of line n's last write. Every write follows its second
pixel pair by the same delay. After line n's last pair, line n+1 needs a
header and 512 pixel beats, and line n+2 a header and two pixel beats for
its first word, so the first write of line n+2 comes 516 cycles after W at
the earliest. That is the case of gapless lines, 513 cycles apart, and idle
cycles only move it later. The read of 256 words that starts in cycle R ends
in R + 510, and R + 510 < W + 516 gives R at most W + 5. The read of line n
may thus start up to 5 cycles after its last write. The first read is
planned to reach the macro 3 cycles after the last write, which leaves 2
cycles of margin. The bias b_line(n) and the line record need only be in
place when word 0 reaches the comparator, and the line record follows the
last pair by at most 3 cycles.

9.4 Record fields
-----------------

The record fields and the ranges they must hold are given below. Together
they fill the 64 bits of the record format in the Kindula-DDC interface
specification, section 4.1.

==============================  ======================  ======  ======
field                           range                   needs   has
==============================  ======================  ======  ======
record type                     0 to 1                  1       1
beam                            0 to 1                  1       1
line number, last line of span  0 to 511                9       9
start column                    0 to 1023               10      10
run length, dropped runs        1 to 1024, 1 to 2047    11      11
peak abs(e)                     0 to 6,128              13      13
first line of span              0 to 511                9       9
unused                          .                       0       10
==============================  ======================  ======  ======

The peak is largest when 16c - 16m = 4,080 and b_line = -2,048, which gives
6,128, and 13 bits hold up to 8,191.

9.5 Ports
---------

Port budgets count from the mean clock arrival at the registers, so a port
register placed near the mean arrival loses nothing to clock latency. The
time left inside the block is given below, before the 5% derate, for the
input buffer and wire up to the pin register's setup or from its clock to
the pin.

==========================================  =============  ==================
ports                                       outside        inside
==========================================  =============  ==================
``s_rend0_*``, ``s_rend1_*``, in and out    356 ps         about 506 ps
``s_capt0_*``, ``s_capt1_*``                445 ps         about 417 ps
``m_defect_*``, in and out                  400 ps         about 462 ps
``ring_*``, in and out                      4.0 ns         about 5.97 ns
every port in ``shift``                     4.0 ns         about 5.97 ns
==========================================  =============  ==================

Every input is driven by ``BUFx2_ASAP7_75t_L`` and every output loaded with
4 fF.

9.6 Size, Vt mix and IR drop
----------------------------

The size was first estimated at about 48,000 cells, set mainly by ``TAPS``,
which is planned at 8 and may be 6 to 8 after trial synthesis with
throughput unchanged. Synthesis of the full RTL at ``TAPS`` = 8 gives 34,560
standard cells (run r13), with every unit at full size (section 9.7), so the
planned size is corrected to about 35,000 cells. The specification's
ceiling is 70,000 cells, twice the corrected estimate. SLVT cells are at
most 32% of the cells, about 11,200 at the corrected size, and LVT is
unrestricted. Static IR drop is at most 3% of the supply on each rail, with
the macros at the powers of section 5 and the standard cells at the activity
of the sustained workload.

9.7 Size by unit
----------------

The flow synthesizes the block flat, which drops the unit boundaries. The
table below comes from a second synthesis that keeps every module, made by
``make unit-size`` (flow/unit_size.mk and scripts/unit_size.tcl). It runs
the flow's synthesis settings of flow/config.mk and its list of barred cells,
with ``SYNTH_HIERARCHICAL`` = 1 and ``SYNTH_MINIMUM_KEEP_SIZE`` = 0, on the
RTL of commit 540bba6, and adds up each unit's modules. Beam units are
counted for each beam, and the cells column gives both beams together. The
five macros are counted in neither the cells nor the area.

============================  ======  ======  ======  =====  ========
unit                          beam 0  beam 1  cells   flops  area um2
============================  ======  ======  ======  =====  ========
aligner with captured FIFO    1,237   1,263   2,500   910    430.3
edge FIR, taps and control    892     892     1,784   720    277.5
edge FIR lanes, multipliers   8,162   8,162   16,324  944    1,975.7
offset loop                   1,294   1,294   2,588   294    323.4
front pipeline registers      144     144     288     68     38.1
line buffer control           1,612   1,612   3,224   952    447.9
comparator                    714     714     1,428   274    193.7
defect packer, record FIFO    2,021   2,021   4,042   1,016  586.8
back pipeline registers       22      23      45      0      3.2
record merge                  .       .       1,028   133    126.1
kernel table                  .       .       662     152    87.8
register ring                 .       .       2,101   490    282.8
settings                      .       .       1,887   341    238.7
reset synchronizers           .       .       6       4      1.3
top-level port buffers        .       .       9       0      0.6
total                                         37,916  6,298  5,013.9
============================  ======  ======  ======  =====  ========

The 16 multipliers of each beam and their adder trees are 43% of the cells.
The flat netlist that the flow uses has 34,560 cells, 4,706.2 um2 and 6,274
flops (run r13). That is 3,356 cells (about 9%), 307.7 um2 (6%) and 24
flops less than the sum above, because flattening lets ABC share logic and
propagate constants across module ports, which a kept hierarchy forbids.

10. Planned and measured figures
================================

Every figure in this document without a run named beside it is planned, or
derived from the requirements and the ASAP7 views, and the figures that rest
on the SRAM views are estimates. The cell area, and with it the outline of
section 7.1, is fixed by the first synthesis. Measured figures name the run
that made them, which runs/ records, and the README summarizes them.

RTL freeze is declared at commit 540bba6, whose RTL every flow run from r03
to r43 was built from. From then on an RTL change needs a reason from a
report, a review or a failing test. Release 1.6 changes it for three faults
that failing tests show (release notes, section 10).

11. Release 1.1
===============

11.1 Change
-----------

Release 1.1 flags a column when abs(16c - 16m - b_line) is at least 16 t.
Release 1.0 flags it only when the magnitude exceeds 16 t, so a residual
equal to the threshold was not reported. Ports, ring frame, record format,
latency and settings are unchanged. The Kindula-DDC interface specification
gives both tests in section 3.3. The logic touched is the threshold test of
the four comparator lanes, two per beam, whose results are the registers
``flag_even_q`` and ``flag_odd_q`` of ``u_back0.u_comparator`` and
``u_back1.u_comparator``.

11.2 ECO
--------

The change is made as a functional ECO on the routed database of release
1.0. The RTL and scripts of release 1.0 stay as they are, so make still
rebuilds that database. The changes to the RTL, the reference model and the
case generator are patches that make applies to a copy of the sources. The
stages below work on a copy of the final 1.0 database, in the order of the
1.0 hold repair.

===  =========================================================================
no   stage
===  =========================================================================
1    synthesis of the patched copy with the 1.0 settings, and a comparison of
     the two synthesized netlists, register by register, that names the
     registers whose next state changed
2    transplant of each changed register's fan-in cone from the new netlist,
     removal of the old cone's gates that then drive nothing, placement of
     the new cells with every start cell locked, and routing of the changed
     nets
3    extraction in a session of its own
4    hold and slew repair to 15 ps with start cells locked, and routing of the
     repaired nets
5    fill, final database, extraction, GDS and hand-off views
===  =========================================================================

The removed gates would include any hold buffers on the old D pins, and
the new cones come from an unplaced synthesis without hold padding, which is
why stage 4 is needed. In release 1.0 the flag registers had about 50 ps of
hold slack and no hold buffers. In the trial run r20 the comparison named exactly the
four flag registers. The transplant added 291 cells, removed 172 and routed
362 nets again, and the repair added 6 hold buffers and routed 12 nets again.

11.3 Sign-off
-------------

Release 1.1 has its own sign-off configuration with the block's locked
limits. Its frozen start is the final 1.0 database, of which the ports,
pins, pin order, outline, clock tree, placement and the power layers M8, V8
and M9 are kept. The removed gates are the only exceptions, listed by name,
and the transplant fails when the instances that it removed differ from that
list. The ECO's own goals are that no start cell moves, that hold slack is
at least 10 ps, because the sign-off bar alone is zero, and that cells
added, cells removed and nets rerouted stay within stated headroom over run
r20. Setup, the loop groups, SLVT share, IR drop, DRC and LVS are judged as
for release 1.0.

The bench keeps its twelve runs, the most that sign-off takes, so the
boundary cases of the threshold test join the ``limits`` run of the patched
copy. Every residual of a line has the fractional bits (-b_line) mod 16, so
magnitudes of 16 t - 1 and 16 t + 1 need lines whose b_line is 1 or 15
modulo 16, and at t = 255 a b_line of either sign. The run reaches, in both
lanes and both signs of each beam, magnitudes of 16 t - 1, 16 t and 16 t + 1
(0 and 1 at t = 0) at t of 0, a middle value and 255, and the case
generator fails unless all 64 cases occur. Fault cases of the sign-off
configuration require the bench to fail on the 1.0 test and on a test of
the residual's integer bits alone, and the ``limits`` run fails on both.

The 1.1 LEF equals that of release 1.0, because outline, pins and
obstructions do not change. The netlist, SPEF, timing models and GDS of
release 1.1 are new.

12. Release 1.2: the 1,250 MHz grade
====================================

12.1 Grade
----------

Release 1.2 adds a second speed grade of the block, ``kindula_ddc_1250``,
for an inspector column whose image ASIC runs at 1.25 GHz. It has the
function of release 1.1, and the ports, ring frame, record format, latency
in core cycles and settings of releases 1.0 and 1.1. It takes the slot of
the 1,125 MHz grade at the top, with the core of 147.852 x 98.550 um and the
die of 152.172 x 102.870 um (15,654 um2) at the same fixed coordinates, the
pins of section 7.4 as placed in release 1.0, the macro row of section 7.3
and the M8 and M9 mesh of section 7.5. Its LEF therefore equals the
committed LEF of release 1.0. The grade is a new implementation from
synthesis on, closed at 800 ps at SS with OCV and with hold met at FF. Two
beams at one pixel pair per cycle each give 5.0 Gpixel/s. The 1,125 MHz
grade stays as released, and ``make signoff`` rebuilds releases 1.0 and 1.1
beside the grade and compares their layouts with the released ones (section
12.4).

The outline is not derived from the grade's netlist, as section 7.1 derives
it for release 1.0. Derived at 54%, a netlist only 12 um2 larger than that
of release 1.0 would take one more row, giving a die of 15,734 um2 and a new
LEF. The grade's starting utilization is therefore whatever its synthesized
netlist gives in the fixed core, and its floorplan check holds that figure
within the ceiling of section 12.3. The fixed core holds 14,571 um2, of
which the netlist of release 1.0 fills 54.06%, so a ceiling of 56% leaves
about 280 um2 for cells that the grade adds.

12.2 Clocks and port budgets
----------------------------

The core clock is 800 ps in ``func``, with the uncertainties and derates of
section 2. ``ring_clk`` stays at 10 ns, and the ``shift`` mode is that of the
1,125 MHz grade, with both clocks at 10 ns and every port held to 4.0 ns.
Clock names, modes, path groups and port prefixes are unchanged.

The neighbours keep the share of the cycle that they have in the 1,125 MHz
grade, 40% for the rendered streams and 45% for the defect stream. The
445 ps of the captured streams in that grade is the deskew block's 356 ps,
also 40% of the cycle, plus 89 ps of wire across the die. Only the share
scales with the clock, so the captured budget is 320 + 89 = 409 ps, taken
as 410 ps. The budgets of the functional mode are given below. As in
section 9.5 they count from the mean clock arrival, and the inside column
is the period less the outside budget and the 27 ps of setup uncertainty,
before the 5% derate.

==========================================  =============  ==================
ports                                       outside        inside
==========================================  =============  ==================
``s_rend0_*``, ``s_rend1_*``, in and out    320 ps         about 453 ps
``s_capt0_*``, ``s_capt1_*``                410 ps         about 363 ps
``m_defect_*``, in and out                  360 ps         about 413 ps
``scan_in``, ``scan_out``                   360 ps         about 413 ps
``ring_*``, in and out                      4.0 ns         about 5.97 ns
every port in ``shift``                     4.0 ns         about 5.97 ns
==========================================  =============  ==================

The outputs ``s_rend0_tready`` and ``s_rend1_tready`` take the rendered
streams' budget, and the input ``m_defect_tready`` that of the defect
stream. The scan ports carry nothing in ``func`` and take the defect
stream's budget there, so that the stitched paths stay timed. The crossings
between the ring and the settings are bounded at one core period, now
800 ps, for the same reason as at 888.88 ps. The data waits in held
registers while the request or acknowledge passes a two-flop synchronizer,
and one core period lies well inside the two synchronizer edges that the
other side takes to see it. The paths from ``rst_n`` to its synchronizer
and from ``ring_rst_n`` to the core's two crossing synchronizers are bounded
at 800 ps in the same way.

12.3 Limits
-----------

The grade has limits of its own, which its sign-off configuration includes.
The limits that differ from those of the 1,125 MHz grade, and those that the
grade adds, are given below with the utilization ceiling of its floorplan
check. The Vt mix, the pin edges, the throughput goal and the port drivers
and loads are those of the 1,125 MHz grade.

=====================================  =====================  =====================
limit                                  1,125 MHz grade        1,250 MHz grade
=====================================  =====================  =====================
core clock in ``func``                 888.88 ps              800 ps
static IR drop per rail                at most 3%             at most 2.5%
power of each 256x64 macro for IR      3.0 mW                 3.4 mW
power of the kernel table for IR       1.5 mW                 1.7 mW
signal layers                          M1 to M7               M1 to M7
synthesized cells                      1.5 times the planned  at most 70,000
                                       70,000 (size check)
die area                               at most 15,660 um2     at most 15,660 um2
synthesized utilization of the core    54.0 +/- 0.5%          at most 56%
=====================================  =====================  =====================

The macro powers are those of section 5 scaled by the clock ratio of
1.25 to 1.125 and rounded up. The block keeps at most 2.5% of the 3% on each
rail, so that the top keeps at least 0.5% in the slot, as it kept 0.57% on
VSS beside release 1.0. At the grid of release 1.0 the grade's current,
about 12% higher, would raise the VSS drop from 2.43% to about 2.7%, so the
grade strengthens the straps below M8 (section 12.6). Sign-off reads the
``cells`` setting as a planned size and allows 1.5 times it, so the grade's
limits add a goal of their own on the synthesized cells. The grade's
floorplan check holds the fixed core and die and the utilization ceiling,
and every other floorplan and scan target as for release 1.0.

12.4 Sources and settings
-------------------------

The grade starts from the patched sources of release 1.1 (section 11.2).
``make grade-src`` copies the RTL, model and testbench of the patched copy
into the grade's build folder, applies the grade's own patches from
grade/patches in name order, and runs the case generator at 0.800 ns. The
grade has no patch of its own, so its RTL equals that of release 1.1.

The grade's settings live in files that the build rules of release 1.0 and
of the ECO never read. They are listed below.

===================================  ================================================
file                                 settings
===================================  ================================================
grade/flow.env                       fixed core, floorplan check, repair, power
                                     grid and clock tree of the layout stages
grade/config.mk                      synthesis settings of release 1.0 with the
                                     grade's SDC and an 800 ps clock for ABC
constraints/grade_1250/func.sdc      functional constraints at 800 ps
===================================  ================================================

The flow scripts shared with release 1.0 take these values from the grade's
make rules and the environment, and keep the value of the 1,125 MHz grade
where none is given, so releases 1.0 and 1.1 read no new value. The sign-off checks of a rebuilt
release cannot show that it still repeats, because the LEF's obstructions
are one rectangle per layer, Liberty may differ by 1%, and the frozen check
of release 1.1 compares with the 1.0 database of the same run. ``make
signoff`` therefore compares the final DEF and final netlists of every
released layout with SHA-256 digests committed from the run that built
them (views/release_digests.sha256), and fails when one differs.

12.5 Bench
----------

The locked testbench runs unchanged on the grade. It takes the core period
from the design file, but the cases place ring operations, snapshots and
crossings in core cycles, for one ratio of the ring period to the core
period. The cases written for 0.88888 ns therefore do not hold at
0.800 ns, and with the period alone changed the generator's own timing
plans for the runs ``reset_ring``, ``reset_core``, ``merge`` and
``crossing`` no longer hold either (design review, finding G6). The
reference model and the case generator therefore take the core period as an
input (``--core-period-ns``, 0.88888 ns when it is not given). The ring
commands and the transfer and snapshot windows are placed from it, and those
four runs and the ``ring`` run are planned from it. At 0.88888 ns the
generator writes the committed cases of release 1.0 and the cases of the
patched copy byte for byte, and CI compares the former with the committed
ones.

The grade's twelve runs are generated at 0.800 ns from the function of
release 1.1, in the grade's build folder. The generator keeps every
assertion that it makes at 0.88888 ns, the 64 boundary cases of the
``limits`` run among them. The bench runs them on the grade's RTL, coverage
and mutants run on that RTL, and gatesim on its synthesized and final
netlists. Two fault cases of the grade's configuration require the bench to
fail at 0.800 ns on the 1.0 threshold test and on a test of the residual's
integer bits alone.

12.6 Closure
------------

The figures of the 1,125 MHz grade predicted the work. At 888.88 ps the
worst setup paths were the FIR multipliers (``window_q`` and
``active_taps_q`` to ``product_q``, +77 ps placed and +51 ps routed) and the
offset loops (+105 and +113 ps placed, +90 and +74 ps routed), and an
800 ps clock takes 89 ps from each. In the loop, the clock-to-Q of the bias
register into a fanout of 6 (93 ps) and a buffer into a fanout of 14
(63 ps) take a fifth of the cycle before the logic starts, and most of the
loop's gates are already SLVT.

The grade keeps the RTL of release 1.1. The means taken are settings of the
flow, listed below in the order in which they were taken, each with the
value of the 1,125 MHz grade and its reason.

===  ==============================  ================  ====================================
no   means                           1,125 MHz grade   reason
===  ==============================  ================  ====================================
1    scan flops may be sized up by   kept as inserted  the worst placed paths at 800 ps
     the repair                                        start at an ``SDFHx1`` into a fanout
                                                       of 6 to 12, with 87 to 125 ps from
                                                       clock to QN
2    setup margins of 30, 20 and     5, 10 and 5 ps    each stage repairs to a margin that
     10 ps at placement, clock tree                    the later stages can spend, since
     and global route                                  the 1,125 MHz grade lost 26 ps from
                                                       placement to routing
3    the bias registers of each      no such group     on separate leaves the tree's spread
     loop share one clock leaf                         of about 40 ps fell on the loop
                                                       (beam 0 loop +24.2 ps after the tree
                                                       in run r27)
4    hold buffers kept off paths     no such bound     one hold buffer in front of the
     within 10 ps of setup                             FIR's tap fanout cost 88 ps
===  ==============================  ================  ====================================

Hold is repaired to 15 ps as in release 1.0, and the grade's sign-off
configuration has a goal of at least 10 ps of hold slack, because the
sign-off bar alone is zero. The SLVT share must stay within the bar of
section 9.6.

The power grid keeps M1, M2, M5, M8, M9 and the supply pins of section 7.5.
The drop that section 12.3 derives for the grid of release 1.0 lies mostly
in the south, over the SRAM row, so the straps of M6 and M7 are
strengthened as given below.

=====  ==============================  ==============================
layer  1,125 MHz grade                 1,250 MHz grade
=====  ==============================  ==============================
M6     0.288 um wide, 5.4 um pitch     0.416 um wide, 5.4 um pitch
M7     0.544 um wide, 10.8 um pitch    0.544 um wide, 5.4 um pitch
=====  ==============================  ==============================

12.7 Measured figures
---------------------

The figures of the grade are given below beside those of release 1.1, each
with the run that made it. The power and the IR drop rest on the SRAMs'
typical views and the macro powers of section 12.3, so they are estimates.

=====================================  ========================  ======================  ======
figure                                 release 1.1, run r25      1,250 MHz grade         run
=====================================  ========================  ======================  ======
setup WNS at SS, ``func``              +50.8 ps                  +18.2 ps                r29
hold at SS, worst mode                 +21.2 ps                  +27.7 ps                r29
hold at FF, worst mode                 +14.0 ps                  +16.0 ps                r29
``loop_beam0`` at SS / FF              +90.6 / +432.5 ps         +30.5 / +358.3 ps       r29
``loop_beam1`` at SS / FF              +74.6 / +410.5 ps         +40.2 / +350.3 ps       r29
static IR drop, VDD                    2.01%                     1.73%                   r29
static IR drop, VSS                    2.43%                     2.32%                   r29
power on the workload at TT            39.7 mW                   44.5 mW                 r29
SLVT share of placed cells             7.7% (2,933 of 38,288)    8.1% (3,331 of 41,211)  r29
leakage power at TT                    0.733 mW (SLVT 0.041)     0.746 mW (SLVT 0.053)   r29
cells, synthesized                     34,419                    34,419                  r29
cells, placed                          38,288                    41,211                  r29
synthesized utilization of the core    54.06% (release 1.0)      53.95%                  r29
throughput, pixels per cycle           4.000                     4.000                   r29
=====================================  ========================  ======================  ======

13. Release 1.3: timing models for setup and hold
=================================================

Release 1.3 replaces the hand-off timing models of release 1.0, the 1.1 ECO
and the 1,250 MHz grade. No RTL, constraint, flow stage or layout changes,
and ``make signoff`` compares the final DEF and netlists of the three
layouts with their committed digests. Each layout has,
at SS and at FF, a late model for max analysis and an early model for min
analysis. A top that reads the pair, applies the derates of the
integration notes and keeps each pin's transition within its stated range
sees setup, hold and the earliest and latest clock-to-output at every port
no more optimistic than flat timing of the block with its own derates.
The integration notes, section 8, state the ranges, the derates and how a
top reads the pair, and give the hold inside the block measured with a
top's clock path.

The earlier models were written by OpenROAD's timing-model writer, which
keeps the latest clock-to-output only, sets the derates aside and writes
every arc at a 10 ps transition. Against flat timing with the block's
derates they were optimistic by up to 138 ps at SS and 105 ps at FF for
output hold, and by 5.7 to 9.3 ps at the input checks. The new models are
written by the project's own script and checked against flat timing at
three loads and at both ends of each transition range.

14. Release 1.4: the compact derivative
=======================================

14.1 Derivative
---------------

Release 1.4 adds a compact derivative of the block, ``kindula_ddc_compact``,
for a top whose next floorplan gives the block a smaller slot. It has the
function of release 1.1 and the clocks, port budgets, modes, ring frame,
record format, scan chains and pin order of the 1,125 MHz grade, and the
cell keeps the name ``kindula_ddc``, so a top's netlist needs no change.
It is a new implementation from synthesis on, with a new LEF. Releases
1.0, 1.1 and the 1,250 MHz grade stay as released, and ``make signoff``
rebuilds them beside the compact and compares their final DEF and netlists
with those of their release runs.

The compact's limits hold its die within 12,950 um2, its synthesized cells
within 70,000, its static drop within 2.5% per rail and its signals on M1
to M7, with the clocks and port budgets of the 1,125 MHz grade (section 9).

14.2 Outline
------------

The outline is 3:2 at 66% starting utilization of the synthesized netlist
of release 1.1 (34,424 cells, 7,861.5 um2 of cells and macros by
footprint): a core of 133.650 x 89.100 um (330 rows of 0.270 um, 2,475
sites of 0.054 um) and, with the 2.16 um margin, a die of
137.970 x 93.420 um = 12,889 um2, 17.7% below the 15,654 um2 of release
1.0. Four instances take 51,557 um2 against 62,616 um2.

The core and die are fixed at coordinates (core 2.160 2.160 135.810 91.260,
die 0 0 137.970 93.420, in um), not derived from the netlist as section
7.1 derives release 1.0's. A 331st row would put the die at 12,962 um2 or
more, over the limit, and the flow's rule of the nearest row count takes it
at 66% once the synthesized area passes about 7,882 um2. The floorplan
check holds the coordinates, the aspect within 0.5% of 3:2, the die within
12,950 um2 and the synthesized utilization between 65% and 67% (about
120 um2 of cells either way), and it fails on a die of 331 rows.

The outline was chosen from two trials placed and globally routed with
the floorplan of section 14.3 and the feed points of section 14.4 (run
r34). At 70% (die 12,149 um2, the kernel table out of the row) the placed
setup was +40.4 ps, but the FIR columns were 77% full before the tree,
legalizing the tree's buffers moved cells 26,000 um in all, setup read
-242.8 ps after the tree and -42.0 ps at global route, and the drop
estimate read 2.7% on VSS. At 66% every stage stayed positive (+32.7 ps
placed, +6.1 ps at global route, loop groups positive), with no overflow
and a drop estimate of 2.06% with the compact's grid. An outline was taken
only with no overflow, placed setup of at least +26 ps at SS (release 1.0
lost 26 ps from placement to sign-off), positive loop groups and a drop
within 2.5% per rail. Only 66% met all four as read; the 70% estimate,
which reads 1.2 to 1.3 times the sign-off figure, was over the limit, and
the 70% outline closed no timing after the tree, which decided it.

14.3 Floorplan
--------------

The data flow of release 1.0 is kept: the streams and ``clk`` on the north
edge in the neighbours' channel order, 145 pins at about 0.914 um on M5
tracks; the ring, scan and reset pins at 0.576 um in the south-east, ending
1 um inside the core's east edge; each beam in a column under its pins and
the record merge in the north-east.

The macro row keeps its order and orientations. Beside the kernel table the
gaps are the two 2 um halos (4 um, no row): a gap between the halos and
10 um would leave rows without an M5 strap pair, which fails the grid's
connectivity (run r01), and 10 um gaps would leave 7 um channels. The
buffer pairs face each other across 13 um channels, whose rows (9 um
between the halos, about 378 um2) were sized for the 285 to 290 um2 of
registers and hold buffers that each 14 um channel of release 1.0 held at
the end. The row is then 117.6 um, and the east strip 16.05 um holds the 25
south pins (14.4 um). The channel and gap are settings of the compact
(compact/flow.env), which the 1.0 build does not read, and the floorplan
check holds 13.0 +/- 0.5 um channels and gaps of 4 um or at least 10 um.

14.4 Power grid and feed points
-------------------------------

The supply pins stay the M9 straps, and the M8 and M9 mesh keeps the pitch
of section 7.5. The compact's M6 and M7 straps are those of the 1,250 MHz
grade (section 12.6). On the trial placement the drop peaked at the SRAMs,
which draw their power through the M5 straps that cross their M4 rails, so
the macro row gets M5 straps of its own, 0.216 um wide in VDD and VSS pairs
at 1.08 um, five times the core's density. Wider M5 straps in the core
gained 0.1 mV and were not taken.

=====  ==============================  ==============================
layer  1,125 MHz grade                 compact
=====  ==============================  ==============================
M5     0.120 um, 5.4 um pitch          the same in the core; over the
                                       SRAMs 0.216 um, 1.08 um pitch
M6     0.288 um wide, 5.4 um pitch     0.416 um wide, 5.4 um pitch
M7     0.544 um wide, 10.8 um pitch    0.544 um wide, 5.4 um pitch
=====  ==============================  ==============================

The top's bump pattern of release 1.0 (16 um bumps on the M9 straps, rows
25 um apart, each rail's bumps about 50 um apart) is set on the compact's
straps: the columns of release 1.0 that fall on the die (the VDD column at
x = 144.56 um does not) and four rows centred on the straps, at y = 9.2,
34.2, 59.2 and 84.2 um, 40 feed points on each rail. The list is written by
compact/feed_points.py into the compact's sign-off configuration, and the
integration notes give it to the top (section 12).

14.5 Settings and bench
-----------------------

The compact is synthesized from the patched copy of release 1.1 with the
1.1 settings, and placed and routed with the repair and clock-tree settings
of the 1,250 MHz grade (section 12.6): scan flops may be sized up, setup
margins of 30, 20 and 10 ps at placement, tree and global route, each
loop's bias registers on one leaf, hold buffers off paths within 10 ps of
setup, a clock buffer of its own for the ring reset synchronizer's first
stage, and hold repaired to 20 ps on the extracted layout. Its sign-off
configuration requires at least 10 ps of hold slack.

The function and period are those of release 1.1, so the locked testbench
and its one open row apply unchanged with the 1.1 cases at 0.88888 ns, and
the bench, coverage, mutants and gate-level simulation run on the
compact's netlist.

14.6 Measured figures
---------------------

The figures of the compact are given below beside those of release 1.1,
each with the run that made it. The power and the IR drop rest on the
SRAMs' typical views and the specification's macro powers, so they are
estimates.

=====================================  ========================  ======================  ======
figure                                 release 1.1, run r25      compact                 run
=====================================  ========================  ======================  ======
die                                    15,654 um2                12,889 um2              r35
synthesized utilization of the core    54.06% (release 1.0)      66.02%                  r35
placed utilization after the tree      60.6% (release 1.0)       74.2%                   r35
setup WNS at SS, ``func``              +50.8 ps                  +6.2 ps                 r35
hold at SS, worst mode                 +21.2 ps                  +37.1 ps                r35
hold at FF, worst mode                 +14.0 ps                  +17.4 ps                r35
``loop_beam0`` at SS / FF              +90.6 / +432.5 ps         +44.9 / +409.8 ps       r35
``loop_beam1`` at SS / FF              +74.6 / +410.5 ps         +92.8 / +427.2 ps       r35
routed wire length                     157,418 um                167,196 um              r35
static IR drop, VDD                    2.01%                     1.62%                   r35
static IR drop, VSS                    2.43%                     1.36%                   r35
power on the workload at TT            39.70 mW                  39.82 mW                r35
SLVT share of placed cells             7.7% (2,933 of 38,288)    5.5% (2,197 of 40,224)  r35
leakage power at TT                    0.733 mW                  0.728 mW                r35
cells, synthesized                     34,419                    34,419                  r35
cells, placed                          38,288                    40,224                  r35
throughput, pixels per cycle           4.000                     4.000                   r35
=====================================  ========================  ======================  ======

15. Release 1.5: the low-power build
====================================

15.1 Build
----------

Release 1.5 adds a low-power build of the block, ``kindula_ddc_lp``, for a
top with a tighter power budget. It has the function of release 1.1 in the
outline, pins, macro row, grid, clocks, port budgets, modes and feed points
of release 1.0 at 1.125 GHz, so it drops into the same slot, and the cell
keeps the name ``kindula_ddc``. It is a new implementation from synthesis
on. Its abstract equals release 1.0's byte for byte, and its timing models
are its own. Releases 1.0, 1.1, the 1,250 MHz grade and the compact stay as
released.

Its limits hold two goals on the sustained workload at TT besides those of
release 1.0: the whole power at most 29.0 mW, and the standard cells alone
(clock network, registers and combinational logic) at most 9.3 mW, 10%
below release 1.1's 10.34 mW. The macros' fixed figures (3.0 mW for each
256x64 SRAM and 1.5 mW for the 128x64) stay as the specification gives
them. Hold is held to 10 ps at SS and FF in both modes, as for release 1.1.

15.2 Clock gates
----------------

The power changes are two patches of their own on the patched copy of
release 1.1 (lp/patches). Every gate is the clock gate wrapper of the RTL,
an ICGx1 with its test enable on ``scan_en``, so that scan shift clocks
every register as in release 1.1.

Each SRAM's clock pin is driven through a gate of its own, enabled by the
registered access enable that the macro samples as ``ce_in`` on the same
edge. An edge on which ``ce_in`` is low does nothing in the macro, so the
function does not change. An assertion on the RTL requires the gate to be
open on every edge on which ``ce_in`` is asserted. The SRAM wrappers' port
registers (address, write data and the kernel table's read data) load only
on accesses and are gated too.

The register banks that load on few cycles and the pipelines that load on
valid pairs get 71 more gates in front of 2,574 registers. The table below
lists them with the SRAM wrappers' port registers. The enable duties were
measured on the workload run, where the captured stream offers a beat on
65.0% of the cycles, so the gains of the pipelines hold at that rate.

==========================================  ======  =====================
bank                                        flops   enable duty
==========================================  ======  =====================
settings transfer and snapshot              225     0.02% and 2.2%
applied settings and status, per beam       52      0.9%
line settings, loop line and end records,   94      0.13%
per beam
edge model pair pipeline, window and        624     64.9%
lanes, per beam
line buffer packing and columns, per beam   73      32.4% to 64.9%
line and column records, per beam           90      0.06% to 0.13%
comparator stages, per beam                 113     64.9%
packer columns and emission, per beam       87      64.9% to 65.0%
packer line end and overflow, per beam      38      0.0% to 0.13%
kernel index of beam 1                      7       0.13%
SRAM wrapper port registers                 167     0.13% to 32.4%
==========================================  ======  =====================

With release 1.1's 64 gates, 146 gates stand in front of 4,925 of the
5,782 registers on ``clk`` (85.2%), against 2,196 in release 1.1. The bias
loop's own registers, the aligners' input registers, the record merge and
the register ring are not gated. The aligners' and the merge's registers
load from or drive the ports, whose budgets hold only near the mean clock
arrival, and the loop's are kept on the ungated tree so that its launch
clocks do not change.

A second own check requires every gate to pass exactly the edges on which
its enable is asserted in the workload run, and fails on a copy where one
gate's test enable is inverted, a change that the bench cannot see.

15.3 Clock tree
---------------

The tree stage keeps each SRAM's clock pin on its gate, clocks the gate
from the tree two levels above the nearest register leaf, so that the
gate's delay is made up, and gives the pin a BUFx12 beside the macro, since
the gate cell alone would give the 25 fF pin a transition of about 220 ps
at TT. The floorplan check holds every SRAM clock pin to its own gate.

The tree builder takes the register clock gates as sinks with insertion
delay, and without a buffer before them it clocked the gated registers
about 45 ps ahead of the ungated ones. The ungated port registers then lay
48.8 ps from the mean arrival at SS, over the 44.4 ps that the port budgets
allow (run r39). Each register gate therefore has a BUFx4 in front of its
clock pin. The tree uses BUFx4 to BUFx12 in clusters of up to 30 registers,
which gave 0.15 mW less than BUFx12 alone in clusters of 20 at equal timing
(run r40).

15.4 Settings
-------------

The build is synthesized from its own patched copy with the 1.1 settings,
in release 1.0's core and die at fixed coordinates, and placed and routed
with the repair and tree settings of the compact (section 14.5) and those
of section 15.3. The repair on the extracted layout routes every signal net
again on its global route, since the router stopped on untouched register
pins beside new hold buffers (runs r39 and r40). The threshold voltages in
use stay as in release 1.0.

The function and period are those of release 1.1, so the locked testbench
and its one open row apply unchanged with the 1.1 cases at 0.88888 ns.

15.5 Measured figures
---------------------

The figures of the low-power build are given below beside those of
release 1.1. The power is that of the sign-off on the sustained workload at
TT. The macros' part rests on the SRAMs' abstract views, whose clock pin
draws 1.345 pJ on every edge whatever ``ce_in`` is; a compiled SRAM gates
much of that energy inside, so the macros' saving is an estimate. At the
full offered rate it would be about 9.1 mW.

=====================================  ========================  ======================  ======
figure                                 release 1.1               low-power build         run
=====================================  ========================  ======================  ======
power on the workload at TT            39.70 mW (r37)            26.78 mW                r41
standard cells                         10.35 mW (r37)            8.64 mW                 r41
clock network                          3.74 mW (r37)             4.26 mW                 r41
registers                              5.69 mW (r37)             3.54 mW                 r41
combinational logic                    0.92 mW (r37)             0.84 mW                 r41
macros, with the fixed figures         29.36 mW (r37)            18.14 mW (estimate)     r41
leakage                                0.733 mW (r37)            0.727 mW                r41
gated registers on ``clk``             2,196 of 5,782            4,925 of 5,782          r41
setup WNS at SS, ``func``              +50.8 ps                  +29.5 ps                r41
hold at SS / FF, worst mode            +21.2 / +14.0 ps          +25.4 / +14.7 ps        r41
``loop_beam0`` at SS / FF              +90.6 / +432.5 ps         +53.9 / +407.4 ps       r41
``loop_beam1`` at SS / FF              +74.6 / +410.5 ps         +65.4 / +417.2 ps       r41
``clk`` skew at SS / FF                40.0 ps at SS (r25)       65.9 / 46.2 ps          r41
static IR drop, VDD / VSS              2.01% / 2.43%             1.22% / 1.64%           r41
SLVT share of placed cells             7.7% (2,933 of 38,288)    4.8% (1,942 of 40,395)  r41
cells, synthesized                     34,419                    32,720                  r41
flops, all scan                        6,274                     6,274                   r41
throughput, pixels per cycle           4.000                     4.000                   r41
=====================================  ========================  ======================  ======

The registers' power fell by 2.15 mW. The clock network rose by 0.52 mW:
the gates' subtrees, their dummy loads and the 141 BUFx4 at the full
clock rate outweigh the leaf buffers that the gated registers no longer
switch on idle cycles.
