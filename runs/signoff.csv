name,figure,value
lichen_chip,bench_latency_cycles,8
lichen_chip,bench_peak_end_ns,32803.1
lichen_chip,bench_peak_start_ns,4003.1
lichen_chip,bench_slice_cycles,16
lichen_chip,cell_area_um2,849290
lichen_chip,core_area_um2,3.52417e+06
lichen_chip,die_area_um2,6.76e+06
lichen_chip,excepted_endpoints,1947
lichen_chip,exceptions,25
lichen_chip,hold_slack_ns,0.06
lichen_chip,max_delays_ns,191.864
lichen_chip,period_ns,7.2727
lichen_chip,power_mw,87.1973
lichen_chip,setup_slack_ns,-4.28247
lichen_chip,synth_cells,35810
lichen_chip,timed_endpoints,108255
lichen_chip,wire_length_um,4.32751e+06
