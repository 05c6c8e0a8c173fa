===============================================================
r35 : closure of the compact derivative at 66%, routed and signed
===============================================================

The compact was built from synthesis to its hand-off views in the working
checkout (commit 4aedd65 with the settings of compact/flow.env, ``make
compact-layout``, build/compact), with the outline taken in r34 and the
compact's grid (M5 straps of its own over the macro row). The sign-off
command ran on the layout (``signoff run
signoff/kindula_ddc_compact.toml``), and then, with the views committed
and the configuration's crossing entries fixed (commit ae922e6), once
more with ``--record`` in a checkout of its own on the same build, which
wrote the compact's row of runs/signoff.csv.

Stages
======

Worst setup slack at SS in ``func`` from the flow's estimate, in ps.

==================  ======  ======  ===============  ================
stage               setup   hold    loops at SS      placed cells
==================  ======  ======  ===============  ================
3_3 placed          +52.9   -14.5   +65.7 / +107.9   33,702, 69.9%
4_2 tree            +26.8   +12.1   +60.2 / +102.9   37,901, 74.2%
5_1 global route    +6.9    +8.5    +22.2 / +66.4    37,913, 74.2%
6_final             +6.2    +17.4   +44.9 / +92.8    40,224
==================  ======  ======  ===============  ================

Global route had no overflow on any layer (M2 39.9%, M3 31.9%, M4 17.5%,
M5 4.5%, M6 3.5%, M7 0.1% of the tracks used). Detailed routing ended
with no violation after five passes (11,077 after the first; release 1.0
had 9,716). The repair on the extracted layout found 2,518 hold endpoints
under its 20 ps margin, inserted 5 hold buffers and routed 4,609 nets
again, with no violation.

Sign-off
========

The first run failed two checks:

- crossings: the common entry for the settings frame (qualified, from
  ``u_ring.transfer_frame*`` with no ``to``) took chain 7's crossing
  to ``scan_out[7]``, since the compact's chain 7 ends on
  ``u_ring.transfer_frame[115]``, and failed it as unqualified. The entry
  now names the settings registers as its ends, and the compact's own
  entry of scheme other takes the chain's port. On the layouts of r33,
  releases 1.0, 1.1 and the grade pass crossings 11 of 11 with the
  narrowed entry (``--only crossings``, each with its own ``--out``).
- record: runs/signoff.csv had no row for the compact.

Every other check passed. Figures of the sign-off run, beside release 1.1
(run r25, the same figures in r33):

======================================  ==================  ==================
figure                                  release 1.1         compact
======================================  ==================  ==================
die                                     15,654 um2          12,889 um2
setup at SS, ``func``                   +50.8 ps            +6.2 ps
hold at SS / FF                         +21.2 / +14.0 ps    +37.1 / +17.4 ps
scan shift setup / hold                 +120.5 / +14.0 ps   +74.7 / +17.4 ps
``loop_beam0`` at SS / FF               +90.6 / +432.5 ps   +44.9 / +409.8 ps
``loop_beam1`` at SS / FF               +74.6 / +410.5 ps   +92.8 / +427.2 ps
routed wire length                      157,418 um          167,196 um
cells, synthesized / placed             34,419 / 38,288     34,419 / 40,224
cell area, placed                       5,700.2 um2         5,902.4 um2
SLVT share                              7.7%                5.5% (2,197)
power on the workload at TT             39.70 mW            39.82 mW
leakage at TT                           0.733 mW            0.728 mW
static drop VDD / VSS                   2.01% / 2.43%       1.62% / 1.36%
clk skew at SS, insertion               40.0 ps             59.3 ps, 223.7 to
                                                            283.0 ps
======================================  ==================  ==================

Both drops are worst at the kernel table's supply pins (11.3 mV on VDD,
9.5 mV on VSS), with the compact's feed points (40 on each rail) and 2.5%
as the limit. The drop estimate of r34 read 2.06% and 1.77% on the
placement, 1.27 and 1.30 times the sign-off figures.

