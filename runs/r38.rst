==============================================================================
r38 : power breakdown of release 1.1, the before column of the low-power build
==============================================================================

Release run r37 (a clean clone of 8ba8cfd, ``make signoff
SIGNOFF_FLAGS=--release``) signed off the 1.1 layout in the configuration
``kindula_ddc_eco``. Its power check ran the sustained workload on the
final netlist with the extracted parasitics at TT: 16,832.7 ns, or 18,937
cycles of ``clk`` at 1.125 GHz (2.25e9 transitions per second in the
activity file), with every pin annotated. Nothing was run again for this
record. ``scripts/power_breakdown.py`` read that sign-off's report.json,
power/instances.tsv, activity/activity.tcl and the two SRAM views, the TT
libraries of its power run, and the ECO layout's final netlist from r37's
build folder (``R37`` below)::

    python3 scripts/power_breakdown.py --signoff R37/signoff/kindula_ddc_eco \
        --netlist R37/eco/flow/6_final.v --out build/power_breakdown/r38

It passed in 12 s (``6274 flops traced, 64 clock gates, 5 macros``) and
wrote the tables below, which are copied from its output with shorter
labels. Its power_breakdown.json is the ``--before`` file for the
low-power build's run, committed as runs/r38_power_breakdown.json.
The script traces each register's clock pin back
through buffers and inverters to ``clk`` or ``ring_clk`` and counts the
register as gated when a clock gate lies on that path. It stops on a
register whose clock it cannot trace, and every one of the 6,274 was
traced.

Power groups
============

The sign-off's power groups on the workload at TT are listed below, in mW.

======================================================  ======  =======
group                                                   mW      share
======================================================  ======  =======
``power_mw``                                            39.703  100.00%
``clock_power_mw``                                      3.741   9.42%
``sequential_power_mw``                                 5.687   14.32%
``combinational_power_mw``                              0.916   2.31%
standard cells (clock + sequential + combinational)     10.345  26.05%
``macro_power_mw``                                      29.358  73.95%
``leakage_power_mw``                                    0.733   1.85%
leakage of the macros                                   0.644   1.62%
leakage of the standard cells                           0.088   0.22%
======================================================  ======  =======

Cell kinds
==========

The instances of power/instances.tsv are summed by kind in the table
below. Summed this way they give the sign-off's groups to within 0.0001
mW: the clock network is the tree, its gates and the dummy loads, the
sequential group is the registers, and the macro group is the five views
plus the specification's fixed figures, which sign-off adds outside
instances.tsv.

================================  =======  ======  ======
kind                              cells    mW      share
================================  =======  ======  ======
flops on clk, gated               2,196    0.437   1.10%
flops on clk, ungated             3,586    5.186   13.06%
flops on ring_clk, gated          0        0.000   0.00%
flops on ring_clk, ungated        492      0.063   0.16%
clock tree buffers and inverters  576      3.675   9.26%
clock gates                       64       0.036   0.09%
dummy clock loads                 201      0.030   0.08%
other buffers and inverters       8,595    0.346   0.87%
other combinational               22,578   0.570   1.44%
macros, Liberty views             5        15.858  39.94%
macros, fixed figures             5        13.500  34.00%
fillers and taps (layout only)    170,864  0.000   0.00%
================================  =======  ======  ======

The 2,196 gated registers draw 0.2 uW each and the 3,586 ungated ones on
``clk`` 1.45 uW each. The tree draws about two thirds as much as all
registers together.

Units
=====

Power by unit is given below, in mW. Synthesis flattens the design and
names its cells afresh, and the tree, hold and repair cells are named by
the layout, so those 31,950 cells stand under top. Registers and macros
keep their names, so the register columns are complete. The line buffer
and kernel table units include their macros.

