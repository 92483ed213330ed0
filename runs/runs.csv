run,commit,level,stage reached,setup WNS ps (SS),TNS ps,hold WNS ps (FF),overflow,DRC,cell area um2,record
lane-sizing M=1/2/4,8dd326c,lane,synthesis (M=4 also placement),-67.2 (M=2 estimate),,,,,,lane-sizing.rst
lane-place-1,before 8dd326c,lane,placement,-2.0,-2.0,,,,3697,lane-placement.rst
lane-place-2,before 8dd326c,lane,placement,+56.7,0,,,,3798,lane-placement.rst
top-place-1,df48e8d,top,placement,+20.8,0,,,,,top-placement.rst
top-place-2,df48e8d,top,placement,+32.0,0,,,,,top-placement.rst
lane-route-1,before 8dd326c,lane,detailed route,,,,0,288 router violations,,lane-back-end.rst
lane-route-2,61588bc,lane,GDS,+31.9,0,+10.5,0,0,3594,lane-back-end.rst
signoff-lane-1,61588bc,lane,whole sign-off,+41.1,0,+10.1,0,0,3565,lane-back-end.rst (FAIL: no bench yet)
top-route-1,485a430,top,GDS,+36.3,0,+11.0,0,0,,top-back-end.rst
signoff-top-1,485a430,top,whole sign-off,+43.3,0,+10.2,0,0,,top-back-end.rst (FAIL: levels and record)
signoff-lane-2,59f3e09,lane,whole sign-off,+33.9,0,+10.4,0,stale GDS,3520,signoff.rst (FAIL: drc and lvs on a stale GDS)
trunk-1,cc4dd93,both,GDS,+26.0 (lane),0,+11.4 (lane),0,0,,clock-trunks.rst
flat-1,cd6c070,both,flat timing,-8.6 (flat),-8.6,,,,,flat-timing.rst
flat-2,b51e79a,both,flat timing,+26.0 (flat),0,+10.4 (flat),,,,flat-timing.rst
top-closure-1,8ddda04,top,GDS,+30.4 (flow ECO stage),0,+11.0 (flow),0,157 router (M8 spacing),,top-closure.rst
top-closure-2,2a2464a,top,GDS and sign-off subset,+45.4,0,+8.5,0,0,3541,top-closure.rst
ci-5,149ab5a,both,CI (make ci from a clean clone),,,,,,,top-closure.rst (first try at 776e44d stopped in ci-top-place)
signoff-clean-3,149ab5a,both,whole sign-off and own checks (make signoff),+30.9 lane / +45.4 top,0,+11.1 lane / +8.5 top,0,0,3520 lane / 3541 top,signoff.rst (PASS both)
flat-3,149ab5a,both,flat timing and boundary,+26.0 (flat),0,+11.1 (flat FF),,,,flat-timing.rst
ir-early-2,1651e88,both,early IR at placement (make ir-early),,,,,,,top-closure.rst (lane 0.39% top 0.92%)
handoff-views,149ab5a,top,view read-back (check-top-views),,,,,,,handoff-views.rst
eco-1,before 0af3671,top,ECO stage (make eco-top),,,,,,,eco-1.1.rst (stopped: a destroyed net's handle in the sweep)
eco-2,before 0af3671,top,ECO stage,+43.9 (stage),0,+11.1 (stage),0,,,eco-1.1.rst (11 new flops over the 75-ps clock slew on start leaves)
eco-3,before 0af3671,top,ECO stage and sign-off timing and frozen,+45.2,0,+8.2,0,,,eco-1.1.rst (frozen placement: 117 start cells moved)
eco-4,0af3671,top,ECO stage and sign-off logic,,,,,,,eco-1.1.rst (equiv: apb_prdata[26] cut by the chain splice)
eco-5,0af3671,top,ECO stage and sign-off layout checks,+45.0,0,+8.2,0,0,3593,eco-1.1.rst (parasitics: 79 nets of unescaped new names)
signoff-clean-1.1,b15ae07,both,whole sign-off and own checks (make signoff),+30.9 lane / +45.0 top,0,+11.1 lane / +8.2 top,0,0,3520 lane / 3593 top,signoff.rst (PASS both; frozen pass)
ci-1.1,b15ae07,both,CI (.ci/run on a shallow clone),,,,,,,signoff.rst (passed in 19.8 min beside the sign-off run)
ci-1.1b,94c3dfd,both,CI (.ci/run on a shallow clone),,,,,,,signoff.rst (passed in 17.5 min)
g1200-probe,before 5cd8b1d,lane,release 1.1's placed lane timed at 833 ps,-50.2,-5328.5,,,,3520,g1200-trials.rst (Vt plan alone: +33.9 at 22% SLVT)
g1200-lane-B,before 5cd8b1d,lane,placement (netlist synthesized at 833 ps),+44.6,0,,,,3656,g1200-trials.rst (53.4% utilization; not kept)
g1200-lane-A,before 5cd8b1d,lane,placement (release 1.1's netlist),+49.4,0,,,,3483,g1200-trials.rst (52.2%; kept)
g1200-lane,09c9d2a,lane,GDS and sign-off,+27.7,0,+8.4,0,0,3575,g1200-trials.rst (SIGNOFF PASS with --record)
g1200-top-T0,before 5cd8b1d,top,route and ECO round,-63.4,,,0,,,g1200-trials.rst (ECO round's slew buffer on a 28-fF wire)
g1200-top-T1,5cd8b1d,top,route (Vt ECO first),+11.1,0,+8.2,0,,,g1200-trials.rst (frozen failed: 480 pins moved)
g1200-top-T2,09c9d2a,top,GDS and sign-off,+17.8,0,+6.3,0,0,3613,g1200-trials.rst (pins of release 1.1; IR 1.55%/1.80%)
signoff-clean-1.2,f7a1a1b,both grades,whole sign-off and own checks (make signoff),+27.7 lane / +16.4 top (1.2 GHz),0,+8.4 lane / +0.5 top (1.2 GHz),0,0,3575 lane / 3603 top (1.2 GHz),signoff.rst (PASS on all four; check-grade-views failed)
ci-1.2,f7a1a1b,both grades,CI (.ci/run on a shallow clone),,,,,,,signoff.rst (passed in 43 min beside the sign-off runs)
ci-1.2b,bbe9afa,both grades,CI (.ci/run on a shallow clone),,,,,,,signoff.rst (passed in 35 min alone)
r13-stage-dev,74e7f4b,all four levels,engineering-change stage on the development build,+26.0 lane / +43.9 top / +23.1 lane / +16.3 top (router),0,+10.4 / +13.0 / +8.6 / +8.9 (router),0,0,,release-1.3.rst (stage trials; review findings applied after)
r13-metal-trial,8d57a36,1.067 GHz top,revision 0xFD in the metal layers alone (check-r13-metal-change),,,,0,0,,release-1.3.rst (base layers equal; 8 nets rerouted; bench reads 0x445143fd)
signoff-clean-1.3,92a047d,both grades,whole sign-off and own checks (make signoff),+30.8 / +44.5 / +27.7 / +16.3,0,+11.3 / +8.0 / +8.4 / +7.5 (FF),0,0,3594 lane / 3657 top (1.2 GHz),signoff.rst (PASS on all four release 1.3 configurations; reruns listed)
ci-1.3,403435b,both grades,CI (.ci/run on a shallow clone),,,,,,,signoff.rst (passed in 66 min beside the release runs and reruns)
r14-g1200-first,98453d6 (before the start-hold rule),1.2 GHz top,release 1.4 stage (repair took an endpoint the change did not move),-13.2,-13.2,+9.1,0,0,,release-1.4.rst (not saved over a release database; the stage now repairs only endpoints that the change moved)
r14-dev,98453d6,both tops,release 1.4 stage and sign-off on the development build (bench of an older patch),+43.9 / +16.3,0,+8.3 / +7.5 (FF),0,0,3646 / 3657,release-1.4.rst (all checks but the bench and what reads its workload passed)
signoff-clean-1.4,d7b1a1e,both grades,rebuild of releases 1.0 to 1.3 and whole sign-off of release 1.4 with own checks (make signoff),+43.9 / +16.3,0,+8.3 / +7.5 (FF),0,0,3646 / 3657,signoff.rst (PASS on dqc_top_r14 and dqc_top_g1200_r14; 158 min; nothing by hand)
ci-1.4,d7b1a1e,both grades,CI (.ci/run on a shallow clone),,,,,,,signoff.rst (passed in 69 min beside the clean run)
release-1.4,2e7622c,both tops,signoff run --release against the clean run's record,+43.9 / +16.3,0,+8.3 / +7.5 (FF),0,0,3646 / 3657,signoff.rst (SIGNOFF PASS 31 on both)
r141-trial-dont-touch,none (scratch script),1.067 GHz top,release 1.4's incremental route with every other net held and the changed nets kept to M2 to M4,+48.6,0,+12.7,0,0,,release-1.4.1.rst (7 released nets moved and every joined net redrawn whole; not kept)
r141-dev,470b6f4 to 909ba50,both tops,release 1.4.1 stage and sign-off on the development build,+44.5 / +16.3,0,+7.9 / +7.5 (FF),0,0,3646 / 3657,release-1.4.1.rst (29 of 31 checks passed; levels and record had no lane run or record on this build)
signoff-clean-1.4.1,35af85f,both grades,rebuild of releases 1.0 to 1.4 and whole sign-off of release 1.4.1 with own checks (make signoff),+44.5 / +16.3,0,+7.9 / +7.5 (FF),0,0,3646 / 3657,signoff.rst (PASS on dqc_top_r141 and dqc_top_g1200_r141; 137 min; nothing by hand)
ci-1.4.1,35af85f,both grades,CI (.ci/run on a shallow clone),,,,,,,signoff.rst (passed in 70 min beside the clean run)
release-1.4.1,b13bec4,both tops,signoff run --release against the clean run's record,+44.5 / +16.3,0,+7.9 / +7.5 (FF),0,0,3646 / 3657,signoff.rst (SIGNOFF PASS 31 on both)
vspine-lane-1,0bd1c37,lane (vertical spine),final with spares,+27.6,0,+6.2 (FF),0,0,3586,release-2.0.rst (floorplan and back end; 18 clusters)
vspine-top-1,9344148,top (vertical spine),whole sign-off on the development build,+14.4,0,+8.4 (FF),0,0,3651,release-2.0.rst (IR 2.09/2.17% against 1.7%; views read back 3.1 ps kind on load hold)
vspine-ir-trials,a1a10f2,top (vertical spine),drop analysis on the routed top with one change each,,,,,,,release-2.0.rst (M7 2.7-um pitch 1.55/1.72% but the repair round failed routing; lane M6 0.576 um 1.57/1.64% taken)
signoff-clean-2.0,a1a10f2,both levels (vertical spine),rebuild of releases 1.0 to 1.4.1 and whole sign-off of release 2.0 with own checks (make signoff),+35.9 / +23.2,0,+9.2 / +9.6,0,0,3586 / 3651,signoff.rst (PASS on dqc_lane_vspine and dqc_top_vspine; 85 min; nothing by hand)
release-2.0,599fa7d,both levels (vertical spine),signoff run --release against the clean run's record,+35.9 / +23.2,0,+9.2 / +9.6,0,0,3586 / 3651,signoff.rst (SIGNOFF PASS 29 and 30; the top's first release run beside the lane's failed levels and power and was run again alone)
ci-2.0,eb4b4ff,both floorplans,CI (.ci/run on a shallow clone),,,,,,,signoff.rst (passed in 55 min beside the sign-off chain; the run of a1a10f2 failed on the vertical-spine top's early sign-off without the lane's TT view)
vspine21-lane-1,de93263 (before it),lane (vertical spine),routed report of the first build of release 2.1,,,,0,0,,release-2.1.rst (clock slew 84.1 ps at the inverse table's x4 clock buffer against 75)
vspine21-lane-2,de93263 (before it),lane (vertical spine),timing sign-off,+29.9,0,+8.5 (FF),0,0,3586,release-2.1.rst (port_buffers: load_data[33] straight on logic)
vspine21-lane-3,de93263 (before it),lane (vertical spine),whole sign-off and own checks,+29.9,0,+7.5 (FF),0,0,3586,release-2.1.rst (10 spare clusters; a control register 15.5 um from the nearest; top pins moved 476 of 553)
vspine21-dev,de93263,both levels (vertical spine),whole sign-off and own checks on the development build,+29.9 / +30.7,0,+7.5 / +9.5,0,0,3586 / 3673,release-2.1.rst (lane 28 passed, top 28; only record failed on the moved figures, and levels at the top on the lane's verdict)
r141-count-bound,de93263,top (first floorplan 1.067 GHz),sign-off timing under release 2.1's constraints,+44.5,0,+7.9 (FF),,,,release-2.1.rst (count inputs +631.6 ps against 804 ps)
signoff-clean-2.1,a25aab4,both levels (vertical spine),rebuild of releases 1.0 to 1.4.1 and whole sign-off of release 2.1 with own checks (make signoff),+29.9 / +30.7,0,+7.5 / +9.5,0,0,3586 / 3673,signoff.rst (PASS on dqc_lane_vspine and dqc_top_vspine; 123 min; nothing by hand)
ci-2.1,de93263,both floorplans,CI (.ci/run on a shallow clone),,,,,,,signoff.rst (passed in 93 min beside the development sign-off)
r142-lane-1,765b815 (before 644f234),lane (first floorplan 1.067 GHz),branch plan,,,,,,,release-1.4.2.rst (the branch reader stopped on the lane clock's non-default rule)
r142-lane-2,765b815 (before 644f234),lane (first floorplan 1.067 GHz),merged and read back,,,,,35 markers,,release-1.4.2.rst (clock gates' pins left out of the window: escaped names)
r142-lane-3,765b815 (before 644f234),lane (first floorplan 1.067 GHz),merged and read back,,,,,3 markers,,release-1.4.2.rst (min area under a dead M5 stub's via; 2 shorts at cluster 19)
r142-lane-4,765b815 (before 644f234),lane (first floorplan 1.067 GHz),merged and read back,,,,,7 markers,,release-1.4.2.rst (constants at cluster 20; seeds 0 to 3 alike)
r142-lane-5,765b815 (before 644f234),lane (first floorplan 1.067 GHz),merged and read back,,,,,1 open,,release-1.4.2.rst (constant 3 joined at its clock gate's end)
r142-lane-6,644f234,lane (first floorplan 1.067 GHz),merged read back views and GDS,+26.0 (router),0,+10.4 (router),,0,3653,release-1.4.2.rst (17 nets; 5 spares)
r142-grade-lane-1,765b815 (before 644f234),lane (first floorplan 1.2 GHz),merged and read back,,,,,2 markers,,release-1.4.2.rst (hold buffer's output cut back beside net1563)
r142-grade-lane-2,644f234,lane (first floorplan 1.2 GHz),merged read back views and GDS,+23.1 (router),0,+8.6 (router),,0,,release-1.4.2.rst (16 nets; 5 spares)
signoff-dev-1.4.2,6e5936a,lanes and tops (first floorplan both grades),whole sign-off and own checks on the development build,+30.8 / +44.5 / +27.7 / +16.3,0,+11.3 / +7.9 / +8.4 / +7.5 (FF),0,0,,signoff.rst (SIGNOFF PASS on the four levels; figures equal release 1.3's lanes and release 1.4.1's tops)
ci-1.4.2,6e5936a,both floorplans,CI (.ci/run on a shallow clone),,,,,,,signoff.rst (passed in 86 min beside the development sign-off)
release-1.4.2,5ed5f89,lanes and tops (first floorplan both grades),signoff run --release on the development build,+30.8 / +44.5 / +27.7 / +16.3,0,+11.3 / +7.9 / +8.4 / +7.5 (FF),0,0,,signoff.rst (SIGNOFF PASS: lanes 30 checks and tops 31 with the record compared)
