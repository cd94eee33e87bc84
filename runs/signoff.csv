name,figure,value
staysail_awb,bench_resp_per_kcycle,1000
staysail_awb,bench_scatter_writes_per_khost,500
staysail_awb,cell_area_um2,10111.2
staysail_awb,core_area_um2,22735.7
staysail_awb,die_area_um2,24405.3
staysail_awb,excepted_endpoints,20797
staysail_awb,exceptions,36
staysail_awb,hold_slack_ns,0.004744
staysail_awb,max_delays_ns,0.8
staysail_awb,period_ns,1.111
staysail_awb,power_mw,75.6835
staysail_awb,setup_slack_ns,0.015139
staysail_awb,synth_cells,52893
staysail_awb,timed_endpoints,116010
staysail_awb,wire_length_um,601795
