source flow/route_session.tcl
source flow/timing_summary.tcl
# One mode a session: func repairs setup and hold, shift (both trees on
# scan_clk) repairs hold.
set mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]

# EXTRACTED PARASITICS
# The routed database is extracted afresh, so repair sees the wires that
# sign-off will see.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set spef $::env(FLOW_ECO_SPEF)
write_spef $spef
foreach corner $corners {
    read_spef -corner $corner $spef
}
# GLOBAL ROUTES
# The routed database keeps no global routes, which the resizer's edits
# update, so the design is routed globally first: with none the resizer
# crashed (r06). It estimates each net that it changes from placement.
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc sdc/$mode.sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $spef
}
timing_summary "Routed timing before the ECO, $mode mode"

# REPAIR
# Only new and resized cells may move, so the rest of the routing holds.
# Repair also swaps pins and removes buffers, so the nets to route again
# are found by comparing each net's pins, cells and places before and
# after, not from the changed cells alone.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
set pins_before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [net_pins $net]
}
# Slew repair keeps a 10% margin, since r06's sign-off found 121 pins over
# the 320 ps limit at SS where the flow's estimate found 28.
repair_design -slew_margin 10 -max_utilization $route_max_utilization

# Setup repair sizes cells, swaps pins and changes threshold only. Buffer
# removal crashed in its slew estimate, and rebuffering stopped with
# RSZ-0074 on a net whose global route missed pins (r06).
if {$mode eq "func"} {
    repair_timing -setup -setup_margin 0 -repair_tns 100 \
        -skip_buffer_removal -skip_buffering -skip_gate_cloning \
        -max_utilization $route_max_utilization
}
repair_timing -hold -hold_margin 0 -max_utilization $route_max_utilization
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
puts "ECO: [llength $changed] new or resized cells"
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# ROUTE THE CHANGED NETS
# Every new net, and every net whose pins changed or moved, loses its
# wires and is routed again.
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
    incr rerouted
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: $rerouted nets to route again"

# The whole design is routed globally again for guides. The detailed
# router keeps the wires of every net that still has them.
global_route -congestion_iterations $congestion_iterations
if {$rerouted} {
    detailed_route -output_drc $::env(FLOW_DRC_REPORT) -droute_end_iter $route_end_iteration -verbose 1
}
global_connect

write_db $::env(FLOW_OUTPUT_ODB)
