source flow/route_session.tcl
source flow/clock_spine.tcl
source flow/clock_arrivals.tcl
set db [ord::get_db]
read_sdc sdc/func.sdc

# MACRO CLOCK PINS
# The register files come off the tree while it is built, and go back on
# its leaves afterwards, so they are clocked with the flops and not on a
# macro tree of their own.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {wclk rclk} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend macro_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "Disconnected [llength $macro_pins] macro clock pins"

# CONTROLLERS
# The host controller moves beside the host_clk pin at the middle of the
# south edge. The core one stays by its pin at the west end, where the
# spine feed starts. A strong buffer at the scan_clk pin drives its wire
# to the three selects.
set pin_box [[lindex [[$block findBTerm host_clk] getBPins] 0] getBBox]
move_controller $host_controller_pattern [dict get $host_domain root] \
    [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
    [expr {[[$block getCoreArea] yMin] + [to_dbu $host_controller_height]}]
set port_nets {}
foreach port $buffered_clock_ports {
    lappend port_nets [port_buffer $port $spine_buffer]
}

# SCAN CLOCK FEED
# The host select lies half the block away from the scan_clk pin. A
# repeater halfway keeps its input slew low, since the bare wire reached
# it at 137 ps and made the select the slowest stage of the shift-mode
# host tree (r08).
set scan_net [$block findNet clknet_clock_port_scan_clk]
set host_select [$block findInst [dict get $host_domain root]]
foreach iterm [load_pins $scan_net] {
    if {[$iterm getInst] ne $host_select} continue
    set source [driver_of $scan_net]
    set x [expr {([pin_x $source] + [pin_x $iterm]) / 2}]
    set y [expr {([pin_y $source] + [pin_y $iterm]) / 2}]
    set repeater [place_buffer clock_scan_feed $spine_buffer $x $y]
    [buffer_pin $repeater INPUT] connect $scan_net
    set feed [clock_net clock_scan_feed]
    [buffer_pin $repeater OUTPUT] connect $feed
    $iterm disconnect
    $iterm connect $feed
    lappend port_nets $feed
}

# MODE PIN REPEATERS
# test_mode and scan_at_speed are held by case analysis in every mode, and
# repair_design skips a net that case analysis makes constant, so no repair
# ever buffers them. The host controller's move stretches each of them
# about 150 um from its port buffer at the west pin (r09: 372.2 ps of slew
# at SS). A repeater halfway drives the host controller's loads.
foreach port $mode_ports {
    set net [[$block findBTerm $port] getNet]
    foreach iterm [load_pins $net] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set net [[buffer_pin [$iterm getInst] OUTPUT] getNet]
        }
    }
    set loads {}
    foreach iterm [load_pins $net] {
        if {[string match $host_controller_pattern [[$iterm getInst] getName]]} { lappend loads $iterm }
    }
    if {![llength $loads]} continue
    set x [pin_x [driver_of $net]]
    set y [pin_y [driver_of $net]]
    foreach iterm $loads {
        incr x [expr {[pin_x $iterm] / [llength $loads]}]
        incr y [expr {[pin_y $iterm] / [llength $loads]}]
    }
    set repeater [place_buffer ${port}_repeater $mode_repeater [expr {$x / 2}] [expr {$y / 2}]]
    set out [odb::dbNet_create $block ${port}_repeater_net]
    [buffer_pin $repeater INPUT] connect $net
    [buffer_pin $repeater OUTPUT] connect $out
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out
    }
    puts "$port: repeater drives [llength $loads] loads of the host controller"
}

