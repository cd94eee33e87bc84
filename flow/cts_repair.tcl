source flow/route_session.tcl
source flow/timing_summary.tcl

# SCAN ORDER
# Chains are regrouped by clock leaf before hold repair sees their hops.
source flow/scan_reorder.tcl

# FUNCTIONAL MODE
# Setup is repaired at SS and hold at FF and SS, on the built tree.
set ::clock_tree_built 1
read_sdc sdc/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
timing_summary "Functional mode on the balanced tree"

repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
    -max_utilization $route_max_utilization
repair_timing -hold -hold_margin $hold_margin \
    -max_buffer_percent $hold_max_buffer_percent -max_utilization $route_max_utilization
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
timing_summary "Functional mode after repair"
report_clock_skew

write_db $::env(FLOW_OUTPUT_ODB)
