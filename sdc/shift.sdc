source sdc/clocks.tcl

# MODE
# One constraint set per mode, each fixing its test pins by case analysis
# (SDC Clock Constraints in Practice, section 4.3). In scan shift and
# shift-speed capture, test_mode high and scan_at_speed low put scan_clk
# on every register through both controllers and the fab mux (Staysail-AWB
# interface, Test modes). scan_en stays free, so shift and capture paths
# are both timed, with hold on every path between the trees. core_clk and
# host_clk reach only the controllers' own flops.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_at_speed]

# PORTS
# The specification budgets no port in scan shift.
set north_clock ""
set south_clock ""
set register_clock ""
source sdc/ports.tcl

# RESETS
# The reset ports are asynchronous. In scan they pass the synchronizers to
# the registered reset copies, so they take the bound of a crossing (800
# ps, the host_clk period less the skew of two trees) and no hold check.
set_max_delay 800 -ignore_clock_latency -from [get_ports {core_rst_n host_rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n host_rst_n fab_rst_n}]

# SCAN PORTS
# The test controller's timing (Staysail-AWB integration, Test modes):
# scan_in and scan_en change from 0.5 to 1.5 ns after the falling edge of
# scan_clk at its pin, while scan_clk is low, and scan_out is strobed 1 ns
# before the rising edge with a window of 0.5 ns on either side. Each delay
# is the time outside the block (SDC: Basic Timing Path Constraints, path
# constraints, items 2 and 3), so setup and hold are checked at both ends
# of every chain, and on scan_en at every scan enable pin.
set scan_inputs [get_ports {scan_in* scan_en}]
set scan_outputs [get_ports scan_out*]
set_input_delay -clock scan_clk -clock_fall -max 1500 $scan_inputs
set_input_delay -clock scan_clk -clock_fall -min 500 $scan_inputs
set_output_delay -clock scan_clk -max 1500 $scan_outputs
set_output_delay -clock scan_clk -min 500 $scan_outputs

# scan_en also enters the controllers' synchronizers on the functional
# clocks, unrelated to scan_clk, so that path is bounded like a crossing.
# The bound counts from the input delay's edge and so includes the 1.5 ns
# outside the block: 800 ps inside.
set_max_delay 2300 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks {core_clk host_clk}]
set_false_path -hold -from [get_ports scan_en] -to [get_clocks {core_clk host_clk}]

# PORTS WITHOUT A BUDGET
# With no budget in this mode, every other port is bounded like a crossing,
# scan_trigger included on its way into the controllers' synchronizers on
# the functional clocks.
set_max_delay 800 -ignore_clock_latency -from [get_ports {
    desc_valid desc_data* resp_valid resp_data* host_wr_ready
    ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready
    scan_trigger
}]
set_max_delay 800 -ignore_clock_latency -to [get_ports {
    desc_ready desc_tag_valid desc_tag* resp_ready
    host_wr_valid host_wr_addr* host_wr_data* host_wr_strb* host_wr_kind
    ahb_hrdata* ahb_hreadyout ahb_hresp
}]