# CLOCK PATH CELLS
# The selects and the clock gates are the slowest stages of each tree, so
# they take SLVT, and each gate is sized for its own loads and moved to
# their centre, where its branch is shortest.
foreach {pattern twin} $clock_cell_swaps {
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            $inst swapMaster [$db findMaster $twin]
        }
    }
}
source flow/scan_enable_tree.tcl
# A gate with more loads than a leaf takes, or with loads spread wider
# than a leaf or on both sides of a macro, is cloned, one copy for each
# group of nearby loads, so that every gate drives its registers directly
# at the depth of a leaf buffer. With one gate and a tree below it, the
# gated registers were the latest of each domain (458 ps at SS on host_clk).
# Grouped by count alone, gates of the host writer's lanes drove registers
# on both sides of a merge lane (r08: 138 ps of slew at SS, 116.6 ps at TT).
set boxes [macro_boxes]
set gates 0
set clones 0
set enables 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[string match u_*_occ.* [$inst getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set loads [load_pins $net]
    if {![llength $loads]} continue
    set points {}
    foreach iterm $loads { lappend points [list [pin_x $iterm] [pin_y $iterm] $iterm] }
    set groups [split_clear $points $clock_gate_group_loads [to_dbu $clock_gate_group_span] $boxes]
    set copies {}
    foreach group $groups {
        if {![llength $copies]} {
            set gate $inst
        } else {
            set gate [odb::dbInst_create $block [$inst getMaster] clock_gate_clone_[incr clones]]
            foreach pin {CLK ENA SE} {
                set source [[$inst findITerm $pin] getNet]
                if {$source ne "NULL"} { [$gate findITerm $pin] connect $source }
            }
            set out [clock_net clock_gate_clone_$clones]
            [$gate findITerm GCLK] connect $out
            foreach point $group {
                set iterm [lindex $point 2]
                $iterm disconnect
                $iterm connect $out
            }
        }
        set x 0
        set y 0
        foreach point $group {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        foreach {limit master} $clock_gate_sizes {
            if {[llength $group] <= $limit} break
        }
        $gate swapMaster [$db findMaster $master]
        $gate setLocation [expr {$x / [llength $group] - [[$gate getMaster] getWidth] / 2}] \
            [expr {$y / [llength $group] - [[$gate getMaster] getHeight] / 2}]
        $gate setPlacementStatus PLACED
        lappend copies $gate
        incr gates
    }

    # The copies share the gate's enable net, which now runs to every one
    # of them, and repair buffers it only up to the limit (r09: cloned
    # enables at 310 to 315 ps of slew at SS after the tree stage, against
    # 320 ps). The copies' enables get a buffer tree of their own by
    # location, a leaf for each group of nearby copies and a root at their
    # centre, so the enable's driver sees one load.
    set enable [[$inst findITerm ENA] getNet]
    if {[llength $copies] < 2 || $enable eq "NULL"} continue
    set points {}
    foreach gate $copies { lappend points [iterm_point [$gate findITerm ENA]] }
    set prefix clock_gate_enable_[incr enables]
    set groups [split_points $points $clock_gate_enable_loads [to_dbu $clock_gate_group_span]]
    lassign $clock_gate_enable_buffers leaf_master root_master
    set inputs [buffer_groups $groups $leaf_master $prefix]
    if {[llength $inputs] > 1} {
        set points {}
        foreach iterm $inputs { lappend points [iterm_point $iterm] }
        set inputs [buffer_groups [list $points] $root_master ${prefix}_root]
    }
    [lindex $inputs 0] connect $enable
}
puts "Clock gates: $clones clones"
puts "Moved and sized $gates clock gates"
puts "Clock gate enable trees: $enables"

# SPINES
set spine_nets $port_nets
set tap_nets {}
foreach {domain settings} [list core $core_domain host $host_domain] {
    set net [$block findNet [dict get $settings net]]
    lassign [build_spine $domain $net $spine_levels $spine_buffer 40.0] spines taps
    lappend spine_nets {*}$spines
    lappend tap_nets {*}$taps
}
detailed_placement
foreach inst [$block getInsts] {
    if {[string match clock_spine_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}

dict with spine_ndr {
    create_ndr -name $name -width $width -spacing $spacing
}
foreach net $spine_nets {
    assign_ndr -ndr [dict get $spine_ndr name] -net [$net getName]
}

# LEAF BUFFERS
# The tree builder takes a clock gate for a sink and hangs it below a leaf
# buffer of its own, so every gated register sat one stage deeper than the
# others and the balance chains then lifted the others towards it (r09:
# u_line_cam.drained_slot[2], the latest core register, 391.4 ps in capture
# at SS). The registers of each tree net are therefore grouped here like a
# gate's loads, each group behind a leaf buffer at its centre, and the tree
# builder clusters nothing: it builds its levels above leaf buffers and
# gates alike.
set fab_net [$block findNet [dict get $fab_domain net]]
set tree_nets [concat $tap_nets [list $fab_net]]
set leaf_buffers 0
foreach net $tree_nets {
    set points {}
    foreach iterm [load_pins $net] {
        if {[is_register [[$iterm getInst] getMaster]]} {
            lappend points [list [pin_x $iterm] [pin_y $iterm] $iterm]
        }
    }
    if {![llength $points]} continue
    foreach group [split_clear $points $sink_cluster_size [to_dbu $sink_cluster_diameter] $boxes] {
        set x 0
        set y 0
        foreach point $group {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        foreach {limit master} $leaf_buffer_sizes {
            if {[llength $group] <= $limit} break
        }
        set name clock_leaf_[incr leaf_buffers]
        set buffer [place_buffer $name $master [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
        set out [clock_net $name]
        [buffer_pin $buffer OUTPUT] connect $out
        foreach point $group {
            set iterm [lindex $point 2]
            $iterm disconnect
            $iterm connect $out
        }
        [buffer_pin $buffer INPUT] connect $net
    }
}
puts "Leaf buffers: $leaf_buffers"

# LEAF TREES
# A gate with few loads drives them alone, since a tree below it would
# only add a buffer stage.
foreach net [gated_nets $tree_nets] {
    if {[llength [load_pins $net]] > $gated_tree_min_loads} { lappend tree_nets $net }
}
set names {}
foreach net $tree_nets { lappend names [$net getName] }
puts "Tree nets: [llength $names]"
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $names \
    -buf_list $tree_buffers -root_buf $tree_root_buffer -apply_ndr none
set spine_names {}
foreach net $spine_nets { lappend spine_names [$net getName] }
set_dont_touch [get_nets $spine_names]

# MACROS ON THE LEAVES
# Each clock pin gets a buffer of its own beside it, of the largest balance
# master, fed one level above the nearest leaf driver of its domain (a leaf
# drives registers with no gate between), and the balance rounds below
# bring it up to the leaves. Hung directly on a leaf net, a register file
# was the latest sink of its tree at SS (470 ps), and fed at the leaves'
# own level the pending lanes still came after every register.
foreach domain [list $core_domain $host_domain] {
    set root [$block findNet [dict get $domain net]]
    set leaves [leaf_nets [list $root]]
    dict set leaf_sets [dict get $domain net] $leaves
}
set macro_buffers 0
foreach entry $macro_pins {
    lassign $entry iterm name
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach net [dict get $leaf_sets $name] {
        set driver [driver_of $net]
        set distance [expr {abs([pin_x $driver] - $x) + abs([pin_y $driver] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    set leaf_driver [$best getInst]
    set buffer [place_buffer clock_macro_[incr macro_buffers] [lindex $balance_buffers end] $x $y]
    # A spine net is dont_touch once its tree is built; the buffer joins it
    # all the same.
    set parent [[driver_of [[buffer_pin $leaf_driver INPUT] getNet]] getInst]
    set feed [[buffer_pin $parent INPUT] getNet]
    set held [$feed isDoNotTouch]
    $feed setDoNotTouch 0
    [buffer_pin $buffer INPUT] connect $feed
    $feed setDoNotTouch $held
    set net [clock_net clock_macro_$macro_buffers]
    [buffer_pin $buffer OUTPUT] connect $net
    $iterm connect $net
    puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] fed from the input of [$parent getName], above [$leaf_driver getName] [format %.1f [expr {$best_distance / double($dbu)}]] um away"
}
detailed_placement
check_placement

# CONSTRAINTS AFTER THE TREE
# The port delays now follow the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc sdc/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# LATENCY BALANCE
# The tree builder can't balance the branches behind clock gates when it
# starts from the spine taps. Each leaf net that is early against the
# latest leaf of its domain at SS gets a chain of buffers ahead of its
# loads, one buffer for every two steps of the gap, so a round never
# overshoots the latest leaf. The buffer is sized for the leaf's loads, so
# that each one adds about one step whatever it drives.
set balance_count 0

proc leaf_latencies {root} {
    sta::worst_slack_cmd max
    set leaves {}
    foreach entry [tree_registers $root] {
        lassign $entry pin net
        dict for {key time} [clock_arrivals $pin] {
            if {[lrange $key 1 2] ne {SS max}} continue
            if {![dict exists $leaves $net] || $time > [dict get $leaves $net]} {
                dict set leaves $net $time
            }
        }
    }
    return $leaves
}

proc balance_master {loads} {
    foreach {limit master} $::balance_buffers {
        if {$loads <= $limit} { return $master }
    }
    return [lindex $::balance_buffers end]
}

# A chain of buffers ahead of every load of a net, at the given point.
proc insert_chain {net steps x y} {
    set loads [load_pins $net]
    set master [balance_master [llength $loads]]
    # A register file's clock pin loads like a whole leaf.
    foreach iterm $loads {
        if {[[[$iterm getInst] getMaster] isBlock]} { set master [lindex $::balance_buffers end] }
    }
    foreach iterm $loads { $iterm disconnect }
    for {set step 0} {$step < $steps} {incr step} {
        set index [incr ::balance_count]
        set buffer [place_buffer clock_balance_$index $master $x $y]
        [buffer_pin $buffer INPUT] connect $net
        set net [clock_net clock_balance_$index]
        [buffer_pin $buffer OUTPUT] connect $net
    }
    foreach iterm $loads { $iterm connect $net }
}

# The target is the latest leaf before any chain is added, so that a chain
# which overshoots never raises it for the next round.
proc balance_domain {domain target} {
    for {set round 0} {$round < $::balance_rounds} {incr round} {
        set leaves [leaf_latencies [dict get $domain root]]
        if {$round == 0} {
            set latest [tcl::mathfunc::max {*}[dict values $leaves]]
            if {$target ne "" && $target > $latest} { set latest $target }
        }
        set early {}
        dict for {net time} $leaves {
            if {$time < $latest - $::balance_window} { lappend early $net $time }
        }
        puts [format "Balance %s round %d: latest leaf %.1f ps, %d of %d leaf nets early" \
            [dict get $domain net] $round $latest [expr {[llength $early] / 2}] [dict size $leaves]]
        if {![llength $early]} break
        foreach {name time} $early {
            set net [$::block findNet $name]
            set loads [load_pins $net]
            set x 0
            set y 0
            foreach iterm $loads {
                incr x [pin_x $iterm]
                incr y [pin_y $iterm]
            }
            set gap [expr {$latest - $::balance_window / 2 - $time}]
            set steps [expr {max(1, int($gap / (2 * $::balance_step)))}]
            insert_chain $net $steps [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
        }
        estimate_parasitics -placement
    }
    set leaves [leaf_latencies [dict get $domain root]]
    return [tcl::mathfunc::max {*}[dict values $leaves]]
}

set core_latest [balance_domain $core_domain ""]
set host_latest [balance_domain $host_domain ""]

# FAB ROOT DELAY
# In shift mode scan_clk clocks the fab registers beside the core and host
# registers, and the AHB handshake crosses between them. The fab tree is
# short, so a chain at its root brings its leaves up to the core tree's
# arrivals; otherwise hold repair in shift mode pads the crossing paths
# past their functional bound.
set fab_root [[[$block findInst [dict get $fab_domain root]] findITerm Y] getNet]
set fab_select [$block findInst [dict get $fab_domain root]]
set fab_box [$fab_select getBBox]
for {set round 0} {$round < $balance_rounds} {incr round} {
    set leaves [leaf_latencies [dict get $fab_domain root]]
    set fab_latest [tcl::mathfunc::max {*}[dict values $leaves]]
    set gap [expr {$core_latest - $balance_window / 2 - $fab_latest}]
    puts [format "Fab root round %d: fab latest %.1f ps, core latest %.1f ps" $round $fab_latest $core_latest]
    if {$gap < $balance_step} break
    set steps [expr {max(1, int($gap / (2 * $balance_step)))}]
    insert_chain $fab_root $steps [expr {([$fab_box xMin] + [$fab_box xMax]) / 2}] \
        [expr {([$fab_box yMin] + [$fab_box yMax]) / 2}]
    set fab_root [$block findNet clknet_clock_balance_$balance_count]
    estimate_parasitics -placement
}
set fab_latest [balance_domain $fab_domain ""]
puts [format "Latest leaves at SS: core %.1f ps, host %.1f ps, fab %.1f ps" $core_latest $host_latest $fab_latest]
puts "Balance buffers: $balance_count"
detailed_placement
estimate_parasitics -placement
report_clock_skew
check_placement
global_connect

write_db $::env(FLOW_OUTPUT_ODB)
