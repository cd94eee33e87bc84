source flow/route_session.tcl
source flow/timing_summary.tcl
set ::clock_tree_built 1
read_sdc sdc/func.sdc
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $::env(FLOW_CONGESTION_REPORT) -verbose
estimate_parasitics -global_routing
timing_summary "Timing after global route, functional mode"
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $::env(FLOW_PATHS_REPORT).before
report_checks -path_delay min -group_path_count 3 -digits 1 >> $::env(FLOW_PATHS_REPORT).before

# REPAIR ON ROUTED WIRES
# Repair works on the global route's parasitics. The changed design is then
# routed again from the start, because the incremental router overran an
# edge's usage counter here (GRT-0228) while repair edited nets. A second
# repair on the new routes stops with EST-0104 (inconsistent parasitics
# state), so the one round repairs to the full margin.
repair_design
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 \
    -max_utilization $route_max_utilization
repair_timing -hold -hold_margin $hold_margin \
    -max_buffer_percent $hold_max_buffer_percent -max_utilization $route_max_utilization
detailed_placement
check_placement
global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $::env(FLOW_CONGESTION_REPORT).repaired -verbose
global_connect
estimate_parasitics -global_routing
timing_summary "Timing after repair on the global route, functional mode"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(FLOW_PATHS_REPORT)
report_checks -path_delay min -group_path_count 5 -digits 1 >> $::env(FLOW_PATHS_REPORT)
report_clock_skew

# DETAILED ROUTING GATE
# Detailed routing should start only with setup at SS met with the margin
# in both at-speed modes; the stage says where it stands.
proc worst_setup {corner} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]
}
set gate {}
foreach mode {func capture} {
    read_sdc sdc/$mode.sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
    timing_summary "Timing on the global route, $mode mode"
    lappend gate $mode [worst_setup SS]
}
foreach {mode slack} $gate {
    puts [format "Routing gate: %s setup at SS %.1f ps, margin %.1f ps, %s" $mode $slack $route_setup_margin \
        [expr {$slack >= $route_setup_margin ? "met" : "missed"}]]
}

write_db $::env(FLOW_OUTPUT_ODB)
