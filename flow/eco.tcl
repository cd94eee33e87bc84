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

# SPLIT SLEW BUFFERS
# A slew buffer that drives many loads is judged on a wire estimated from
# placement, and the routed wire can be far longer: one BUFx24 ahead of 79
# loads reached 336 ps at FF against the 320 ps limit (r08). Its loads are
# split by location into groups, each driven by a copy of the buffer
# placed at the group's centre.
set db [ord::get_db]
source flow/clock_spine.tcl
source flow/scan_enable_tree.tcl
proc split_slew_buffers {limit} {
    set copies 0
    foreach inst [$::block getInsts] {
        if {![string match load_slew* [$inst getName]]} continue
        set input [[buffer_pin $inst INPUT] getNet]
        set output [[buffer_pin $inst OUTPUT] getNet]
        set loads [load_pins $output]
        if {[llength $loads] <= $limit} continue
        set points {}
        foreach iterm $loads { lappend points [list [pin_x $iterm] [pin_y $iterm] $iterm] }
        set groups [split_points $points $limit]
        foreach group [lrange $groups 1 end] {
            set x 0
            set y 0
            foreach point $group {
                incr x [lindex $point 0]
                incr y [lindex $point 1]
            }
            set name [$inst getName]_split[incr copies]
            set copy [place_buffer $name [[$inst getMaster] getName] \
                [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
            [buffer_pin $copy INPUT] connect $input
            set net [odb::dbNet_create $::block net_$name]
            [buffer_pin $copy OUTPUT] connect $net
            foreach point $group {
                set iterm [lindex $point 2]
                $iterm disconnect
                $iterm connect $net
            }
        }
    }
    puts "Split slew buffers: $copies copies"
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
        split_slew_buffers $eco_split_loads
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
