run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
engine-synth-1,scu_engine,synthesis,-65,,,,,10932,83488,2fa5703+
engine-place-1,scu_engine,global route,12.7,0.0,10.3,0,,,,2fa5703+
engine-synth-2,scu_engine,synthesis,-1,,,,,9247,70513,d6ae716+
engine-place-2,scu_engine,placement,-43.9,-198.2,-4.5,,,10429,73283,d6ae716+
engine-grt-2,scu_engine,global route,4.9,0.0,10.4,0,,10821,76612,d6ae716+
top-synth-1,scu,synthesis,-33,,,,,,31272,d6ae716+
top-place-1,scu,placement,-871.2,-56979.8,-4.9,,,,,2fa5703+
top-place-2,scu,placement,-557.4,-5887.5,-8.7,,,6133,42688,d6ae716+
engine-place-3,scu_engine,placement,12.2,0.0,-3.2,,,10434,73356,d6ae716+
engine-grt-3,scu_engine,global route,11.6,0.0,10.1,0,,10938,77505,d6ae716+
engine-place-4,scu_engine,placement,-42.5,-110.4,-3.7,,,10417,73332,d6ae716+
engine-grt-4,scu_engine,global route,12.3,0.0,6.6,0,,10899,77569,d6ae716+
top-place-3,scu,global route (overflow),-230.3,-2067.9,-8.3,8979,,,,d6ae716+
top-place-4,scu,global route (overflow),-230.3,-2067.9,-8.3,4263,,,,d6ae716+
top-place-5,scu,global route (overflow),-127.9,-1127.1,-5.3,715,,6138,42894,d6ae716+
top-place-6,scu,global route (overflow),-265.0,-42352.5,-5.1,1947,,,,d6ae716+
top-place-7,scu,global route (overflow),-249.7,-39798.9,-6.9,418,,,,d6ae716+
top-place-8,scu,global route,-152.6,-23317.5,10.1,215,,,,d6ae716+
engine-place-5,scu_engine,placement,-25.9,-29.9,-7.3,,,10428,73341,d6ae716+
engine-grt-5,scu_engine,global route,14.3,0.0,4.2,0,,10936,77906,d6ae716+
top-place-9,scu,global route,-196.5,-31714.8,-20.5,0,,6509,44873,d6ae716+
top-place-10,scu,global route,-200.7,-24205.5,-5.5,0,,6583,46046,d6ae716+
engine-place-6,scu_engine,placement,-25.4,-56.2,-8.8,,,10466,74474,d6ae716+
engine-grt-6,scu_engine,global route,3.0,0.0,8.7,0,,10898,78388,d6ae716+
top-place-11,scu,global route (overflow),-429.3,-106060.8,-3.5,57,,,,a1a579c+
engine-place-7,scu_engine,placement,-25.4,-56.2,-8.8,,,10466,74474,a1a579c+
engine-grt-7,scu_engine,global route,6.2,0.0,10.3,0,,10770,77252,a1a579c+
top-place-12,scu,global route,-222.6,-31814.1,-14.5,0,,,,a1a579c+
top-place-13,scu,global route,-176.3,-12058.1,-8.8,0,,6403,44665,a1a579c+
engine-route-1,scu_engine,sign-off,26.6,0.0,4.3,0,0,10936,77906,7ca5b50+
engine-route-2,scu_engine,sign-off,13.7,0.0,2.2,1,0,10898,78388,a1a579c+
engine-eco-1,scu_engine,sign-off (ECO),13.7,0.0,1.3,,0,10898,78393,818ee0b+
top-place-14,scu,global route,-191.2,-26853.5,-3.6,0,,6509,45485,a1a579c+
top-place-15,scu,global route,-199.0,-20629.2,1.3,0,,6851,50331,5b8afcc+
top-place-16,scu,global route,-203.3,-28068.0,-6.6,0,,,,5b8afcc+
engine-record,scu_engine,sign-off (recorded),13.7,0.0,1.3,,0,10898,78393,a774ab5+
engine-signoff-2,scu_engine,sign-off (recorded),18.6,0.0,2.2,,0,10770,77257,409024d+
top-17,scu,global route (trial RTL),-30.6,-478.6,3.7,0,,,,409024d+
top-18,scu,global route (trial RTL),-5.4,-22.3,-19.5,0,,,,409024d+
top-route-1,scu,detailed route (trial RTL),-34.7,-509.6,2.1,,,,,409024d+
top-19,scu,global route,-71.5,-558.8,,0,,,,6f92f53
top-20,scu,global route,-12.2,-15.8,1.9,0,,,31484,6981411
top-route-2,scu,detailed route,20.1,0.0,1.5,,,,,6981411
engine-signoff-3,scu_engine,sign-off (whole),18.6,0.0,2.2,,0,10770,77257,b37ba9e
top-signoff-1,scu,sign-off (whole),23.8,0.0,1.5,,1698,6965,,b37ba9e
top-signoff-2,scu,sign-off (whole),23.8,0.0,1.5,,1698,6965,,95f507e
top-21,scu,placement,-12.7,-12.7,4.6,,,,,e2ac6df
top-21,scu,global route,16.6,0.0,2.8,0,,,,e2ac6df
top-route-3,scu,detailed route,10.8,0.0,1.6,,,,,e2ac6df
top-signoff-3,scu,sign-off (whole),18.2,0.0,0.6,,0,6840,,e2ac6df
top-ir-1,scu,IR only (rebuilt top-route-3 layout),10.8,0.0,1.6,,,,,0ad0aea
handoff-1,scu,flat timing of both levels (flow extraction),3.5,0.0,1.6,,,,,240bfd3
grid-1,scu,IR only (routed; engines 1.56%/1.43%),14.1,0.0,0.8,0,,,,0edb064
grid-2,scu,IR only (routed; VSS not run),30.3,0.0,1.1,0,,,,0edb064
grid-3,scu,IR only (routed; 1.746%/1.691%),3.3,0.0,2.6,0,,,,0edb064
engine-signoff-4,scu_engine,sign-off (whole),27.8,0.0,0.6,0,0,10797,71166,29d4a53
engine-ir-feeds,scu_engine,IR only (fed at the top's stacks; 0.615%/0.572%),,,,,,,,a1a9774
grid-4,scu,global route (route gate stopped it; layout constraints of 29d4a53),-42.8,,,0,,,,a1a9774
grid-5,scu,detailed route and ECO,42.2,0.0,1.5,0,0,,,a1a9774
handoff-2,scu,hand-off views (make handoff; 28 files; no comparison),,,,,,,,a46c606
top-signoff-4,scu,sign-off (whole; SIGNOFF PASS),44.2,0.0,0.5,0,0,6787,31524,a46c606
flat-4,scu,flat timing of both levels (engine-signoff-4 and top-signoff-4),26.1,0.0,0.3,,,,,a46c606
ci-2,all,CI on a clean clone (17 min 13 s; passed),,,,,,,,c2bbe9a
ci-3,all,CI on a clean clone (17 min 44 s; passed),,,,,,,,74cc906
signoff-clean-1,all,make signoff from a clean checkout (72 min; SIGNOFF PASS at both levels),44.2,0.0,0.5,0,0,,,64a098c
ci-4,all,CI on a clean clone (16 min 56 s; passed),,,,,,,,3d33d36
handoff-3,scu,Liberty against flat timing at the AHB and ring ports (make handoff-compare; within 0.8 ps but ahb_hready hold +5.8 ps),21.5,,,,,,,5497a1c
flat-5,scu,flat timing with the PLL pins and sink groups (signoff-clean-1's runs),26.1,0.0,0.3,,,,,64a098c
release-1.0,all,make signoff from a clean checkout (67 min; SIGNOFF PASS at both levels) and signoff run --release at both levels (SIGNOFF PASS),44.2,0.0,0.5,0,0,,,aac133a
ci-5,all,CI on a clean clone (16 min 35 s; passed),,,,,,,,aac133a
grade-analysis,all,release 1.0's routed databases and flat timing at 769 ps (flow extraction; engine 244 failing registers and top 6 endpoints; flat 3954 endpoints),-60.5,-71996,3.0,,,,,ea3a71a
engine-1300-eco,scu_engine,threshold swap on the routed engine at 769 ps (8564 cells swapped; SLVT 9.02%; flow extraction),7.1,0.0,2.2,0,,,77373,5db401d
top-1300-route-1,scu,layout run at 769 ps with LVT and RVT only (stopped at the route gate),-62.8,-99.2,26.7,0,,,32092,5db401d
top-1300-route-2,scu,layout run at 769 ps with SLVT in repair (SLVT 2.43%; no router violation; flow extraction),21.2,0.0,1.8,0,0,,32092,5db401d
engine-1300-signoff-1,scu_engine,whole sign-off of the 1.3 GHz engine (29 passed; record had no row),15.3,0.0,0.64,0,0,,71166,5db401d
engine-1300-signoff-2,scu_engine,whole sign-off with --record (SIGNOFF PASS; 70.5 mW; IR 0.681%),15.3,0.0,0.64,0,0,,71166,5db401d
top-1300-signoff-1,scu,whole sign-off of the 1.3 GHz top (stopped in DRC after removal missed by 11.5 ps in shift mode at FF),,,,,,,32092,5db401d
top-1300-signoff-2,scu,whole sign-off with --record after the ECO's delay chains (SIGNOFF OPEN: 25 passed; bench test=pll and the checks that need it open),25.5,0.0,1.95,0,0,,32092,d163991
flat-1300-1,scu,flat timing of the 1.3 GHz grade at 769 ps (every item passing; insertion 522.5 ps; skew 93.8 ps),14.2,0.0,1.96,,,,,9b9a481
engine-1300-release,scu_engine,signoff run --release on the 1.3 GHz engine (SIGNOFF PASS; 30 passed; 26 min 32 s),15.3,0.0,0.64,,,,,d163991
handoff-1300-1,scu,make handoff GRADE=1300 (28 files and manifest) and make handoff-compare (AHB and ring within 0.9 ps but ahb_hready hold +5.8 ps),25.5,,,,,,,07344cc
handoff-4,scu,cause of the top Liberty's extra hold at ahb_hready (the model writer's joint inputs; pessimistic at every slew),,,,,,,,5d049fc
ci-6,all,CI on a clean clone with an empty HOME (17 min 52 s; passed),,,,,,,,71261ae
release-1.1-1300,all,make signoff GRADE=1300 from a clean checkout (2 h 12 min; engine SIGNOFF PASS; top SIGNOFF OPEN with the four listed bench items),25.5,0.0,1.95,0,0,,,07344cc
release-1.1-1175,all,make signoff from a clean checkout (first stopped by the machine's memory in the top's sign-off; run again in the same build: SIGNOFF PASS at both levels in 1 h 34 min),44.2,0.0,0.49,0,0,,,07344cc
top-1300-release,scu,signoff run --release on the 1.3 GHz top (SIGNOFF FAIL: bench; coverage; mutants; gatesim; 95 min),25.5,0.0,1.95,,,,,d163991
engine-place-7,scu_engine,placement of the repaired RTL (flow's extraction; final +19.2 ps setup at SS and +5.3 ps hold at FF),-6.9,-8.7,,,,,71273,a310203
top-place-22,scu,placement of the repaired RTL (flow's extraction; final +28.0 ps setup at SS and +2.2 ps hold at FF in both modes after the ECO's delay chains of 9535904),7.8,0.0,,,,,,84cdce4
engine-signoff-5,scu_engine,whole sign-off with --record (SIGNOFF PASS; 28 passed; 65.2 mW; IR 0.466%),25.1,0.0,7.2,0,0,10838,71273,84cdce4
engine-1300-signoff-3,scu_engine,whole sign-off of the 1.3 GHz engine with --record (SIGNOFF PASS; 29 passed; 10026 cells swapped; 70.5 mW; IR 0.516%),15.4,0.0,6.5,0,0,10838,71273,84cdce4
top-signoff-5,scu,whole sign-off (stopped in DRC with 26 groups passed after CI found the PLL corridor fault of the ECO),,,,,,,,4b7b738
top-1300-signoff-3,scu,whole sign-off of the 1.3 GHz top (stopped in DRC with 26 groups passed after CI found the PLL corridor fault of the ECO),,,,,,,,4b7b738
ci-7,all,CI on a clean clone with an empty HOME (failed: check-pll-layout; an ECO delay cell routed over the PLL ring),,,,,,,,4b7b738
ci-8,all,CI on a clean clone with an empty HOME (23 min 48 s; passed),,,,,,,,c075962
ci-9,all,CI on a clean clone with an empty HOME (18 min 49 s; passed),,,,,,,,5811da5
release-1.2-1175,all,make signoff from a clean checkout with --record (2 h 26 min; SIGNOFF PASS at both levels; flat +26.38 ps SS and +0.03 ps FF; insertion 527.6 ps; skew 92.3 ps),35.1,0.0,0.06,0,0,6773,31705,c075962
release-1.2-1300,all,make signoff GRADE=1300 from a clean checkout with --record (2 h 27 min; SIGNOFF PASS at both levels; flat +14.95 ps SS and +1.23 ps FF; insertion 499.6 ps; skew 96.2 ps),31.9,0.0,1.26,0,0,6749,31698,c075962
handoff-5,scu,make handoff and make handoff-compare on release-1.2-1175 (28 files; AHB and ring within 0.9 ps),35.1,,,,,,,c075962
handoff-1300-2,scu,make handoff GRADE=1300 and make handoff-compare on release-1.2-1300 (28 files; AHB and ring within 0.9 ps),31.9,,,,,,,c075962
