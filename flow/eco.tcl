source flow/route_session.tcl
source flow/timing_summary.tcl

# EXTRACTED PARASITICS
# The routed database is extracted afresh, so repair sees the wires that
# sign-off will see.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set spef $::env(FLOW_ECO_SPEF)
write_spef $spef

# GLOBAL ROUTES
# The routed database keeps no global routes, which the resizer's edits
# update, so the design is routed globally first: with none the resizer
# crashed (r06). It estimates each net that it changes from placement.
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations
estimate_parasitics -placement

# REPAIR
# Only new and resized cells may move. Setup repair sizes cells, swaps
# pins and changes threshold only: buffer removal crashed in its slew
# estimate, and rebuffering stopped with RSZ-0074 on a net whose global
# route missed pins (r06). Slew repair keeps a 20% margin, since r06's
# sign-off found 121 pins over the 320 ps limit at SS where the flow's
# estimate found 28, and r07's still found 12 with a 10% margin. Shift
# mode, where both trees hang on scan_clk, repairs hold on what func left.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
set ::clock_tree_built 1
foreach mode {func shift} {
    read_sdc sdc/$mode.sdc
    set_propagated_clock [all_clocks]
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
    timing_summary "Routed timing before the ECO, $mode mode"
    if {$mode eq "func"} {
        repair_design -slew_margin 20 -max_utilization $route_max_utilization
        repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 \
            -skip_buffer_removal -skip_buffering -skip_gate_cloning \
            -max_utilization $route_max_utilization
    }
    repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $route_max_utilization
    timing_summary "Estimated timing after the ECO's repair, $mode mode"
}

set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        incr changed
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
puts "ECO: $changed new or resized cells"
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# ROUTE AGAIN
# Every signal net loses its wires and is routed from new global routes.
# Keeping the wires of unchanged nets against new guides left 492 nets
# open in the detailed router, which then crashed (r07).
global_route -congestion_iterations $congestion_iterations
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
detailed_route -output_drc $::env(FLOW_DRC_REPORT) -droute_end_iter $route_end_iteration -verbose 1
global_connect

write_db $::env(FLOW_OUTPUT_ODB)
