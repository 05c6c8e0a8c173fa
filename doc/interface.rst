.. ============================================================================
.. interface.rst : ports, streams, ring registers and their rules
.. ============================================================================

=====================================
Kindula-DDC interface specification
=====================================

Kindula-DDC compares the captured image of the two beams of one e-beam column
against the rendered database pattern and reports runs of defective pixels as
64-bit records. This document states what is seen at the ports and in the
register ring, fully enough to verify the block from. Releases 1.0 and 1.1
differ only in the comparator's threshold test (section 3.3). Release 1.2
adds a 1,250 MHz grade with the ports and function of release 1.1 (section
1.3). Sizes, budgets and the floorplan are derived in the design
specification.

1. Ports
========

1.1 Port list
-------------

The block has the ports below. Every stream is AXI4-Stream. Directions are
seen from the block.

=====================  =====  =====  ==========  =====================================
port                   dir    width  clock       function
=====================  =====  =====  ==========  =====================================
``clk``                in     1      .           core clock, 888.88 ps
``rst_n``              in     1      async       core reset, active low
``s_rend0_tdata``      in     16     ``clk``     beam 0 rendered pixels or header
``s_rend0_tuser``      in     1      ``clk``     beam 0 rendered header beat
``s_rend0_tlast``      in     1      ``clk``     beam 0 rendered last beat of a line
``s_rend0_tvalid``     in     1      ``clk``     beam 0 rendered beat valid
``s_rend0_tready``     out    1      ``clk``     beam 0 rendered beat accepted
``s_capt0_tdata``      in     16     ``clk``     beam 0 captured pixels or header
``s_capt0_tuser``      in     1      ``clk``     beam 0 captured header beat
``s_capt0_tlast``      in     1      ``clk``     beam 0 captured last beat of a line
``s_capt0_tvalid``     in     1      ``clk``     beam 0 captured beat valid
``s_rend1_*``          .      .      ``clk``     beam 1 rendered, as beam 0
``s_capt1_*``          .      .      ``clk``     beam 1 captured, as beam 0
``m_defect_tdata``     out    64     ``clk``     defect or overflow record
``m_defect_tvalid``    out    1      ``clk``     record valid
``m_defect_tready``    in     1      ``clk``     record accepted
``ring_clk``           in     1      .           register ring clock, 10 ns
``ring_rst_n``         in     1      async       ring reset, active low
``ring_si``            in     1      ring_clk    ring serial input
``ring_so``            out    1      ring_clk    ring serial output
``ring_capture``       in     1      ring_clk    capture step
``ring_shift``         in     1      ring_clk    shift step
``ring_update``        in     1      ring_clk    update step
``scan_en``            in     1      .           scan shift enable
``scan_in``            in     8      .           scan chain inputs
``scan_out``           out    8      .           scan chain outputs
=====================  =====  =====  ==========  =====================================

All inputs are sampled at the rising edge of their clock. All outputs change
only after a rising edge of their clock and come straight from registers,
except ``m_defect_tdata``, which is a register selected by the output
stage's read pointer.

1.2 Stream beats
----------------

A beat carries two 8-bit gray pixels. The earlier pixel of the pair is in
TDATA[7:0] and the later one in TDATA[15:8]. A line starts with a header beat
(TUSER = 1), followed by exactly 512 pixel beats (1,024 pixels, columns 0 to
1023). TLAST is 1 on the last pixel beat and 0 on every other beat, the
header included. The header's TDATA holds the following fields.

=========  ==============  ==================================================
bits       field           use
=========  ==============  ==================================================
15:9       kernel index    selects the kernel set, rendered header only
8:0        line number     pairs the two streams and labels the records
=========  ==============  ==================================================

The captured header's kernel index is ignored. Line numbers run modulo 512.
The captured streams have no TREADY. A captured beat is taken at every rising
edge at which its TVALID is 1 and the core is out of reset (section 8). A
rendered beat transfers at an edge at which both TVALID and TREADY are 1.
Either stream may leave idle cycles between any two beats.

