source flow/route_session.tcl

# FILL
# Only plain fillers go in after routing: they carry nothing but the rails,
# while decap cells could break spacing to the routed wires.
filler_placement $fill_cells
check_placement
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# FINAL CHECKS
check_antennas

# FINAL DATABASE
# Written ahead of extraction, which drops the router's patches.
write_db $::env(FLOW_OUTPUT_ODB)
write_def $::env(FLOW_OUTPUT_DEF)
write_verilog $::env(FLOW_OUTPUT_NETLIST)

# EXTRACTION
source flow/via_rc.tcl
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(FLOW_OUTPUT_SPEF)
