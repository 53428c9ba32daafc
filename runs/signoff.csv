name,figure,value
cattail_ifd,bench_cycles_per_unit,180
cattail_ifd,cell_area_um2,6183.9
cattail_ifd,core_area_um2,13193.4
cattail_ifd,die_area_um2,13698.6
cattail_ifd,excepted_endpoints,0
cattail_ifd,exceptions,1
cattail_ifd,hold_slack_ns,0.005872
cattail_ifd,period_ns,0.889
cattail_ifd,power_mw,72.7614
cattail_ifd,setup_slack_ns,0.036977
cattail_ifd,synth_cells,30203
cattail_ifd,timed_endpoints,41480
cattail_ifd,wire_length_um,197574
cattail_ifd_1250,bench_cycles_per_unit,180
cattail_ifd_1250,cell_area_um2,6282.06
cattail_ifd_1250,core_area_um2,13193.4
cattail_ifd_1250,die_area_um2,13698.6
cattail_ifd_1250,excepted_endpoints,0
cattail_ifd_1250,exceptions,1
cattail_ifd_1250,hold_slack_ns,0.005038
cattail_ifd_1250,period_ns,0.8
cattail_ifd_1250,power_mw,80.8021
cattail_ifd_1250,setup_slack_ns,0.024433
cattail_ifd_1250,synth_cells,32448
cattail_ifd_1250,timed_endpoints,41570
cattail_ifd_1250,wire_length_um,198612
cattail_ifd_c1,bench_cycles_per_unit,360
cattail_ifd_c1,cell_area_um2,5047.77
cattail_ifd_c1,core_area_um2,11454.2
cattail_ifd_c1,die_area_um2,11925.3
cattail_ifd_c1,excepted_endpoints,0
cattail_ifd_c1,exceptions,1
cattail_ifd_c1,hold_slack_ns,0.004792
cattail_ifd_c1,period_ns,0.889
cattail_ifd_c1,power_mw,66.4766
cattail_ifd_c1,setup_slack_ns,0.034768
cattail_ifd_c1,synth_cells,24433
cattail_ifd_c1,timed_endpoints,36700
cattail_ifd_c1,wire_length_um,159782
cattail_ifd_eco,bench_cycles_per_unit,180
cattail_ifd_eco,cell_area_um2,6240.21
cattail_ifd_eco,core_area_um2,13193.4
cattail_ifd_eco,die_area_um2,13698.6
cattail_ifd_eco,excepted_endpoints,0
cattail_ifd_eco,exceptions,1
cattail_ifd_eco,hold_slack_ns,0.007166
cattail_ifd_eco,period_ns,0.889
cattail_ifd_eco,power_mw,72.8204
cattail_ifd_eco,setup_slack_ns,0.020262
cattail_ifd_eco,synth_cells,30181
cattail_ifd_eco,timed_endpoints,41565
cattail_ifd_eco,wire_length_um,199147
cattail_ifd_lp,bench_cycles_per_unit,180
cattail_ifd_lp,cell_area_um2,5950.1
cattail_ifd_lp,core_area_um2,13193.4
cattail_ifd_lp,die_area_um2,13698.6
cattail_ifd_lp,excepted_endpoints,0
cattail_ifd_lp,exceptions,1
cattail_ifd_lp,hold_slack_ns,0.005107
cattail_ifd_lp,period_ns,0.889
cattail_ifd_lp,power_mw,39.8009
cattail_ifd_lp,setup_slack_ns,0.026099
cattail_ifd_lp,synth_cells,30454
cattail_ifd_lp,timed_endpoints,41593
cattail_ifd_lp,wire_length_um,197369
cattail_ifd_spare,bench_cycles_per_unit,180
cattail_ifd_spare,cell_area_um2,6073.94
cattail_ifd_spare,core_area_um2,13193.4
cattail_ifd_spare,die_area_um2,13698.6
cattail_ifd_spare,excepted_endpoints,0
cattail_ifd_spare,exceptions,1
cattail_ifd_spare,hold_slack_ns,0.00511
cattail_ifd_spare,period_ns,0.889
cattail_ifd_spare,power_mw,40.3704
cattail_ifd_spare,setup_slack_ns,0.027263
cattail_ifd_spare,synth_cells,30291
cattail_ifd_spare,timed_endpoints,41952
cattail_ifd_spare,wire_length_um,202219
