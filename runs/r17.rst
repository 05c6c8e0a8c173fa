====================================================================
r17 and r18 : two clean rebuilds of one commit
====================================================================

Runs r17 and r18 cloned commit 778485c (the hold ECO of r16) into two empty
folders of equal name length beside the specification's locked limits,
each with its build folder on the machine's cache disk, and ran ``make signoff`` in
both at once from one shell, at the pinned thread counts (8 for synthesis
and placement, 6 for the later stages). During detailed routing both
checkouts were moved forward to commit 9152d45, which changed only the
timing model's constraints (flow/views.tcl), the views check, the bench and
documents, so that the hand-off and sign-off steps ran with them. Each run
took 67 minutes.

Repeatability
=============

Every database up to 4_2_cts_repair was byte-identical between the two
runs. From 5_1_global_route on, the .odb files differed in bytes while
their logs, apart from run times, were equal. The final DEF, the final
netlist, the LEF and both timing models were byte-identical, and the two
final SPEF files differed only in their date line::

    < *DATE "11:47:25 Friday December 25, 2026"
    > *DATE "11:47:33 Friday December 25, 2026"

So the two rebuilds give the same layout and the same database figures.
The byte differences of the intermediate .odb files were not traced.

Sign-off
========

Both runs passed every check but one::

    SIGNOFF FAIL kindula_ddc (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, antenna, levels

The rebuilt check compared the new timing models with the copies committed
from r13's database, which were written with the output loads counted
twice. The models of r17 were then committed in views/. The lock check
passed, since the checkouts stood beside the locked limits. Every own check
passed: scan shift simulation, four-state check, clock trees and their fault
case, loop groups, floorplan and scan targets, and the views check, whose
boundary timing now agrees within 0.33 ps::

    PASS timing_SS            241 figures compared, 0 beyond the tolerance
    PASS timing_FF            241 figures compared, 0 beyond the tolerance

A second sign-off run on the build of r17, after the new views were pulled
in, wrote runs/signoff.csv with ``--record``.

Results
=======

The following table compares the rebuilds with r14, the previous clean
rebuild.

=============================  ==============  ==============
figure                         r14             r17 and r18
=============================  ==============  ==============
setup slack, worst at SS       +50.9 ps        +51.1 ps
hold slack, worst              +5.3 ps         +15.0 ps
loop_beam0 setup SS / FF       +90.8 / +432.6  +90.5 / +432.5
loop_beam1 setup SS / FF       +74.5 / +410.5  +74.4 / +410.4
clk skew at SS                 40.1 ps         39.9 ps
placed cells / cell area       37,938 / 5,664  38,163 / 5,687
SLVT cells                     7.6%            7.6%
power (workload, TT)           39.8 mW         39.7 mW
=============================  ==============  ==============

The hold ECO found 229 endpoints under 15 ps, inserted 143 hold buffers and
routed 446 nets again.