1.3 Speed grades
----------------

The block is built in two speed grades with the same ports, ring frame,
record format and settings. Releases 1.0 and 1.1 form the 1,125 MHz grade.
The 1,250 MHz grade, added by release 1.2, has the threshold test of
release 1.1. The clocks and throughput of each grade are given below.

=========  =====================  ============  ==========  ==============  ============
grade      ``clk`` in ``func``    ``ring_clk``  scan shift  threshold test  throughput
=========  =====================  ============  ==========  ==============  ============
1,125 MHz  888.88 ps (1.125 GHz)  10 ns         10 ns       1.0 or 1.1      4.5 Gpixel/s
1,250 MHz  800 ps (1.25 GHz)      10 ns         10 ns       1.1             5.0 Gpixel/s
=========  =====================  ============  ==========  ==============  ============

In both grades each beam takes one pixel pair per core cycle, so the block
sustains four pixels per ``clk`` cycle. Every rule of this document holds
for both grades. Counts in ``clk`` cycles are cycles of the grade's own core
clock, and the bounds given in ring cycles or in nanoseconds (sections 5.3
and 5.4) are the same in both. The port budgets of each grade are derived in
the Kindula-DDC design specification, sections 9.5 and 12.2.

2. Pairing
==========

2.1 Normal operation
--------------------

Each beam has one aligner. It registers both streams at the pins, writes
every captured beat into a 16-beat FIFO and pairs the FIFO's head with the
rendered stream's head. ``s_rendN_tready`` is registered and stays 1 while
the rendered beats are being paired, so the block sustains one pixel beat
per beam per cycle with gapless lines and the first pixel beat one cycle
after its header.

The aligner is in one of two states. In the SEEK state it looks for a header
pair whose line numbers agree. In the PAIR state it pairs pixel beats of one
line, one pair per cycle at most. It leaves PAIR for SEEK after the 512th
pair, or when it aborts the line (section 2.3). After a core reset it is in
SEEK.

A captured beat is written into the FIFO one cycle after it is taken at the
pin, and the FIFO head is visible in the cycle after the write. The rendered
stream enters a head register and a one-beat skid register. A rendered beat
that transfers goes to the head register when that is empty or popped in the
same cycle, and to the skid register otherwise. The skid moves to the head
when the head is popped. ``s_rendN_tready`` is 1 in a cycle exactly when the
skid register was empty after the previous edge. The rendered head is
visible in the cycle after its beat transfers. A beat can
be written and another popped in the same cycle, also when the FIFO holds 16
beats. The FIFO holds 16 beats.

2.2 Rules in the SEEK state
---------------------------

In each cycle of SEEK the aligner acts on its two heads, C (the FIFO head)
and R (the rendered head), as the table below gives. A head is empty when no
beat is there. Rules 1 and 2 act on each head alone. Rules 3 to 5 apply when
both heads hold headers, rule 6 when only R does, and rule 7 whenever C holds
a header that no other rule pops, so no captured beat is lost in SEEK.

===  ===============================================  ====================================================
no   heads                                            action
===  ===============================================  ====================================================
1    C holds a pixel beat                             pop C
2    R holds a pixel beat                             pop R
3    C header c, R header r, c = r                    pop both and start line c (PAIR)
4    C header c, R header r, c after r                pop R (rendered line r is dropped), set
                                                      ``header_mismatch``
5    C header c, R header r, c before r               pop C (captured line c is dropped), set
                                                      ``header_mismatch`` and ``line_dropped``, note c
6    R header r, a noted line d exists and r is not   pop R (rendered line r is dropped)
     after d
7    C header c not popped by rule 3 or 5, the FIFO   pop C (captured line c is dropped), set
     holds 16 beats and a captured beat is written    ``line_dropped``, note c
     in this cycle
===  ===============================================  ====================================================

Otherwise the heads wait. "a after b" means that (a - b) modulo 512 lies
in 1 to 255, and "a before b" that it lies in 256 to 511. The noted line is
the last captured line that rule 5 or 7 dropped or that was aborted
(section 2.3). It is forgotten when rule 3 starts a line and after a core
reset. While no line is noted, a rendered header waits for the next captured
header, since the rendered stream normally runs ahead.