Map of the signed-off VDD drop (``scripts/ir_map.py`` on the sign-off
command's ir/VDD.voltage.csv, worst drop per 10 um bin in mV, north row
first)::

    y    90 |  4.2  4.4  4.6  4.6  4.3  3.6  3.3  3.1  3.0  3.4  3.4  3.0  2.4  1.7
    y    80 |  4.5  4.7  5.2  5.0  4.5  3.7  3.6  3.8  3.6  3.7  3.8  3.6  2.7  1.7
    y    70 |  4.0  4.5  4.8  5.0  4.4  4.4  3.6  3.7  5.1  4.0  4.3  4.3  3.4  3.2
    y    60 |  3.2  3.5  4.3  5.0  4.7  4.2  3.7  3.4  3.6  4.1  5.0  4.8  4.1  4.3
    y    50 |  3.7  4.3  5.4  6.4  5.8  5.0  3.8  3.4  4.2  5.4  5.8  5.5  4.9  4.9
    y    40 | 10.9 10.9 10.0  8.0  7.2  6.7  6.1  8.1  8.5  8.6  9.4  9.7  8.0  4.4
    y    30 |    .    .  8.9    .    .  6.8  6.0  5.7    .  8.5  7.7    .  5.0  5.1
    y    20 |    .  7.1  9.1    . 10.2  8.3  6.8  6.7  6.6  9.0  7.5  8.6  6.8  6.2
    y    10 |    .    .  8.6    .    .    . 11.3    .    .  8.5  8.1    .  7.2  6.8
    y     0 |    .    .  8.1    .    .    .    .    .    .  9.4  7.9    .  7.0  6.9

The row of bins just north of the macros (y 40 to 50 um) reads up to
10.9 mV, next to the kernel table's 11.3 mV: there the macro row's own M5
straps end and the core's begin, as the estimate of r34 showed. The worst
VSS bin is 9.5 mV, at the kernel table and at buffer A of beam 0.

Reading
=======

- Setup: the worst path (+6.2 ps) runs from
  ``u_front0.u_aligner.r_beat[1]`` through two hold buffers (HB4xp67,
  88 and 96 ps), inserted at the tree and at global route with setup to
  spare, and an AND2 into a fanout of 19 to
  ``u_front0.u_aligner.u_fifo.store_count_q[3]``. A trial with hold
  buffers kept off paths within 30 ps of setup instead of 10 gave the
  tree and global route byte for byte the same figures and hold buffers,
  and was stopped. The margin is thin but met; no ECO was made for it.
- The channels between the buffer pairs end 86.3% and 93.8% full, with
  676 and 666 hold buffers (``scripts/density_report.tcl`` on the final
  layout), against 68% and 69% in release 1.0. They routed clean.
- The FIR columns end at a mean fill of 73.5% and 74.4%.
- Chain 7 ends on ``u_ring.transfer_frame[115]``; its crossing entry is
  in the compact's configuration.

Own checks on this layout: the floorplan check on the final layout, the
loop groups, the clock trees and their fault, the outline fault, the
views check (4,624 figures per corner, none optimistic, none too
pessimistic) and the shift simulation passed. The top clock measurement
failed at first only on its comparison with the sign-off record, which had
no compact row yet; with the row it passed, with hold at FF of +17.36 ps
behind the top path as alone and a top path of 259.7 ps (FF) and 418.3 ps
(SS). The clock report's fault failed as it must.

Record run
==========

``signoff run signoff/kindula_ddc_compact.toml --record -j 10`` in a clone
of ae922e6 with its build folder linked to this build gave ``SIGNOFF PASS
kindula_ddc_compact: 30 passed; not applicable: frozen, antenna, levels,
record`` and wrote 14 figures to runs/signoff.csv, committed as written.
