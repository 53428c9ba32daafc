run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,cells,record
synthesis C=2,47ff6c4,synthesis,-157.7,-11491,,,,7800.6,,40581,synthesis_first.rst
synthesis C=1,47ff6c4,synthesis,-240.2,-71592,,,,6231.2,,29373,synthesis_first.rst
placement,47ff6c4,detailed placement,4.0,0.0,-8.2,,,8623,54.01,,placement_first.rst
placement,321132d,detailed placement,10.1,0.0,-9.1,0.0994,,8774,54.01,42873,placement_first.rst
floorplan check,321132d,detailed placement,,,,,,,54.01,,floorplan_check.rst
own checks,82f9984,detailed placement,,,,,,,,43115,own_checks.rst
route (1.1:1 outline),b39c4f5,detailed route,24.8,0.0,6.0,0,0,13669,59.1,37282,route_first.rst
full sign-off (1.1:1 outline),b39c4f5,sign-off,28.5,0.0,4.9,0,0,13669,59.06,37282,route_first.rst
scan balance,01bd379,detailed placement,11.5,0.0,-9.1,,,7236,54.02,31615,scan_balance.rst
route (1.3:1 outline),334a0c8,detailed route,29.8,0.0,4.3,0,0,13698.6,,38233,signoff_routed.rst
full sign-off (1.3:1 outline),334a0c8,sign-off,37.0,0.0,5.9,0,0,13698.6,59.71,38233,signoff_routed.rst
full sign-off PASS (1.3:1 outline),3ba3109,sign-off,37.0,0.0,5.9,0,0,13698.6,59.71,38233,signoff_routed.rst
throughput under backpressure,de78df1,bench,,,,,,,,,throughput.rst
stall and broadcast slack,c74c181,detailed route,30.1,0.0,8.4,,,,,38233,stall_broadcast_slack.rst
views read back,1a83e3c,views,,,,,,,,38233,views_check.rst
full sign-off release 1.0,c5c183f,sign-off,37.0,0.0,5.9,0,0,13698.6,59.71,38233,signoff_release.rst
release bars 1.0,c5c183f,sign-off,37.0,0.0,5.9,0,0,13698.6,59.71,38233,signoff_release.rst
ECO stage release 1.1,d717c89,ECO detailed route,13.5,0.0,7.4,,0,13698.6,60.14,38928,eco_run.rst
sign-off release 1.1 (eco-signoff --record),d717c89,sign-off,20.3,0.0,7.2,,0,13698.6,60.14,38928,eco_run.rst
views read back 1.0 and 1.1,676e360,views,,,,,,,,38928,views_check.rst
clean-checkout sign-off release 1.1 (both layouts),793a613,sign-off,20.3,0.0,7.2,,0,13698.6,60.14,38928,signoff_release_1_1.rst
release bars 1.1,793a613,sign-off,20.3,0.0,7.2,,0,13698.6,60.14,38928,signoff_release_1_1.rst
grade 800 ps synthesis,aa789dc,synthesis,,,,,,6609.2,,32268,grade_1250.rst
grade 800 ps placement (no RTL change),aa789dc,detailed placement,11.4,0.0,-9.1,,,7440,56.0,33700,grade_1250.rst
grade 800 ps route (release 1.0 hold repair; flow extraction),aa789dc,detailed route,23.4,0.0,6.0,2,0,,,39861,grade_1250.rst
grade 800 ps first sign-off (failed rebuilt and record only),aa789dc,sign-off,27.8,0.0,5.1,,0,13698.6,,38469,grade_1250.rst
grade 800 ps route with repair after routing (flow extraction),beed0ab,route repair,25.5,0.0,5.0,1,0,6256.6,60.26,38692,grade_1250.rst
grade 800 ps sign-off (level-signoff --record),beed0ab,sign-off,32.2,0.0,5.0,1,0,13698.6,60.26,38692,grade_1250.rst
clean-checkout sign-off release 1.2 (three layouts),c78c9ba,sign-off,32.2,0.0,5.0,,0,13698.6,60.26,38692,signoff_release_1_2.rst
release bars 1.2,c78c9ba,sign-off,32.2,0.0,5.0,,0,13698.6,60.26,38692,signoff_release_1_2.rst