Rule 6 drains rendered lines whose captured line has been dropped since the
last line started. Because both streams move at most one beat per cycle, a
lag of the rendered stream shrinks only while the captured stream is idle,
and it ends once the captured stream has been idle for as many cycles as the
rendered stream lags. A rendered header that reaches its pins up to 16
cycles after the captured header of the same line is paired. Once the
rendered stream lags by more than the 16 beats that the FIFO holds, each
captured header finds the FIFO full (rule 7), so with gapless captured lines
every captured line is dropped whole until the lag ends. Faults that leave
the rendered stream this far behind include a missing or short captured
line, a captured header with another line number, a rendered header 17 or
more cycles late, an abort for ``fifo_overflow`` and a core reset of 16
cycles or more (section 8.1).

2.3 Aborting a line in PAIR
---------------------------

In PAIR the aligner expects pixel beat i (0 to 511) on both heads, with TLAST
equal to 1 exactly at i = 511. It aborts the line in the cycle in which one
of the following is seen.

=======================================================  ====================
event                                                    flag set
=======================================================  ====================
a captured beat is written while the FIFO holds 16        ``fifo_overflow``
beats and none is popped (the beat is lost)
a header on either head before beat 512 of the line      ``framing``
TLAST on either head differs from the expected value     ``framing``
=======================================================  ====================

When both kinds of event are seen in one cycle, both flags are set. An
aborted line is discarded. It gives no record and no dropped-run count,
its line buffer is released for the next line, and the offset loop returns
to its state before the line's first pair (the bias, and the enable of the
previous line for the load rule of section 3.2), so an aborted line leaves no
trace in later lines. In the abort cycle neither head is popped. The aligner
notes the aborted line's number and enters SEEK, which then drops the rest
of the line on both streams. A line that ends correctly is never aborted
afterwards.

3. Processing
=============

3.1 Edge model
--------------

For each rendered pixel r[i] of a line (i = 0 to 1023) the edge model
computes the modeled pixel

    m[i] = clamp(floor((sum over j of h[j] r[i-j] + 32) / 64), 0, 255)

with j = 0 to TAPS-1 and r[i-j] = 0 for i-j < 0. TAPS is 8. The coefficients
h[j] are signed 8-bit values, bits 8j+7 to 8j of the 64-bit kernel set that
the line's rendered header names. Coefficients with j of TAPS or more are
ignored.

3.2 Offset loop
---------------

Each beam has a bias b, a 12-bit two's-complement value with 4 fractional
bits (-2048 to 2047 sixteenths of a gray level). For each pixel pair (c0, c1)
captured and (m0, m1) modeled, in order,

    b = sat12(b + floor(16 (c0 + c1 - m0 - m1) / 2^k) - floor(b / 2^(k-1)))

where sat12 limits to -2048 to 2047 and k is the line's shift setting (3 to
10). The bias carries from line to line. At the first pair of each line the
loop takes the line's k and, if the line's enable is 1 and the previous
line's was 0 (or no line has started since a core reset), loads b with the
line's initial bias before that pair's update. Aborted lines do not count
as previous lines. b_line(n) is b after the last
pair of line n. The loop runs whether the beam is enabled or not.

3.3 Comparator and runs
-----------------------

Line n is compared against b_line(n) and the threshold t that line n
carries. The residual of column i is

    e[i] = 16 c[i] - 16 m[i] - b_line(n)

and column i is flagged when abs(e[i]) passes the threshold test of the
release, given below.

=======  ===================  ================================
release  column i is flagged  at t = 0
=======  ===================  ================================
1.0      abs(e[i]) > 16 t     every column whose e[i] is not 0
1.1      abs(e[i]) >= 16 t    every column
=======  ===================  ================================

