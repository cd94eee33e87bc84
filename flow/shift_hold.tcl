source flow/route_session.tcl
source flow/timing_summary.tcl

# SHIFT MODE
# Both trees run on scan_clk here, so the crossings between them and the
# chains get their hold repair in this mode.
set ::clock_tree_built 1
read_sdc sdc/shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
timing_summary "Shift mode before repair"

# SCAN ENABLE
# scan_en is held by case analysis in the functional constraints, so its
# fanout of every scan flop and clock gate gets its buffer tree only here,
# built by location; repair_design then mends what slew or load remains.
source flow/clock_spine.tcl
source flow/scan_enable_tree.tcl
set db [ord::get_db]
build_scan_enable_tree $scan_enable_port $scan_enable_leaf_loads $scan_enable_fanout {*}$scan_enable_masters
estimate_parasitics -placement
timing_summary "Shift mode on the scan enable tree"
repair_design
estimate_parasitics -placement
timing_summary "Shift mode after electrical repair"

repair_timing -hold -hold_margin $hold_margin \
    -max_buffer_percent $hold_max_buffer_percent -max_utilization $route_max_utilization
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
timing_summary "Shift mode after hold repair"

write_db $::env(FLOW_OUTPUT_ODB)