==========================  ======  =====  =====  ========  ========  =====
unit                        cells   flops  gated  flops mW  ungated   mW
==========================  ======  =====  =====  ========  ========  =====
top                         31,950  0      0      0.000     0.000     4.622
u_back0.u_comparator        137     137    0      0.209     0.209     0.209
u_back0.u_line_buffer       482     476    256    0.424     0.328     6.779
u_back0.u_packer            150     150    0      0.223     0.223     0.223
u_back0.u_record_fifo       366     358    344    0.031     0.020     0.034
u_back1.u_comparator        137     137    0      0.209     0.209     0.209
u_back1.u_line_buffer       482     476    256    0.425     0.330     6.780
u_back1.u_packer            150     150    0      0.222     0.222     0.222
u_back1.u_record_fifo       366     358    344    0.032     0.020     0.035
u_core_reset                2       2      0      0.003     0.003     0.003
u_front0                    34      34     0      0.047     0.047     0.047
u_front0.u_aligner          472     455    306    0.341     0.231     0.351
u_front0.u_fir              835     832    192    0.911     0.910     0.912
u_front0.u_loop             145     145    0      0.208     0.208     0.208
u_front1                    34      34     0      0.046     0.046     0.046
u_front1.u_aligner          472     455    306    0.343     0.233     0.353
u_front1.u_fir              835     832    192    0.911     0.909     0.912
u_front1.u_loop             145     145    0      0.206     0.206     0.206
u_kernel                    14      14     0      0.020     0.020     0.020
u_kernel.u_table            139     138    0      0.188     0.188     3.343
u_merge                     113     113    0      0.152     0.152     0.152
u_ring                      486     486    0      0.062     0.062     0.062
u_ring.u_acknowledge_sync   2       2      0      0.000     0.000     0.000
u_ring.u_snapshot_sync      2       2      0      0.000     0.000     0.000
u_ring_reset                2       2      0      0.000     0.000     0.000
u_settings                  337     337    0      0.467     0.467     0.467
u_settings.u_request_sync   2       2      0      0.003     0.003     0.003
u_settings.u_snapshot_sync  2       2      0      0.003     0.003     0.003
==========================  ======  =====  =====  ========  ========  =====

The largest ungated banks on ``clk`` are the two FIRs (640 registers and
0.91 mW in each), the settings registers (337, 0.467 mW), the
comparators, packers and loops (about 0.21 mW each), the merge (0.152 mW)
and the kernel table's registers (138, 0.188 mW).

Clock gates
===========

The 64 clock gates of release 1.1 are listed below by wrapper, with an
index in brackets written as ``*``. The enable duty is that of the gate's
ENA pin, and edges passed is the gated clock's rate against ``clk``. No
gate stands behind another, and none drives a macro.

=====================================================  =====  ===============  ===============  =====
gate (``u_icg`` of)                                    gates  enable duty      edges passed     flops
=====================================================  =====  ===============  ===============  =====
``u_back0.u_line_buffer.u_buffer_a.u_read_gate``       1      16.22%           16.22%           64
``u_back0.u_line_buffer.u_buffer_a.u_write_gate``      1      16.22%           16.22%           64
``u_back0.u_line_buffer.u_buffer_b.u_read_gate``       1      16.22%           16.22%           64
``u_back0.u_line_buffer.u_buffer_b.u_write_gate``      1      16.22%           16.22%           64
``u_back0.u_record_fifo.g_entry[*].u_gate``            7      0.00%            0.00%            301
``u_back0.u_record_fifo.u_head_gate``                  1      0.28%            0.28%            43
``u_back1.u_line_buffer.u_buffer_a.u_read_gate``       1      16.22%           16.22%           64
``u_back1.u_line_buffer.u_buffer_a.u_write_gate``      1      16.22%           16.22%           64
``u_back1.u_line_buffer.u_buffer_b.u_read_gate``       1      16.22%           16.22%           64
``u_back1.u_line_buffer.u_buffer_b.u_write_gate``      1      16.22%           16.22%           64
``u_back1.u_record_fifo.g_entry[*].u_gate``            7      0.00%            0.00%            301
``u_back1.u_record_fifo.u_head_gate``                  1      0.34%            0.34%            43
``u_front0.u_aligner.u_fifo.g_entry[*].u_entry_gate``  15     0.00% to 65.02%  0.00% to 65.02%  270
``u_front0.u_aligner.u_fifo.u_head_gate``              1      65.02%           65.02%           18
``u_front0.u_aligner.u_rend_head_gate``                1      65.02%           65.02%           18
``u_front0.u_fir.u_lane0.u_tap_gate``                  1      0.13%            0.13%            64
``u_front0.u_fir.u_lane1.u_tap_gate``                  1      0.13%            0.13%            64
``u_front0.u_fir.u_pending_gate``                      1      0.13%            0.13%            64
``u_front1.u_aligner.u_fifo.g_entry[*].u_entry_gate``  15     0.00% to 65.02%  0.00% to 65.02%  270
``u_front1.u_aligner.u_fifo.u_head_gate``              1      65.02%           65.02%           18
``u_front1.u_aligner.u_rend_head_gate``                1      65.02%           65.02%           18
``u_front1.u_fir.u_lane0.u_tap_gate``                  1      0.13%            0.13%            64
``u_front1.u_fir.u_lane1.u_tap_gate``                  1      0.13%            0.13%            64
``u_front1.u_fir.u_pending_gate``                      1      0.13%            0.13%            64
=====================================================  =====  ===============  ===============  =====

