====================================================================
r20 : trial of the release 1.1 ECO on the release 1.0 database
====================================================================

Release 1.1 flags a column when the residual's magnitude is at least 16t,
where 1.0 flags it when the magnitude exceeds 16t. The change was made as
an ECO on a copy of the final database of the release run r19 (commit
e117cc7), in the working folder, with the stages of ``eco/eco.mk`` at
commit 5865f7c. This trial set the goals of the ECO's sign-off
configuration and the list of removed gates in its [frozen] table.

Changed registers
=================

The patched RTL was synthesized with the 1.0 settings. Flat synthesis maps
the whole netlist again, so 1,180 of the 13,190 endpoints differed in
structure. Random values told two apart, and ABC's cec named two more and
proved the other 1,176 equal::

    changed_registers: 13190 endpoints, 1180 differ in structure
    changed_registers: 2 differ under 4096 random values, 1178 left to prove
    changed_registers: cec tells apart \u_back1.u_comparator.flag_even_q$_DFF_P_/D
    changed_registers: cec tells apart \u_back0.u_comparator.flag_even_q$_DFF_P_/D
    changed_registers: cec proved 1176 endpoints equal
    changed_registers: 4 of them differ in function

The four are ``flag_even_q`` and ``flag_odd_q`` of both comparators, as the
plan expects. Equality at the threshold is too rare for random values (one
residual in 2^14), which is why the proof step also names changed
endpoints.

Transplant and repair
=====================

The new cones hold 291 cells (named ``eco11_*``). The old cones left 172
gates driving nothing, all synthesis gates; the flag registers' D pins had
about 50 ps of hold slack in 1.0 and carried no hold buffers. The new
cells were placed at the mean place of their neighbours and legalized with
every start cell locked::

    eco: 291 cells added, 172 removed
    eco: 362 nets to route again
    [INFO DRT-0199]   Number of violations = 363.
    [INFO DRT-0199]   Number of violations = 0.

After extraction in its own session, the repair stage found the new flag
paths at about 50 ps of hold and ten endpoints near rerouted nets under the
15 ps margin::

    worst slack min 10.22
    [INFO RSZ-0046] Found 10 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6 hold buffers.
    eco: 12 nets to route again
    [INFO DRT-0199]   Number of violations = 0.

The stage's own setup figure (``worst slack max``, 0.13 ps before and
-4.14 ps after the repair) is read with ``scan_en`` released in the
functional SDC, so it includes scan-enable paths that neither sign-off mode
times at 1.125 GHz. Sign-off reads +50.8 ps in func and +120.5 ps in shift.
The transplant and the repair each took about seven minutes on six
threads, nearly all in detailed routing.

Results
=======

Sign-off of the ECO configuration on this trial (``signoff run
signoff/kindula_ddc_eco.toml``): 31 passed, N/A antenna and levels, and
record failed because runs/signoff.csv had no row for the configuration,
which the same build then recorded. Every own check on the ECO's layout
passed. The table sets the 1.0 figures of r19 beside the trial's.

===============================  ==============  ==============
figure                           1.0 (r19)       1.1 trial (r20)
===============================  ==============  ==============
setup, worst at SS (func)        +51.1 ps        +50.8 ps
setup, worst at SS (shift)       +120.5 ps       +120.5 ps
hold, worst at SS                +21.5 ps        +21.2 ps
hold, worst at FF                +15.0 ps        +14.0 ps
loop beam 0, SS / FF             +90.5 / +432.5  +90.6 / +432.5
loop beam 1, SS / FF             +74.4 / +410.4  +74.6 / +410.5
placed cells                     38,163          38,288
cells added / removed            \-              297 / 172
cells resized / moved            \-              0 / 0
nets rerouted                    \-              561
IR drop (sign-off)               2.43 %          2.43 %
SLVT share                       7.6 %           7.7 %
===============================  ==============  ==============

The 297 added cells are the 291 of the new cones and the six hold buffers.
Sign-off counts 561 rerouted nets where the stages routed 374 again: the
router also moved neighbouring nets. The goals take these with headroom
(added at most 360, removed at most 172, rerouted at most 700), and hold at
least 10 ps. The 1.1 LEF equals the 1.0 LEF. The views check read the 1.1
models within 0.32 ps of flat timing at SS.

Not checked here
================

The trial started from r19's database copied into the working folder, so
it says nothing about repeatability. The release run repeats the 1.0 build
and the ECO from a clean checkout.
