name,figure,value
lfc_cluster,bench_busy_from_ns,7315.6
lfc_cluster,bench_busy_to_ns,7747.1
lfc_cluster,bench_cycles,9356
lfc_cluster,bench_lut_evals_per_row_cycle,16
lfc_cluster,cell_area_um2,6549.67
lfc_cluster,core_area_um2,316627
lfc_cluster,die_area_um2,316627
lfc_cluster,excepted_endpoints,710
lfc_cluster,exceptions,12
lfc_cluster,hold_slack_ns,0.011018
lfc_cluster,max_delays_ns,0.8
lfc_cluster,period_ns,0.833
lfc_cluster,power_mw,843.633
lfc_cluster,setup_slack_ns,0.001079
lfc_cluster,synth_cells,14899
lfc_cluster,timed_endpoints,26408
lfc_cluster,wire_length_um,1.89141e+06
lfc_quadrant,bench_busy_from_ns,7315.6
lfc_quadrant,bench_busy_to_ns,7747.1
lfc_quadrant,bench_cycles,9356
lfc_quadrant,bench_lut_evals_per_row_cycle,16
lfc_quadrant,cell_area_um2,6763.69
lfc_quadrant,core_area_um2,60624.9
lfc_quadrant,die_area_um2,61698.4
lfc_quadrant,excepted_endpoints,1240
lfc_quadrant,exceptions,6
lfc_quadrant,hold_slack_ns,0.008846
lfc_quadrant,max_delays_ns,0.8
lfc_quadrant,period_ns,0.833
lfc_quadrant,power_mw,185.066
lfc_quadrant,setup_slack_ns,0
lfc_quadrant,synth_cells,37350
lfc_quadrant,timed_endpoints,39682
lfc_quadrant,wire_length_um,750324
