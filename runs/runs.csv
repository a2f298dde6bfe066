run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
L2-00,2026-12-22,mts_slice,place,-34.6,-79.1,,,,5571,first round: 61.2 x 145.8 um with four-high bank columns
L2-00,2026-12-22,mts_hub,place,-37.6,-89.6,,,,18780,first round: 492.5 x 60.2 um
L2-00,2026-12-22,mts_top,place,-187.5,-697.5,,,,,first round: 494.6 x 247.3 um; scan_in path timed at the functional period
L2-01,2026-12-22,mts_slice,place,20.6,0.0,,,,5558,square slice 94.77 um with banks two high in four columns
L2-01,2026-12-22,mts_hub,place,-14.9,-14.9,,,,18729,hub 413.64 x 71.28 um
L2-01,2026-12-22,mts_top,place,-357.7,-1984.0,,,,,func: scan_out of slice 0 to the east edge -357.7; hub p3_hdr_desc -162 through a view written without a tree
L2-02,2026-12-22,mts_slice,route,,,,,607,,bank pins reached only at some offsets from the M5 tracks; 57 after the first offset rule; middle pair 0.008 um apart broke obstruction spacing
L2-02,2026-12-22,mts_slice,route,-3.6,-3.6,-100.6,,0,,bank origins on the M4 pitch and at the offsets that route clean
L2-03,2026-12-22,mts_slice,route,-3.6,-3.6,-100.6,,0,,bank clock pins hung on register leaves directly: 151 fF on one BUFx4 leaf
L2-03,2026-12-22,mts_slice,route,93.6,0.0,-11.5,,0,,a BUFx12 per bank beside its pins; input ports still miss hold
L2-03,2026-12-22,mts_slice,route,12.2,0.0,10.2,,0,,repair on the routed layout added
L2-04,2026-12-22,mts_top,groute,,,,2173,,,global route failed: partition ring and scan pins beside the hub and slices in 1 um strips
L2-04,2026-12-22,mts_top,route,,,,,,,router found no access to any partition pin: partition origins off the M5 pitch
L2-04,2026-12-22,mts_top,cts,-38.5,-125.0,4.9,,,,func: pipe port buffers placed in the spine 70 um from their ports
L2-04,2026-12-22,mts_top,route,19.8,0.0,-23.7,,0,,func: tree balanced on estimates that overstated the spine's clock wires by 140 ps
L2-04,2026-12-22,mts_top,route,8.0,0.0,5.7,,0,,south strip for pipe port buffers; estimates by the extraction rules
L2-05,2026-12-22,mts_slice,final,-32.8,-32.8,6.3,,0,,sign-off slack; the flow had judged this layout at +12.3 ps
L2-05,2026-12-22,mts_slice,final,-27.8,-260.2,5.4,,0,,sign-off slack with the flow aiming at the sign-off's tables; judged at +9.8 ps
L2-05,2026-12-22,mts_slice,final,31.3,0.0,10.3,,0,,sign-off slack after a repair on the sign-off extractor's parasitics
L2-05,2026-12-22,mts_hub,final,22.4,0.0,6.1,,0,,sign-off slack after the same repair
L2-06,2026-12-22,mts_slice,place,29.9,0.0,,,,5612,setup repair at placement; func 25.6
L2-06,2026-12-22,mts_slice,cts,1.9,0.0,7.4,,,5847,
L2-06,2026-12-22,mts_slice,groute,7.2,0.0,8.0,16,,5914,overflow against the held-back capacity; every such edge has free tracks
L2-06,2026-12-22,mts_slice,route,22.7,0.0,8.7,,0,5914,
L2-06,2026-12-22,mts_slice,final,31.8,0.0,10.7,,0,5950,sign-off slack PASS
L2-06,2026-12-22,mts_hub,place,10.1,0.0,,,,18973,func 1.2
L2-06,2026-12-22,mts_hub,cts,0.5,0.0,-4.0,,,21095,
L2-06,2026-12-22,mts_hub,groute,12.7,0.0,6.0,3,,21928,
L2-06,2026-12-22,mts_hub,route,20.3,0.0,6.1,,0,22065,
L2-06,2026-12-22,mts_hub,final,18.7,0.0,6.4,,0,22196,sign-off slack PASS; 32667 hold buffers
L2-06,2026-12-22,mts_top,place,-2.7,-2.7,,,,67426,func -9.3 on a scan port path and +32.0 on the rest
L2-06,2026-12-22,mts_top,cts,-15.5,-31.1,5.2,,,67546,partition views now timed on the sign-off extractor's parasitics
L2-06,2026-12-22,mts_top,groute,14.2,0.0,5.6,17,,67649,first global route 24 edges
L2-06,2026-12-22,mts_top,route,7.3,0.0,6.9,,0,67940,
L2-06,2026-12-22,mts_top,final,2.2,0.0,6.9,,0,68043,sign-off slack PASS; partitions by their timing views; worst p3_hdr_ready into the hub
L2-07,2026-12-22,all,check,,,,,,,layout check: three bad inputs fail as meant; good placed DEFs pass
L3-01,2026-12-22,mts_slice,cts,1.7,0.0,7.4,,,5820,chains stitched again by clock leaf after the tree; spine inputs' minimum input delay 20 ps
L3-01,2026-12-22,mts_slice,groute,7.8,0.0,9.4,17,,5867,
L3-01,2026-12-22,mts_slice,route,14.2,0.0,10.4,,0,5867,
L3-01,2026-12-22,mts_slice,final,22.9,0.0,11.6,,0,5870,sign-off extractor; 1523 hold buffers against 2604; scan shift of 7 chains passed
L3-01,2026-12-22,mts_hub,cts,12.4,0.0,6.0,,,20032,skid gates copied to the leaves
L3-01,2026-12-22,mts_hub,groute,30.0,0.0,8.6,3,,20164,
L3-01,2026-12-22,mts_hub,route,36.2,0.0,8.8,,0,20164,
L3-01,2026-12-22,mts_hub,final,44.6,0.0,6.2,,0,20185,sign-off extractor; 8243 hold buffers against 31606; 70.97% utilization against 77.39%; scan shift of 40 chains passed
L3-02,2026-12-22,mts_top,final,3.9,0.0,2.0,,0,,delay chains sized at the tree stage on estimates; flat func SS -14.1 and FF hold -1.4; hub 36 ps late flat
L3-02,2026-12-22,mts_top,final,0.0,0.0,3.2,,0,,chains sized again on the routed tree; flat PASS in all four sessions (func SS +1.7); 2788 hold buffers after padding of narrow ends
L3-02,2026-12-22,mts_top,final,7.6,0.0,1.3,10,0,,hold margin just under 0; hub chain rounded up and 20 ps late flat; flat func SS -9.0
L3-02,2026-12-22,mts_top,final,2.1,0.0,1.9,5,0,67623,chains rounded towards the shorter; flat PASS in all four sessions (func SS +5.8 and FF hold +0.5); 618 hold buffers
L3-03,2026-12-22,mts_top,final,17.6,0.0,5.3,14,0,67663,M8 straps at 10.8 um; flat PASS in all four sessions (func SS +1.6 and FF hold +5.4); 667 hold buffers; drop estimate VDD 3.9% VSS 4.1%
S1,2026-12-22,mts_slice,signoff,27.6,0.0,11.7,,0,8981,SIGNOFF PASS; drop 1.10%; 29 minutes
S1,2026-12-22,mts_hub,signoff,46.6,0.0,10.8,,0,29484,SIGNOFF PASS; drop 1.02%; 62 minutes and 23 GB
S1,2026-12-22,mts_top,signoff,9.8,0.0,5.4,,0,87209,SIGNOFF FAIL on ir alone: drop 13.8% VDD 12.5% VSS at the hub; flat FF hold -14.7
L4-01,2026-12-22,mts_slice,final,,,,,,3576,lock placement goals pass; die 8981.4 um2 (outline goal)
L4-01,2026-12-22,mts_hub,final,,,,,,18220,lock placement goals pass; die 29484 um2 (outline goal)
L4-01,2026-12-22,mts_top,final,,,,,,2149,lock bench placement goals pass; die 87209 um2 (outline goal)
L4-06,2026-12-22,mts_top,bench,,,,,,,mutants 29 of 30 and 17 of 20 before and after; survivors 27 90 94 99 then 5 27 90 95 100; 5 caught by a later bench change not run through sign-off
L4-06,2026-12-22,mts_slice,bench,,,,,,,mutants 27 of 30 and 16 of 20 before; 30 of 30 and 17 of 20 after; 95 103 105 left
L4-06,2026-12-22,mts_hub,bench,,,,,,,mutants 26 of 30 and 19 of 20 before; 26 of 30 and 20 of 20 after; 10 14 25 28 left
L4-02,2026-12-22,mts_top,final,,,,,,,static drop 13.8%/12.5% -> 1.95%/1.76% (sign-off ir with earlier partition powers) after supply pins in pieces, M9 2 um every 12.5 um and bump feed points; flow estimate on the sign-off's solver 2.64%/1.99%
L4-03,2026-12-22,mts_top,final,10.8,,0.0,,,,flat timing: func FF hold -14.7 -> -11.0 (spine budgets) -> 0.0 (+0.047 worst end; time-of-day inputs padded); func SS setup +10.8
L4-04,2026-12-22,mts_top,final,,,,,,,idle power 16.9% -> 13.1% after SRAM clocks and slice registers were gated
L4-05,2026-12-22,mts_hub,final,,,,,,,final netlists proved at every level: both clocks tick through the reset; the hub's copied gates folded in two steps
L4-07,2026-12-22,mts_slice,final,26.6,0.0,11.5,,0,,hold buffers 1523 -> 999; SRAM inputs 1210 -> 447 with the gated macros' buffers three levels up
L4-07,2026-12-22,mts_hub,final,25.6,0.0,10.6,,0,,hold buffers 8243 -> 10695; SRAM inputs 2566 -> 33; result inputs 1132 -> 5352 under the flat hold budget
L4-07,2026-12-22,mts_top,final,4.5,0.0,2.8,,0,,hold buffers 667 -> 490; two spare hold buffers on the pipe inputs removed by the final stage
S2,2026-12-22,mts_slice,signoff,27.7,,11.7,,0,3575,whole sign-off of 5e6d866: all checks pass but record (figures moved); power 28.5 mW; ir 0.47%/0.48%; loop slack +49.5
S2,2026-12-22,mts_top,signoff,5.8,,2.9,,,,lock power ir slack clocks electrical corners pass on 6b19f75; ir 1.23%/0.87% with the partitions' new powers; whole run not made
ECO-1,2026-12-22,mts_slice_eco,final,27.2,,11.7,,0,,ECO stage on the base of 5e6d866: 106 added, 15 removed, 4 moved, 18 resized; loop slack +49.5 -> +44.7; lock frozen placement routing slack goals pass
CI-3,2026-12-22,all,final,,,,,0,,clean-checkout CI of 09ae8fd: 37 passed 0 failed; SLVT 5.7/2.5/7.0%; longest chain 917; 74 chains shift
ECO-2,2026-12-23,mts_slice_eco,final,27.3,0.0,11.7,,0,,ECO stage of 5c66232 on the base of 5e6d866: 12 registers changed; 114 added 24 removed 4 moved 17 resized (118 of 250); final netlist proved against the ECO synthesis register by register
S3,2026-12-23,mts_slice,signoff,27.7,0.0,11.7,,0,8981,SIGNOFF PASS with --record; drop 0.47%/0.48%; 28.5 mW
S3,2026-12-23,mts_hub,signoff,20.0,0.0,10.6,,0,29484,SIGNOFF PASS with --record (patience 6; timing audit about 90 minutes); drop 0.76%/0.81%; 99.0 mW
S3,2026-12-23,mts_top,signoff,5.8,0.0,2.9,,0,87209,SIGNOFF PASS with --record; drop 1.24%/0.88%; block 221.2 mW; flat timing passes; ir-sum largest 1.99%
S3,2026-12-23,mts_slice_eco,signoff,27.3,0.0,11.7,,0,8981,SIGNOFF PASS with --record; frozen and goal (118 cells) pass; loop slack +45.8
CI-4,2026-12-23,all,final,,,,,0,,clean-checkout CI of 9612fdf: 41 passed 0 failed; every final DEF has the md5 of the signed-off layouts
S3,2026-12-23,mts_top_eco,signoff,5.8,0.0,2.9,,0,87209,SIGNOFF PASS with --record; frozen against the base top's final netlist; drop 1.24%/0.88%; block 221.3 mW; mutants 28/30 and 17/20; ir-sum largest 1.99%
CI-5,2026-12-23,all,final,,,,,0,,clean-checkout CI of 4889962: 41 passed 0 failed
L4-08,2026-12-23,all,flat,5.3,0.0,2.9,,,,flat timing on parasitics stitched across the partitions' edges (sign-off runs of S3): func SS setup +5.3 (was -12.2 with per-level reads); func FF hold +2.9; both revisions pass all four sessions
L4-09,2026-12-23,mts_slice,floorplan,,,,,,5408,start 63.06% at the default mapping effort; high effort 62.70%; maximum effort 62.19% (final setup +3.3 in the flow); high effort best of four 61.91%
L4-09,2026-12-23,mts_slice,final,22.9,0.0,11.3,,0,,slice mapped at high effort best of four: start 61.91%; final 66.65%
ECO-3,2026-12-23,mts_slice_eco,final,-1.6,-1.6,11.4,,0,,ECO stage on the base mapped at high effort: 12 registers changed; 146 added 24 removed 24 moved 36 resized (170 of 250); repair stopped at -1.6 in the flow's figure (sign-off +12.1)
S4,2026-12-23,mts_slice,signoff,23.3,0.0,11.4,,0,8981,SIGNOFF PASS with --record; drop 0.54%/0.48%; 28.4 mW; loop slack +34.4
S4,2026-12-23,mts_slice_eco,signoff,12.1,0.0,11.4,,0,8981,SIGNOFF PASS with --record; frozen and goal (170 cells) pass; loop slack +32.7; mutants 30/30 and 16/20
S4,2026-12-23,mts_top,signoff,4.6,0.0,1.9,,0,87209,first attempt FAIL on drc and levels (hub GDS streamed with wrong LEF paths); next run 28 of 29 (levels took the ECO slice's run; configuration now names the slice's run; --only levels passes); run again not finished
S4,2026-12-23,all,flat,4.5,0.0,1.2,,,,flat timing on the S4 layouts with stitched parasitics: func SS +4.5 hold +23.1; func FF hold +1.2; shift SS +420.9 hold +29.6; shift FF hold +8.9
L4-07,2026-12-24,mts_hub,final,21.9,0.0,10.3,,0,,hold buffer causes traced (scan hops between leaves on different tree branches; pipe-input budgets from a register chosen before wires); trials 10695 -> 9195 (chains by tree order) 9996 (budgets on wires) 8489 (both); not landed
L5-02,2026-12-24,mts_slice_eco,bench,,,,,,,ECO scenarios after two base runs in the sign-off's bench (+eco=groups +eco=switch): ECO mutants 93 (slice) and 29 (top) caught; ECO bench build 1440 s -> about 290 s
S5,2026-12-24,mts_slice,signoff,23.3,0.0,11.4,,0,8981,release 1.0: SIGNOFF PASS with --release on a clean build; drop 0.54%/0.48%; 28.4 mW; loop slack +34.4
S5,2026-12-24,mts_hub,signoff,20.0,0.0,10.6,,0,29484,release 1.0: SIGNOFF PASS with --release on a clean build; drop 0.76%/0.81%; 99.0 mW
S5,2026-12-24,mts_top,signoff,4.6,0.0,1.9,,0,87209,release 1.0: SIGNOFF PASS with --release on a clean build; drop 1.00%/0.92%; block 220.2 mW; ir-sum largest 1.76%; flat func SS +4.5 FF hold +1.2
S5,2026-12-24,mts_slice_eco,signoff,12.1,0.0,11.4,,0,8981,release 1.0: SIGNOFF PASS with --release; first release run failed record alone (two new bench figures not yet recorded); mutants 30/30 and 17/20
S5,2026-12-24,mts_top_eco,signoff,4.6,0.0,1.9,,0,87209,release 1.0: SIGNOFF PASS with --release; frozen against the base top's netlist written from its DEF; block 220.4 mW; mutants 29/30 and 17/20; ECO own checks pass (loop +32.7; idle 12.8%/12.8%)
CI-6,2026-12-24,all,final,,,,,0,,clean-checkout CI of b45b642: 41 passed 0 failed; final DEFs of slice hub and top have the md5 of the release layouts
S6,2026-12-24,all,signoff,,,,,0,,release 1.0 signed off again by one command (make -j2 signoff SIGNOFF_FLAGS=--release) on a clean checkout of b2234cd: exit 0 after 10421 s; five runs PASS with the figures of S5; own checks 14 passed 0 failed
L6-01,2026-12-24,all,signoff,,,,,,,clock spread of release 1.0 (S6 runs): partitions -20.2 to +23.2 ps from the top's mean at SS and -8.0 to +6.1 ps at FF against 5 ps; clock-spread listed in signoff/pending
L6-01,2026-12-24,mts_top,final,5.6,0.0,2.5,,,,trial not landed: finer delay chains put the partitions within 1.2 ps of the top's mean at SS; top hold buffers 817 -> 1554; flat func SS setup -21.1 ps (p2_hdr_ready behind a top hold buffer)
L6-01,2026-12-24,mts_top,final,10.0,0.0,3.8,,,,trial not landed: g_res gates 40 ps after the mean; top hold buffers 2811; flat func SS setup -21.1 ps (scan_in[64] into slice 3 in func mode)
L6-01,2026-12-24,mts_hub,final,22.6,0.0,10.6,,,,trial not landed: trial 3 with res_data minimum input delay 0 in place of -20: hold buffers 8489 -> 6431 (res_data 4851 -> 2786)
L7-01,2026-12-25,mts_slice,final,26.2,0.0,11.2,,0,8981,merge and status repair (4ceb32d) laid out again from the floorplan: 21686 cells (5297 flops); start 65.58% (target 62%) final 70.91%
L7-01,2026-12-25,mts_hub,final,24.3,0.0,10.7,,0,29484,laid out again; final stage re-buffers input ports credit[8] and res_valid[13] (e789124); start 64.09% final 70.83%
L7-01,2026-12-25,mts_top,final,4.7,0.0,3.5,,0,87209,laid out again on the new partition views; no delay chain at any partition pin; final 78.94%
ECO-4,2026-12-25,mts_slice_eco,final,4.5,0.0,11.2,,0,8981,ECO stage on the base of e789124: 12 registers changed; 67 added 16 removed 5 moved 10 resized (72 of 250); chain 0 861 -> 862 (sign-off +17.5)
S7,2026-12-25,mts_slice,signoff,26.5,0.0,11.3,,0,8981,release 1.0.1: SIGNOFF PASS with --release on a clean build; drop 0.48%/0.48%; 29.3 mW; loop slack +38.0; mutants 27/30 and 17/20
S7,2026-12-25,mts_hub,signoff,29.5,0.0,5.1,,0,29484,release 1.0.1: SIGNOFF PASS with --release; first release run killed for memory; drop 0.74%/0.78%; 98.5 mW; mutants 27/30 and 20/20
S7,2026-12-25,mts_top,signoff,13.1,0.0,3.6,,0,87209,release 1.0.1: SIGNOFF PASS with --release; drop 1.01%/0.89%; block 223.7 mW; ir-sum largest 1.75%; flat func SS +13.4 FF hold +3.6; clock spread FF up to 7.9 ps (pending)
S7,2026-12-25,mts_slice_eco,signoff,17.5,0.0,11.3,,0,8981,release 1.0.1: SIGNOFF PASS with --release; 72 cells added or moved; mutants 28/30 and 17/20
S7,2026-12-25,mts_top_eco,signoff,13.1,0.0,3.6,,0,87209,release 1.0.1: SIGNOFF PASS with --release; block 223.7 mW; mutants 28/30 and 17/20
L8-01,2026-12-25,mts_slice,final,18.5,0.0,11.5,,0,8981,FIFO ages of the newest key and its run (52593eb): 20397 cells (4883 flops); start 62.75% (target 62%) final 67.78%
L8-01,2026-12-25,mts_top,final,6.3,0.0,5.9,,0,87209,laid out again on the new slice views; no delay chain at any partition pin; final 78.86%
ECO-5,2026-12-25,mts_slice_eco,final,-66.2,-827.5,11.6,,0,8981,ECO stage of e789124 on the base of 52593eb: 54 added 14 removed 2 moved 6 resized; base AOI221 sized up for new far loads slowed its OAI221xp5 driver
ECO-5,2026-12-25,mts_slice_eco,final,1.0,0.0,11.6,,0,8981,ECO stage of ec21ec5: new loads behind buffers (4 hops 23 splits); repair_design each round; 77 added 14 removed 0 moved 11 resized (77 of 250); chain 0 792 -> 793
S8,2026-12-25,mts_slice,signoff,19.7,0.0,11.6,,0,8981,release 1.0.2: SIGNOFF PASS with --release; drop 0.48%/0.50%; 28.5 mW; mutants 30/30 and 17/20; start 62.75% final 67.78%
S8,2026-12-25,mts_hub,signoff,29.5,0.0,5.1,,0,29484,release 1.0.2: SIGNOFF PASS with --release (layout of e789124; run again with the bench of baf7b41); drop 0.74%/0.78%; 98.5 mW; mutants 27/30 and 20/20
S8,2026-12-25,mts_top,signoff,4.6,0.0,5.9,,0,87209,release 1.0.2: SIGNOFF PASS with --release; drop 1.13%/0.88%; block 220.5 mW; ir-sum largest 1.87%; flat func SS +4.1 FF hold +5.9; clock spread slices up to 11.6 ps SS 12.4 ps FF (pending)
S8,2026-12-25,mts_slice_eco,signoff,14.9,0.0,11.6,,0,8981,release 1.0.2: SIGNOFF PASS with --release; 77 cells added or moved; mutants 30/30 and 17/20
S8,2026-12-25,mts_top_eco,signoff,4.6,0.0,5.9,,0,87209,release 1.0.2: SIGNOFF PASS with --release; block 220.6 mW; mutants 29/30 and 17/20
L9-01,2026-12-25,mts_slice,final,23.0,0.0,11.6,,0,4907,FIFO entry cycles on a clock gate for each body entry (ebf047d): 18857 cells 5297 flops; start 62.79% final 67.91%; flow's figures
L9-01,2026-12-25,mts_slice_eco,final,-8.9,-9.1,11.7,,0,,ECO stage of ec21ec5 on the new base: cones tap a late base net; 82 added 13 removed 7 moved 14 resized; flow's figures
L9-01,2026-12-25,mts_slice_eco,final,2.5,0.0,11.7,,0,,ECO-6 (a5757f5): base nets reused only with 280 ps of slack and behind a gate of the same function; 118 added 13 removed 0 moved 0 resized; flow's figures
L9-02,2026-12-25,mts_top,final,16.9,0.0,3.3,,0,,trial 1: chains ahead of the leaf and a threshold-voltage trim; sign-off timing group; flat clock spread SS hub -7.62 FF slice2 -6.09 (miss)
L9-02,2026-12-25,mts_top,final,21.6,0.0,5.1,,0,,trial 2 (e587235): leaf sizes too; sign-off timing group; flat clock spread within 5 ps at SS and FF (largest -4.91 at FF)
S9,2026-12-25,mts_slice,signoff,24.1,0.0,11.6,,0,8981,release 1.0.3: SIGNOFF PASS with --release; drop 0.43%/0.43%; 27.1 mW; mutants 30/30 and 17/20; start 62.79% final 67.91%
S9,2026-12-25,mts_hub,signoff,29.5,0.0,5.1,,0,29484,release 1.0.3: SIGNOFF PASS with --release (layout of e789124; bench of a4be08c); drop 0.74%/0.78%; 98.5 mW; mutants 27/30 and 20/20
S9,2026-12-25,mts_top,signoff,21.6,0.0,5.1,,0,87209,release 1.0.3: SIGNOFF PASS with --release; drop 0.99%/0.84%; block 214.9 mW; flat func SS +21.1 FF hold +5.1; clock spread within 5 ps (largest -4.91 FF); idle 16.3% (pending)
S9,2026-12-25,mts_slice_eco,signoff,15.1,0.0,11.6,,0,8981,release 1.0.3: SIGNOFF PASS with --release (second run; the first failed record on excepted_endpoints); 118 cells added or moved; mutants 30/30 and 17/20
S9,2026-12-25,mts_top_eco,signoff,21.6,0.0,5.1,,0,87209,release 1.0.3: SIGNOFF PASS with --release; block 215.0 mW; mutants 29/30 and 18/20