Only entry 0 of each aligner FIFO is opened on the workload (on 65.02% of
the edges), and the other 14 entries never are. The record FIFO entries
are never opened either.

Macro clocks
============

Both SRAM views (macro0.lib, ``fakeram_256x64``, and macro1.lib,
``fakeram7_128x64``) give the ``clk`` pin an internal energy of 1.345 pJ
on every rising and every falling transition, at either slew of the table
and with no condition on ``ce_in``. At 2.25e9 transitions per second that
is 3.026 mW per macro, 15.13 of the 15.86 mW of the five views. The table
below gives the duty of each macro's ``ce_in`` on the workload and the
saving that a clock gated by ``ce_in`` would give, (1 - duty) x 3.026 mW.
The saving is an estimate. It rests on the abstract view, whose clock pin
energy does not depend on ``ce_in``, while a compiled SRAM gates much of
that energy inside, and it leaves out the power of the new gates and of
any change to the tree.

=============================================  ==========  ============  ================
macro                                          ce_in duty  clock pin mW  saving (estimate)
=============================================  ==========  ============  ================
``u_back0.u_line_buffer.u_buffer_a.u_macro``   32.44%      3.026         2.044
``u_back0.u_line_buffer.u_buffer_b.u_macro``   32.44%      3.026         2.044
``u_back1.u_line_buffer.u_buffer_a.u_macro``   32.44%      3.026         2.044
``u_back1.u_line_buffer.u_buffer_b.u_macro``   32.44%      3.026         2.044
``u_kernel.u_table.u_macro``                   0.27%       3.026         3.018
total                                                      15.131        11.196
=============================================  ==========  ============  ================

The estimated 11.2 mW agrees with review finding J1. It would bring
``power_mw`` to about 28.5 mW against the goal of 29.0 mW, and it does
nothing for the standard cells, which stand at 10.345 mW against their
goal of 9.3 mW. The registers and the tree must find the other 1.05 mW.

Offered rate
============

``s_capt0_tvalid`` and ``s_capt1_tvalid`` are high on 65.02% of the
workload's cycles, so the captured stream offers a beat on about 65% of
them. Every gain from gating on valid beats is stated for that rate in
this record and in the low-power build's records. The line buffers'
``ce_in`` duty (32.44%) is half of it, and the aligner's head gates are
open on exactly that share. At a beat on every cycle the line buffers'
duty would be about 50% and the macro estimate about 9.1 mW. That figure
is scaled from this run, not measured.

Checks and what was not run
===========================

The script was seen to fail on its fault case, a copy of this sign-off's
power figures without ``clock_power_mw``
(tests/cases/power_no_clock_figure/report.json)::

    $ python3 scripts/power_breakdown.py --signoff tests/cases/power_no_clock_figure \
        --netlist R37/eco/flow/6_final.v --out build/power_breakdown/fault
    power_breakdown: FAIL tests/cases/power_no_clock_figure/report.json has no figure clock_power_mw
    (exit 1)

Five more bad inputs were tried once in a scratch folder and not kept: a
register whose clock pin was moved to another register's output, a power
value that is not a number, an activity line without its duty, a missing
instances.tsv, and the 1.0 netlist given with the 1.1 sign-off. Each
failed with its own message (``neither a buffer, an inverter nor a clock
gate``, ``cannot parse`` with the line, ``missing``, ``172 netlist
instances are not in instances.tsv``).

The ``--before`` form was run only against this run's own JSON, where
every change is zero. No low-power sign-off exists yet, so the after
column has not been made. Glitches are not counted by the sign-off's power
check, and the fixed macro figures (13.5 mW) do not move with any measure.
