name,figure,value
staysail_awb,bench_resp_per_kcycle,1000
staysail_awb,bench_scatter_writes_per_khost,500
staysail_awb,cell_area_um2,10073.7
staysail_awb,core_area_um2,22735.7
staysail_awb,die_area_um2,24405.3
staysail_awb,excepted_endpoints,4392
staysail_awb,exceptions,38
staysail_awb,hold_slack_ns,0.001117
staysail_awb,max_delays_ns,3.1
staysail_awb,period_ns,1.111
staysail_awb,power_mw,75.5572
staysail_awb,setup_slack_ns,0.008247
staysail_awb,synth_cells,52687
staysail_awb,timed_endpoints,115794
staysail_awb,wire_length_um,600946
