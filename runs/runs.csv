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
derivative C=1 first synthesis,2bac83a,synthesis,-207.6,-48468,,,,5531.1,,24426,derivative_c1.rst
derivative first layout placed (1.0 shares),2bac83a,place,10.2,0.0,,,,6286,55.0,25601,derivative_c1.rst
derivative first layout route with repair after routing (flow extraction),2bac83a,route repair,28.0,0.0,4.5,0,0,,,29859,derivative_c1.rst
derivative first layout full sign-off (FAIL: rebuilt and record),2bac83a,sign-off,33.7,0.0,4.1,0,0,11920.1,58.55,29859,derivative_c1.rst
derivative second layout placed (lane array 0.31),ef4205a,place,10.9,0.0,,,,6292,55.0,25659,derivative_c1.rst
derivative second layout route with repair after routing (flow extraction),ef4205a,route repair,29.9,0.0,5.2,0,0,,,29687,derivative_c1.rst
derivative second layout sign-off (level-signoff --record),7130efc,sign-off,33.8,0.0,5.1,0,0,11925.3,58.41,29687,derivative_c1.rst
derivative second layout sign-off from a clean clone (level-signoff),2e31129,sign-off,33.8,0.0,5.1,0,0,11925.3,58.41,29687,derivative_c1.rst
derivative tree skew bound 20 ps (trial on a copy of the build; not adopted),1a2f332,route repair,29.3,0.0,4.7,,0,,,30487,derivative_c1.rst
power recovery first layout route with repair after routing (flow extraction; working tree before bfd1c01),8114688,route repair,27.6,0.0,4.6,0,0,,,37988,power_lp.rst
power recovery first layout sign-off (signoff run; record had no row),8114688,sign-off,32.2,0.0,3.1,0,0,13698.6,,37988,power_lp.rst
power recovery second layout chains by clock leaf (copy of the build; working tree before bfd1c01),8114688,route repair,30.6,0.0,5.3,0,0,,,35939,power_lp.rst
power recovery third layout chains by leaf and register-file gates ahead (flow extraction),bfd1c01,route repair,22.0,0.0,5.2,0,0,,,35286,power_lp.rst
power recovery third layout sign-off (level-signoff --record),6589467,sign-off,26.1,0.0,5.1,0,0,13698.6,,35286,power_lp.rst
"base for metal changes first layout (10.8 um grid alone, working tree on 78135ed; spare check failed reach at 27.4 um)",78135ed,route repair,28.2,0.0,4.6,0,0,,,,spare_layout.rst
base for metal changes second layout (13 um grid and channel groups; flow extraction),3070c50,route repair,31.8,0.0,4.9,0,0,,,35552,spare_layout.rst
base for metal changes second layout sign-off (level-signoff --record),226b9b3,sign-off,37.1,0.0,4.7,0,0,13698.6,58.3,35552,spare_layout.rst
metal-only change trial revision 0x02 (frozen routing drc lvs; nets_rerouted 2),ae0d1a3,sign-off,,,,0,0,13698.6,,35552,metal_change_trial.rst
release 1.5 clean make signoff (six SIGNOFF PASS) and --release of cattail_ifd_spare,9acba6a,sign-off,37.1,0.0,4.7,0,0,13698.6,58.3,35552,signoff_release_1_5.rst
speed grade with the AXI reset fix (flow extraction),114b166,route repair,21.0,0.0,4.7,2,0,,,39034,axi_reset_fix.rst
derivative with the AXI reset fix and the 1.3 core (flow extraction),114b166,route repair,30.2,0.0,4.7,2,0,,,30215,axi_reset_fix.rst
base for metal changes with the AXI reset fix (flow extraction),114b166,route repair,21.6,0.0,5.1,23,0,,,36177,axi_reset_fix.rst
speed grade with the AXI reset fix sign-off (level-signoff --record; rebuilt failed on the old models),0fe1f17,sign-off,24.4,0.0,5.0,2,0,13698.6,60.5,39034,axi_reset_fix.rst
derivative with the AXI reset fix sign-off (level-signoff --record; rebuilt failed on the old models),0fe1f17,sign-off,34.8,0.0,4.8,2,0,11925.3,,30215,axi_reset_fix.rst
base for metal changes with the AXI reset fix sign-off (level-signoff --record; rebuilt failed on the old models),0fe1f17,sign-off,27.3,0.0,5.1,23,0,13698.6,,36177,axi_reset_fix.rst
clean make signoff of the AXI reset fix (five SIGNOFF PASS; speed grade killed by out-of-memory and passed on its rerun in the same checkout),0156874,sign-off,24.4,0.0,4.8,,0,,,,axi_reset_fix.rst
clean make signoff of the AXI reset fix (six SIGNOFF PASS in one run; figures are the worst of the three fixed levels),48f3b66,sign-off,24.4,0.0,4.8,,0,,,,axi_reset_fix.rst
