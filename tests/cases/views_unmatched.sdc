source sdc/clocks.tcl
create_clock -name core_clk -period 1111.000 [get_ports {core_clk}]
set_case_analysis 0 [get_ports {test_mode}]
set_max_delay -ignore_clock_latency -from [get_pins {u_ahb_regs.no_such_flop/CLK}] 800.000
