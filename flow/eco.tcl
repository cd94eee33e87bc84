source flow/route_session.tcl
source flow/timing_summary.tcl
source flow/clock_spine.tcl
source flow/scan_enable_tree.tcl
set db [ord::get_db]
set ::clock_tree_built 1

# EXTRACTED PARASITICS
# flow/eco_extract.tcl extracts the routed database in its own session and
# this one reads the SPEF, so the wires that the ECO keeps reach the
# detailed router as it left them. Extraction here dropped every net's
# patches, and the kept wires then gave 3.2 million violations in the
# first pass of the detailed router, which crashed (r09).
set spef $::env(FLOW_ECO_SPEF)
if {"FF" ni $corners} {
    error "ECO: hold repair needs the FF corner, loaded corners are $corners"
}

# LAYOUT BEFORE THE REPAIR
# A cell keeps its wires when its pins keep their shapes and places, so a
# threshold swap with the same layout counts as unchanged.
set footprints {}
proc footprint {master} {
    set name [$master getName]
    if {![dict exists $::footprints $name]} {
        set shapes [list [$master getWidth] [$master getHeight]]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend shapes [$mterm getName] [[$box getTechLayer] getName] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
        }
        dict set ::footprints $name $shapes
    }
    return [dict get $::footprints $name]
}

proc place_of {inst} {
    return [list [footprint [$inst getMaster]] [$inst getLocation] [$inst getOrient]]
}

set masters {}
set places {}
set pins {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set masters $name [[$inst getMaster] getName]
    dict set places $name [place_of $inst]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set pins $name/[[$iterm getMTerm] getName] [$net getName] }
    }
}

# Nets on either side of a pin that is new, moved, reshaped or connected
# anew.
proc changed_nets {} {
    set nets {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        set moved [expr {![dict exists $::places $name] || [dict get $::places $name] ne [place_of $inst]}]
        foreach iterm [$inst getITerms] {
            set pin $name/[[$iterm getMTerm] getName]
            set old [expr {[dict exists $::pins $pin] ? [dict get $::pins $pin] : ""}]
            set net [$iterm getNet]
            set new [expr {$net eq "NULL" ? "" : [$net getName]}]
            if {!$moved && $old eq $new} continue
            foreach net_name [list $old $new] {
                if {$net_name ne ""} { dict set nets $net_name 1 }
            }
        }
    }
    set result {}
    foreach net_name [dict keys $nets] {
        set net [$::block findNet $net_name]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend result $net }
    }
    return $result
}

# INCREMENTAL GLOBAL ROUTE
# The routed database keeps the guides of its own global route. The
# incremental router starts from them and routes again only the nets that
# the repair and the legalizer change, so every other net keeps its wires
# and its extracted parasitics.
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
estimate_parasitics -placement

# SPLIT SLEW BUFFERS
# A slew buffer that drives many loads is judged on a wire estimated from
# placement, and the routed wire can be far longer: one BUFx24 ahead of 79
# loads reached 336 ps at FF against the 320 ps limit (r08). Its loads are
# split by location into groups, each driven by a copy of the buffer
# placed at the group's centre.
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
            est::estimate_parasitic_net [sta::find_net [$net getName]]
            est::estimate_parasitic_net [sta::find_net [$output getName]]
        }
    }
    puts "Split slew buffers: $copies copies"
}

# REPAIR
# Setup repair sizes cells, swaps pins and changes threshold only: buffer
# removal crashed in its slew estimate, and rebuffering stopped with
# RSZ-0074 on a net whose global route missed pins (r06). Slew repair
# keeps the margin of the ECO section: the SPEF now carries the vias'
# resistance, whose absence made the extracted slews optimistic (r10: 22
# pins over 288 ps where sign-off found 44 over 320 ps). Setup is
# repaired in func and capture, hold in every
# mode with FF loaded, shift last, where both trees hang on scan_clk.
# Each mode reads the SPEF again after its constraints, which also resets
# the nets changed so far, so those are estimated again from placement.
# The SPEF then names pins that the repair has moved to other nets.
foreach mode {func capture shift} {
    read_sdc sdc/$mode.sdc
    set_propagated_clock [all_clocks]
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
    suppress_message STA 1651
    foreach net [changed_nets] {
        est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
    timing_summary "Timing before the repair in $mode mode"
    if {$mode eq "func"} {
        repair_design -slew_margin $eco_slew_margin -max_utilization $route_max_utilization
        split_slew_buffers $eco_split_loads
        repair_design -slew_margin $eco_slew_margin -max_utilization $route_max_utilization
    }
    if {$mode ne "shift"} {
        repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 \
            -skip_buffer_removal -skip_buffering -skip_gate_cloning \
            -max_utilization $route_max_utilization
    }
    repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $route_max_utilization
    timing_summary "Estimated timing after the repair in $mode mode"
}

# LEGALIZATION
# Every cell whose layout is unchanged is locked, so only new and resized
# cells move.
set added 0
set resized 0
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        incr added
    } elseif {[dict get $places $name] ne [place_of $inst]} {
        incr resized
    } else {
        if {[dict get $masters $name] ne [[$inst getMaster] getName]} { incr swapped }
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
}
puts "ECO: $added new cells, $resized resized, $swapped threshold swaps in place"
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement

# CHANGED NETS
proc remove_wires {nets} {
    set removed 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr removed
        }
    }
    return $removed
}
set changed [changed_nets]
set removed [remove_wires $changed]
puts "ECO: [llength $changed] nets routed again, $removed of them lose their wires"
global_route -end_incremental

# The detailed route runs in sessions of its own (flow/eco_route.tcl). In
# one session, a detailed route after an earlier one that had stopped with
# DRT-1231 stalled at a fixed count of violations, and a route from the
# kept guides in that session ended with the same count, while the same
# routes in fresh sessions ended clean (r11).
global_connect
write_db $::env(FLOW_OUTPUT_ODB)
