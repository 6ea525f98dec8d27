run,commit,stage,ROB_ENTRIES,cells,WNS (ps),TNS (ps),hold (ps),overflow,DRC,std-cell area (um2),record
synth-16,48fca48,synthesis,16,"53,855",-,-,-,-,-,"7,501",Sizing of ROB_ENTRIES
sizing,80ef53b,synthesis,12 / 16 / 24,"51,191 / 54,840 / 61,966",-,-,-,-,-,-,Sizing of ROB_ENTRIES
place-16,c6db325,detailed placement,16,"60,445",+9.3,0,-,-,-,"8,273",Placement runs
cts-16,c6db325,clock tree,16,"60,625",-,-,-,-,-,-,Clock tree and routing runs
grt-16,c6db325 + route changes,global route and repair,16,"60,445",-1.6,-1.6,-5.7,0,-,-,Clock tree and routing runs
ci-fail-1,c6db325,CI placement checks,12,"51,183",-,-,-,-,-,-,Placement runs
place-12,7df7cda,detailed placement (clean CI build),12,"50,290",+23.9,0,-,-,-,"7,862 (scan, synthesis)",Placement runs
place-12b,93430ab,detailed placement (clean CI build),12,-,+23.9,0,-,-,-,-,Placement runs
cts-12,93430ab (working tree),clock tree,12,-,-,-,-,-,-,-,Clock tree and routing runs
grt-16b,93430ab + route changes,global route and repair,16,-,+2.4,0,-5.9,0,-,-,Clock tree and routing runs
route-12,bbb918c,detailed route (stopped in pass 4),12,-,+0.1 (global route),0,-13.8,0,"35,024 / 11,070 / 10,168 / 8,781 markers",-,Clock tree and routing runs
route-12b,732faf8 to 9343980,make signoff from a clean clone (stopped in global-route repair),12 (frozen),"51,099",+4.1 (tree),0,+8.8 (tree),0,-,"7,863 (scan, synthesis)",Clock tree and routing runs
grt-12c,2ec632c,global route and setup repair (stopped in hold repair),12 (frozen),-,+1.2,-,-26.2 (before repair),0,-,-,Clock tree and routing runs
final-12,84edc97 with later finish and check fixes (branch first-pass),"detailed route (three passes), fill, GDS, whole sign-off",12,"61,848 placed",+7.6 (sign-off),0,-17.9 (sign-off),0,"9,792 router, 493 DRC, 310 LVS shorts","8,976 (sign-off, with taps)",Clock tree and routing runs
r1,"893d210 (ECO at 0f96d98, stopped)",detailed route; ECO stopped on DRT-1231,12 (frozen),-,"+6.1 (extracted, before ECO)",0,"-5.2 (extracted, before ECO)",0,1 router marker,-,Routing closure runs
r2,4efdec8 to 2e08e60 (make signoff from a clean clone),"detailed route, ECO, fill, GDS, whole sign-off, scripts, hand-off views",12 (frozen),"62,697 placed",-2.8 (sign-off),-3.7 (sign-off),+8.9 (sign-off),0,"2 router, 0 DRC, LVS pass","9,036 (sign-off)",Routing closure runs
r3,b083685 (make signoff from a clean clone),"detailed route, ECO, fill, GDS, whole sign-off (stopped in the scripts)",12 (frozen),"62,697 placed",-4.7 (sign-off),-4.7 (sign-off),+7.9 (sign-off),0,"0 router, 0 DRC, LVS pass","9,036 (sign-off)",Routing closure runs
r3b,6b26e39 (r3's clone fast-forwarded; swap stage and later rebuilt),"threshold-voltage swap, fill, GDS, whole sign-off (stopped after it)",12 (frozen),"62,697 placed",+10.2 (sign-off),0,+7.9 (sign-off),0,"0 router, 0 DRC, LVS 24 opens","9,036 (sign-off)",Routing closure runs
r3c,f5303ed (r3's clone fast-forwarded; swap stage and later rebuilt),"threshold-voltage swap, fill, GDS, whole sign-off, scripts, hand-off views",12 (frozen),"62,697 placed",+10.2 (sign-off),0,+7.9 (sign-off),0,"0 router, 0 DRC, LVS pass","9,036 (sign-off)",Routing closure runs
r4,bbfefab (make signoff from an empty build folder),"detailed route, ECO, threshold-voltage swap, fill, GDS, whole sign-off, scripts, hand-off views",12 (frozen),"62,697 placed",+10.2 (sign-off),0,+7.9 (sign-off),0,"0 router, 0 DRC, LVS pass","9,036 (sign-off)",Routing closure runs
r4b,4f167cd (r4's clone fast-forwarded; nothing rebuilt),"whole sign-off, scripts, hand-off views",12 (frozen),"62,697 placed",+10.2 (sign-off),0,+7.9 (sign-off),0,"0 router, 0 DRC, LVS pass","9,036 (sign-off)",Routing closure runs
r5,"ee5d031 (make signoff from an empty build folder, on another machine)","detailed route, ECO, threshold-voltage swap, fill, GDS, whole sign-off, scripts, hand-off views",12 (frozen),"62,697 placed",+10.2 (sign-off),0,+7.9 (sign-off),0,"0 router, 0 DRC, LVS pass","9,036 (sign-off)",Routing closure runs
r6,"e56d022 plus the trunk ECO stage (r5's clone, only the ECO built, on r5's 6_final.odb)","trunk ECO: stacks and tops (trunk nets alone), signal route (not converged)",12 (frozen),"62,697 placed",-,-,-,-,"stacks 0, tops 0; signal route 1,315 markers after 10 passes, stopped",-,Clock trunks and reserved tracks
r6b,"r6's stack and top wires, signal step with TRUNK_ECO_REROUTE=all, in a scratch folder","trunk ECO signal step: every signal net routed again, trunk nets held",12 (frozen),"62,697 placed",-,-,-,-,"0 router (10 passes); rule script 0 / 0 / 0; no DRC or LVS run",-,Clock trunks and reserved tracks
r8,"ee45f35 (make signoff in r5's clone, only the trunk ECO built; stopped after its mode reports)","trunk ECO: margins, stacks, tops, signal route (every signal net but 22 margin nets and the trunk nets)",12 (frozen),"62,697 placed",+10.2 (mode report),-,+6.5 (mode report),-,"0 router (15 passes); 13 slew violators at SS",-,Clock trunks and reserved tracks
r8r,"r8's signal-step database, repair step of 19bec72 by hand, ECO sign-off and make scripts in r5's clone","trunk ECO repair (5 nets on lifted guides), extraction, GDS, ECO sign-off, team scripts",12 (frozen),"62,697 placed",+10.2 (sign-off),0,+6.5 (sign-off),0,"0 router; sign-off drc: 33 corner-to-corner spacing (M2.S.6 14, M3.S.6 19), routing: 121 corner spacing; rule script 0 / 0 / 0","9,036 (sign-off)",Clock trunks and reserved tracks
r10,"8b31597 (make signoff NUM_THREADS=12 in a new clone, empty build folder)","release 1.2 rebuilt (r5's hashes), its sign-off; trunk ECO with the clean step, ECO sign-off, team scripts, hand-off",12 (frozen),"62,697 placed",+10.2 (sign-off),0,+6.6 (sign-off),0,"release 1.2: SIGNOFF PASS; ECO: 0 router, rule script 0 / 0 / 0, sign-off drc 7 corner-to-corner spacing (M2.S.6 1, M3.S.6 6, in 57 of 285 windows), routing 35 corner spacing (each with a trunk net)","9,036 (sign-off)",Clock trunks and reserved tracks
r11,"b145350 (make signoff NUM_THREADS=12 in a new clone, empty build folder)","release 1.2 rebuilt (r5's hashes), its sign-off; trunk ECO with landings apart, the clean and corners steps, ECO sign-off, team scripts",12 (frozen),"62,697 placed",+11.1 (sign-off),0,+6.3 (sign-off),0,"release 1.2: SIGNOFF PASS; ECO: SIGNOFF PASS (29 passed), 0 router markers (corners route: 8 against its own obstructions), rule script 0 / 0 / 0","9,036 (sign-off)",Clock trunks and reserved tracks
r12,"169bd7a (make trunk_eco NUM_THREADS=12, empty build folder), then make crossing_eco of the crossing ECO tree","release 1.2 rebuilt (r5's hashes) and the trunk ECO (r11's counts); crossing ECO: 20 gates, route, whole-die check, sign-off, team scripts, hand-off",12 (frozen),"62,717 placed",+10.7 (sign-off),0,+6.3 (sign-off),0,"crossing ECO: SIGNOFF PASS (29 passed; first run FAIL on an unmatched frozen.except), 0 router markers, rule script 0 / 0 / 0 (first patch try: 5 padding)","9,037 (sign-off)",Crossing ECO
r13,"861661c (make signoff NUM_THREADS=12 in r12's build folder; only 6_gds and the patched synthesis were rebuilt)","sign-off of releases 1.2, 1.3 and 1.4, team scripts and hand-off on release 1.4",12 (frozen),"62,717 placed",+10.7 (sign-off),0,+6.3 (sign-off),0,"release 1.2: SIGNOFF PASS (28 passed); release 1.3 and 1.4: SIGNOFF PASS (29 passed each); rule script 0 / 0 / 0","9,037 (sign-off)",Crossing ECO
