run,date,commit,lanes,stage reached,setup WNS ns,setup TNS ns,hold WNS ns,overflow tracks,DRC count,cell area um2,note
001-lane-count,2026-12-23,923cb1c,2/3/6,synthesis,,,,,,,"40,480 / 46,172 / 61,578 cells: LANES = 2"
002-placement,2026-12-23,54fc9fc,3,detailed placement,0.811,0.000,-0.57,25,,,"first placement at three lanes; hold left to the clock tree"
003-placement,2026-12-23,1b843c4,2,detailed placement,0.79,0.000,-0.54,75,,1972037,"placement at two lanes; hold at the SRAM data inputs"
004-clock-tree-skew,2026-12-23,54fc9fc*,2,clock tree,0.697,0.000,-0.068,,,1006671,"tree without skew bound: 784 ps of skew, SRAMs 1.2 ns early; bound 0.15 ns and an SRAM branch of its own"
005-global-route-gaps,2026-12-23,54fc9fc*,2,global route,0.874,0.000,-0.092,1229,,,"adjustments 0.65/0.5/0.15 overflow in the gaps between the macros; Metal2 at 0.3 leaves 15 to 67 edges over, all with free tracks"
006-first-routed,2026-12-23,3ab8f7b*,2,final (sign-off could not read the netlist),0.373,0.000,0.050,,0,1023327,"scan tie cell and its net shared a name; SRAM clock 0.25 and 0.44 ns early by bank row"
007-sram-clock-branch,2026-12-23,3ab8f7b*,2,final,-0.097,-0.097,0.051,,0,,"SRAM branch root in the middle, on Metal4-Metal5, set on global routes: 0.37 ns early within 25 ps; recovery path through 49 reset buffers"
008-reset-tree,2026-12-24,3ab8f7b*,2,final,0.768,0.000,0.048,,0,1021589,"reset rebuilt as one tree: recovery +0.848 ns, slew violations 9 to 0"
009-signoff-constant-nets,2026-12-24,d8d6a6b*,2,sign-off,0.871,0.000,0.032,,0,1021900,"SIGNOFF FAIL: electrical (106 slew pins on scan_en and tie trees, 108 ports without buffer), record; fixed in the tree stage"
010-signoff-open,2026-12-24,d8d6a6b*,2,sign-off,0.879,0.000,0.050,,0,1017820,"SIGNOFF OPEN: 28 passed; open only the throughput goal at two lanes"
011-east-strip-fence,2026-12-24,cd8240e*,2,partial sign-off,0.988,0.000,0.069,1,0,1012277,"merge, compare and emit with their unnamed gates fenced in the east strip for global placement: 112 edges over to 1, none in the gaps"
012-clean-signoff,2026-12-24,0aedfe8,2,sign-off from a clean checkout,0.879,0.000,0.050,,0,1017820,"make signoff from a fresh clone: SIGNOFF OPEN, 29 passed, own checks and hand-off views pass; open only the throughput goal"
013-equivalence-unknowns,2026-12-24,d252d4c,2,equivalence,,,,,,,"reference x only in four unreachable default arms; placed netlist equivalent with unknowns free, which the check now keeps"
014-timing-eco,2026-12-24,b5942f5,2,ECO sign-off on a development base,0.843,0.000,0.030,,0,,"ECO stage developed on a copy of the base before d252d4c: 13 cells changed, 15 slew misses cleared; rtl and record failed on the stale base"
015-entry-count,2026-12-24,d252d4c,2,synthesis,,,,,,,"entry count from LANES: 40,748 to 35,645 cells, 1,315 fewer flip-flops; 29 of 30 mutants, the survivor equivalent"
016-route-overflow,2026-12-24,d0edf6e,2,detailed route,1.019,0.000,0.052,0,0,,"write port held west of the rows, chains cross the middle rows once, Metal5 closed over the macros, reserve 45%/10%: no edge over at either global route"
017-clock-report,2026-12-24,a9650ca,2,clock report,,,,,,,"clock report on sign-off's extraction: SRAM advance 0.41-0.50 ns slow, 0.17-0.22 ns fast; clk skew 0.234 ns slow"
018-feed-points,2026-12-24,be476e4,2,IR drop,,,,,,,"feed points generated from the routed straps: 680 VDD and 649 VSS points; drop 0.050%"
019-worst-paths,2026-12-24,be476e4,2,routed,0.963,0.000,0.040,,,,"ten worst setup (fit stages, SRAM reads) and hold (scan links, candidate inputs, SRAM inputs) endpoints; nothing to fix"
020-base-signoff,2026-12-24,be476e4,2,sign-off,1.051,0.000,0.035,0,0,878785,"SIGNOFF PASS hcm: 29 passed; own checks pass; figures recorded in runs/signoff.csv"
021-eco-signoff,2026-12-24,611ab16,2,ECO sign-off,1.051,0.000,0.015,,0,878785,"SIGNOFF PASS hcm_eco: 30 passed; 4 nets routed again, no cell changed; own checks and equivalence pass"
022-release,2026-12-24,bcbb00a,2,release sign-off from a clean checkout,1.051,0.000,0.015,0,0,878785,"make signoff SIGNOFF_FLAGS=--release from a fresh clone: SIGNOFF PASS on hcm (30) and hcm_eco (31), own checks and hand-off views of both, 20 minutes"
023-via-resistance,2026-12-24,70a06f2,2,sign-off slack and electrical,0.865,0.000,0.062,0,0,882628,"technology LEF's via resistance in every stage: final stage within 3 ps of sign-off on fast hold and 4 ps on worst slew; setup still 0.1 ns pessimistic"
024-reset-tree,2026-12-24,70a06f2,2,sign-off slack and electrical,0.865,0.000,0.062,0,0,882628,"reset trees from the synchronizers in their own stage: recovery +1.351 to +4.690 ns slow, 495 buffers, 10 deep, worst slew 0.326 ns; crosstalk warning on one tree net open"
025-clock-gates,2026-12-24,70a06f2,2,sign-off,0.865,0.000,0.062,0,0,882628,"196 clock gates at the centroid of their registers: clk skew 0.234 to 0.172 ns slow, gated and free means 12 ps apart, clock power 7.01 to 6.77 mW; SIGNOFF FAIL on the power goal and the record only"
026-clock-gating,2026-12-24,fb27235,2,sign-off of both revisions (--record),0.920,0.000,0.059,0,0,881328,"clock gating and reads of present neighbours: 28.54 to 17.96 mW; SIGNOFF PASS hcm (29) and hcm_eco (30), own checks pass; ECO 29 cells changed"
027-release-1.1,2026-12-24,61cd303,2,release sign-off from a clean checkout,0.920,0.000,0.049,0,0,881328,"make signoff SIGNOFF_FLAGS=--release from a fresh clone: SIGNOFF PASS on hcm (30) and hcm_eco (31), own checks and hand-off views of both, 19 minutes; 17.96 mW"
028-spare-cells,2026-12-24,bfb76ef,2,placement and floorplan check,,,,,,,"44 spare clusters of 19 cells (836 cells, 14,370 um2, 1.64%), farthest cell 188.8 um; flip-flop resets on the clk reset tree and one tiehi and three tielo a cluster, at most 8 pins a tie"
029-setup-margin,2026-12-24,3026ede,2,sign-off timing,0.921,0.000,0.057,0,0,891665,"with spares the routed repair at 0.85 ns left +0.803 ns in sign-off (+0.691 ns final stage); at 0.95 ns +0.921 ns"
030-sram-advance-reset-crosstalk,2026-12-24,5c68d52,2,final stage and clock report,0.921,0.000,0.057,0,0,891665,"SRAM advance 0.41 to 0.52 ns slow and 0.18 to 0.25 ns fast; crosstalk estimate flags 0 reset nets, 2 at 0.63 on release 1.1 rebuilt from 61cd303"
031-fix-and-record,2026-12-24,742eda4,2,sign-off of three revisions (--record),0.921,0.000,0.037,0,0,891665,"hcm_fix on 7 spares and 4 spare buffers, 0 cells changed, 37 nets routed again; SIGNOFF PASS hcm (29), hcm_eco (30), hcm_fix (30); own fix proof undecided"
032-release-1.2,2026-12-24,37b3b8c,2,release sign-off from a clean checkout,0.921,0.000,0.037,0,0,891665,"make signoff SIGNOFF_FLAGS=--release from a fresh clone: SIGNOFF PASS on hcm (30), hcm_eco (31) and hcm_fix (31), own checks and hand-off views of all three, 29 minutes; 17.98 mW"
033-scan-capture,2026-12-24,2d62326,2,scan shift and capture on the routed netlists,,,,,,,"release 1.2 A0 and A1: 8 chains of 1,003 to 1,004, three captures (both clocks, clk alone, sc_clk alone), 0 places wrong; spares 88 free on A0, 86 free and 2 used (cluster 29) on A1; bad copies with spare gates tied low, on sc_clk and the used gate inverted all refused"
034-fix-short-and-setup-spread,2026-12-25,3b52406,2,metal fix final stage (hcm_fix and a scratch layout),0.808,0.000,0.060,0,0,891665,"first-route short: _01918_ and spare_03_low_1 take the Metal2 tracks over B and Y of spare_03_nor2_0; FIX_PIN_ACCESS=1 routes clean at the first attempt; hcm_fix DEF unchanged; of 7,088 worse endpoints 124 are on the fix's loads, the rest on coupling to its 37 nets"
035-netlist-proof,2026-12-24,b466a8a,2,netlist proof of routed netlists,,,,,,,"hcm_eco against hcm and hcm_fix against itself proved in 1.4 and 1.5 s (43,646 points, under 260 MB, 4 threads); one NAND2 made a NOR2 fails with a counterexample in 2.8 s; 1,985 ECO-style edits proved in 1.2 s"
036-release-1.2-rebuild,2026-12-25,37b3b8c,2,release sign-off from a clone of its own commit,0.921,0.000,0.057,0,0,891665,"make signoff SIGNOFF_FLAGS=--release THREADS=4 with no lock beside the clone: DEFs of hcm and hcm_fix equal to run 032 (md5 8842eaf9, 2b1b8d4c); SIGNOFF PASS hcm (29) and hcm_eco (30); hcm_fix's run killed for memory and run again: SIGNOFF PASS (30)"
037-stepping,2026-12-25,6781357,2,sign-off of hcm_fix_eco and hcm_eco at the ECO limits,1.004,0.000,0.037,0,0,891667,"stepping on A1 after four attempts (global route of wired nets, fresh route, guides replaced, guides merged); 1 buffer resized, flow setup 0.808 to 0.898 ns; 30 checks passed, record failed for want of a row"
038-record,2026-12-25,542029f,2,sign-off of four revisions (--record),0.921,0.000,0.037,0,0,891665,"SIGNOFF PASS hcm (29), hcm_eco (30), hcm_fix (30), hcm_fix_eco (30) with the record check recording; rows for hcm_fix_eco written, hcm_eco renewed (setup +1.004 ns, 1 cell resized); masks of hcm and hcm_fix as released"
039-release-1.3,2026-12-25,c7c085b,2,release sign-off from a clean checkout,0.921,0.000,0.037,0,0,891665,"make signoff SIGNOFF_FLAGS=--release THREADS=4 from a fresh clone: hcm and hcm_fix as released (masks check), SIGNOFF PASS hcm (29), hcm_eco (30), hcm_fix (30), hcm_fix_eco (30), own checks, hand-off views of all four and check tests, 66 minutes; 17.98 mW, stepping +1.004 ns"
040-view-corners,2026-12-25,d4d7902,2,hand-off views,,,,,,,"each Liberty view of release 1.3 (run 039) holds its own corner: 218 clock-to-output arcs grow from fast to typical to slow in all four revisions (hcm 2.798 / 3.716 / 5.303 ns at the largest); the check refuses slow delays in a fast view"
041-transition-gap,2026-12-25,4f61212,2,transition of the flow against sign-off (release 1.3 layouts),,,,,,,"pin by pin on hcm, hcm_eco, hcm_fix_eco: sign-off within -4.7% to +6.1% of the flow's slow extraction and up to 17.8% over the nominal one, by net capacitance; B0's 0.741 ns came from the ECO's last reroute of net4404; derivative repair target 0.61 ns"
042-three-lane-trial,2026-12-25,2cd58aa,3,placement of a trial on the base's strip split,0.744,0.000,,,,,"hcm_l3 synthesis 45,217 cells and 9,527 flip-flops; worst placed paths in the lanes' multipliers, sums +0.894 ns or more; clock tree +0.965 ns; no RTL change"
043-derivative-layout,2026-12-25,2cd58aa,3,GDS after four attempts,0.884,0.000,0.050,0,0,1121787,"strips by cell area at the base's densities (563.52 / 448.80 um); 5 then 1 gcell edge over at bank 1's north-west corner until the west channel mouths were held to 40%; routing stage's SRAM chain could not grow in front of its kept driver; flow figures at the final stage"
044-derivative-signoff,2026-12-25,dee1c0a,3,sign-off of hcm_l3 (--record),0.985,0.000,0.052,0,0,1121793,"SIGNOFF PASS hcm_l3 (29) with the record written; first attempt failed gatesim on a source copy made again during the run, and record for want of a row; 26.43 mW, 0.532 ns transition, IR 0.053%, own checks and hand-off check passed"
045-release-1.4,2026-12-25,f635da8,3,release sign-off from a fresh clone beside the lock,0.985,0.000,0.052,0,0,1121793,"make signoff SIGNOFF_FLAGS=--release THREADS=4: the four release 1.3 layouts as released, hcm_l3 as in run 043; SIGNOFF PASS hcm (30), hcm_eco (31), hcm_fix (31), hcm_fix_eco (31), hcm_l3 (30); own checks, hand-off views of all five, the derivative's hand-off check and every check test, 61 minutes"
046-density-release-1.4,2026-12-25,015936d,2/3,sign-off DRC with the kit's density rules on release 1.4's five layouts,,,,,,,"Activ 34.3% (hcm_l3 34.5%), Metal1 to Metal5 26.6 / 17.1 / 20.5 / 19.0 / 8.5%, TopMetal1 11.1%, TopMetal2 0%; 67 windows under 25% on Metal1 to Metal5 (hcm_l3 89); extra rules killed for memory on two runs, density deck complete on all five"
047-fill-extraction,2026-12-25,015936d,2,extraction of hcm_eco with test fill in DEF FILLS and as VSS wiring,,,,,,,"sign-off's engine: FILLS ignored (same SPEF), VSS +11.3% on net4404; router: FILLS +6.6% (floating), VSS +24.4%; neither reads fill drawn in the GDS alone"
048-fill-stage,2026-12-25,c506f28,2/3,fill of hcm_eco / hcm_fix_eco / hcm_l3,,,,,,,"Activ 36.46 / 36.46 / 36.65% with 55,250 / 55,252 / 56,202 decap cells; Metal2 36.86 / 36.87 / 35.41% (aim missed on hcm_l3 after squares, bars, four and nine grids, clock clearance 0.6 and 0 um); first Metal3 pattern 0.26 um apart, mended; fill band check passes; rebuilt GDS byte-identical"
049-timing-with-fill,2026-12-25,c3aa8b9,2/3,own extraction of the filled layouts in five states,0.925,0.000,0.039,,,,"worst states: setup +0.970 / +0.970 / +0.925 ns (grounded), hold +0.040 / +0.039 / +0.043 ns, transition 0.740 / 0.742 / 0.545 ns; first fill put net4404 at 0.756 ns floating and 0.793 ns grounded until nets near the transition limit got a 3 um corridor on every layer"
050-filled-signoff,2026-12-25,c506f28,2/3,sign-off of the filled revisions and their density configurations (working build),0.985,0.000,0.037,0,0,,"SIGNOFF PASS with the release bars on filled hcm_eco (31), hcm_fix_eco (31) and hcm_l3 (30); density configurations open on TM2.c alone, own fill deck clean; Metal2 35.42% on hcm_l3, every other owned layer 36.09% or more; power 18.00 / 18.00 / 26.45 mW, static drop 0.047 / 0.047 / 0.045%"
051-release-1.5,2026-12-25,4e40028,2/3,release sign-off from a fresh clone beside the lock,0.985,0.000,0.037,0,0,1121793,"make signoff SIGNOFF_FLAGS=--release THREADS=4, 2 h 34 min: five DEFs as released and three filled GDS as in run 050; SIGNOFF PASS hcm (30), hcm_fix (31), hcm_eco (31), hcm_fix_eco (31), hcm_l3 (30); density configurations open on TM2.c alone; fill-timing, fill band, own checks, hand-off views, the derivative's hand-off check and every check test passed"
052-tool-rows-again,2026-12-25,fcfc2f9,2/3,density configurations of the filled revisions tried again (DRC alone),,,,,1,,"signoff 1.6d on release 1.5's filled GDS: TM2.c (TopMetal2 at 0%) the only open item in all three, every other density rule and the own fill deck clean; the three tool: rows stay"
053-stamp-race,2026-12-26,6d7a057,2/3,content stamps written by several makes at once,,,,,,,"release procedure of 1.5 stopped in its fill step on a stamp's shared temporary file; each make now writes its own and renames it into place; a reproduction before the fix restarted the base's stages three times over, ten rounds of three makes after it left no error; masks check found the five DEFs and three filled GDS as released"
054-single-port-trial,2026-12-26,ef68e0e,3,placement trial of hcm_sp,0.751,0.000,,,,,"46,023 cells and 9,531 flip-flops; die 2,166.24 x 1,549.80 um inside the 2,200 x 1,575 um slot; placed at the slow corner the fit's sums stay the worst (+0.751 ns, hcm_l3 +0.767 ns) and the SRAM read path gains 1.13 ns (+1.966 against +0.832 ns)"
055-single-port-layout,2026-12-26,2dc97e9,3,routed hcm_sp to GDS in seventeen attempts,1.207,0.000,0.059,0,0,1144589,"global route from 41 edges over to none: channels and their mouths held to lower density, Metal5 over the column open, channel edges on the router's grid, reserves set for the column, placed design routed by congestion alone, ends of the column closed; flow's figures on nominal wires"
056-single-port-signoff,2026-12-26,adf3c81,3,fill and sign-off of hcm_sp (working build),1.304,0.000,0.068,0,0,1144589,"SIGNOFF PASS with the release bars, 30 checks; first layout read +0.829 ns, mended by a higher repair aim; fill timing worst +1.193 ns, +0.055 ns, 0.575 ns; density configuration open on TM2.c and on Metal2 (30.87%) and Metal3 (31.37%) after four fill attempts; 26.75 mW, 0.046% drop; own checks, hand-off check and its bad cases pass"
057-extra-rules,2026-12-26,3391680,2/3,sign-off DRC with the kit's extra rules on the four filled layouts,,,,,0,,"hcm_eco, hcm_fix_eco, hcm_l3 and hcm_sp each PASS, 3 of 3 items, in 5,615 to 6,577 s of DRC at two cores, up to 12.4 GB; no fix needed, released fill checksums unchanged"
058-release-procedure-1.6,2026-12-26,3391680,2/3,release procedure from a fresh clone up to the masks check,,,,,,,"layouts of all six side by side 903 s, fill of four 1,007 s, masks check: five DEFs and three filled GDS as released; hcm_sp's DEF and filled GDS equal to the signed-off working build; stopped in the sign-off step at the end of the session"
059-room-fill,2026-12-26,c0c9b70,3,room fill of hcm_sp's Metal2 and Metal3 (working build),1.136,,0.056,,0,1144589,"setup and hold are timing with grounded fill (router, as judged; shift hold on sign-off's engine); Metal2 30.87 to 40.73% and Metal3 31.37 to 38.36%, every window inside its bounds; density configuration open on TM2.c alone; extra rules, routing and LVS pass on the new fill; fill.gds and DEF the same in two runs"
060-release-1.6,2026-12-26,c0c9b70,2/3,release 1.6 from a fresh clone: make signoff with the release bars,1.304,0.000,0.068,0,0,1144589,"exit 0 in 2 h 50 min (layouts 685 s, fill 1054 s, sign-off 5167 s, fill timing 1479 s, density report 1092 s); SIGNOFF PASS on all six, the four density configurations open on TM2.c alone; five released revisions rebuilt to their checksums, hcm_sp equal to run 059 and listed in signoff/masks.txt; every own check and check test passed; figures are hcm_sp's"
061-register-port-mend,2026-12-26,0d81f0d,2/3,register port mend: ECO stage on both timing ECOs and new layouts of both derivatives (working build),0.973,0.000,0.037,0,0,1162214,"hcm_eco and hcm_fix_eco: 9 cells added and 2 removed on each timing ECO (12 of 46,832 changed with the ECO), 0 router violations, timing, power and area as release 1.6 (+1.004 ns, +0.037 ns, 18.00 mW); hcm_l3 +1.072 ns and hcm_sp +0.973 ns on new layouts; the test fails on every old port in the resets run alone; mutants stopped on the resets run's phase coverage until aimed cases were added; figures recorded again; setup and cell area are hcm_sp's, hold hcm_eco's"
062-release-procedure-1.7,2026-12-26,d9812ff,2/3,release procedure from a fresh clone: stopped in the layouts step,,,,1,,,"hcm_l3 routing stopped on one vertical gcell edge a track over after repair (17 of 16 beside the east strip), also at four threads in the working build; Metal4 keeps 5% and routes clean (flow +0.978 ns); not run again in this session; a trial make ci on 9fe28ee failed only on hcm_sp's generated feed-point header"
063-release-1.7,2026-12-27,310ba3e,2/3,release 1.7 from a fresh clone: make signoff with the release bars,0.973,0.000,0.048,0,0,1162214,"exit 0 in 3 h 48 min (layouts 881 s, fill 1592 s, sign-off 6972 s, fill timing 2006 s, density report 1336 s); SIGNOFF PASS on all six with the release bars, the four density configurations open on TM2.c alone; all twelve files of signoff/masks.txt rebuilt to their checksums; every own check, the derivatives checks after sign-off, and every check test passed; hcm_sp fill with 45% decap cells (Activ 36.22%, Metal1 36.19%); figures are hcm_sp's"
