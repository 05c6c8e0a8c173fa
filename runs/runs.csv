run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,notes
r01,uncommitted,pdn,,,,,,4689.7,34363,first synthesis 7785.6 um2 with SRAMs; PSM-0069 on rows between macros; kernel gaps set to 10 um
r02,uncommitted,scan,,,,,,,34436,125 falling-edge ring flops mapped to DFFLQx4 without a scan twin; DFFLQx4 barred and swapped to SDFL
r03,540bba6,3_3_detail_place,77.9,0.0,-14.6,0.78 gpl,,5088.8,33492,first placement; ideal clocks; loops +105.2/+112.4 SS and +444.2/+435.8 FF; scan_en unbuffered (50 ns slew)
r04,540bba6,3_3_detail_place,77.3,0.0,-14.6,0 grt,,5163.7,33789,scan_en released for repair and given 0 ps in func; 148 SE buffers and 141 port buffers; GRT usage 11.9%
r05,540bba6,3_3_detail_place,16.9,0.0,-14.6,,,5203.2,34455,flow-only set_max_fanout 24 before repair_design; 822 buffers on 162 nets; scan_en tree no shallower; rejected
r06,540bba6,scratch clock tree,53.4,0.0,5.0,,,,,stock tree on r04 in a scratch session; hold -44.9 before repair; 2256 hold buffers on 640 endpoints mostly SRAM inputs; not part of the flow
r07,540bba6,3_3_detail_place,77.3,0.0,-14.6,0 grt,,5163.7,33789,clean rebuild equal to r04; floorplan check traces SE through buffers; chain check passes the stitched database and rejects two chain faults
r10,uncommitted,4_2_cts_repair,27.8,0.0,11.0,,,5656.5,37880,scan stitched on 3_3; BUFx12 trees with M5 wire model; SRAM clocks on own leaf buffers; clk skew 31.9 ps TT 39.8 SS; 741 hold buffers
r11,uncommitted,6_final,50.2,0.0,5.9,0 grt,0,5663.6,37929,routed clean; signoff 25 pass; fails slew on scan_en net (353 ps FF); 3 scan_in without port buffer; scan port budget in func; IR 3.19/4.01%
r12,uncommitted,6_final,51.0,0.0,8.1,0 grt,1,5664.3,37938,scan_in port buffers; second slew repair at 20% margin; bumps in four offset rows (IR 2.44%); signoff 27 pass; one Corner_Spacing marker on M3
r13,d3b06b3,6_final,51.0,0.0,7.6,0 grt,0,5664.3,37938,routing ECO on the two nets of the M3 marker; SIGNOFF PASS (29 passed incl. record); IR 2.44%; loops +90.8/+74.4 SS
r14,d3b06b3,6_final,50.9,0.0,5.3,0 grt,0,5664.3,37938,make signoff from a clean checkout; SIGNOFF PASS (28 passed); own checks pass after the scan check follows hold buffers
r15,2bda544,4_2_cts_repair,,,,,,5656.9,37886,repeat study; same 4_1 input gives one of a few exact 4_2 databases depending on the process environment and folder name length; equal environments repeat byte for byte
r16,778485c,5_3_eco,48.2,0.0,15.0,0 grt,0,5688.4,38168,hold ECO trial on the routed database of a working-folder build; hold +7.3 to +15.0 ps at FF; 228 HB cells; first try with extraction in the session gave 892325 router violations
r17,778485c,6_final,51.1,0.0,15.0,0 grt,0,5687.2,38163,make signoff from a clean checkout beside the lock; views and check from 9152d45; SIGNOFF FAIL on rebuilt only (views of r13); all own checks pass
r18,778485c,6_final,51.1,0.0,15.0,0 grt,0,5687.2,38163,second clean rebuild beside r17 in a folder of equal name length; final DEF netlist LEF and Liberty byte-identical to r17
r19,e117cc7,6_final,51.1,0.0,15.0,0 grt,0,5687.2,38163,release 1.0: make signoff SIGNOFF_FLAGS=--release from a clean checkout beside the lock; SIGNOFF PASS 31 passed; all own checks pass; layout byte-identical to r17
r20,5865f7c,eco 6_final,50.8,0.0,14.0,,0,5700.2,38288,trial of the release 1.1 ECO on a copy of the r19 database in the working folder; 4 changed registers; 297 added 172 removed 0 moved 561 nets rerouted; ECO sign-off 31 passed with record written; all own checks on the ECO layout pass
r21,bf3029b,6_final + eco 6_final,50.9 / 50.6,0.0,15.0 / 14.9,0 grt,0,5687.1 / 5700.0,38162 / 38286,first release run of 1.1 from a clean checkout under env -i; both configurations failed rebuilt only (Liberty of r19 and r20 differ by up to 4 ps after a 1.0 rebuild in another environment); every other check and all own checks pass; ECO 296 added 172 removed 0 moved 565 rerouted
r22,6e0229d,6_final + eco 6_final,48.4 / 48.1,0.0,14.9 / 14.6,0 grt,0,5688.0 / 5701.2,38164 / 38291,second release run of 1.1 under the environment of r21 in an equal folder; differs from r21 from the clock-tree repair on (1.0 hold ECO 156 vs 143 buffers); both configurations failed rebuilt only; ECO 299 added 172 removed 0 moved 574 rerouted
r23,bde8898,4_2_cts_repair,,,,,,5656.9,37886,repeat study on r19's 4_1: the stage as committed gave two databases in four runs under one environment (mirroring 15715 or 15714); the pre-mirroring placement repeated 4 of 4; mirroring from the database read afresh repeated; split stage gave r19's database 3 of 3; ECO on r19's database equal to r20 byte for byte
r24,c604ed3,6_final + eco 6_final,51.1 / 50.8,0.0,15.0 / 14.0,0 grt,0,5687.2 / 5700.2,38163 / 38288,clean release run of the mirroring fix; 1.0 final DEF and views byte-identical to r19; failed only rebuilt (1.0: stale pending row; ECO: r21 Liberty still committed); ECO layout equal to r20; all own checks pass
r25,5c3b34d,6_final + eco 6_final,51.1 / 50.8,0.0,15.0 / 14.0,0 grt,0,5687.2 / 5700.2,38163 / 38288,release run of 1.1 from a clean checkout beside the lock: SIGNOFF PASS kindula_ddc 31 passed and kindula_ddc_eco 32 passed; own checks failed 0; 1.0 layout equal to r19 and ECO layout equal to r20; 83 minutes
r26,7b57261+,eco-boundary,,,,,,,,boundary lines of the patched limits run alone (64 of 64 cases) on three comparators: 1.1 BENCH PASS; 1.0 BENCH FAIL (10 of 19 records per beam; lines with b_line 0 lose the runs at exactly 16t); integer bits BENCH FAIL (23 records; 16t-1 flagged); seen to fail with the patched RTL as 1.0
r27,3ff4e93..39facbe,grade trials to 6_final,+20.0 / +20.6 (C / D),0.0,+14.2 / +9.7 (C / D),0 grt,0,5767.9 (C),,1250 MHz grade at 800 ps: A (1.0 settings) placed -0.5; B (scan flops sizable; margins 30/20/10) placed +25.4 and tree +12.1 with 40 ps leaf spread in both loops; C (one leaf a loop; hold buffers off paths within 10 ps) tree +18.3 and global route +3.0 and sign-off +20.0 but IR VSS 2.73% with the 1.0 grid and ring reset clock slew 74.5 ps; D (M7 5.4 um pitch; M6 0.416 um) IR 1.73/2.32% but hold +9.7 ps at FF and the slew 107.8 ps
r28,d75e70b,1.0 and eco 6_final,,,,,,,,releases 1.0 and 1.1 rebuilt from a clean clone with the grade's shared scripts (make eco-layout; make check-digests): final DEF and netlists of both equal the digests of r19 and r25 (4 of 4)
r29,39facbe,grade 6_final,+18.2,0.0,+16.0 / +27.7,0 grt,0,6000.4,41211,grade trial E (own clock buffer for the ring reset register; ECO hold margin 20 ps): SIGNOFF PASS kindula_ddc_1250 30 passed with --record; IR 1.73/2.32%; loops +30.5/+40.2 at SS; power 44.5 mW at TT; LEF equal to 1.0's; Liberty committed as views/1250; own checks pass
r30,e0dbeeb,6_final + eco 6_final + grade 6_final,51.1 / 50.8 / 18.2,0.0,15.0 / 14.0 / 16.0,0 grt,0,5687.2 / 5700.2 / 6000.4,38163 / 38288 / 41211,first release run of 1.2: SIGNOFF PASS for kindula_ddc (31) and kindula_ddc_eco (32) and kindula_ddc_1250 (31); own checks failed 1 (eco_scan_shift read 6_final.chains before the 1.0 part copied it; SCAN PASS by hand with the stitched list); digests 4 of 4; grade equal to r29; 76 minutes
r31,4e3f501,6_final + eco 6_final + grade 6_final,51.1 / 50.8 / 18.2,0.0,15.0 / 14.0 / 16.0,0 grt,0,5687.2 / 5700.2 / 6000.4,38163 / 38288 / 41211,release run of 1.2 from a clean checkout beside the lock: SIGNOFF PASS kindula_ddc 31 passed; kindula_ddc_eco 32 passed; kindula_ddc_1250 31 passed; own checks failed 0 (25); digests of 1.0 and 1.1 equal r19 and r25; grade layout and views equal to r29; 78 minutes
r32,9fc410c,6_final + eco 6_final + grade 6_final,51.1 / 50.8 / 18.2,0.0,15.0 / 14.0 / 16.0,0 grt,0,5687.2 / 5700.2 / 6000.4,38163 / 38288 / 41211,first release run of 1.3: SIGNOFF ERROR for each configuration (--release with --record refused); --record runs of their own on its build: SIGNOFF PASS kindula_ddc 30; kindula_ddc_eco 31; kindula_ddc_1250 30 passed (record N/A; runs/signoff.csv unchanged); own checks 31 of 31 passed (views check with the model comparisons on all three layouts; its three faults; top clock path on all three; digests 6 of 6); twelve timing models equal to the committed; 71 minutes
r33,da86221,6_final + eco 6_final + grade 6_final,51.1 / 50.8 / 18.2,0.0,15.0 / 14.0 / 16.0,0 grt,0,5687.2 / 5700.2 / 6000.4,38163 / 38288 / 41211,release run of 1.3 from a clean checkout beside the lock: SIGNOFF PASS kindula_ddc 31 passed; kindula_ddc_eco 32 passed; kindula_ddc_1250 31 passed; own checks failed 0 (31); digests of the three layouts equal r19 r25 and r31; twelve timing models equal the committed; views check 4624 figures per corner on each layout none optimistic; 94 minutes
r34,4aedd65,compact trials 66% and 70% to 5_1 global route,6.1 / -42.0,0.0 / -123.0,9.8 / 4.5,0 grt / 0 grt,,5681.5 / 5730.8,38015 / 38471,outline study of the compact: 66% placed +32.7 ps and 70% placed +40.4 ps; 70% -242.8 ps after the tree with FIR columns 77% full; drop estimate with the compact's grid 66% VDD 2.06% VSS 1.77% and 70% VDD 2.39% VSS 2.68%; 66% taken
r35,4aedd65,compact 6_final,6.2,0.0,17.4,0 grt,0,5902.4,40224,closure of the compact at 66% (die 12889 um2): sign-off 29 passed and failed crossings (common settings-frame entry took chain 7's port; fixed in ae922e6) and record (no row); IR VDD 1.62% VSS 1.36%; power 39.82 mW; wire 167196 um; --record run in a checkout of its own on the same build after the fix
r36,a45973b,6_final + eco 6_final + grade 6_final + compact 6_final,51.1 / 50.8 / 18.2 / 6.2,0.0,15.0 / 14.0 / 16.0 / 17.4,0 grt,0,5687.2 / 5700.2 / 6000.4 / 5902.4,38163 / 38288 / 41211 / 40224,first release run of 1.4 from a clean checkout beside the lock: SIGNOFF PASS kindula_ddc 31; kindula_ddc_eco 32; kindula_ddc_1250 31; kindula_ddc_compact 31 passed; own checks failed 1 of 38 (eco_scan_shift: the compact's shift simulation emptied the shared simulation folder; fixed in 8ba8cfd); compact layout and views equal r35; digests of 1.0 1.1 and grade equal r19 r25 r31; 88 minutes
r37,8ba8cfd,6_final + eco 6_final + grade 6_final + compact 6_final,51.1 / 50.8 / 18.2 / 6.2,0.0,15.0 / 14.0 / 16.0 / 17.4,0 grt,0,5687.2 / 5700.2 / 6000.4 / 5902.4,38163 / 38288 / 41211 / 40224,release run of 1.4 from a clean checkout beside the lock: SIGNOFF PASS kindula_ddc 31; kindula_ddc_eco 32; kindula_ddc_1250 31; kindula_ddc_compact 31 passed; own checks failed 0 of 38; digests of the four layouts equal r19 r25 r31 and r36 (8 of 8); compact views equal the committed; 87 minutes
r38,8ba8cfd,power breakdown,,,,,,,,before column of the low-power build from the 1.1 sign-off of r37 at TT: power 39.70 mW; standard cells 10.34 mW; flops 2196 gated 0.44 mW and 4078 ungated 5.25 mW; ce_in 32.4% line buffers and 0.27% kernel table; macro clock gating 11.2 mW by the views (estimate); captured beats on 65.0% of cycles
r39,ab4f8c6,6_final,32.1,0.0,18.4,0 grt,0,5985.5,32720,first low-power layout; DRT-1231 twice in the repair's routing; sign-off failed port skew (48.8 ps against 44.4) and record only; 26.551 mW and 8.409 mW in the cells
r40,15a4c78,6_final,29.5,0.0,14.7,0 grt,0,5980.2,32720,BUFx4 before each register clock gate and the tree trial (BUFx4 to BUFx12 in clusters of 30); every net rerouted in the repair; 26.778 mW and 8.637 mW; the tree trial taken
r41,4d316f3,6_final,29.5,0.0,14.7,0 grt,0,5980.2,32720,record run of the low-power build on r40's layout in a checkout of its own: SIGNOFF PASS kindula_ddc_lp 30 passed; its row of runs/signoff.csv
r42,3449b79,6_final x 5,51.1 / 50.8 / 18.2 / 6.2 / 29.5,0.0,15.0 / 14.0 / 16.0 / 17.4 / 14.7,0 grt,0,5687.2 / 5700.2 / 6000.4 / 5902.4 / 5980.2,38163 / 38288 / 41211 / 40224 / 40395,release run of 1.5 from a clean checkout beside the lock: SIGNOFF PASS kindula_ddc 31; kindula_ddc_eco 32; kindula_ddc_1250 31; kindula_ddc_compact 31; kindula_ddc_lp 31 passed; own checks failed 1 of 53 (lp_views: shift endpoints fed through logic from gated registers; rule widened in 7600d26); digests 8 of 8; low-power layout equal to r40; 106 minutes
r43,7600d26,sign-off part on r42's layouts,51.1 / 50.8 / 18.2 / 6.2 / 29.5,0.0,15.0 / 14.0 / 16.0 / 17.4 / 14.7,0 grt,0,,,scripts/signoff.sh with --release on the clone of r42 at 7600d26: SIGNOFF PASS for the five configurations (31 32 31 31 31); own checks failed 0 of 53; digests 10 of 10 with the low-power build's; 44 minutes
r44,eaaf37d,6_final x 5,44.4 / 44.4 / 1.7 / 1.0 / 13.0,0.0,14.8 / 15.0 / 18.8 / 17.2 / 14.4,0 grt,0,5669.8 / 5681.8 / 5974.4 / 5921.3 / 5945.9,34262 / 34590 / 34590 / 34590 / 32735,layouts of the mended RTL from a clone at make -k -j 4 release-layouts: ECO transplant removed 140 gates (except list rewritten); compact hold repair stopped at DRT-1231 and routes every net again; chain-7 ends moved to other ring registers; digests and timing models of r44 committed
r45,725b7f0 / 159c9b1,signoff --record x 5 on r44,44.4 / 44.4 / 1.7 / 1.0 / 13.0,0.0,14.8 / 15.0 / 18.8 / 17.2 / 14.4,0 grt,0,5669.8 / 5681.8 / 5974.4 / 5921.3 / 5945.9,34262 / 34590 / 34590 / 34590 / 32735,record runs in checkouts of their own: SIGNOFF PASS kindula_ddc_eco 31; kindula_ddc_1250 30; kindula_ddc_compact 30; kindula_ddc and kindula_ddc_lp FAIL on crossings only (chain-7 entries; 11 of 11 once mended); rows in runs/signoff.csv
r46,159c9b1,6_final x 5,44.4 / 44.4 / 1.7 / 1.0 / 13.0,0.0,14.8 / 15.0 / 18.8 / 17.2 / 14.4,0 grt,0,5669.8 / 5681.8 / 5974.4 / 5921.3 / 5945.9,34262 / 34590 / 34590 / 34590 / 32735,release run of 1.6 from a clean checkout beside the lock: SIGNOFF PASS kindula_ddc 31; kindula_ddc_eco 32; kindula_ddc_1250 31; kindula_ddc_compact 31; kindula_ddc_lp 31 passed; own checks failed 0 of 68; digests 10 of 10 (layouts equal to r44); 123 minutes
