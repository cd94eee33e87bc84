source flow/route_session.tcl
source flow/timing_summary.tcl

# EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set spef $::env(FLOW_ECO_SPEF)
write_spef $spef
set ::clock_tree_built 1

# BEFORE
# Every cell's master and place, and every pin's net, so that only the
# nets that the repair touches lose their wires.
set before {}
set pins {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        dict set pins [$inst getName]/[[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
}

# REPAIR
# The full ECO routes every net again, and the new wires moved the worst
# paths by up to 80 ps from what it repaired (r09: +13.7 ps estimated,
# -67.5 ps routed). Here the unchanged nets keep their wires, so the
# extracted parasitics that repair judges stay those of the final layout.
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations
global_route -start_incremental
foreach mode {func shift} {
    read_sdc sdc/$mode.sdc
    set_propagated_clock [all_clocks]
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
    timing_summary "Routed timing before the touch-up, $mode mode"
    if {$mode eq "func"} {
        repair_design -slew_margin 20 -max_utilization $route_max_utilization
        repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 \
            -skip_buffer_removal -skip_gate_cloning -max_utilization $route_max_utilization
    }
    repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $route_max_utilization
    timing_summary "Estimated timing after the touch-up, $mode mode"
}

set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        incr changed
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
puts "Touch-up: $changed new or resized cells"
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# CHANGED NETS
# A net loses its wires when one of its pins is new, moved, resized or
# connected anew.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set same [expr {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set key $name/[[$iterm getMTerm] getName]
        if {!$same || ![dict exists $pins $key] || [dict get $pins $key] ne [$net getName]} {
            dict set touched [$net getName] 1
        }
    }
}
set destroyed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "Touch-up: [dict size $touched] nets routed again, $destroyed wires removed"
global_route -end_incremental
detailed_route -output_drc $::env(FLOW_DRC_REPORT) -droute_end_iter $route_end_iteration -verbose 1
global_connect

write_db $::env(FLOW_OUTPUT_ODB)