A run is a maximal group of consecutive flagged columns of one line. Runs
never cross a line end. Each run of an enabled line gives one defect record.
A disabled line gives none. At t = 0 release 1.1 makes each enabled line one
run of 1,024 pixels, which the run length field of section 4.1 holds (1 to
1,024).

4. Defect records
=================

4.1 Format
----------

The fields of a record are given below.

======  =======================  ============================================
bits    defect record            overflow record
======  =======================  ============================================
63      0                        1
62      beam                     beam
61:53   line number              last line of the span
52:43   start column (0-1023)    0
42:32   run length (1-1024)      number of runs dropped (1-2047)
31:19   peak abs(e) of the run   0
18:10   0                        first line of the span
9:0     0                        0
======  =======================  ============================================

4.2 Order and back-pressure
---------------------------

Line n is compared while line n+1 streams in. Its read-back starts 13
cycles after its last pair and runs at two columns per cycle, so its runs end
over the following 512 cycles, and its dropped-run count reaches the overflow
register only after its last column has been compared.

Each beam queues its defect records in an 8-entry FIFO. A run that ends
while its beam's FIFO is full is dropped and counted. At the end of a line
whose count is not zero, the count goes to the beam's overflow register,
which is kept apart from the FIFO. If the overflow register still holds an
unsent record at that time, the new count is added to it, saturating at
2047, and its last line becomes the new line. Dropped runs are also added
to the beam's dropped-run status count.

The output stage holds two records. Whenever it has room, the merge moves
one record into it, choosing in this order: beam 0's overflow record, beam
1's overflow record, then a defect record. When both FIFOs hold defect
records, the FIFO that was not served last is served (beam 0 if neither has
been served since a core reset), so they are served alternately. A FIFO that
is the only one holding records is served in every cycle, and that service
counts as its last.
With ``m_defect_tready`` held at 1, one record leaves per cycle.

Within one beam, defect records leave in the order of their lines and
columns. An overflow record can overtake defect records of earlier columns
that still wait in the FIFO. The interleaving of the two beams follows the
rules above, and a testbench that cannot predict cycle timing compares each
beam's records separately. Which runs are dropped depends on the cycles in
which ``m_defect_tready`` is low. Every run of an enabled line is either
delivered or counted in an overflow record, until the count saturates at
2047.

5. Register ring
================

5.1 Steps
---------

The ring segment of the block is a 128-bit shift register between
``ring_si`` and ``ring_so``, clocked by ``ring_clk``. Bit 0 drives
``ring_so``. The three steps are sampled at each rising edge.

===============  ============================================================
step             action
===============  ============================================================
capture          the shift register loads the capture frame (section 5.3)
shift            the shift register moves one place towards bit 0, and bit
                 127 takes ``ring_si``
update           at the next falling edge, the update register loads the
                 shift register as it stands after this rising edge
===============  ============================================================

Capture takes priority over shift at the same edge. Update can be combined
with either, and then copies the result of that edge. As in the update stage
of a test access port, the update register changes only on the falling edge
of an update step, so shifting never disturbs the settings in use. The
update register's contents then cross to the core (section 5.4).

5.2 Frame layout
----------------

An update frame has the fields below. Bits 127 to 125 are ignored.

=========  ========================  ========================================
bits       field                     meaning
=========  ========================  ========================================
0          beam 0 settings valid     1: the next four fields replace beam 0's
1          beam 0 enable             1: records are produced
9:2        beam 0 threshold          t of section 3.3
13:10      beam 0 shift              k, values below 3 act as 3, above 10 as 10
25:14      beam 0 initial bias       loaded into b when the beam is enabled
26         beam 1 settings valid     as beam 0
27         beam 1 enable
35:28      beam 1 threshold
39:36      beam 1 shift
51:40      beam 1 initial bias
52         kernel write valid        1: write the kernel set below
59:53      kernel address            kernel index 0 to 127
123:60     kernel set                h[j] in bits 8j+7 to 8j of the set
124        status clear              see section 5.5
=========  ========================  ========================================

5.3 Capture frame
-----------------

