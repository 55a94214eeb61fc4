name,figure,value
dca_bank,cell_area_um2,2264.94
dca_bank,core_area_um2,10352.6
dca_bank,die_area_um2,19241.1
dca_bank,excepted_endpoints,0
dca_bank,exceptions,2
dca_bank,hold_slack_ns,0.005668
dca_bank,period_ns,1.25
dca_bank,power_mw,46.9186
dca_bank,setup_slack_ns,0.005665
dca_bank,synth_cells,10708
dca_bank,timed_endpoints,17704
dca_bank,wire_length_um,230871
dca_bank_spare,cell_area_um2,2288.16
dca_bank_spare,core_area_um2,10352.6
dca_bank_spare,die_area_um2,19241.1
dca_bank_spare,excepted_endpoints,0
dca_bank_spare,exceptions,1
dca_bank_spare,hold_slack_ns,0.005335
dca_bank_spare,period_ns,1.25
dca_bank_spare,power_mw,46.919
dca_bank_spare,setup_slack_ns,0.005048
dca_bank_spare,synth_cells,10708
dca_bank_spare,timed_endpoints,21480
dca_bank_spare,wire_length_um,231171
dca_top,bench_hit_throughput_gbps,51.2
dca_top,bench_read_hit_latency_cycles,9
dca_top,cell_area_um2,9438.36
dca_top,core_area_um2,114335
dca_top,die_area_um2,114335
dca_top,excepted_endpoints,224
dca_top,exceptions,10
dca_top,hold_slack_ns,0.000222
dca_top,max_delays_ns,11.25
dca_top,period_ns,1.25
dca_top,power_mw,257.246
dca_top,setup_slack_ns,0.060964
dca_top,synth_cells,51581
dca_top,timed_endpoints,56762
dca_top,wire_length_um,1.52695e+06
dca_top_eco,bench_hit_throughput_gbps,51.2
dca_top_eco,bench_read_hit_latency_cycles,9
dca_top_eco,cell_area_um2,9442.72
dca_top_eco,core_area_um2,114335
dca_top_eco,die_area_um2,114335
dca_top_eco,excepted_endpoints,224
dca_top_eco,exceptions,10
dca_top_eco,hold_slack_ns,0.005014
dca_top_eco,max_delays_ns,11.25
dca_top_eco,period_ns,1.25
dca_top_eco,power_mw,257.247
dca_top_eco,setup_slack_ns,0.05993
dca_top_eco,synth_cells,51575
dca_top_eco,timed_endpoints,56762
dca_top_eco,wire_length_um,1.52806e+06
dca_top_spare,bench_hit_throughput_gbps,51.2
dca_top_spare,bench_read_hit_latency_cycles,9
dca_top_spare,cell_area_um2,9672.47
dca_top_spare,core_area_um2,114335
dca_top_spare,die_area_um2,114335
dca_top_spare,excepted_endpoints,762
dca_top_spare,exceptions,9
dca_top_spare,hold_slack_ns,0.005117
dca_top_spare,max_delays_ns,11.25
dca_top_spare,period_ns,1.25
dca_top_spare,power_mw,257.714
dca_top_spare,setup_slack_ns,0.056572
dca_top_spare,synth_cells,52304
dca_top_spare,timed_endpoints,69582
dca_top_spare,wire_length_um,1.58128e+06
