name,figure,value
gauze_pdc,bench_latency_excess_clocks,37
gauze_pdc,bench_line_clocks,4096
gauze_pdc,cell_area_um2,8181.12
gauze_pdc,core_area_um2,46533.4
gauze_pdc,die_area_um2,48541
gauze_pdc,excepted_endpoints,0
gauze_pdc,exceptions,2
gauze_pdc,hold_slack_ns,0.005007
gauze_pdc,period_ns,0.909
gauze_pdc,power_mw,61.423
gauze_pdc,setup_slack_ns,0.005002
gauze_pdc,synth_cells,52165
gauze_pdc,timed_endpoints,40294
gauze_pdc,wire_length_um,605994