A capture loads each beam's applied settings (the ones its current line
uses) into bits 1 to 25 and 27 to 51, with the shift as clamped. Bits 0, 26,
52, 124 and 127 to 125 are captured as 0, so a captured frame that is
shifted back and updated changes nothing. The status goes into bits 123 to
53 as follows.

=========  ====================================================
bits       status field
=========  ====================================================
53         beam 0 ``fifo_overflow``
54         beam 0 ``line_dropped``
55         beam 0 ``header_mismatch``
56         beam 0 ``framing``
60:57      beam 1 flags, in the same order
72:61      beam 0 b_line of its last completed line
84:73      beam 1 b_line of its last completed line
95:85      beam 0 dropped-run count (saturates at 2047)
106:96     beam 1 dropped-run count
123:107    0
=========  ====================================================

A line is completed, and its b_line enters the status, 12 cycles after its
last pair. The flags are sticky.

Status and applied settings reach the ring through a snapshot loop that runs
continuously, so a capture returns values that are at most 12 ring cycles
old. The ring copies no snapshot while ``ring_rst_n`` is low and a ring
reset does not clear the ring's copy, so until the first snapshot after a
ring reset, within 10 ring cycles after the pin is released, a capture
returns the copy made before the reset, which can be older than 12 ring
cycles, the more so the longer the reset. A core reset does not cut a
snapshot short. The snapshot in flight completes and can hold the values
from before the reset, and the next one holds those after it. Before the
first snapshot after power-up the captured values are undefined, and the
first snapshot arrives within 10 ring cycles after the later of the two
reset pins is released.

5.4 Settings transfer
---------------------

The update register's contents are copied into a transfer register and sent
to the core with a four-phase request and acknowledge, each synchronized by
two flops. The transfer register holds its value until the acknowledge
returns. An update step while a transfer is open is held, and the newest
held update is sent when the transfer closes. An update that is replaced by
a newer one before it is sent is lost, its kernel write included. Update
steps 7 or more ring cycles apart are never lost in this way.

The core takes a transfer when it sees the request rise. For each beam whose
settings valid bit is 1, the four settings become that beam's pending
settings. A beam applies its pending settings at its next header pair, that
is when rule 3 of section 2.2 starts a line, so every line is processed with
one set of settings. A transfer taken at the same edge as a header pair
applies from the following header. A beam whose valid bit is 0 keeps its
applied and pending settings. The kernel write of a transfer is done once
(section 6). A transfer reaches the core's pending settings within 60 ns of
the update step's falling edge when no transfer is open.

After a core reset, the core acknowledges a request without taking it until
it has seen the request low in a sample taken two or more cycles after the
reset ends, when its synchronizer holds fresh values. An update that is open at a core reset is
therefore discarded, although its kernel write may already have been done,
and the applied settings after a core reset are always the defaults.

5.5 Status clear
----------------

In a frame with status clear at 1 and kernel write valid at 0, bits 123 to
53 are read as a status frame. Each flag whose bit is 1 is cleared, and each
beam's dropped-run count is reduced by the frame's count, stopping at 0. An
event in the same cycle as the clear still sets its flag or adds to its
count. Flags at 0 and the b_line fields are ignored, so a flag that was 0 in
the captured frame and has been set since survives the clear. A flag
captured as 1 is cleared even if its event has occurred again. With kernel
write valid at 1 the status clear bit is ignored.

5.6 Defaults
------------

After a core reset every beam has enable 0, threshold 0, shift 3, initial
bias 0, bias 0, no pending settings, flags 0, dropped-run count 0 and b_line
0. A ring reset changes no core setting. The kernel table is not reset and is
undefined until written.

6. Kernel table
===============

The kernel table holds 128 kernel sets of 64 bits in one SRAM macro shared
by the two beams. A header pair that starts a line requests a read of the
set its rendered header names. The table serves one access per cycle, in the
order below.

=====================================  ======================================
requests meeting in one cycle          outcome
=====================================  ======================================
beam 0 read and beam 1 read            beam 0 is read first, beam 1 in the
                                       next cycle, both lines get their sets
