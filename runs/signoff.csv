name,figure,value
milkweed_dof,bench_cycles,23590
milkweed_dof,bench_cycles_per_pixel,3
milkweed_dof,cell_area_um2,9263.24
milkweed_dof,core_area_um2,65515.5
milkweed_dof,die_area_um2,67184.6
milkweed_dof,excepted_endpoints,113
milkweed_dof,exceptions,10
milkweed_dof,hold_slack_ns,0.011603
milkweed_dof,max_delays_ns,7.35
milkweed_dof,period_ns,1
milkweed_dof,power_mw,86.9897
milkweed_dof,setup_slack_ns,0.138437
milkweed_dof,synth_cells,51643
milkweed_dof,timed_endpoints,40513
milkweed_dof,wire_length_um,704990
milkweed_dof_1200mhz,bench_cycles,23697
milkweed_dof_1200mhz,bench_cycles_per_pixel,3
milkweed_dof_1200mhz,cell_area_um2,9470.18
milkweed_dof_1200mhz,core_area_um2,65515.5
milkweed_dof_1200mhz,die_area_um2,67184.6
milkweed_dof_1200mhz,excepted_endpoints,113
milkweed_dof_1200mhz,exceptions,10
milkweed_dof_1200mhz,hold_slack_ns,0.01042
milkweed_dof_1200mhz,max_delays_ns,6.79055
milkweed_dof_1200mhz,period_ns,0.833
milkweed_dof_1200mhz,power_mw,99.5617
milkweed_dof_1200mhz,setup_slack_ns,0.077519
milkweed_dof_1200mhz,synth_cells,51567
milkweed_dof_1200mhz,timed_endpoints,40513
milkweed_dof_1200mhz,wire_length_um,708560
milkweed_dof_1200mhz_eco1,bench_cycles,23697
milkweed_dof_1200mhz_eco1,bench_cycles_per_pixel,3
milkweed_dof_1200mhz_eco1,cell_area_um2,9465.38
milkweed_dof_1200mhz_eco1,core_area_um2,65515.5
milkweed_dof_1200mhz_eco1,die_area_um2,67184.6
milkweed_dof_1200mhz_eco1,excepted_endpoints,117
milkweed_dof_1200mhz_eco1,exceptions,10
milkweed_dof_1200mhz_eco1,hold_slack_ns,0.010916
milkweed_dof_1200mhz_eco1,max_delays_ns,6.79055
milkweed_dof_1200mhz_eco1,period_ns,0.833
milkweed_dof_1200mhz_eco1,power_mw,99.5552
milkweed_dof_1200mhz_eco1,setup_slack_ns,0.078067
milkweed_dof_1200mhz_eco1,synth_cells,51547
milkweed_dof_1200mhz_eco1,timed_endpoints,40541
milkweed_dof_1200mhz_eco1,wire_length_um,732673
milkweed_dof_1200mhz_eco1_pair,bench_cycles,7379
milkweed_dof_1200mhz_eco1_pair,cell_area_um2,24.3194
milkweed_dof_1200mhz_eco1_pair,core_area_um2,3359.23
milkweed_dof_1200mhz_eco1_pair,die_area_um2,138848
milkweed_dof_1200mhz_eco1_pair,excepted_endpoints,50
milkweed_dof_1200mhz_eco1_pair,exceptions,6
milkweed_dof_1200mhz_eco1_pair,hold_slack_ns,-0.231968
milkweed_dof_1200mhz_eco1_pair,max_delays_ns,5.95755
milkweed_dof_1200mhz_eco1_pair,period_ns,0.833
milkweed_dof_1200mhz_eco1_pair,power_mw,199.162
milkweed_dof_1200mhz_eco1_pair,setup_slack_ns,-0.152769
milkweed_dof_1200mhz_eco1_pair,synth_cells,0
milkweed_dof_1200mhz_eco1_pair,timed_endpoints,2068
milkweed_dof_1200mhz_eco1_pair,wire_length_um,4822.67
milkweed_dof_1200mhz_pair,bench_cycles,7379
milkweed_dof_1200mhz_pair,cell_area_um2,24.3194
milkweed_dof_1200mhz_pair,core_area_um2,3359.23
milkweed_dof_1200mhz_pair,die_area_um2,138848
milkweed_dof_1200mhz_pair,excepted_endpoints,50
milkweed_dof_1200mhz_pair,exceptions,6
milkweed_dof_1200mhz_pair,hold_slack_ns,-0.216758
milkweed_dof_1200mhz_pair,max_delays_ns,5.95755
milkweed_dof_1200mhz_pair,period_ns,0.833
milkweed_dof_1200mhz_pair,power_mw,199.176
milkweed_dof_1200mhz_pair,setup_slack_ns,-0.133633
milkweed_dof_1200mhz_pair,synth_cells,0
milkweed_dof_1200mhz_pair,timed_endpoints,2068
milkweed_dof_1200mhz_pair,wire_length_um,4824.07
milkweed_dof_eco1,bench_cycles,23590
milkweed_dof_eco1,bench_cycles_per_pixel,3
milkweed_dof_eco1,cell_area_um2,9310.66
milkweed_dof_eco1,core_area_um2,65515.5
milkweed_dof_eco1,die_area_um2,67184.6
milkweed_dof_eco1,excepted_endpoints,117
milkweed_dof_eco1,exceptions,10
milkweed_dof_eco1,hold_slack_ns,0.01151
milkweed_dof_eco1,max_delays_ns,7.35
milkweed_dof_eco1,period_ns,1
milkweed_dof_eco1,power_mw,87.0999
milkweed_dof_eco1,setup_slack_ns,0.136439
milkweed_dof_eco1,synth_cells,51719
milkweed_dof_eco1,timed_endpoints,40541
milkweed_dof_eco1,wire_length_um,694624
milkweed_dof_eco1_pair,bench_cycles,7060
milkweed_dof_eco1_pair,cell_area_um2,24.3194
milkweed_dof_eco1_pair,core_area_um2,3359.23
milkweed_dof_eco1_pair,die_area_um2,138848
milkweed_dof_eco1_pair,excepted_endpoints,50
milkweed_dof_eco1_pair,exceptions,6
milkweed_dof_eco1_pair,hold_slack_ns,-0.220592
milkweed_dof_eco1_pair,max_delays_ns,6.35
milkweed_dof_eco1_pair,period_ns,1
milkweed_dof_eco1_pair,power_mw,174.244
milkweed_dof_eco1_pair,setup_slack_ns,-0.110492
milkweed_dof_eco1_pair,synth_cells,0
milkweed_dof_eco1_pair,timed_endpoints,2068
milkweed_dof_eco1_pair,wire_length_um,4826.51
milkweed_dof_lp,bench_cycles,23590
milkweed_dof_lp,bench_cycles_per_pixel,3
milkweed_dof_lp,cell_area_um2,9319.04
milkweed_dof_lp,cell_power_mw,24.978
milkweed_dof_lp,core_area_um2,65515.5
milkweed_dof_lp,die_area_um2,67184.6
milkweed_dof_lp,excepted_endpoints,113
milkweed_dof_lp,exceptions,10
milkweed_dof_lp,hold_slack_ns,0.009775
milkweed_dof_lp,max_delays_ns,7.35
milkweed_dof_lp,period_ns,1
milkweed_dof_lp,power_mw,68.5837
milkweed_dof_lp,setup_slack_ns,0.102092
milkweed_dof_lp,synth_cells,51150
milkweed_dof_lp,timed_endpoints,40619
milkweed_dof_lp,wire_length_um,713650
milkweed_dof_lp_pair,bench_cycles,7060
milkweed_dof_lp_pair,cell_area_um2,24.3194
milkweed_dof_lp_pair,core_area_um2,3359.23
milkweed_dof_lp_pair,die_area_um2,138848
milkweed_dof_lp_pair,excepted_endpoints,50
milkweed_dof_lp_pair,exceptions,6
milkweed_dof_lp_pair,hold_slack_ns,-0.208545
milkweed_dof_lp_pair,max_delays_ns,6.35
milkweed_dof_lp_pair,period_ns,1
milkweed_dof_lp_pair,power_mw,137.211
milkweed_dof_lp_pair,setup_slack_ns,-0.182038
milkweed_dof_lp_pair,synth_cells,0
milkweed_dof_lp_pair,timed_endpoints,2068
milkweed_dof_lp_pair,wire_length_um,4828.98
milkweed_dof_pair,bench_cycles,7060
milkweed_dof_pair,cell_area_um2,24.3194
milkweed_dof_pair,core_area_um2,3359.23
milkweed_dof_pair,die_area_um2,138848
milkweed_dof_pair,excepted_endpoints,50
milkweed_dof_pair,exceptions,6
milkweed_dof_pair,hold_slack_ns,-0.222665
milkweed_dof_pair,max_delays_ns,6.35
milkweed_dof_pair,period_ns,1
milkweed_dof_pair,power_mw,174.024
milkweed_dof_pair,setup_slack_ns,-0.078641
milkweed_dof_pair,synth_cells,0
milkweed_dof_pair,timed_endpoints,2068
milkweed_dof_pair,wire_length_um,4826.78
