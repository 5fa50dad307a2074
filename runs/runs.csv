run,date,rtl,num_odu,stage,wns_ps,tns_ns,hold_ps,overflow,drc,cell_area_um2,cells
place-80,2026-12-20,before bcfd2f4,80,global placement,-909.3,-309.5,-,61 gcell edges over adjusted capacity,-,-,135136
place-48-gp,2026-12-20,bcfd2f4 + working tree 19:17,48,global placement,-409.9,-53.5,-5.7,-,-,16208,103446
place-48,2026-12-20,bcfd2f4 + working tree 19:17,48,detailed placement,51.8,0.0,-5.2,0 (trial route),-,16226,103011
place-48-regions,2026-12-20,bcfd2f4 + working tree 19:17,48,detailed placement,-98.6,-2.107,-4.7,11% of the die over capacity (trial route),-,-,-
cts-48a,2026-12-20,bcfd2f4 + working tree 19:17,48,clock tree,-120.3,-0.678,4.9,-,-,-,-
cts-48b,2026-12-20,bcfd2f4 + working tree 19:17,48,clock tree,-75.9,-0.396,5.7,-,-,17418,114655
place-48r2,2026-12-20,9fd7c4c + working tree 20:06,48,detailed placement,31.4,0.0,-3.9,0 (trial route),-,-,-
cts-48r2,2026-12-20,9fd7c4c + working tree 20:06,48,clock tree,-87.7,-3.704,-7.0,-,-,-,-
place-48r3,2026-12-20,9fd7c4c + working tree 20:11,48,detailed placement,-24.7,-0.026,-5.4,0 (trial route),-,-,-
cts-48r3,2026-12-20,9fd7c4c + working tree 20:11,48,clock tree,-116.0,-3.375,1.6,-,-,19597,137658
place-48r4,2026-12-20,9fd7c4c + working tree 20:17,48,detailed placement,-83.4,-0.267,-3.6,0 (trial route),-,17670,118301
cts-48r4,2026-12-20,9fd7c4c + working tree 20:17,48,clock tree,-80.9,-1.855,4.9,-,-,19586,136932
place-48-final,2026-12-20,d857d5d,48,detailed placement,9.5,0.0,-5.1,0 (trial route; tightest spot 107%),-,-,114713
cts-48s0,2026-12-20,d857d5d,48,clock tree,-98.7,-2.875,1.6,-,-,-,-
cts-48s1,2026-12-20,d857d5d,48,clock tree,-69.1,-1.249,2.8,-,-,-,-
cts-48s2,2026-12-20,d857d5d,48,clock tree,-66.6,-1.530,2.3,-,-,-,-
cts-48s3,2026-12-20,d857d5d,48,clock tree,-63.8,-0.920,4.0,-,-,-,-
cts-48s4,2026-12-20,d857d5d,48,clock tree,-66.9,-1.151,1.2,-,-,-,-
cts-48s5,2026-12-20,d857d5d,48,clock tree,-61.8,-0.190,10.1,-,-,-,-
cts-48s6,2026-12-20,d857d5d,48,clock tree,-61.8,-0.190,10.1,-,-,-,-
route-48a,2026-12-20,d857d5d,48,detailed routing,-,-,-,0,38 (abutting banks),-,-
route-48b,2026-12-20,2db880d,48,final (GDS),-30.5,-,-,0,0,-,-
signoff-48b,2026-12-20,2db880d,48,sign-off (stopped in the exception audit),-38.2,-0.897,-1.0,0,0 (drc passed),-,-
route-48c,2026-12-20,b681b69,48,final (GDS),1.2,0.0,7.2,0,0,-,-
route-48d,2026-12-20,103835d,48,ECO and final (GDS),3.4,0.0,4.5,0,0,-,-
signoff-48d,2026-12-21,eae669e,48,sign-off (stopped in the exception audit),1.6,0.0,1.2,0,0 (drc passed),-,-
route-48f,2026-12-21,1090283,48,ECO and final (GDS),35.2,0.0,7.4,0,0,20031,138214
signoff-48f,2026-12-21,1090283,48,sign-off (whole run),48.1,0.0,-2.1,0,0 (drc passed),-,-
route-48g,2026-12-21,38dd8ff,48,ECO and final (GDS),30.9,0.0,18.4,0,0,-,-
signoff-48g,2026-12-21,38dd8ff,48,"sign-off, parasitics, slack, electrical, routing, antenna and equivalence only",34.2,0.0,-0.05,0,-,-,-
cts-48c1,2026-12-21,3562650 + gate copies at 100 flops,48,clock tree,21.8,0.0,16.4,-,-,-,-
cts-48c2,2026-12-21,3562650 + gate copies and region groups,48,clock tree,18.2,0.0,16.3,-,-,-,-
cts-48c3,2026-12-21,2d1cea2,48,clock tree,18.7,0.0,15.9,-,-,-,-
route-48h,2026-12-21,2d1cea2,48,ECO and final (GDS),12.9,0.0,20.2,0,0,-,-
cts-48c4,2026-12-21,working tree after 2d1cea2 (trunk rule of spacing alone),48,clock tree,21.9,0.0,16.7,-,-,-,-
route-48i,2026-12-21,working tree after 2d1cea2 (trunk rule of spacing alone),48,ECO and final (GDS),25.1,0.0,17.3,0,0,-,-
cts-48c5,2026-12-21,1e13073 + leaf clusters of 40 within 60 um,48,clock tree,18.2,0.0,11.5,-,-,-,-
cts-48c6,2026-12-21,1e13073 + group buffers at the channel middle,48,clock tree,29.5,0.0,12.1,-,-,-,-
cts-48c7,2026-12-21,3729e74,48,clock tree,21.5,0.0,16.2,-,-,-,-
cts-48c8,2026-12-21,3729e74 + gate copies at 400 flops,48,clock tree,20.4,0.0,15.4,-,-,-,-
route-48j,2026-12-21,3729e74,48,ECO and final (GDS),15.4,0.0,5.7,0,0,-,-
signoff-48j,2026-12-21,3729e74,48,"sign-off, slack and electrical only (SE slew 359 ps on the comparator gate)",36.2,0.0,8.3,-,-,-,-
cts-48c9,2026-12-21,working tree after 73a43fd (SE buffers of moved gates),48,clock tree,28.6,0.0,12.1,-,-,-,-
route-48k,2026-12-21,working tree after 73a43fd (SE buffers of moved gates),48,ECO and final (GDS),21.0,0.0,12.3,0,0,-,-
signoff-48k,2026-12-21,676a559,48,"sign-off, slack and electrical only (every item passed)",23.7,0.0,11.9,-,-,-,-
route-48p,2026-12-21,da3824f,48,ECO and final (GDS),5.4,0.0,20.4,0,0,-,-
signoff-48p,2026-12-21,da3824f,48,"sign-off, parasitics, slack and electrical only",1.7,0.0,17.8,0,-,-,-
route-48r,2026-12-21,8db96e5,48,ECO and final (GDS) from a clean clone,4.9,0.0,20.4,0,0,21526,112177
signoff-48r,2026-12-21,8db96e5,48,"whole sign-off run, recorded (SIGNOFF PASS; the project's clock report fails insertion 483.5 ps and skew 92.6/85.4 ps)",18.9,0.0,19.5,0,0,21526,112177
signoff-48s,2026-12-21,98413fa (release 1.0),48,"release run: make signoff from a clean clone, layout rebuilt equal to route-48r (same netlist and DEF); SIGNOFF PASS with the record check passed; the clock report fails as on route-48r",18.9,0.0,19.5,0,0,21526,112177
place-49p,2026-12-21,8db96e5 with the pin registers free in global placement,48,global placement (ingress flops east of 195 um: protect 195 and working 35; no position count),-395.4,-195.5,-4.5,-,-,-,-
place-49q,2026-12-21,aac04e0 RTL on the flow of 8db96e5,48,global placement (ingress flops east: protect 855 and working 275; round counts 0),-290.9,-105.6,-4.3,-,-,-,-
cts-49g,2026-12-21,8db96e5 with the 503 pin registers of 0716f07,48,clock tree (insertion 444.4/310.4 ps and skew 82.6/79.4 ps at SS/FF on the estimate),2.5,0.0,10.1,-,-,-,-
cts-49a,2026-12-21,6c0343e,48,clock tree (insertion 448.9/308.7 ps and skew 67.3/60.5 ps at SS/FF on the estimate),28.5,0.0,11.1,-,-,-,-
cts-49b,2026-12-21,6c0343e with the ingress units in placement areas (not committed),48,clock tree (insertion 452.6/315.0 ps and skew 67.3/62.7 ps at SS/FF on the estimate),-260.3,-17.7,2.7,-,-,-,-
route-49a,2026-12-21,6c0343e,48,ECO and final (GDS); clock report on sign-off's extraction: insertion 437.9/297.2 ps and skew 72.8/59.2 ps at SS/FF,-104.1,-0.899,19.9,0,-,-,-
route-49b,2026-12-21,64da943,48,ECO and final (GDS) from the routed database of route-49a,6.9,0.0,19.9,0,-,-,-
route-49s,2026-12-21,6669ad2 (release 1.1),48,ECO and final (GDS) from a clean clone with the locked limits beside it; final DEF and netlist equal to route-49b,6.9,0.0,19.9,0,0,21202,112179
signoff-49s,2026-12-21,6669ad2 (release 1.1),48,"release run: whole sign-off, recorded (SIGNOFF PASS, lock judged); the project's clock report fails insertion 437.9 ps at SS and passes skew 72.8/59.2 ps",36.2,0.0,16.3,0,0,21202,112179
place-49u,2026-12-22,da82087 RTL with the unit areas of flow/unit_areas.tcl,48,"placement (every unit in its area in global placement; 1 of 142 gates over the 200 um sink box, the comparator and arbiter gate shared by two areas; utilization 61.0%)",-599.2,-66.8,-5.0,-,-,-,-
cts-49u,2026-12-22,da82087 RTL with the unit areas and gates at their flops' centres,48,clock tree (insertion 411.9/293.0 ps and skew 72.8/54.1 ps at SS/FF on the estimate; gate window 14.8/20.2 ps; gates at 252.5 to 267.3 ps at SS),-532.0,-68.4,1.5,-,-,-,-
cts-50f,2026-12-22,integ RTL with every read narrowed but the copy guard's,48,"clock tree on the free placement (setup -6.3 ps placed): trunk of release 1.1 453.7/315.3 ps, with region copies at 300 flops 420.6/292.4 ps but gate window 30.5/27.7 ps, gates at their flops' centres 470.7 ps, leaves of 40 within 60 um 463.5 ps",-,-,-,-,-,-,-
place-50n,2026-12-22,every read narrowed (copy guard by update events),48,"placement without areas; comparator gate request -122.1 ps, reader last-rank flag -82.0 ps; trial route 110%",-122.1,-0.377,-4.7,-,-,-,-
place-50a,2026-12-22,every read narrowed,48,"placement with the unit areas of the plan, register file in channel A; stopped: trial route 315% in channel A",-147.3,-11.2,-6.1,-,-,-,-
place-50r,2026-12-22,every read narrowed,48,"placement with areas for the register file and banks alone (trial route 119%); clock tree 521.8/367.2 ps, skew 67.0/85.5 ps, window 25.0/22.3 ps",26.0,0.0,-4.0,-,-,-,-
place-50c,2026-12-22,every read narrowed (slot counts copied in the selector),48,"placement without areas, utilization 62.0%, trial route 106%; clock tree with region copies 473.5/329.9 ps, skew 66.1/62.9 ps, window 21.4/20.2 ps, setup +3.4 ps after the tree; without copies 482.6/338.2 ps",31.3,0.0,-5.3,-,-,-,-
place-50h,2026-12-22,every read narrowed; copies on their units' gated clocks,48,"placement without areas, trial route 105%, 8 of 142 gates over the 200 um sink box; clock tree with region copies 428.1/299.3 ps at SS/FF, skew 72.0/60.5 ps, window 20.2/19.5 ps, setup +14.5 ps after the tree, gated 88.5%, SLVT 8.9%",8.5,0.0,-4.9,-,-,-,-
route-50h,2026-12-22,every read narrowed; copies on their units' gated clocks,48,"ECO and final (GDS) from place-50h; flow's final timing; clock report on the flow's extraction: insertion 409.0/277.7 ps and skew 74.1/55.9 ps at SS/FF, window 19.5/14.0 ps; not signed off",38.4,0.0,19.1,0,-,-,-
route-50g,2026-12-22,every read narrowed; copies on their units' gated clocks,48,"as route-50h with gate copies at 200 flops: tree stage 412.5/287.7 ps, window 11.6/15.7 ps; routed, on the flow's extraction, insertion 400.5/266.7 ps and skew 80.0/57.9 ps at SS/FF (skew fails), so copies stay at 300",27.5,0.0,20.3,0,-,-,-
route-51a,2026-12-22,every read narrowed; copies on their units' gated clocks (commit 7a755c1),48,"make signoff from a clean clone: signoff-51a SIGNOFF PASS (28 checks); clock report on sign-off's extraction: insertion 418.3/287.1 ps and skew 76.5/59.4 ps at SS/FF, window 22.1/21.2 ps; floorplan check failed one pin register (13 um against 12)",38.4,0.0,19.1,0,0,-,-
cts-51a,2026-12-22,commit 7a755c1,48,"tree stage of place-50h rebuilt: insertion 428.1/299.3 ps, skew 72.0/60.5 ps, window 20.2/19.5 ps",-,-,-,-,-,-,-
cts-51b,2026-12-22,commit 7a755c1,48,"own trees below the gates (leaves of 24 within 40 um, branches of 8): insertion 539.7/408.5 ps, skew 67.1/110.8 ps; the protect ingress gate's net to six branch buffers took 166 ps",-,-,-,-,-,-,-
cts-51e,2026-12-22,commit 7a755c1,48,"root mux rebuilt as an AO22, tree builder: insertion 409.6 ps at SS, skew 72.0 ps, window 20.2 ps",-,-,-,-,-,-,-
cts-51g,2026-12-22,commit 7a755c1,48,"cts-51e with gate copies at 200 flops: insertion 393.9/276.5 ps, skew 69.0/62.6 ps, window 11.6/15.7 ps",-,-,-,-,-,-,-
cts-51i,2026-12-22,commit 7a755c1,48,"cts-51g with far copies of unit and bank gates and overshooting delay cells taken back: insertion 390.1/275.5 ps, skew 57.1/53.5 ps, window 12.3/18.6 ps",-,-,-,-,-,-,-
route-51b,2026-12-22,commit 7a755c1,48,"cts-51i routed; clock report on sign-off's extraction: insertion 381.9/272.7 ps, skew 58.2/59.7 ps, window 12.6/18.3 ps, six SRAM leads at FF 9.6 to 19.7 ps (fail)",30.4,0.0,21.5,0,-,-,-
route-51c,2026-12-22,commit 9e7a72e,48,"make signoff from a clean clone; sign-off run killed for memory after the mutant check (no verdict); clock report on sign-off's extraction: insertion 379.5/265.6 ps, skew 63.8/60.5 ps, window 11.0/16.2 ps, SRAM leads at FF 23.5 ps or more; floorplan check passes",37.9,0.0,20.2,0,-,-,-
cts-51p,2026-12-22,commit 7a755c1,48,"no port buffer on clk_core, far copies down to one flop, SRAM launch registers with their SRAM: insertion 359.8/252.1 ps, skew 69.0/54.9 ps, window 20.9/20.1 ps (4 threads)",-,-,-,-,-,-,-
route-51d,2026-12-22,commit 7a755c1 with the flow of a03bc69,48,"cts-51p routed; clock report on sign-off's extraction: insertion 374.1/256.1 ps, skew 73.5/55.5 ps, window 19.4/18.5 ps, SRAM leads at FF 23.1 ps or more",37.0,0.0,16.7,0,-,-,-
route-51e,2026-12-22,commit 7a755c1,48,"route-51d with balancing aimed 16 ps short of the latest tree: insertion 366.5/254.7 ps, skew 78.1/61.8 ps, window 18.4/17.4 ps; not taken",16.8,0.0,20.2,0,-,-,-
route-51r,2026-12-22,commit a03bc69 (release 1.2),48,"make signoff SIGNOFF_ARGS=--record from a clean clone (52 min): signoff-51r SIGNOFF PASS (28 checks, lock judged); clock report on sign-off's extraction: insertion 374.1/256.1 ps (fails at SS), skew 73.5/55.5 ps, window 19.4/18.5 ps, SRAM leads at FF 23.1 to 37.3 ps; floorplan check 0 failed (gate spread open, 13 of 163); make handoff: HANDOFF CHECK PASS",31.2,0.0,15.4,0,0,22870,126319
signoff-52a,2026-12-22,commit 7ec7198,48,"sign-off of design and bench: the 12 runs with the 16 moved cases pass, 52.5 s of CPU",-,-,-,-,-,-,-
signoff-52b,2026-12-22,commit 7ec7198,48,"mutant check with the design's own bench alone: 26 of 30, 19 of 20 in control logic",-,-,-,-,-,-,-
signoff-52c,2026-12-22,commit 25b252c,48,"coverage and mutants with the gate activity bench: 100% lines, 99.9% branches, 27 of 30 and 20 of 20; own bench alone 26 of 30 and 19 of 20",-,-,-,-,-,-,-
signoff-52d,2026-12-22,commit f3b1706,48,"sign-off of design and bench after the shorter waits: 12 runs pass, 41.1 s of CPU",-,-,-,-,-,-,-
route-52r,2026-12-22,commit f3b1706,48,"make signoff SIGNOFF_ARGS=--release from a clean clone (57 min): signoff-52r SIGNOFF FAIL, 28 checks passed, mutants 25 of 30 under the release bars (survivor 31 lost by the shorter settle); layout as route-51r; clock report insertion 374.1/256.1 ps (fails at SS), skew 73.5/55.5 ps, window 19.4/18.5 ps; X check, scan shift and floorplan check pass",31.2,0.0,15.4,0,0,22870,126319
bench-53,2026-12-23,commit fea10cb (RTL of 231249d),48,"12 bench runs on the mended RTL, 8 at a time: 15 of 15 items pass, 70.4 s of CPU",-,-,-,-,-,-,-
route-53a,2026-12-23,RTL of 231249d before the start-visit delay fix,48,"trial make final in a work tree: flow's final report setup +4.4 ps, hold +20.3 ps",4.4,0.0,20.3,-,-,-,-
route-53r,2026-12-23,commit fea10cb,48,"make signoff SIGNOFF_ARGS=--release from a clean clone (138 min): signoff-53r SIGNOFF FAIL, 28 passed, record failed (cell area 23621 and wire length 1.74e6 against release 1.2's recorded 22870 and 1.58e6); mutants 26 of 30 and 18 of 20; clock report insertion 411.6/285.8 ps (fails at SS), skew 67.0/60.1 ps, window 19.1/15.4 ps, SRAM lead at FF under 20 ps at banks 2 and 4 (fails); scan shift and floorplan check pass",14.8,0.0,15.3,0,0,23621,127380
cts-54r,2026-12-23,commit a03bc69 (release 1.2),48,"release 1.2 rebuilt to the tree stage: insertion 359.8/252.1 ps, skew 69.0/54.9 ps, window 20.9/20.1 ps, least SRAM lead at FF 24.0 ps",-,-,-,-,-,-,-
cts-54a,2026-12-23,commit dcac3d1,48,"tree stage with the flow of dcac3d1: insertion 395.5/284.8 ps, skew 60.9/64.7 ps, window 19.1/20.8 ps, SRAM lead at FF 15.4 and 14.3 ps at banks 2 and 4 (fail)",-,-,-,-,-,-,-
cts-54b,2026-12-23,commit dcac3d1,48,"far launch registers beside their SRAM, row gates at the centre of their flops, SRAM clock buffer ahead of the bank's delay cells: insertion 371.0/263.1 ps, skew 75.9/62.8 ps, window 17.4/19.8 ps, least SRAM lead at FF 23.0 ps",-,-,-,-,-,-,-
cts-54c,2026-12-23,commit dcac3d1,48,"cts-54b with own leaves for the ODU rows on their ICGx2: insertion 376.8/263.5 ps, skew 64.2/60.8 ps",-,-,-,-,-,-,-
cts-54d,2026-12-23,commit dcac3d1,48,"cts-54c with ICGx5 row gates: insertion 362.0/255.5 ps, skew 71.8/60.6 ps, least SRAM lead at FF 22.7 ps",-,-,-,-,-,-,-
cts-54e,2026-12-23,commit dcac3d1,48,"cts-54d with leaves over up to 200 um without a branch level: insertion 359.1/255.4 ps, skew 68.9/60.5 ps",-,-,-,-,-,-,-
cts-54f,2026-12-23,commit dcac3d1,48,"cts-54e with the row taps on the channel's run: insertion 370.8/272.7 ps, window at FF 27.5 ps (fail); not taken",-,-,-,-,-,-,-
cts-54g,2026-12-23,commit dcac3d1,48,"cts-54e with the row taps beside their group buffers: insertion 352.6/250.0 ps, skew 71.2/63.2 ps, window 19.1/15.2 ps, least SRAM lead at FF 22.8 ps",-,-,-,-,-,-,-
place-54a,2026-12-23,commit dcac3d1,48,"each ingress unit's registers held to its half of the core: global placement stops with GPL-0303 (a region closes its rows to every other cell); not pursued",-,-,-,-,-,-,-
cts-54h,2026-12-23,commit 48c1b51 (mended RTL),48,"flow of cts-54g: insertion 381.2/270.0 ps, skew 72.2/68.9 ps, window 11.5/14.8 ps; ODU rows the latest roots at up to 381.8 ps",-,-,-,-,-,-,-
route-54a,2026-12-23,commit 48c1b51 (mended RTL),48,"cts-54h routed (make final); clock report on the flow's extraction: insertion 391.4/259.1 ps, skew 82.4 (fail)/58.4 ps, window 9.9/6.9 ps",11.7,0.0,19.8,-,-,-,-
cts-54i,2026-12-23,commit 48c1b51 (mended RTL),48,"cts-54h with each ODU row's flops moved together: insertion 347.4/247.5 ps, skew 72.2/62.1 ps, window 11.4/14.8 ps, least SRAM lead at FF 29.0 ps",-,-,-,-,-,-,-
route-54b,2026-12-23,commit 48c1b51 (mended RTL),48,"cts-54i routed; clock report on sign-off's extraction: insertion 365.8/256.6 ps, skew 79.6/64.9 ps, window 9.3/14.2 ps, least SRAM lead at FF 28.2 ps",16.9,0.0,19.6,-,-,-,-
route-54c,2026-12-23,commit 48c1b51 (mended RTL) with the flow of faa462e,48,"route-54b with SRAM leads trimmed to 33 ps at SS (37 ps for a context SRAM); clock report on sign-off's extraction: insertion 363.7/255.5 ps, skew 61.8/57.5 ps, window 9.9/13.8 ps, least SRAM lead at FF 21.8 ps",29.5,0.0,19.8,-,-,-,-
bench-54,2026-12-23,commit c759117,48,"12 bench runs with the three new cases, 4 at a time beside a sign-off extraction: 15 of 15 items pass, 60.2 s of CPU",-,-,-,-,-,-,-
signoff-54d,2026-12-23,commit c759117,48,"sign-off of design and bench alone on a quiet machine: 12 runs pass, 64 s of CPU (41.1 s on f3b1706, signoff-52d)",-,-,-,-,-,-,-
route-54r,2026-12-23,commit ada3029,48,"make signoff SIGNOFF_ARGS=--record from a clean clone (61 min): signoff-54r SIGNOFF PASS (28 checks, lock judged, runs/signoff.csv renewed); clock report on sign-off's extraction: insertion 363.7/255.5 ps (fails at SS), skew 61.8/57.5 ps, window 9.9/13.8 ps, SRAM leads at FF 21.8 to 32.8 ps; mutants 26 of 30 and 18 of 20 by the design's own bench, 27 and 19 with the gate bench; X check, scan shift and floorplan check pass (gate spread open, 13 of 159)",38.7,0.0,11.6,-,0,23215,128180
handoff-54r,2026-12-23,commit ada3029,48,"make handoff on route-54r with signoff-54r's extraction: every view built, HANDOFF CHECK PASS (547 pins, Liberty at SS, TT and FF with 336 inputs and 164 outputs)",-,-,-,-,-,-,-
signoff-54s,2026-12-23,commit 9e6456d,48,"make signoff SIGNOFF_ARGS=--release from a clean clone (50 min), same layout as route-54r: SIGNOFF PASS, 29 checks passed, record 17 of 17 against the renewed runs/signoff.csv; mutants 26 of 30 and 18 of 20 under the release bars (survivors 9, 10, 22, 28; control 102, 103); bench runs 53 s; clock report identical to signoff-54r (insertion 363.7 ps at SS fails, the rest passes); X check, scan shift and floorplan check pass",38.7,0.0,11.6,-,0,23215,128180
bench-55,2026-12-24,commit 94a6065,48,"12 bench runs with pair_49, 4 at a time beside layout trials: 15 of 15 items pass, 47.2 s of CPU",-,-,-,-,-,-,-
cts-55a,2026-12-24,commit 64f9176,48,"tree stage, flow of faa462e: insertion 356.6/247.8 ps, skew 67.6/59.2 ps; ODU rows in the east strip spread over up to 84 um (run record Register file row slots)",28.7,0.0,10.0,-,-,-,-
route-55b,2026-12-24,commit 64f9176,48,"cts-55b (a slot of its own for each row block, clear of fixed cells; tree stage 345.0/241.1 ps): global routing failed, GRT-0116, 144% at (176.7, 122.0) um",-,-,-,congested,-,-,-
route-55d,2026-12-24,commit 64f9176,48,"cts-55d (slots by room, 85%; rows in the east strip; tree stage 345.0/241.8 ps): detailed routing clean, the ECO's routing left 2289 violations in the strip",-,-,-,0,2289,-,-
route-55h,2026-12-24,commit 64f9176,48,"cts-55h (65%, macro slots not counted as room; tree stage 344.8/241.6 ps): the ECO's routing left 7525 violations in the strip",4.9,-,-,0,7525,-,-
route-55j,2026-12-24,commit 64f9176,48,"cts-55j (40%; tree stage 346.1/243.0 ps): routed through the ECO, flow's final report setup +1.8 ps, hold +20.2 ps; clock report 355.9 ps at SS on the flow's extraction, 362.3/250.1 ps on sign-off's (signoff-55j, --only parasitics)",1.8,0.0,20.2,0,0,-,-
route-55k,2026-12-24,commit 64f9176,48,"cts-55k (65%, no slot among the bank rows; tree stage 340.5/239.1 ps): global routing failed, GRT-0116, 3235 nets into the east strip from the south",-,-,-,congested,-,-,-
route-55l,2026-12-24,commit 64f9176,48,"cts-55l (40%, no slot east of the bank columns; tree stage 342.9/240.7 ps): global routing failed, GRT-0116, 5951 nets across the second pin channel's east edge",-,-,-,congested,-,-,-
route-55q,2026-12-24,commit ff082fd,48,"make signoff SIGNOFF_ARGS=--record from a clean clone (the layout of route-55j): SIGNOFF FAIL, 27 checks passed, electrical failed with 36 pins over the slew limit at SS (worst 565.7 ps against 320), on repair buffers of wires across the fourth bank column; mutants 27 of 30 and 19 of 20",15.6,0.0,17.3,-,0,23471,127598
route-55m,2026-12-24,commit 64f9176,48,"cts-55m (40%, no slot west of x = 170 um; tree stage 341.8/242.1 ps): global routing failed, GRT-0116, 137% at (206.3, 192.7) um",-,-,-,congested,-,-,-
route-55n,2026-12-24,commit 64f9176,48,"cts-55n (50%, blocks east of the bank columns; tree stage 345.9/241.1 ps) with the ECO's shift round repairing slews: routed clean, flow's final report setup +16.6 ps, hold +20.6 ps, no slew over the limit; clock report 352.0 ps at SS on the flow's extraction, 362.2/250.0 ps on sign-off's, electrical 13 of 13 (signoff-55n, --only parasitics,electrical)",16.6,0.0,20.6,0,0,-,-
route-55r,2026-12-24,commit 14abfab,48,"make signoff SIGNOFF_ARGS=--record from a clean clone (81 min): signoff-55r SIGNOFF PASS (28 checks, lock judged, runs/signoff.csv renewed); clock report on sign-off's extraction: insertion 362.2/250.0 ps (fails at SS), skew 69.1/54.5 ps, window 16.5/19.6 ps, SRAM leads at FF 26.4 to 33.0 ps; bench 17/17 (64 s of runs), mutants 27 of 30 and 19 of 20 (26 and 18 by the design's own bench); X check, scan shift and floorplan check pass (gate spread open, 12 of 165)",15.2,0.0,12.0,-,0,23278,127598
signoff-55d,2026-12-24,commit 14abfab,48,"sign-off of design and bench alone on a quiet machine: 12 runs pass, 66 s of CPU",-,-,-,-,-,-,-
handoff-55r,2026-12-24,commit 14abfab,48,"make handoff on route-55r with signoff-55r's extraction: every view built, HANDOFF CHECK PASS (547 pins, Liberty at SS, TT and FF with 336 inputs and 164 outputs)",-,-,-,-,-,-,-
bench-55m,2026-12-24,commit d072e5e,48,"listed miss BENCH_RUNS=+test=pair_49_late tests/run_bench.sh: fails as listed (cycle 15689, ODU 30 10 words behind protect where 5 are wanted; ODU 17 words 3000596 to 3000748 lost at cycle 20904)",-,-,-,-,-,-,-
route-56a,2026-12-26,commit 6eca27b,48,"flow of 14abfab on the RTL with the reader start mend: routed clean, flow's final report setup +18.6 ps, hold +20.3 ps; clock report on sign-off's extraction (signoff run --only parasitics): insertion 355.1/248.7 ps, skew 72.8/59.0 ps, gate window 25.0 ps at SS (fails, limit 25) and 24.0 ps at FF, least SRAM lead at FF 22.6 ps (bank 2); six first-round trunk pads came out for good and left north gate copies 20 to 24 ps early",18.6,0.0,20.3,0,0,-,126645
route-56b,2026-12-26,commit 82b8ba0,48,"early-gate pads judged each round against the latest gate as it stands (tree-stage window 14.5 ps, was 24.0): routed clean, flow's final report setup +14.6 ps, hold +20.2 ps; clock report on sign-off's extraction: insertion 354.2/248.8 ps, skew 71.2/58.5 ps, window 10.5/16.0 ps, least SRAM lead at FF 20.6 ps (bank 2); signoff run --only slack,electrical: setup +18.6 ps, hold +15.5 ps, electrical 13 of 13",14.6,0.0,20.2,0,0,-,126645
handoff-56b,2026-12-26,commit 82b8ba0,48,"make handoff on route-56b with its sign-off extraction: every view built, HANDOFF CHECK PASS; route-56b's final DEF is byte-identical to route-56r's",-,-,-,-,-,-,-
bench-56,2026-12-26,commit ae2b512,48,"start_window and pair_49_late on the RTL of d77adf9: start_window fails at cycle 5460 (ODU 5 4 words behind working where 2 are wanted; after the mapper moves 16 cycles late ODU 12 words 2200522 to 2200674 lost, no hit), pair_49_late at cycle 15689; on the mended RTL both pass and the whole bench passes, 12 of 12 runs, 70.6 s of CPU at four jobs",-,-,-,-,-,-,-
route-56r,2026-12-26,commit ae2b512,48,"make signoff SIGNOFF_ARGS=--record from a clean clone (77 min): signoff-56r SIGNOFF PASS (28 checks, lock judged, runs/signoff.csv renewed); final DEF byte-identical to route-56b's; clock report on sign-off's extraction: insertion 354.2/248.8 ps (fails at SS), skew 71.2/58.5 ps, window 10.5/16.0 ps, SRAM leads at FF 20.6 to 35.7 ps; bench 17/17 (67 s of runs), gatesim 24/24, coverage 99.8/99.8%, mutants 26 of 30 and 19 of 20 (25 and 18 by the design's own bench; new survivor 27); X check, scan shift (16 chains, 27,217 flops) and floorplan check pass (gate spread open, 11 of 162)",18.6,0.0,15.5,-,0,23297,126635