header read and kernel write, any      the read is done, the write waits
address                                until no read is requested
header read and kernel write, same     the line uses the set as it was
address, same cycle                    before the write
=====================================  ======================================

The set is ready for a first pixel beat one cycle after its header, for
both beams, and stays in use for the whole line.

7. Contention and simultaneous requests
=======================================

Where requests can meet on one resource, the outcome is given below.

======================================  =======================================
requests                                outcome
======================================  =======================================
both beams' header reads                section 6
kernel write against a header read      section 6
merge with both FIFOs and both          section 4.2: overflow 0, overflow 1,
overflow registers                      then the FIFOs alternately
update step while a transfer is open    held, newest sent at close (5.4)
capture, shift and update together      capture wins over shift, update copies
                                        the captured frame, which changes
                                        nothing (5.1, 5.3)
settings arriving mid-line              pending until the next header (5.4)
transfer at a header pair edge          applies from the following header
status clear with an event              the event wins (5.5)
captured write and pop, FIFO full       both done, nothing lost (2.1)
======================================  =======================================

8. Resets
=========

8.1 Core reset
--------------

``rst_n`` is synchronized by two flops clocked by ``clk``. Let E be the first
rising edge at which ``rst_n`` is sampled low and F the first later edge at
which it is sampled high. The core logic is reset at edges E+2 to F+1. The
minimum reset is ``rst_n`` low for 4 ``clk`` cycles with ``clk`` running,
which clears every pipeline of the core domain and the core's side of the
settings crossing. The snapshot crossing runs on through a core reset
(section 5.3). ``ring_clk`` need not run during a core reset or after it.

During the reset no port of the core domain accepts a transfer.
``s_rendN_tready`` and ``m_defect_tvalid`` are low after edge E+2 until after
edge F+2. Captured beats at edges E+2 to F+1 are not taken. A beat that
transfers at edge E+1 or E+2 is discarded with the line in progress. The first captured beat
taken is the one at edge F+2, and the first rendered beat at F+3. A core
reset discards the line in progress, every queued record and overflow count,
and returns the settings to their defaults. It does not touch the ring
domain.

With the rendered stream offering its beats whenever TREADY allows and
gapless captured lines, a core reset that falls inside a line loses that line
only, and pairing resumes at the next line when ``rst_n`` is low for up to 15
cycles. With 16 cycles or more, the rendered stream lags by more than the
FIFO holds, and captured lines are dropped until the lag ends, as section
2.2 gives. A reset that swallows a captured header leaves the rendered
header of that line waiting, so the rendered stream then lags by a whole
line and pairing resumes only after an idle time of one line period on the
captured stream.

8.2 Ring reset
--------------

``ring_rst_n`` is synchronized by two flops clocked by ``ring_clk``, with
the same timing in ``ring_clk`` edges. The minimum reset is ``ring_rst_n``
low for 4 ``ring_clk`` cycles. It clears the shift register, the held
update and the transfer request, sets the snapshot acknowledge, and drives
``ring_so`` low. Steps at edges E+2 to F+1 are ignored. An open transfer is
abandoned, and the core may or may not have taken it. The core's settings,
status and kernel table are not changed.

While ``ring_rst_n`` is low, the core sees no settings request and a
snapshot acknowledge of 1, taken from the pin itself. This holds before
``ring_clk`` starts and before the synchronized reset acts, whatever state
the ring's flops powered up in. No transfer therefore reaches the core, the
ring copies no snapshot, and the core withdraws its snapshot request. With
``ring_rst_n`` low from power-up until the ring reset has acted, the core
takes no transfer before the first update step, whether its own reset ends
before or after the ring's. Until then its settings stay the defaults, no
record appears, and no status clear or kernel write is done.

9. Scan
=======

Scan shift mode runs both clocks at 10 ns with ``scan_en`` at 1. There are
8 chains from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 hold the
``clk`` flops and chain 7 the ``ring_clk`` flops. ``scan_en`` also drives the
test enable of every clock gate. In functional mode ``scan_en`` is 0.
