====================================================================
r07 : clean rebuild and the placed-design checks
====================================================================

The flow was rebuilt from an empty build folder on the RTL of commit
540bba6, with the scripts as of r04 and the macro row's east end allowed
down to 8 um. Every figure came out as in r04: 33,789 cells, 5,163.7 um2,
57.2% of the core, 8.2% SLVT, WNS +77.3 ps and TNS 0 at SS, loop_beam0
+105.2 ps (SS) and +444.2 ps (FF), loop_beam1 +112.6 ps and +435.8 ps, hold
-14.6 ps at FF before hold repair, no routing overflow.

The following table gives the time of each stage on 8 threads.

====================  ==========
stage                 time
====================  ==========
synthesis (ORFS)      1 min 45 s
floorplan             10 s
pins                  9 s
macros                9 s
tapcell               9 s
pdn                   33 s
scan                  11 s
global placement      2 min 42 s
repair                53 s
detailed placement    11 s
ci-flow, from empty   4 min 54 s
====================  ==========

Check of the repaired database
==============================

make check-floorplan, run for the first time on a database after repair,
failed on every scan flop::

    FAIL  scan_flops         6274 scan flops; plain 0 ; SE or SI loose 6274 ...

The check wanted each SE pin on the scan_en port's own net, which holds only
before the repair stage buffers the enable (r04). It now traces SE back
through buffers to the port, and holds the 64 clock gates' SE to scan_en as
well. Run on the stitched database of the scan stitch stage, the chain part
of the check also first failed, because it took the scan_out port for the
chain's last element. It now traces each SI pin and each scan_out port back
to the flop or scan_in port that feeds it, and then passed::

    PASS  scan_chains        0:826 clk, 1:826 clk, 2:826 clk, 3:826 clk, 4:826 clk, 5:826 clk, 6:826 clk, 7:492 ring_clk; off chain 0, on two 0

make check-chains-fails then damaged scratch copies of that database, and
both faults were rejected::

    fault chain_break: FAIL  scan_chains        ... 3:223 clk (open at u_back0.u_packer.run_peak_q\[0\]$_DFFE_PP_) ...
    fault chain_cross: FAIL  scan_chains        ... 1:538 clk/ring_clk (open at u_ring_reset.stage2_q$_DFF_P_) ...

Not checked in this run: the clock tree, routing and hold after repair,
which belong to the later stages.
