run,date,commit or state,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,area um2,notes
pnr_place,2026-12-24,f408dc6 with the working tree's flow,place,-348.2,-1391845,,0,,7335,copy of the first synthesis netlist; flow SDC at SS with placement parasitics; trial global route 34% usage; utilization 58.0% of the L
place_restructured,2026-12-24,fbc31df,place,-28.4,-513,,0,,6738,RTL restructured for the trainer push and forward paths; flow SDC at SS with placement parasitics; utilization 56.1% of the L; trial global route 32.8% usage
pnr_gate_clones,2026-12-24,f408dc6 with the working tree's flow,cts (probe),-645.1,-1766231,-128.0,,,,clock gates split into 148 clones fed above the leaves; gated registers moved late; rejected
pnr_cts,2026-12-24,f408dc6 with the working tree's flow,cts,-318.7,,13.5,,,7870,REPAIR_TNS=0; SRAM clocks on own leaf buffers and port buffers; 5164 hold buffers; WNS on the flow SDC read afresh; utilization 59.7%
pnr_grt,2026-12-24,f408dc6 with the working tree's flow,grt,-353.9,-724498,20.0,0,,7907,REPAIR_TNS=0; global-route parasitics; 37.6% usage; 0 antenna violations; 20 slew violations left
pnr_route_trial,2026-12-24,f408dc6 with the working tree's flow,detailed route (running),,,,,6121,,trial on a netlist 350 ps from its clock; 24626 / 6016 / 6121 markers after iterations 0 to 2; 20 to 24 GB; not finished when recorded
place_registered,2026-12-24,8a5bea1,place,0.8,0,,,,6161,slot choice and credit registered; RTL freeze; flow SDC at SS with placement parasitics
full_pass_1,2026-12-24,8a5bea1 with 7a6ff0c's outline; ECO of c144640,"GDS, views and whole signoff run",-28.8,-871.5,-14.0,0,0 after the ECO's detailed route,6888,final reports on extracted parasitics (func); bist setup -128.9 ps; shift hold -143.2 ps; before the ECO -143.6 / -4.5 ps; IR drop 2.44% on VDD; signoff FAIL with slack clocks electrical structure crossings ir record open
cts_trials,2026-12-24,36d7351 (trial script on full_pass_1's place.odb),cts (probe),,,,,,,clock tree options and post-tree balancing compared at SS on placement parasitics; register arrivals 1st to 99th percentile 270-379 ps (stock) to 393-453 ps (balanced); see cts_balanced.rst
full_pass_2,2026-12-24,c0b62be (RTL of f5d5786),"GDS, views and whole signoff run",-10.0,-76.1,-2.4,0,0 after the ECO's detailed route,7233,sign-off figures on the extracted final database; balanced tree (register skew 67.3 ps at SS); port buffers; M9 pairs under the bumps; IR drop VDD 1.39% VSS 1.49%; signoff OPEN on slack (ICG gating -10.0 ps; train_slot hold -2.4 ps) and electrical (two pins at 320.5 ps)
timing_order,2026-12-24,8456760 and c906ad1 (sessions on full_pass_2's final database),timing probe,,,,,,,"one-corner sessions with the parasitics read before the constraints reproduce sign-off's hold (-2.37 ps FF, -1.40 ps SS); the flow had read +6.9 and +7.9 ps with the constraints first"
full_pass_3,2026-12-24,8456760 (make signoff from an empty build folder; ECO scripts of 679e9a3 and c12c4b5),"ECO detailed route (stopped)",-43.2,-1300.0,-2.7,0,"1,850 after the ECO's route (locked legalization)",,"routed clean before the ECO (29,015 to 0 markers); ECO route stopped on DRT-1231 and kept 1,850 markers when retried; no GDS"
full_pass_2_patch,2026-12-24,74eb20f on full_pass_2's ECO output,"GDS, views and whole signoff run",7.1,0,-2.4,0,0 (no wire changed),7233,"149 threshold swaps at SS (func); sign-off: every check passes but slack (hold of train_slot, 5 endpoints)"
corner_arcs,2026-12-24,b9cfe4a with scripts/check_corner_arcs.py (netlists of full_pass_2 and full_pass_2_patch),library probe,,,,,,,"FF RVT XOR/XNOR/HAxp5 carry an extra default non-unate group; no arc untimed at any corner; XNOR2x2_R 2,788 and XOR2x2_R 606 instances in the final layout; RVT XOR/XNOR barred from 987a742"
parasitics_calibration,2026-12-24,"b9cfe4a with scripts/compare_parasitics.py (full_pass_3's grt.odb, route.odb and fill.spef)",timing probe,-23.2,-601,6.6,,,,"fitted layer RC on grt.odb at SS, against -0.4 ps with the platform RC and -43.2 ps extracted; mean endpoint error +16.7 to +0.4 ps; adopted in e395653 with a 20 ps setup margin at global route"
full_pass_3_eco2,2026-12-24,74eb20f (unlocked ECO on full_pass_3's fill.odb),ECO detailed route,,,-2.7,,0 after the second route session,,"first session stopped on DRT-1231 at job_q[74]/SE; second session with net17463's wires removed: 5709/627/423/16/0 markers, 50 min, 24.4 GB; see runs/eco_route_cause.rst"
full_pass_4_cts_stop,2026-12-24,e395653 (make final from an empty folder),cts (stopped),,,,,,,"RSZ-0086 in the leaf balancing: a long-wire buffer not yet legalized lay 0.25 um outside the core; fixed in 529f637"
full_pass_4,2026-12-25,529f637 (make final from an empty folder); make signoff at 978cff6 and 8232a77,"GDS, views, whole signoff run and own checks",14.9,0,0.2,0,0 after the ECO's route,7658,"sign-off: every check passes, slack failed only on the stale pending row (removed in 8232a77); hold +6.2 ps FF func, +0.24 ps FF shift; patch made no setup swap; ECO 20 cells, 194 nets, routed in one session; skew 106.4 ps SS; IR VDD 1.39% VSS 1.53%; see runs/full_pass_4.rst"
release_1_0,2026-12-25,8232a77 on full_pass_4's database (make signoff at 978cff6 with --record; signoff run --release and make signoff at 8232a77),"whole signoff run, release bars",14.9,0,0.2,0,0,7658,"SIGNOFF PASS with --release (28 passed; lock, frozen, antenna, rebuilt, levels, faults N/A); second make signoff SIGNOFF PASS; gatesim 24 of 24; mutants 29/30 and 20/20; coverage 99.6%/99.3%; see runs/release_1_0.rst"
release_1_0_rebuild,2026-12-25,587cc17 (make signoff from a fresh clone on a machine of the same kind),"whole signoff run and own checks",21.6,0,-0.79,0,0 after the ECO's second route session,,"SIGNOFF FAIL on slack alone: hold shift FF -0.8/-0.5/-0.1 ps on u_mbist.fail[2]/[0]/[9] into the hclk status synchronizer; global route differed from full_pass_4 (before repair -9.8/-44.8 ps, 412 hold buffers); ECO route stopped once on DRT-1231 at entry_fill[123]/SI; skew 112.1 ps SS; figures from that run's report; see runs/release_1_0_rebuild.rst"
repeat_test,2026-12-25,587cc17 scripts on full_pass_4's saved inputs; then d3b738f,"synth to grt, each twice",,,,,,,"cts differed in the orientation of 2 hold buffers (optimize_mirroring tie); every other stage the same; without optimize_mirroring place, cts and grt repeat; see runs/repeat_test.rst"
crossing_hold,2026-12-25,ea8e0c7 constraints on full_pass_4's place.odb (cts) and that cts.odb (grt),grt,19.8,0,8.1,,,,"crossing hold at FF after repair 10.4 ps (cts) and 10.2 ps (grt), before -2.2 and -0.3; 2,918 hold buffers at cts and 578 at grt; see runs/shift_hold.rst"
full_pass_5,2026-12-25,8056be8 (make signoff SIGNOFF_ARGS=--record from an empty folder; signoff run --release on the same build),"GDS, views, whole signoff run and own checks",10.2,0,5.6,0,0 after the ECO's route,7666,"SIGNOFF PASS in both (27 and 28 passed); crossing hold shift FF +11.1 ps; ECO 9 cells added, 8 resized, 249 nets, access check cleared 2 nets, routed in one session (72 min, 28.2 GB); skew 91.3 ps SS; 3,583 hold buffers; see runs/full_pass_5.rst"
full_pass_6,2026-12-25,8056be8 (make grt from an empty folder; make signoff from its global route; make signoff SIGNOFF_ARGS=--record on the finished build),"GDS, views, whole signoff run and own checks",10.2,0,5.6,0,0 after the ECO's route,7666,"second clean build of release 1.0.1: every saved database equal to full_pass_5 by content, synthesis to final; 114 of 115 sign-off figures equal (the other is the RTL simulation's run time); SIGNOFF FAIL on record alone without --record (exceptions 17, recorded as 15 at 8056be8), SIGNOFF PASS (27 passed) with it, and the renewed runs/signoff.csv equal to full_pass_5's; detailed route 84 min, ECO route 65 min, 27.1 GB; see runs/release_1_0_1.rst"
tree_flow,2026-12-25,a4e57d2 (cts and grt from full_pass_5's place.odb at eight threads),grt,20.5,0,5.0,0,,,"clk skew at SS on the global-route estimate 37.4 ps (func, bist), 36.5 (shift); worst clock-tree slew 56.3 ps; 565 hold buffers after the tree and 25 at global route, all HB4xp67_ASAP7_75t_R; 54,499 cells; see runs/tree_trials.rst"
tree_flow_route,2026-12-25,a4e57d2 (make route on run tree_flow's global route; make final in progress),route,-28.3,-55.0,2.5,0,0,,"routed in 72 min, 24.6 GB; extracted: clk skew at SS 33.9 ps (func, bist), 33.4 (shift), mean insertion 311.6 ps, worst slew at every tree pin 54.1 ps, all nine mode and corner pairs pass check-clocks; hold at FF +2.5 ps, none under 0; 590 hold buffers; setup figures are the flow's constraints before the ECO; see runs/tree_trials.rst"
tree_flow_final,2026-12-25,a4e57d2 (make final on run tree_flow; signoff run --only slack clocks electrical),final,15.2,0,2.8,0,0 after the ECO's route,,"trial build from full_pass_5's placement, not a clean build; SIGNOFF PARTIAL with slack, clocks and electrical passed (hold +2.8 ps FF, +5.8 TT, +9.4 SS); clk skew 33.7 ps SS, 28.2 TT, 27.9 FF; worst tree-pin slew 54.1 ps; 590 hold buffers; 54,510 cells; SLVT 0.6%; ECO 11 cells, 103 nets; see runs/tree_trials.rst"
latch_tree,2026-12-25,1177b43 (make grt from an empty folder at eight threads),grt,-12.5,-20.8,5.0,0,,,"the lockup latch moved to clknet_4_6__leaf_clk_arm at the tree stage: on the estimate it opens 9.2 ps (tree) and 9.8 ps (grt) after the register mean instead of 36.6 and 37.3 ps; register skew at SS on the grt estimate 42.8 ps (37.4 at b5b3d72); a second HB4xp67 on fetch_history[21] took setup to -12.5 ps; move taken out again in 2ab92f2; see runs/tree_trials.rst"
full_pass_7,2026-12-25,b5b3d72 (make signoff SIGNOFF_ARGS=--record from an empty folder; signoff run --release on the same build),"GDS, views, whole signoff run and own checks",15.2,0,2.8,0,0 after the ECO's route,7429,"release 1.1: SIGNOFF PASS (27 passed); every project check passed; 3 h 0 min; placement equals full_pass_5's, every later database equals tree_flow's; clk register skew SS 33.7 ps (sign-off clock_skew 51.7 ps with the lockup latch); 590 hold buffers (317 scan, 273 port input); 54,510 cells; 104.6 mW at TT (estimate); IR VDD 1.39%, VSS 1.55%; hand-off timing 0.00 ps from the final reports in nine mode and corner pairs; see runs/release_1_1.rst"
eco_latch,2026-12-25,7df7f73 (the ECO latch move) on full_pass_7's fill.odb (make final in a build folder with copies of full_pass_7's databases through fill),final,15.2,0,2.8,0,0 after the ECO's route,,"lockup latch moved to clknet_4_6__leaf_clk_arm in the ECO: it opens at 322.4 ps at SS, 10.0 ps after the register mean (348.4 ps before); register clocks unchanged; sign-off clock_skew_ns 33.7 ps (51.7 before); signoff --only slack,clocks,electrical,power passed; then make signoff at 7df7f73 on that build: SIGNOFF PASS (28 passed, record among them), every project check passed; 107 nets rerouted, route clean in one session"
full_pass_8,2026-12-26,f4a4b8e (make signoff SIGNOFF_ARGS=--record from an empty folder with an empty home; signoff run --release on the same build),"GDS, views, whole signoff run and own checks",15.2,0,2.8,0,0 after the ECO's route,7429,"release 1.1.1: SIGNOFF PASS (27 passed), release run SIGNOFF PASS (28 passed, 16 min); every project check passed; 3 h 21 min beside trials; every database equals full_pass_7's through fill and eco_latch's for the ECO and final (scripts/db_content.py); sign-off clock_skew_ns 33.7 ps with the lockup latch (51.7 in 1.1); hand-off timing 0.00 ps in nine pairs; see runs/release_1_1_1.rst"
perf_measure,2026-12-26,dbf8e2f (eco_latch's final database timed at CORE_PERIOD_PS=937; signoff --only slack clocks),final,-119.8,-163848,2.8,0,,7429,"release 1.1's routed layout at 937 ps: 2,495 failing endpoints in func at SS, 2,330 in bist; worst u_trainer.l3_ota_q to u_ub.g_entry[9].word_q[26]; sign-off period_ns 0.937 and clocks pass; see runs/performance_bin_measure.rst"
perf_base,2026-12-26,780fd81 (make grt from an empty folder at four threads),grt,-97.9,-1225,5.0,0,,,"release 1.1's RTL and flow at 937 ps: placement -23.6 ps, tree after repair -136.8 ps (hold repair spent setup); at global route port inputs with hold buffers limit (fetch_history -97.9, train_* -53.1); 561 hold buffers, 141 port-input ones under +20 ps setup; register skew 71.9 ps; see runs/performance_bin_attempts.rst"
perf_attempt1,2026-12-26,55452e3 (make grt from an empty folder at four threads),grt,10.7,0,5.1,0,,,"shorter RTL in trainer, update buffer, compare, index and arbiter; hold repair keeps setup at each stage's aim; port-capture registers on early leaves; leaves moved for skew: placement -27.2 ps, tree -33.2 ps, global route +10.7 ps TNS 0; 697 hold buffers (401 scan, 281 port input), none on a port path under +20 ps; register skew 47.9 ps, clock slew 65.6 ps at clkbuf_macro_10/A; not routed (under +20 ps); see runs/performance_bin_attempts.rst"
perf_region,2026-12-26,6b8c833 (make grt from an empty folder at four threads),grt,16.6,0,4.3,0,,,"region correction selects last in the trainer (equivalence proof against 4a3b111): placement -0.4 ps, tree -0.6 ps, global route +16.6 ps; 200 endpoints under +25 ps, 139 from u_trainer.l3_even_q; new survivor written_q stuck at 0 (mutants 28 of 30, 20 of 20 with both benches); see runs/performance_bin_attempts.rst"
perf_tree2,2026-12-26,d520562 (make grt at four threads from perf_attempt1's placement),grt,3.7,0,5.2,0,,,"SRAM feeds get a tree buffer of their own at the tapped leaf's driver: worst clock-path slew 49.4 ps (65.6 before), register skew 47.1 ps, with the latch 53.3 ps, mean insertion 358.5 ps; 77 leaves delayed one BUFx2 for setup; setup 7 ps worse than perf_attempt1 after repair, not traced; see runs/sram_feeds.rst"
perf_attempt2,2026-12-26,15f4ba3 (tree and global route at eight threads from perf_region's placement),grt,19.0,0,1.1,0,,,"region correction selecting last and the SRAM feeds' own buffers together: tree +0.3 ps, global route +19.0 ps TNS 0; 586 hold buffers (309 scan, 277 port input); register skew 63.7 ps at global route, port registers 47.9 ps from the mean (allowed 46.9), tree-clocks fails; clock slew 54.6 ps; not routed; see runs/performance_bin_attempts.rst"
perf_attempt3b,2026-12-26,2864b77 with outlier rehang at 15 ps and 80 um and a rehang capacity of 14 (tree and global route at four threads from perf_region's placement),grt,-0.2,-0.2,5.0,0,,,"late registers of gated branches rehung on balanced leaves up to 80 um off: register skew 49.6 ps at the tree and 50.3 ps at global route, port registers 24.3 ps from the mean, but clock-path slew 78.4 ps at the tree stage; setup +20.1 ps after repair and -0.2 ps on one endpoint after the last incremental route; rejected; see runs/performance_bin_attempts.rst"
perf_attempt3c,2026-12-26,5e49b51 (tree and global route at eight threads from perf_region's placement),grt,18.6,0,5.1,0,,,"late registers with no balanced leaf in reach get leaves of their own on earlier taps: register skew 43.4 ps at the tree and 45.6 ps at global route, port registers 17.9 ps from the mean, clock-path slew 56.0 ps, make tree-clocks passes; 588 hold buffers; setup 1.4 ps under the +20 ps routing bar; see runs/performance_bin_attempts.rst"
full_pass_9,2026-12-26,"beb5e9f for the flow (make signoff SIGNOFF_ARGS=--record from an empty folder with an empty home); 46bb990 for sign-off (make signoff in the same folder, no stage rebuilt; signoff run --release on the same build)","GDS, views, both bins' signoff runs and own checks",14.1,0,3.4,0,0 after the ECO's route,7745,"release 1.2: performance bin (937 ps) SIGNOFF PASS (27 passed), efficiency bin (1,072 ps) SIGNOFF PASS (27 passed), release run at 937 ps SIGNOFF PASS (28 passed, 21 min); at beb5e9f the performance bin failed power and ir since the workload ran at 1.072 ns; global route +18.6 ps (as perf_attempt3c), ECO +15.7 ps, final +14.1 ps at SS at 937 ps and +149.1 ps at 1,072 ps; 589 hold buffers (312 scan, 277 port input, none on a fetch or training path under +20 ps); sign-off clock_skew_ns 45.2 ps; SLVT 2.8%; 113.4 and 105.5 mW; see runs/release_1_2.rst"
full_pass_10,2026-12-27,"d708c30 for the flow through fill (make signoff SIGNOFF_ARGS=--record from an empty folder); 5ea1b98 for the ECO and 9e12adf for the patch stage and later, in the same folder; final, views, both bins' signoff run --record, the release run and the project checks by hand","GDS, views, both bins' signoff runs and own checks",13.2,0,2.2,0,0 after the ECO's route,7814,"not released: SIGNOFF PASS in both bins and in the release run at 937 ps (28 passed), but make check-clocks fails at SS (clock-path slew 62.2 ps at early-leaf buffer inputs against 60) and sign-off clock_skew_ns reads 56.9 ps against the planned 50; bist_start against a command and M8 over the whole upper arm (five pairs); global route +19.2 ps, ECO +15.1 ps, final +13.2 ps at SS at 937 ps; the ECO left three port-input hold endpoints (repair_timing RSZ-0064) until 5ea1b98, and the route after it one at -3.6 ps at FF until 9e12adf's swaps (+2.2 ps); 643 hold buffers; SLVT 3.9%; 113.5 mW; drop 1.57/1.60%; see runs/full_pass_10.rst"
full_pass_11,2026-12-27,"41632ca (make signoff SIGNOFF_ARGS=--record in full_pass_10's folder: the patch stage and later rebuilt, earlier stages unchanged by content)","GDS, views, both bins' signoff runs and own checks",13.2,0,3.3,0,0 after the ECO's route,7814,"not released: SIGNOFF PASS in both bins (27 passed each) and in the release run at 937 ps (28 passed), every check of make signoff passed (check-clocks: slew 53.3 ps at SS, register skew 46.6 ps; sign-off clock_skew_ns 46.6 ps), but make port-hold-buffers on the final layout (run by hand) read hold26997 on fetch_history[9] at +17.7 ps of setup, under +20 ps (17.4 ps on full_pass_10's layout); the clock patch made 4 slew and 12 skew swaps to SLVT; see runs/release_1_3.rst"
full_pass_12,2026-12-27,"12c7af3 (make signoff SIGNOFF_ARGS=--record in full_pass_10's folder: the patch stage and later rebuilt, earlier stages unchanged by content; signoff run --release on the same build)","GDS, views, both bins' signoff runs and own checks",13.2,0,3.3,0,0 after the ECO's route,7814,"release 1.3: performance bin (937 ps) SIGNOFF PASS (27 passed), efficiency bin (1,072 ps) SIGNOFF PASS (27 passed, setup +148.2 ps), release run at 937 ps SIGNOFF PASS (28 passed); check-clocks passes (clock slew 53.3 ps at SS, register skew 46.6 ps); the patch stage made 3 hold swaps at FF, 4 slew and 12 skew swaps on the clock tree and 6 swaps on three fetch and training paths through hold buffers; port-input hold buffers: worst setup +25.9 ps in the final layout; hold +3.3/+8.1/+12.6 ps at FF/TT/SS; 643 hold buffers; SLVT 3.9%; 113.5 and 105.6 mW; drop 1.57/1.60%; see runs/release_1_3.rst"
