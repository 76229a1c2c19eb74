name,figure,value
bellbird_dwc,bench_cycles,141643
bellbird_dwc,bench_row_cycles_k31,4225
bellbird_dwc,bench_row_cycles_k31_first,4225
bellbird_dwc,bench_row_cycles_k7,384
bellbird_dwc,cell_area_um2,10658.7
bellbird_dwc,core_area_um2,28643.9
bellbird_dwc,die_area_um2,29391.1
bellbird_dwc,excepted_endpoints,932
bellbird_dwc,exceptions,16
bellbird_dwc,hold_slack_ns,0.002559
bellbird_dwc,max_delays_ns,11
bellbird_dwc,period_ns,1
bellbird_dwc,power_mw,79.3233
bellbird_dwc,setup_slack_ns,0.009086
bellbird_dwc,synth_cells,73089
bellbird_dwc,timed_endpoints,34507
bellbird_dwc,wire_length_um,337637
