name,figure,value
csirx_port,bench_cycles,9081
csirx_port,bench_fs_latency_cycles,23
csirx_port,bench_port_accept_gbps,52.8
csirx_port,cell_area_um2,4112.41
csirx_port,core_area_um2,17363
csirx_port,die_area_um2,17688
csirx_port,excepted_endpoints,282
csirx_port,exceptions,12
csirx_port,hold_slack_ns,0.00991
csirx_port,max_delays_ns,0.909
csirx_port,period_ns,0.909
csirx_port,power_mw,35.3309
csirx_port,setup_slack_ns,0.015872
csirx_port,synth_cells,24572
csirx_port,timed_endpoints,21132
csirx_port,wire_length_um,209473
csirx_top,bench_cycles,9081
csirx_top,bench_fs_latency_cycles,23
csirx_top,bench_port_accept_gbps,52.8
csirx_top,cell_area_um2,3922.82
csirx_top,core_area_um2,170140
csirx_top,die_area_um2,171304
csirx_top,excepted_endpoints,274
csirx_top,exceptions,12
csirx_top,hold_slack_ns,0.009197
csirx_top,max_delays_ns,0.909
csirx_top,period_ns,0.909
csirx_top,power_mw,229.088
csirx_top,setup_slack_ns,0.005302
csirx_top,synth_cells,17077
csirx_top,timed_endpoints,19962
csirx_top,wire_length_um,566736
