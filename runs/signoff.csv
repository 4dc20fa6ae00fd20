name,figure,value
crossbill_upc,bench_sustained_mcells_per_s,5.869
crossbill_upc,cell_area_um2,441645
crossbill_upc,core_area_um2,4.69922e+06
crossbill_upc,die_area_um2,8.2944e+06
crossbill_upc,excepted_endpoints,16893
crossbill_upc,exceptions,30
crossbill_upc,hold_slack_ns,0.054991
crossbill_upc,max_delays_ns,9.645
crossbill_upc,period_ns,9.645
crossbill_upc,power_mw,73.9976
crossbill_upc,setup_slack_ns,0.390419
crossbill_upc,synth_cells,19182
crossbill_upc,timed_endpoints,38255
crossbill_upc,wire_length_um,2.49383e+06
