====================================================================
r15 : where r13 and r14 part, and whether a stage repeats
====================================================================

Runs r13 and r14 gave the same sign-off verdict from the same committed
flow but different hold figures (+7.6 against +5.3 ps) and setup (+51.0
against +50.9 ps). This run looked for the first stage at which two builds
of one commit differ, and for the reason.

The database of r13 came from r12's routed database, which was built by
scripts that were not committed at the time, so only the clean build of r14
and a second build of commit 2bda544 in the working folder could be
compared stage by stage. Synthesis differed only in the source paths of
the ``src`` attributes. Every database from the floorplan to the clock tree
(2_3 to 4_1) was byte-identical, and 4_2_cts_repair was the first to
differ. Its logs differed in one figure of the mirroring step::

    r14      [INFO DPL-0020] Mirrored 15714 instances
    rebuild  [INFO DPL-0020] Mirrored 15716 instances

Cause
=====

The stage 4_2_cts_repair was then run six more times on the same
4_1_cts.odb, with the same script and thread count, from folders of
different name length and with and without one extra environment variable.
The output database took one of a few exact states, and which one depended
only on the process's environment, not on the thread count.

The following table gives the runs.

===================================  =======  ==========================
variant                              threads  4_2_cts_repair.odb (md5)
===================================  =======  ==========================
folder t6a                           6        a195200f
folder t6b                           6        a195200f
folder t6_with_a_longer_name         6        a195200f
folder t6c, one more variable        6        e777b985
folder t1a                           1        e777b985
folder t1b                           1        e777b985
empty environment, folder e1         6        a195200f
empty environment, folder e2_...     6        e777b985
relative paths, working folder w1    6        a195200f
relative paths, working folder w2_   6        4dafe054
===================================  =======  ==========================

Two sessions with equal environments and equal folder names repeat
exactly. A change in the size of the environment or of the working
folder's name changes the result, also with an empty environment and
relative paths, so the order of some placement or repair step follows the
layout of the process's memory. The repair logs of all variants agree
(741 hold buffers, 11 setup buffers), and the variants differ in the
detailed placement and mirroring that follow. The stages before 4_2 are
unaffected.

Consequence
===========

A build repeats exactly when it runs from a checkout folder whose name has
the same length and with the same environment, which ``make signoff``
gives on one machine. Builds in other folders differ from the clock tree
repair on by a few picoseconds of slack, within the record check's 2% of
the period. The clean rebuilds r17 and r18 were therefore made in two
folders of equal name length, from one shell, and gave the same final
layout.

Later finding
=============

Run r23 showed the cause above to be wrong: four runs of the stage under
one environment, in folders of equal name length, gave two databases. The
difference lies in ``optimize_mirroring`` run in the session that inserted
the repair's cells, and the split stage of commit c604ed3 repeats. The
table above is kept as it was measured.
