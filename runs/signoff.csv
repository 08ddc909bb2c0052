name,figure,value
harrisite_tap,bench_cycles,40129
harrisite_tap,bench_frames_lost,0
harrisite_tap,bench_line_rate_gbps,4.4
harrisite_tap,cell_area_um2,1.49182e+06
harrisite_tap,core_area_um2,4.54783e+06
harrisite_tap,die_area_um2,4.62128e+06
harrisite_tap,die_aspect,1.59718
harrisite_tap,excepted_endpoints,5254
harrisite_tap,exceptions,26
harrisite_tap,hold_slack_ns,0.094521
harrisite_tap,max_delays_ns,10
harrisite_tap,period_ns,8.695
harrisite_tap,power_mw,104.787
harrisite_tap,setup_slack_ns,0.10821
harrisite_tap,synth_cells,60620
harrisite_tap,timed_endpoints,70543
harrisite_tap,wire_length_um,7.30138e+06
harrisite_tap-125mhz,bench_cycles,43387
harrisite_tap-125mhz,bench_frames_lost,0
harrisite_tap-125mhz,bench_line_rate_gbps,4.4
harrisite_tap-125mhz,cell_area_um2,1.42976e+06
harrisite_tap-125mhz,core_area_um2,3.71817e+06
harrisite_tap-125mhz,die_area_um2,3.7884e+06
harrisite_tap-125mhz,die_aspect,1.5974
harrisite_tap-125mhz,excepted_endpoints,5270
harrisite_tap-125mhz,exceptions,28
harrisite_tap-125mhz,hold_slack_ns,0.053027
harrisite_tap-125mhz,max_delays_ns,10
harrisite_tap-125mhz,period_ns,8
harrisite_tap-125mhz,power_mw,86.1951
harrisite_tap-125mhz,setup_slack_ns,0.148231
harrisite_tap-125mhz,synth_cells,54645
harrisite_tap-125mhz,timed_endpoints,72687
harrisite_tap-125mhz,wire_length_um,6.63278e+06
harrisite_tap-125mhz-at-115,bench_cycles,40129
harrisite_tap-125mhz-at-115,bench_frames_lost,0
harrisite_tap-125mhz-at-115,bench_line_rate_gbps,4.4
harrisite_tap-125mhz-at-115,cell_area_um2,1.42976e+06
harrisite_tap-125mhz-at-115,core_area_um2,3.71817e+06
harrisite_tap-125mhz-at-115,die_area_um2,3.7884e+06
harrisite_tap-125mhz-at-115,die_aspect,1.5974
harrisite_tap-125mhz-at-115,excepted_endpoints,5270
harrisite_tap-125mhz-at-115,exceptions,28
harrisite_tap-125mhz-at-115,hold_slack_ns,0.053027
harrisite_tap-125mhz-at-115,max_delays_ns,10
harrisite_tap-125mhz-at-115,period_ns,8.695
harrisite_tap-125mhz-at-115,power_mw,82.6731
harrisite_tap-125mhz-at-115,setup_slack_ns,0.82323
harrisite_tap-125mhz-at-115,synth_cells,54645
harrisite_tap-125mhz-at-115,timed_endpoints,72687
harrisite_tap-125mhz-at-115,wire_length_um,6.63278e+06
harrisite_tap-compact,bench_cycles,40129
harrisite_tap-compact,bench_frames_lost,0
harrisite_tap-compact,bench_line_rate_gbps,4.4
harrisite_tap-compact,cell_area_um2,1.41689e+06
harrisite_tap-compact,core_area_um2,3.71817e+06
harrisite_tap-compact,die_area_um2,3.7884e+06
harrisite_tap-compact,die_aspect,1.5974
harrisite_tap-compact,excepted_endpoints,5254
harrisite_tap-compact,exceptions,26
harrisite_tap-compact,hold_slack_ns,0.053686
harrisite_tap-compact,max_delays_ns,10
harrisite_tap-compact,period_ns,8.695
harrisite_tap-compact,power_mw,81.005
harrisite_tap-compact,setup_slack_ns,0.422095
harrisite_tap-compact,synth_cells,54021
harrisite_tap-compact,timed_endpoints,71743
harrisite_tap-compact,wire_length_um,6.74405e+06
harrisite_tap-eco,bench_cycles,40129
harrisite_tap-eco,bench_frames_lost,0
harrisite_tap-eco,bench_line_rate_gbps,4.4
harrisite_tap-eco,cell_area_um2,1.49183e+06
harrisite_tap-eco,core_area_um2,4.54783e+06
harrisite_tap-eco,die_area_um2,4.62128e+06
harrisite_tap-eco,die_aspect,1.59718
harrisite_tap-eco,excepted_endpoints,5254
harrisite_tap-eco,exceptions,26
harrisite_tap-eco,hold_slack_ns,0.061707
harrisite_tap-eco,max_delays_ns,10
harrisite_tap-eco,period_ns,8.695
harrisite_tap-eco,power_mw,105.615
harrisite_tap-eco,setup_slack_ns,0.249584
harrisite_tap-eco,synth_cells,60620
harrisite_tap-eco,timed_endpoints,70543
harrisite_tap-eco,wire_length_um,7.30061e+06
harrisite_tap-lowpower,bench_cycles,40129
harrisite_tap-lowpower,bench_frames_lost,0
harrisite_tap-lowpower,bench_line_rate_gbps,4.4
harrisite_tap-lowpower,cell_area_um2,1.42183e+06
harrisite_tap-lowpower,core_area_um2,4.54783e+06
harrisite_tap-lowpower,die_area_um2,4.62128e+06
harrisite_tap-lowpower,die_aspect,1.59718
harrisite_tap-lowpower,excepted_endpoints,5254
harrisite_tap-lowpower,exceptions,26
harrisite_tap-lowpower,hold_slack_ns,0.022776
harrisite_tap-lowpower,max_delays_ns,10
harrisite_tap-lowpower,period_ns,8.695
harrisite_tap-lowpower,power_mw,81.0985
harrisite_tap-lowpower,setup_slack_ns,0.802571
harrisite_tap-lowpower,synth_cells,54114
harrisite_tap-lowpower,timed_endpoints,71543
harrisite_tap-lowpower,wire_length_um,7.14707e+06
harrisite_tap-metal-eco,bench_cycles,40129
harrisite_tap-metal-eco,bench_frames_lost,0
harrisite_tap-metal-eco,bench_line_rate_gbps,4.4
harrisite_tap-metal-eco,cell_area_um2,1.42183e+06
harrisite_tap-metal-eco,core_area_um2,4.54783e+06
harrisite_tap-metal-eco,die_area_um2,4.62128e+06
harrisite_tap-metal-eco,die_aspect,1.59718
harrisite_tap-metal-eco,excepted_endpoints,5254
harrisite_tap-metal-eco,exceptions,26
harrisite_tap-metal-eco,hold_slack_ns,0.039927
harrisite_tap-metal-eco,max_delays_ns,10
harrisite_tap-metal-eco,period_ns,8.695
harrisite_tap-metal-eco,power_mw,81.1588
harrisite_tap-metal-eco,setup_slack_ns,0.155817
harrisite_tap-metal-eco,synth_cells,54021
harrisite_tap-metal-eco,timed_endpoints,71543
harrisite_tap-metal-eco,wire_length_um,7.21881e+06
