run,date,level,stage reached,setup WNS ps,TNS ps,hold WNS ps,overflow,DRC count,cell area um2,commit/notes
synth-1,2026-12-23,ctt_slice,synthesis,-12.3,-12.3,,,,5317.9,"first synthesis at SEGMENTS = 4: 11,263 cells; ideal clocks, unbuffered nets (runs/synthesis.rst)"
synth-1,2026-12-23,ctt_top,synthesis,-40.6,-542.7,,,,13174.5,"first synthesis: 42,754 cells, slices as black boxes (runs/synthesis.rst)"
synth-2,2026-12-24,ctt_top,synthesis,-171,,,,,,"clock gating and shortened paths: 34,840 cells (runs/synthesis.rst)"
place-1,2026-12-23,ctt_slice,placement,128.9,0,-8.2,0.0998,,2515.1,"first floorplan and placement, 53.0% starting utilization (on 3aa64f0)"
place-1,2026-12-23,ctt_top,placement,107.7,0,0.5,0.0995,,9009.6,"6:1 die, -188.7 ps before setup repair, 22,117 cells resized (on 3aa64f0)"
place-2,2026-12-24,ctt_top,placement,36.1,0,-7.1,,,,"5:1 die 570.240 x 113.940 um, -166.3 ps before repair (runs/top_place.rst, on f765e96)"
slice-layout-1,2026-12-23,ctt_slice,sign-off,137.1,0,7.9,0,0,2792.5,"on 4f029a4 with the layout uncommitted; sign-off FAIL: unread inputs, 18 unbuffered inputs, ring crossings unlisted, IR 1.54 %, no record"
slice-layout-2,2026-12-23,ctt_slice,sign-off,142.3,0,8.4,0,0,2798.2,"port buffers, M5 straps over the register files, crossings and unread inputs listed; sign-off FAIL on the record alone; IR 0.64 % over ideal pins"
slice-layout-3,2026-12-24,ctt_slice,sign-off,152.5,0,8.0,0,0,2798.2,"feed points where the top's M7 straps cross the pins (1.61 % before), M6 pins on every fifth group; SIGNOFF PASS, IR 0.68 %"
top-layout-1,2026-12-24,ctt_top,detailed route (stopped),51.3,,7.2,0,150,,"global-route figures, scan off; memories clocked with their registers (7,359 hold buffers) and a flat 0.15 adjustment: the route held near 150 markers for six iterations and was stopped (runs/top_layout.rst)"
top-layout-2,2026-12-24,ctt_top,sign-off (partial),70.9,0,12.1,0,17,8837.9,"memory clocks four levels up, M2/M3 adjustments, pin-column strips, port buffers in the ECO; markers at slice pins only; no drc; FAIL electrical slew (431 ps), 4 scan_out ports unbuffered, IR (runs/top_layout.rst)"
top-grid-1,2026-12-24,ctt_top,placement (grid trials),,,,,,,"grid and pad trials on the placed top in the open solver with sign-off's resistances: 11.60 % base, 1.71/1.77 % for the chosen M7 over the slices; 1.17/1.36 % on the new floorplan (runs/top_grid.rst)"
top-layout-3,2026-12-24,ctt_top,detailed route,,,,,1602,,"abstract windows round each pin, halo 2.16 um, channel at 50 %: 1,300 markers at the slices' west edges, 300 in the east field (runs/top_layout_2.rst, run A)"
top-layout-4,2026-12-24,ctt_top,detailed route,,,,,1944,,"M1 to M3 and M5 keep-outs to the slice edges, windows kept: wires entering between the windows (run C)"
top-layout-5,2026-12-24,ctt_top,ECO,15.4,0,-17.8,,2,,"pin bands in the abstract (2 markers after route); ECO made 53 tree drivers stronger: gated branches moved, hold -17.8 ps on west-strip scan paths (run E2)"
top-layout-6,2026-12-24,ctt_top,sign-off,2.8,0,7.2,0,2,8663.8,"no tree changes in the ECO; sign-off FAIL: 48 end-of-line markers at the pin bands, M6.S.2 beside a slice supply pin, 2 slow pins at 222 ps; IR 1.17/1.39 % passes (run E3)"
top-layout-7,2026-12-24,ctt_top,sign-off,73.4,0,7.2,0,0,8722.6,"pin bands of 0.144 um, M6 strips round the supply pins, ECO slew rounds (12, 5, 0 pins); SIGNOFF PASS, 29 checks, IR 1.17/1.40 %, 339.1 mW"
slice-layout-4,2026-12-24,ctt_slice,sign-off,107.4,0,8.6,0,0,2787.6,"tree aimed at 60 ps (56.5 ps at SS on the morning build, 65.0 ps on 4 memory clock buffers on the fresh clone), M6 strips of the abstract with a spacing width; SIGNOFF PASS on a fresh clone with --record (runs/clock_slew.rst)"
top-buses-A1,2026-12-24,ctt_top,detailed route (stopped),111.0,,6.2,,61,,"abstract with open reserved tracks: 3,225/2,044/3,631/1,738 um of M6 over slices 0-3 at global route; 61 markers after 32 min, stopped (runs/top_buses.rst)"
top-buses-A6,2026-12-24,ctt_top,ECO (failed),114.0,0,5.9,,66,,"repeaters in the channels and at both strip edges, heights spread, chains kept from repair: about 14,000 um of M6 over each slice; ECO clock-pin buffers and hold padding: 35,828 markers"
top-buses-A8,2026-12-24,ctt_top,detailed route,41.6,,5.5,,856,,"heights halfway between the pins and the even spread: 856 markers, most in the east field"
top-buses-A9,2026-12-24,ctt_top,ECO (failed),118.0,,6.0,,46,,"no repeaters at the east strip's edge, tree aim 40 ps: route 46 markers; routed M6 over slices 10,214/13,511/12,991/3,793 um; ECO route 3,224 markers, final stopped"
top-buses-A10,2026-12-24,ctt_top,global route (gate),-98.8,,3.3,,,,"reorder field capped at 62% on the fresh clone: overflow halved, setup -98.8 ps at the route gate; taken out"
top-ports-B1,2026-12-24,ctt_top,ECO (failed),26.4,,7.6,17656,55,,"port buffers at placement, slice with halfway memory buffers: route 50 markers, ECO 55 (M6 over wheel banks 1 and 3 and the reorder field); not kept (runs/top_buses.rst section 7)"
top-ports-B2,2026-12-24,ctt_top,detailed route (failed),100.3,,6.0,20682,1838,,"port buffers at placement, slice with memory clock repeaters: west strip at 90 to 100% after the clock stage, route 1,838 markers there; not kept"
slice-clock-C1,2026-12-24,ctt_slice,final (flow),88.9,0,9.2,,0,,"memory clock buffers halfway to the feed's driver: 12 pins over 60 ps at SS on the flow's extraction, up to 77.7 ps at the memory pins; not kept (runs/clock_slew.rst)"
slice-clock-C2,2026-12-24,ctt_slice,sign-off,118.0,0,6.1,0,0,,"repeater for memory clock buffers over 20 um from their feed, tree aimed at 50 ps: SIGNOFF PASS (29 checks, copy of the fresh clone's build), clock slew 54.1 ps at SS"
clean-slice,2026-12-24,ctt_slice,sign-off,118.0,0,6.1,0,0,2793.4,"fresh clone of d759e17, memory clock repeaters, tree at 50 ps: SIGNOFF PASS with --record (28 checks); clock slew 54.1 ps at SS (runs/signoff_slice.rst)"
clean-top-route,2026-12-24,ctt_top,detailed route,147.4,,6.0,,2,,"fresh clone of 80c1902: 97 inputs and 4 slice outputs buffered at the clock stage; route 2 markers between the wheel banks (runs/top_buses.rst section 8)"
clean-top-eco-1,2026-12-24,ctt_top,ECO (failed),,,,,1149,,"ECO without the route stage's global-routing settings: 120 cells changed, 1,149 markers after its first detailed route; stopped"
clean-top-eco-2,2026-12-24,ctt_top,ECO,142.2,,2.7,,2,,"ECO with the route stage's layers and adjustments (2830ef4): 3 markers after its first route, 2 after three slew rounds"
clean-top-signoff-1,2026-12-24,ctt_top,sign-off (failed),147.6,0,1.6,0,2,8780.6,"make signoff on the fresh clone of d759e17: drc 2 markers of M5.S.2 at slice 0's south edge, routing failed only on the stale pending row"
clean-top-signoff-2,2026-12-24,ctt_top,sign-off,148.0,0,1.6,0,0,8780.6,"final stage keeps the top's wires off the slice's own edge metal (cbb083a, 17 nets routed again): SIGNOFF PASS with --record (29 checks) (runs/signoff_top.rst)"
clean-5282b2d-slice,2026-12-24,ctt_slice,sign-off,124.1,0,7.7,0,0,2840.7,"fresh clone of 5282b2d (bus inputs at 850 ps): SIGNOFF PASS (28 checks); tree 66.3 ps at SS on sign-off's parasitics, over 60 (runs/slice_budgets.rst section 3)"
clean-5282b2d-top,2026-12-24,ctt_top,sign-off,163.0,0,5.6,0,0,8934.8,"same clone: SIGNOFF PASS (29 checks); slice budgets 3 of 104 broken, 447 top pins moved by the pin placer, bus table stale (runs/slice_budgets.rst section 3)"
slice-eco-bufx24,2026-12-24,ctt_slice,sign-off (failed),114.3,0,2.7,0,0,2841.1,"ECO making tree buffers over 55 ps BUFx24: tree still 64.4 ps at SS and 60.7 at TT; record check failed on the changed layout; taken out (runs/slice_budgets.rst section 4.3)"
slice-tree-40,2026-12-24,ctt_slice,GDS,105.7,,8.8,,,,"tree aimed at 40 ps: worst clock pin 59.8 ps at SS on the flow's extraction"
slice-tree-35,2026-12-24,ctt_slice,GDS,93.7,,7.9,,,,"tree aimed at 35 ps: worst clock pin 57.9 ps at SS on the flow's extraction; kept"
top-eco-budgets,2026-12-24,ctt_top,sign-off,160.5,0,5.7,0,0,8934.9,"ECO with the slice-budget step on a copy of 5282b2d's route: 3 cells stronger, 14 delay cells, 2 router markers; SIGNOFF PASS (30 checks), slice budgets 0 of 104 broken, flat hold +4.6 ps (runs/slice_budgets.rst section 4.1)"
clean-9b8830f-slice,2026-12-24,ctt_slice,sign-off,109.7,0,7.5,0,0,2828.4,"fresh clone of 9b8830f, tree at 35 ps: SIGNOFF PASS with --record (28 checks); clock slew 57.5 ps at SS (runs/slice_budgets.rst section 5)"
clean-9b8830f-top,2026-12-24,ctt_top,sign-off (failed),116.5,0,6.3,0,0,8937.7,"same clone: electrical fails on 5 pins at 255.1 ps slew in the reorder field; slice budgets 1 of 104 (reset of slice 3 at 311.2 ps); tree 61.5 ps on one pin; pin order held (runs/slice_budgets.rst section 5)"
top-reset-fields,2026-12-24,ctt_top,final (failed),,,6.0,,26338,,"c063233, reset registers in fields below the slice pins: route 3,459 markers, ECO 26,338, final extraction stopped on 4,419 faults; reverted (runs/slice_budgets.rst section 6)"
top-eco-rounds,2026-12-25,ctt_top,final,130.0,0,6.8,,2,8940.1,"6428570 ECO on the route of the unchanged placement (ECO at 7 threads): slew rounds 19/7/8/7/4/0 pins over 180 ps, marked nets 0/8/4/0/2/0; 2 markers between wheel banks; sign-off electrical 13 of 13 (runs/top_closure.rst section 1)"
top-reset-move,2026-12-25,ctt_top,final (failed),123.9,,,,23,,"reset registers moved below the slices after the first placement: route 55 markers at the pin edge of wheel bank 3, ECO 23 markers and one pin at 246.6 ps, final extraction stopped on 31 faults; not committed (runs/top_closure.rst section 2.1)"
top-reset-halo,2026-12-25,ctt_top,final,84.0,0,6.5,,2,8811.6,"the move with a 3.24 um pin-side halo on the wheel banks (6 threads): route 2 markers, ECO closed in one round; committed as a1ae625 (runs/top_closure.rst section 2.2)"
clean-5a98504,2026-12-25,both,ECO (stopped),,,,,,,"fresh clone of 5a98504: slice SIGNOFF PASS, stopped in the top's ECO to start the run of a1ae625 (runs/top_closure.rst section 3.1)"
clean-a1ae625-slice,2026-12-25,ctt_slice,sign-off,109.7,0,7.5,0,0,2828.4,"fresh clone of a1ae625, 8 threads, 47 minutes for the whole make signoff: SIGNOFF PASS with --record (28 checks); clock slew 57.5 ps at SS (runs/top_closure.rst section 3.2)"
clean-a1ae625-top,2026-12-25,ctt_top,sign-off,91.2,0,5.5,0,0,8811.6,"same clone: SIGNOFF PASS with --record (29 checks); tree 52.2 ps at SS; flat hold -5.4 ps at FF on clk_core from scan_in[1]; slice budgets 1 of 104 (east_out of slice 3 at -41.7 ps, min -40); resets within 224.7 ps (runs/top_closure.rst section 3.2)"
top-balance,2026-12-25,ctt_top,final,169.9,0,6.3,,2,,"8884a3a on the placement of a1ae625: slice views with max_clock_tree_path at the middle for the tree builder; ECO routes a clock net under its rule again without it; partial sign-off slack, electrical, clocks pass; flat hold +15.0/+11.3/+6.2 ps; 104 of 104 slice budgets (runs/top_balance.rst section 2)"
top-balance-chain,2026-12-25,ctt_top,final,,,,,2,,"the same with tree-cell inputs buffered each round: five buffers in a chain on one leaf feed, late spread 98.4 ps at SS; not committed (runs/top_balance.rst section 2.2)"
clean-77efaae,2026-12-25,both,sign-off,187.4,0,6.3,0,0,,"fresh clone of 77efaae, 50 minutes: all 12 steps pass, both SIGNOFF PASS; port-register skew 34.6 ps at SS behind a trunk repeater, over the datasheet's 30 (runs/top_balance.rst section 3)"
top-repeater,2026-12-25,ctt_top,final,133.8,0,5.5,,2,,"tree loads back ahead of the clock-net repeaters: late spread 16.9 ps at SS, port skew 7.8 ps, flat hold +5.6 ps at FF; committed as afa4db7 (runs/top_balance.rst section 4)"
clean-afa4db7-slice,2026-12-25,ctt_slice,sign-off,109.7,0,7.5,0,0,2828.4,"fresh clone of afa4db7, 8 threads, 39 minutes for the whole make signoff: SIGNOFF PASS with --record (28 checks) (runs/top_balance.rst section 5)"
clean-afa4db7-top,2026-12-25,ctt_top,sign-off,157.1,0,5.5,0,0,8844.4,"same clone: SIGNOFF PASS with --record (29 checks); all 12 steps of make signoff pass; flat hold +5.6 ps at FF; port skew 7.8 ps (runs/top_balance.rst section 5)"
hold-scan-order,2026-12-25,ctt_slice,clock tree,,,,,,,"hold ends under 6 ps before repair on scan inputs 273 -> 40 with chains by clock gate; clock-stage hold buffers 1,455 -> 1,192, 684 with delay cells (runs/recovery.rst section 3.1)"
hold-margins,2026-12-25,ctt_slice,final,116.9,0,5.1,,0,,"margins 3/5 ps, padding off: 469 hold cells against 1,601 at 6/8 ps with padding (runs/recovery.rst section 3.1)"
top-gate-chains,2026-12-25,ctt_top,route,,,,20,2,,"chains by gate, padding off: route stage in 28 s; 2 M4 markers between the wheel memories (runs/recovery.rst section 3.2)"
top-wheel-gap,2026-12-25,ctt_top,route,,,,113,0,,"wheel memories 0.7 um apart: 0 markers (runs/recovery.rst section 3.2)"
top-stitch-late,2026-12-25,ctt_top,route,,,,139,0,,"chains stitched after the last placement: 200 mm of scan wire, not kept (runs/recovery.rst section 3.2)"
top-adjust,2026-12-25,ctt_top,route,,,,8,0,,"M2 0.3, M3 0.15: 889 hold, 4,718 slew cells at route (runs/recovery.rst section 3.2)"
top-scan-en-clusters,2026-12-25,ctt_top,route,,,,6,0,,"scan_en in clusters of 100: slew -344, hold +306 cells; not kept (runs/recovery.rst section 3.2)"
top-um-columns,2026-12-25,ctt_top,route,,,,9,0,,"chain columns in um: 19.5 mm of scan wire, 3,995 slew cells, 3,514 setup cells (runs/recovery.rst section 3.2)"
top-scan-held,2026-12-25,ctt_top,route,187.3,0,1.0,19,0,,"setup repair with scan held at 0: 701 setup, 3,978 slew, 879 hold cells at route (runs/recovery.rst section 3.2)"
top-m6-gap,2026-12-25,ctt_top,route,,,,4,0,,"M6 cut 1 um short of the slices: 4 gcell edges over after repair (runs/recovery.rst section 3.2)"
repeat-8afbca5,2026-12-25,both,final,,,,,0,,"two fresh clones of 8afbca5 on 8 and 4 cores: all 12 stage DEFs the same (runs/recovery.rst section 4)"
clean-ee8adc0-slice,2026-12-25,ctt_slice,sign-off,122.2,0,5.8,0,0,2620.3,"fresh clone of ee8adc0 (layouts of 3a63863), 8 threads, 36 minutes for the whole make signoff: SIGNOFF PASS with --record (28 checks); 588 hold-repair cells (runs/recovery.rst section 5)"
clean-ee8adc0-top,2026-12-25,ctt_top,sign-off,214.3,0,4.2,4,0,8083.2,"same clone: SIGNOFF PASS with --record (29 checks); all 12 steps of make signoff pass; flat setup +131.1, hold +4.2 ps; tracker hold-repair cells 3,618, top slew-repair 4,115; release runs passed (runs/recovery.rst sections 5 and 6)"
repeat-3a63863,2026-12-25,both,sign-off,,,,,0,,"second build on 4 cores: same DEF at every stage as the clean run; make signoff at 5058ca5 passed all 12 steps, records 31 of 31 and 32 of 32 (runs/recovery.rst section 4)"
eco-slice-1,2026-12-25,ctt_slice,sign-off,121.1,0,6.4,,0,2664.3,"first patch of the 1.1 slice (0b2852e): every check passed but frozen, whose 52 removed cells were not yet listed, and record; frozen passed once listed (runs/eco_1_2.rst section 5)"
eco-slice-2,2026-12-25,ctt_slice,sign-off,122.9,0,6.8,,0,2667.4,"patch in three rounds with the clone of clkbuf_3_4__f (cb46464): every check passed but record; worst tree pin 57.7 ps at SS (runs/eco_1_2.rst section 2)"
eco-top-1,2026-12-25,ctt_top,sign-off,214.3,0,4.2,,0,8136.4,"top patch from the 1.1 DEF (cb46464): grid and ir failed on open supply pins of the new fill and spare cells, levels on the slice's unrecorded run; frozen passed (runs/eco_1_2.rst section 3)"
repeat-54899b2,2026-12-25,both,patch,,,,,0,,"fresh clone of 54899b2 on 4 layout threads: the same DEF as the 8-thread build at all 14 stages, the patch stages among them (runs/eco_1_2.rst section 6)"
clean-aaf9394-slice,2026-12-25,ctt_slice,sign-off,122.9,0,6.8,,0,2667.4,"fresh clone of aaf9394, 8 threads, 28 minutes for the whole make signoff: ctt_slice_eco SIGNOFF PASS with --record (28 checks); frozen 499 added, 52 removed, 0 resized or moved; worst tree pin 57.7 ps at SS (runs/eco_1_2.rst section 6)"
clean-aaf9394-top,2026-12-25,ctt_top,sign-off,214.3,0,4.2,,0,8136.4,"same clone: ctt_top_eco SIGNOFF PASS with --record (29 checks); all 14 steps of make signoff pass; flat setup +123.5, hold +4.2 ps; tracker hold-repair cells 3,826; 540 spares; layouts equal the 4-thread build of 54899b2 at all 14 stages (runs/eco_1_2.rst section 6)"
release-956804b,2026-12-25,both,sign-off,,,,,0,,"signoff run --release on the clean run's layouts of aaf9394 with the records of 956804b: ctt_slice_eco PASS (29 checks, record 31 of 31), ctt_top_eco PASS (30 checks, levels 1 of 1, record 32 of 32) (runs/eco_1_2.rst section 6)"
metal-1-3-slice,2026-12-25,ctt_slice,metal-only ECO,93.3,0,8.1,,0,2667.4,"flow's figures of the metal stage on the 1.2 patch database: 8 spares of cluster 1 rewired by eco/duplicates_halves.txt, 7 nets' wires taken off, 0 router markers; worst setup through the clears 510.0 -> 497.4 ps, hold 41.4 -> 44.6 ps (runs/eco_1_3.rst section 3)"
clean-296ec72-slice,2026-12-25,ctt_slice,sign-off,122.9,0,6.8,,0,2667.4,"fresh clone of 296ec72, lock beside, 8 threads, 28 minutes for all 19 steps of make signoff: ctt_slice_metal SIGNOFF PASS with --record (29 checks); frozen 0 added, removed, resized or moved, 18 nets rerouted; worst tree pin 57.8 ps at SS (runs/eco_1_3.rst section 6)"
clean-296ec72-top,2026-12-25,ctt_top,sign-off,214.3,0,4.2,,0,8136.4,"same clone: ctt_top_metal SIGNOFF OPEN, 29 checks pass, frozen open as a tool row (DEF equal to 1.2's); flat setup +123.5, hold +3.9 ps; layouts equal a 4-thread build at all 16 stages (runs/eco_1_3.rst section 6)"
clean-2193b29-slice,2026-12-26,ctt_slice,sign-off,122.9,0,6.8,,0,2667.4,"fresh clone of 2193b29 (layout inputs of 296ec72) on a replaced machine, lock beside, 8 threads, CI beside it, 1,945 s for all 19 steps of make signoff: ctt_slice_metal SIGNOFF PASS with --record (29 checks), runs/signoff.csv unchanged; compare-1.1 and compare-1.2 pass (runs/eco_1_3.rst section 8)"
clean-2193b29-top,2026-12-26,ctt_top,sign-off,214.3,0,4.2,,0,8136.4,"same clone: ctt_top_metal SIGNOFF OPEN, 29 checks pass, frozen open as a tool row, retried with sign-off 1.6d with the same stop; flat setup +123.5, hold +3.9 ps (runs/eco_1_3.rst section 8)"
release-2193b29,2026-12-26,both,sign-off,,,,,0,,"signoff run --release on the layouts of the clean run of 2193b29: ctt_slice_metal PASS (30 checks, record 31 of 31, 456 s); ctt_top_metal FAIL on frozen alone (30 passed, levels 1 of 1, record 32 of 32, 1,722 s) (runs/eco_1_3.rst section 8)"
slot-table-slice,2026-12-26,ctt_slice,final,97.7,0,8.1,,0,,"armed slot of every context in the slice, as a filter before the arbiter: 15,919 synthesized cells and an outline of 98.496 x 99.900 um from the cell area, over the die limit of 7,900 um2; dropped (runs/release_1_4.rst section 2)"
slot-table-top,2026-12-26,ctt_top,global route,,,,"54% of the die over",,,"armed slot of every context in the wheel: 46,534 synthesized cells with two row buffers (bound 45,000), 43,107 with one; the east strip held 6,784 um2 of cells and global routing stopped with GRT-0116, 10,379 nets across the wheel's west edge; dropped (runs/release_1_4.rst section 2)"
working-5b8d3d2,2026-12-26,both,sign-off,139.1,0,0.7,,0,,"working build with released arms, queue clears and armed flags: both levels SIGNOFF PASS; flat hold at FF first -4.1 ps on cpl_data and u_slice0 east_out 601.5 ps against 600, then +0.7 ps and 559.6 ps with the top ECO's output padding and output budget repair (runs/release_1_4.rst section 4)"
ci-c4b693d,2026-12-26,both,CI,,,,,,,"bash .ci/run on a clean clone: 22 of 24 steps, floorplan-bad (good case without res_arm_release) and slice-flow-checks (spare supplies and clocks) failed; mended in cf5545c and 657e601"
clean-657e601-slice,2026-12-26,ctt_slice,sign-off,133.1,0,7.0,,0,2671.1,"fresh clone of 657e601, lock beside, 8 threads, CI beside it: SIGNOFF PASS with --record (28 checks); worst tree pin 49.2 ps at SS (runs/release_1_4.rst section 5)"
clean-657e601-top,2026-12-26,ctt_top,sign-off,186.9,0,4.4,44 gcell edges,0,9160.8,"same clone, second pass of make signoff after a stray process of a stopped run had written into its sign-off folder: SIGNOFF PASS with --record (29 checks, levels on the slice's run); flat setup +139.1, hold +4.4 ps; 104 of 104 budgets; every step passed but the two checks of the tables written from the working build, which pass with the tables written from this build (runs/release_1_4.rst section 5)"
ci-657e601,2026-12-26,both,CI,,,,,,,"bash .ci/run on a clean clone with an empty HOME: 24 of 24 steps passed in 1,099 s, beside the clean run"
clean-bd77122-slice,2026-12-26,ctt_slice,sign-off,133.1,0,7.0,,0,2671.1,"fresh clone of bd77122 (documents only after 657e601), empty build, lock beside, 8 threads, alone on the machine: SIGNOFF PASS with --record (28 checks), runs/signoff.csv unchanged; final DEF equal to that of clean-657e601-slice (runs/release_1_4.rst section 5)"
clean-bd77122-top,2026-12-26,ctt_top,sign-off,186.9,0,4.4,44 gcell edges,0,9160.8,"same clone and run: SIGNOFF PASS with --record (29 checks), runs/signoff.csv unchanged; all 14 steps of make signoff passed in 1,893 s; final DEF equal to that of clean-657e601-top"
ci-2aca802,2026-12-26,both,CI,,,,,,,"bash .ci/run on a clean clone with an emptied environment (env -i) and an empty HOME: 13 of 24 steps failed, since FLOW_HOME was unset and synthesis read the kit from /platforms"
ci-d5a6f13,2026-12-26,both,CI,,,,,,,"bash .ci/run on a clean clone with an emptied environment (env -i) and an empty HOME, with the Makefile's defaults for FLOW_HOME and PYTHON_EXE: 24 of 24 steps passed in 1,102 s"
synth-1.5,2026-12-26,ctt_top,synthesis,-214.8,-180709.3,,,,14868.2,"RTL of the slot table (4c37d67): 44,151 cells, 16,942 registers; slices as black boxes (runs/release_1_5.rst section 2)"
floorplan-b-1.5,2026-12-26,ctt_top,final,94.1,0,4.7,19 gcell edges,0,11120.3,"west strip 39.204 um, wheel field 26.784 um at 60%, 8 threads, working tree; func setup and hold at FF of the flow's final stage (runs/release_1_5.rst section 4)"
floorplan-c-1.5,2026-12-26,ctt_top,final,115.7,0,5.1,15 gcell edges,0,11248.4,"west strip 37.476 um, wheel field 29.376 um at 70%, 6 threads, working tree; kept (runs/release_1_5.rst section 4)"
work-9decc99-top,2026-12-26,ctt_top,sign-off,133.7,0,-1.3,15 gcell edges,0,,"working build of 9decc99, before the ECO padded inputs (f5cd296): sign-off slack fails hold at FF on host_data[75] to u_ingress.hold_data[171] by 1.3 ps, flat hold -2.4 ps; with 16 inputs padded, sign-off slack passes (+133.7 / +3.3 ps) and flat timing meets (runs/release_1_5.rst section 4)"
clean-0ce402d-slice,2026-12-26,ctt_slice,sign-off,133.1,0,7.0,,0,2671.1,"fresh clone of 0ce402d, empty build, lock beside, 8 threads: SIGNOFF PASS with --record (28 checks); figures as recorded for release 1.4; final DEF equal to the working build's (runs/release_1_5.rst section 5)"
clean-0ce402d-top,2026-12-26,ctt_top,sign-off,133.7,0,3.3,15 gcell edges,0,11249.3,"same clone and run: SIGNOFF PASS with --record (29 checks); flat +122.4 ps setup at SS, +4.1 ps hold at FF; 104 of 104 slice budgets; all 14 steps of make signoff passed in 2,355 s; final DEF equal to the working build's"
ci-241aac7,2026-12-26,both,CI,,,,,,,"bash .ci/run on a clean clone with an emptied environment (env -i, PATH kept) and an empty HOME: 24 of 24 steps passed in 1,232 s"
drc-seed3-39f4588,2026-12-27,ctt_top,sign-off drc,,,,,3,,"clean build of 39f4588 on a new machine; signoff --only drc --seed 3: M5.S.2 2 and V5.S.1-2-3 1 at (380.70, 12.34); whole-die spacing by edge length: M3.S.2 555 (slice) and 2,637 (top GDS) at the M3 supply landings (runs/layout_drc.rst section 1)"
clean-b41fa3c-slice,2026-12-27,ctt_slice,sign-off,132.7,0,6.8,,0,2670.6,"fresh clone of b41fa3c, empty build, lock beside, 8 threads: SIGNOFF PASS with --record (28 checks); exact abstract adds 5,657 rectangles; whole-die DRC judges no marker (runs/layout_drc.rst section 4)"
clean-b41fa3c-top,2026-12-27,ctt_top,sign-off,104.0,0,3.8,12 gcell edges,0,11167.5,"same clone and run: SIGNOFF PASS with --record (29 checks); flat +97.1 ps setup at SS, +3.8 ps hold at FF; 104 of 104 slice budgets; whole-die DRC judges no marker; 12 of 14 steps of make signoff passed in 4,307 s, the two table checks failing on the 0ce402d tables and passing once written again from the same build; final DEFs equal to the working build's"
ci-25f9605,2026-12-27,both,CI,,,,,,,"bash .ci/run on a clean clone with an emptied environment (env -i, PATH kept) and an empty HOME: 28 of 28 steps passed in 1,838 s (30.6 minutes with the package step)"
