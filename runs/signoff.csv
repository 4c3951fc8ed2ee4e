name,figure,value
rdc_cluster,bench_cycles,33581
rdc_cluster,bench_idle_from_ns,962
rdc_cluster,bench_idle_to_ns,61144
rdc_cluster,bench_power_from_ns,30991
rdc_cluster,bench_power_to_ns,251858
rdc_cluster,bench_track_mbps,120.326
rdc_cluster,cell_area_um2,281755
rdc_cluster,core_area_um2,5.74722e+06
rdc_cluster,die_area_um2,5.81049e+06
rdc_cluster,excepted_endpoints,350
rdc_cluster,exceptions,16
rdc_cluster,hold_slack_ns,0.080586
rdc_cluster,max_delays_ns,17.5
rdc_cluster,period_ns,7.5
rdc_cluster,power_mw,242.435
rdc_cluster,setup_slack_ns,0.744635
rdc_cluster,synth_cells,5195
rdc_cluster,timed_endpoints,6825
rdc_cluster,wire_length_um,1.36808e+06
rdc_cluster_14,bench_cycles,33581
rdc_cluster_14,bench_idle_from_ns,962
rdc_cluster_14,bench_idle_to_ns,61144
rdc_cluster_14,bench_power_from_ns,30991
rdc_cluster_14,bench_power_to_ns,251858
rdc_cluster_14,bench_track_mbps,120.326
rdc_cluster_14,cell_area_um2,254983
rdc_cluster_14,core_area_um2,5.74722e+06
rdc_cluster_14,die_area_um2,5.81049e+06
rdc_cluster_14,excepted_endpoints,350
rdc_cluster_14,exceptions,16
rdc_cluster_14,hold_slack_ns,0.092029
rdc_cluster_14,max_delays_ns,17.5
rdc_cluster_14,period_ns,7.5
rdc_cluster_14,power_mw,244.516
rdc_cluster_14,setup_slack_ns,0.336679
rdc_cluster_14,synth_cells,5239
rdc_cluster_14,timed_endpoints,6825
rdc_cluster_14,wire_length_um,1.37191e+06
rdc_cluster_eco,bench_cycles,33581
rdc_cluster_eco,bench_idle_from_ns,962
rdc_cluster_eco,bench_idle_to_ns,61144
rdc_cluster_eco,bench_power_from_ns,30991
rdc_cluster_eco,bench_power_to_ns,251858
rdc_cluster_eco,bench_track_mbps,120.326
rdc_cluster_eco,cell_area_um2,281755
rdc_cluster_eco,core_area_um2,5.74722e+06
rdc_cluster_eco,die_area_um2,5.81049e+06
rdc_cluster_eco,excepted_endpoints,350
rdc_cluster_eco,exceptions,16
rdc_cluster_eco,hold_slack_ns,0.080586
rdc_cluster_eco,max_delays_ns,17.5
rdc_cluster_eco,period_ns,7.5
rdc_cluster_eco,power_mw,242.902
rdc_cluster_eco,setup_slack_ns,0.744635
rdc_cluster_eco,synth_cells,5195
rdc_cluster_eco,timed_endpoints,6825
rdc_cluster_eco,wire_length_um,1.36808e+06
rdc_track,bench_cycles,33581
rdc_track,bench_idle_from_ns,962
rdc_track,bench_idle_to_ns,61144
rdc_track,bench_power_from_ns,30991
rdc_track,bench_power_to_ns,251858
rdc_track,bench_track_mbps,120.326
rdc_track,cell_area_um2,524812
rdc_track,core_area_um2,1.03948e+06
rdc_track,die_area_um2,1.06741e+06
rdc_track,excepted_endpoints,0
rdc_track,exceptions,4
rdc_track,hold_slack_ns,0.03196
rdc_track,period_ns,7.5
rdc_track,power_mw,56.3387
rdc_track,setup_slack_ns,0.438013
rdc_track,synth_cells,36824
rdc_track,timed_endpoints,16730
rdc_track,wire_length_um,1.40697e+06
rdc_track_14,bench_cycles,33581
rdc_track_14,bench_idle_from_ns,962
rdc_track_14,bench_idle_to_ns,61144
rdc_track_14,bench_power_from_ns,30991
rdc_track_14,bench_power_to_ns,251858
rdc_track_14,bench_track_mbps,120.326
rdc_track_14,cell_area_um2,529054
rdc_track_14,core_area_um2,1.03948e+06
rdc_track_14,die_area_um2,1.06741e+06
rdc_track_14,excepted_endpoints,0
rdc_track_14,exceptions,4
rdc_track_14,hold_slack_ns,0.063609
rdc_track_14,period_ns,7.5
rdc_track_14,power_mw,57.7411
rdc_track_14,setup_slack_ns,0.146597
rdc_track_14,synth_cells,37373
rdc_track_14,timed_endpoints,16848
rdc_track_14,wire_length_um,1.43695e+06
rdc_track_eco,bench_cycles,33581
rdc_track_eco,bench_idle_from_ns,962
rdc_track_eco,bench_idle_to_ns,61144
rdc_track_eco,bench_power_from_ns,30991
rdc_track_eco,bench_power_to_ns,251858
rdc_track_eco,bench_track_mbps,120.326
rdc_track_eco,cell_area_um2,526345
rdc_track_eco,core_area_um2,1.03948e+06
rdc_track_eco,die_area_um2,1.06741e+06
rdc_track_eco,excepted_endpoints,0
rdc_track_eco,exceptions,4
rdc_track_eco,hold_slack_ns,0.03412
rdc_track_eco,period_ns,7.5
rdc_track_eco,power_mw,56.4552
rdc_track_eco,setup_slack_ns,0.205978
rdc_track_eco,synth_cells,37329
rdc_track_eco,timed_endpoints,16775
rdc_track_eco,wire_length_um,1.41939e+06
