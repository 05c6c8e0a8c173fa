====================================================================
r23 : why the clock-tree repair did not repeat, and the fix
====================================================================

Runs r21 and r22 rebuilt release 1.0 from clean checkouts under one
minimal environment and in folders of equal name length, and still
differed from each other and from r19 from the clock-tree repair
(4_2_cts_repair) on. Run r15 had put the difference down to the process
environment. This run tested that explanation on the databases that the
earlier builds left, and found another cause.

Inputs
======

The clock-tree database 4_1_cts.odb was byte-identical in every build
that was still on disk: the clean runs r17, r18, r19, r21 and r22 and the
working folder (md5 c3f59023). The stage's output differed:

========================  ==================================  =================
build                     4_2_cts_repair.odb (md5)            mirrored cells
========================  ==================================  =================
r17, r18, r19, working    e777b985                            15715
r21                       b62c60ee                            15714
r22                       a195200f                            15715 (HPWL 129218.3 um)
========================  ==================================  =================

The logs of the three kinds agree line by line up to the mirroring step
(``[INFO DPL-0020] Mirrored ... instances`` and the HPWL after it); the
repair (11 setup buffers, 27 clones, 741 hold buffers) and the detailed
placement's figures are equal in all.

Experiments
===========

All ran from r19's 4_1_cts.odb with the scripts of commit bde8898 at six
threads, from one shell, in scratch build folders of equal name length.

1. The stage as committed, four times side by side: one run gave e777b985
   (15715 mirrored), three gave b62c60ee (15714), the database of r21. One
   environment and one folder length thus gave two results, so r15's
   explanation is wrong.
2. The stage cut off before ``optimize_mirroring``, four times: the
   written databases were equal in every instance name, master, location
   and orientation and in every net name.
3. ``optimize_mirroring`` alone on that database read afresh, ten times
   (five at six threads, five at one thread): ten equal results.
4. The stage split in two sessions, the repair and legalization writing
   4_2_cts_legal.odb, then ``optimize_mirroring`` on that database read
   afresh (flow/cts_mirror.tcl), three times side by side: three times
   15715 mirrored cells and a 4_2_cts_repair.odb byte-identical to r19's
   (e777b985).

Cause
=====

``optimize_mirroring`` run in the session whose repair has just created
the hold buffers and clones does not repeat, at one environment and one
thread count; run on the same placement read from a database, it does.
The stage 3_3, which mirrors in a session that reads its database and
adds no cells, was equal in every build. Which internal order the mirroring
step follows was not looked into; the experiments only place the
difference in that step and show that a fresh session removes it.

The stages after 4_2 were equal in r17, r18 and r19, whose final DEFs are
byte-identical, so no other stage of the 1.0 flow is known to differ from
equal input.

Change
======

Commit c604ed3 splits the stage: flow/cts_repair.tcl writes
4_2_cts_legal.odb after ``detailed_placement``, and flow/cts_mirror.tcl
reads it in a session of its own, mirrors, and writes 4_2_cts_repair.odb
with the stage's reports. Since the result equals r19's database, the
release 1.0 layout and its committed views are unchanged by the split.

Release 1.1 views
=================

The ECO stages then ran with ``make eco-handoff`` in a clean clone of
commit c604ed3 (an ECO trial folder), on a copy of r19's 1.0 build, under the
minimal environment of r21, in 22 minutes. They removed the same 172
gates, and the ECO's final DEF and both 1.1 Liberty files were
byte-identical to those of the trial r20, which had run in the working
folder two sessions earlier. The ECO stages thus repeat on one 1.0
database. views/1.1 now holds these Liberty files in place of r21's.
