name,figure,value
scd_tile,bench_burst_end_ns,25059.4
scd_tile,bench_burst_start_ns,1200.6
scd_tile,bench_round_cycles,341.1
scd_tile,cell_area_um2,7195.11
scd_tile,core_area_um2,20974.2
scd_tile,die_area_um2,21446.8
scd_tile,excepted_endpoints,5860
scd_tile,exceptions,15
scd_tile,hold_slack_ns,0.008025
scd_tile,max_delays_ns,2.25
scd_tile,period_ns,1.25
scd_tile,power_mw,21.7473
scd_tile,setup_slack_ns,0.025809
scd_tile,synth_cells,52994
scd_tile,timed_endpoints,23142
scd_tile,wire_length_um,492982
scd_top,bench_burst_end_ns,25059.4
scd_top,bench_burst_start_ns,1200.6
scd_top,bench_round_cycles,341.1
scd_top,cell_area_um2,4372.08
scd_top,core_area_um2,231983
scd_top,die_area_um2,232341
scd_top,excepted_endpoints,21144
scd_top,exceptions,21
scd_top,hold_slack_ns,0.014674
scd_top,max_delays_ns,1.25
scd_top,period_ns,1.25
scd_top,power_mw,175.671
scd_top,setup_slack_ns,0.057763
scd_top,synth_cells,19469
scd_top,timed_endpoints,22181
scd_top,wire_length_um,313668
