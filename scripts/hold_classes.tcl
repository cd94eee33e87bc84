source flow/route_session.tcl
source flow/clock_arrivals.tcl
set_thread_count 4
set stage $::env(HOLD_STAGE)
set mode $::env(HOLD_MODE)

# NEW HOLD BUFFERS
# Repair names its hold buffers hold<N> in the order that it inserts them,
# so the stage's log, which counts them repair by repair, tells which mode
# each came from.
set before_db [odb::dbDatabase_create]
odb::read_db $before_db $::env(HOLD_BEFORE_ODB)
set before {}
foreach inst [[[$before_db getChip] getBlock] getInsts] {
    dict set before [$inst getName] 1
}
odb::dbDatabase_destroy $before_db
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^hold(\d+)$} $name -> number] && ![dict exists $before $name]} {
        lappend added [list $number $name]
    }
}
set added [lmap item [lsort -integer -index 0 $added] {lindex $item 1}]

set counts {}
set log [open $::env(HOLD_LOG)]
foreach line [split [read $log] \n] {
    if {[regexp {Inserted (\d+) hold buffers} $line -> count]} { lappend counts $count }
}
close $log
set log_modes $::env(HOLD_LOG_MODES)
if {[llength $counts] != [llength $log_modes]} {
    puts "\[ERROR\] $::env(HOLD_LOG) has [llength $counts] hold repairs, expected [llength $log_modes]"
    exit 1
}
if {[tcl::mathop::+ {*}$counts] != [llength $added]} {
    puts "\[ERROR\] $::env(HOLD_LOG) counts [tcl::mathop::+ {*}$counts] hold buffers, the databases differ by [llength $added]"
    exit 1
}
set first 0
foreach log_mode $log_modes count $counts {
    if {$log_mode eq $mode} {
        set buffers [lrange $added $first [expr {$first + $count - 1}]]
    }
    incr first $count
}
puts "$stage: [llength $added] new hold buffers, [llength $buffers] from $mode repair"

# PARASITICS AND CONSTRAINTS
set parasitics $::env(HOLD_PARASITICS)
set ::clock_tree_built 1
if {$parasitics in {placement global_routing}} {
    read_sdc sdc/$mode.sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -$parasitics
} else {
    read_spef $parasitics
    read_sdc sdc/$mode.sdc
    set_propagated_clock [all_clocks]
    read_spef $parasitics
}

# TREES AND CHAINS
# Each register clock pin gets its tree, its leaf net and whether that
# leaf is a clock gate's output.
set tree_of {}
foreach {tree root} {core u_core_occ.u_select host u_host_occ.u_select fab u_fab_clock_mux.u_select} {
    foreach entry [tree_registers $root] {
        lassign $entry pin leaf
        set driver [[$block findNet $leaf] getFirstOutput]
        set gated [expr {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]}]
        dict set tree_of $pin [list $tree $leaf $gated]
    }
}
set chain_of {}
set chains {}
set order [open $::env(HOLD_SCAN_ORDER)]
gets $order
while {[gets $order line] >= 0} {
    lassign [split $line \t] chain position name
    dict set chain_of $name [list $chain $position]
    dict lappend chains $chain $name
}
close $order

proc owner {pin} {
    if {[$pin is_top_level_port]} { return "" }
    return [sta::sta_to_db_inst [$pin instance]]
}

# A register file launches from its read clock; a check names its own
# clock pin.
proc clock_entry {inst {clock_pin ""}} {
    if {$inst eq ""} { return {port - -} }
    if {$clock_pin ne ""} {
        set iterm [sta::sta_to_db_pin $clock_pin]
        set key [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    } elseif {[string match fakeregfile* [[$inst getMaster] getName]]} {
        set key [$inst getName]/rclk
    } else {
        set key [$inst getName]/CLK
    }
    if {[dict exists $::tree_of $key]} { return [dict get $::tree_of $key] }
    return {other - -}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# CLASSES
# Each buffer is judged by the worst hold path through it at this corner.
# A scan input is a shift path whichever mode repaired it: its hold check
# holds in every mode, since case analysis on scan_en does not remove it.
proc hold_class {mode start_tree end_tree end_kind} {
    if {$start_tree eq "port"} { return port_input }
    if {$end_kind eq "SI"} {
        return [expr {$start_tree eq $end_tree ? "shift_within_tree" : "shift_between_trees"}]
    }
    if {$start_tree ne $end_tree} { return crossing }
    if {$mode eq "shift"} { return capture }
    return [expr {$end_kind eq "register_file" ? "functional_register_file" : "functional"}]
}

set channel [open $::env(HOLD_OUTPUT) w]
# Hold slack is the data delay less the library hold time and the clock
# term, which is capture less launch arrival, less CRPR, plus uncertainty.
puts $channel [join {stage mode buffer class group startpoint endpoint end_kind start_tree end_tree same_leaf start_gated end_gated
    slack data hold_time clock_term launch capture distance chain_step} \t]
set untimed 0
set buffered_scan {}
foreach name $buffers {
    set path [lindex [find_timing_paths -through [get_pins $name/A] -path_delay min -group_path_count 1] 0]
    if {$path eq "" || [$path is_unconstrained]} {
        puts $channel [join [concat $stage $mode $name untimed [lrepeat 17 -]] \t]
        incr untimed
        continue
    }
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_inst [owner $start]
    set end_inst [owner $end]
    lassign [clock_entry $start_inst] start_tree start_leaf start_gated
    set clock_pin [get_property $path endpoint_clock_pin]
    lassign [clock_entry $end_inst [expr {$end_inst eq "" || $clock_pin eq "NULL" ? "" : $clock_pin}]] end_tree end_leaf end_gated
    if {$end_inst eq ""} {
        set end_kind port
    } elseif {[string match fakeregfile* [[$end_inst getMaster] getName]]} {
        set end_kind register_file
    } else {
        set end_kind [get_property $end lib_pin_name]
    }
    set distance -
    set step -
    if {$start_inst ne "" && $end_inst ne ""} {
        lassign [centre $start_inst] x0 y0
        lassign [centre $end_inst] x1 y1
        set distance [format %.1f [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
        set start_name [$start_inst getName]
        set end_name [$end_inst getName]
        if {[dict exists $chain_of $start_name] && [dict exists $chain_of $end_name]} {
            lassign [dict get $chain_of $start_name] start_chain start_position
            lassign [dict get $chain_of $end_name] end_chain end_position
            set step [expr {$start_chain == $end_chain ? $end_position - $start_position : "other_chain"}]
        }
    }
    # A register launches at its clock pin's early arrival, a port at its
    # input delay's reference.
    if {$start_inst eq ""} {
        set launch [sta::time_sta_ui [[[$path path] start_path] arrival]]
    } else {
        set clock_name [get_full_name [$start instance]]/[expr {[string match fakeregfile* [[$start_inst getMaster] getName]] ? "rclk" : "CLK"}]
        set key [list [get_name [get_property $path startpoint_clock]] $corners min]
        set arrivals [clock_arrivals $clock_name]
        if {![dict exists $arrivals $key]} {
            puts "\[ERROR\] no early clock arrival at $clock_name"
            exit 1
        }
        set launch [dict get $arrivals $key]
    }
    lassign [lmap value [list [$path slack] [$path data_arrival_time] [$path margin] [$path data_required_time] \
        [$path target_clk_delay]] {sta::time_sta_ui $value}] slack arrival hold_time required capture
    set times [lmap value [list $slack [expr {$arrival - $launch}] $hold_time [expr {$required - $hold_time - $launch}] \
        $launch $capture] {format %.2f $value}]
    if {$end_kind eq "SI"} { dict set buffered_scan [$end_inst getName] 1 }
    set same_leaf [expr {$start_leaf eq "-" || $end_leaf eq "-" ? "-" : $start_leaf eq $end_leaf}]
    puts $channel [join [list $stage $mode $name [hold_class $mode $start_tree $end_tree $end_kind] \
        [get_name [get_property $path endpoint_clock]] [get_full_name $start] [get_full_name $end] $end_kind \
        $start_tree $end_tree $same_leaf $start_gated $end_gated \
        {*}$times $distance $step] \t]
}
close $channel
puts "$stage $mode: [llength $buffers] hold buffers classified, $untimed on no timed path"

# CHAIN HOPS
# Every hop of every chain by its leaves and gating, and how many of each
# kind got a hold buffer in this stage.
if {[info exists ::env(HOLD_HOPS)]} {
    set hops {}
    dict for {chain names} $chains {
        foreach launch [lrange $names 0 end-1] capture [lrange $names 1 end] {
            lassign [clock_entry [$block findInst $launch]] launch_tree launch_leaf launch_gated
            lassign [clock_entry [$block findInst $capture]] capture_tree capture_leaf capture_gated
            set key [list [expr {$launch_leaf eq $capture_leaf ? "same_leaf" : "other_leaf"}] \
                [lindex {ungated gated} $launch_gated] [lindex {ungated gated} $capture_gated]]
            dict update hops $key entry {
                lassign [expr {[info exists entry] ? $entry : {0 0}}] count hit
                set entry [list [incr count] [expr {$hit + [dict exists $buffered_scan $capture]}]]
            }
        }
    }
    set channel [open $::env(HOLD_HOPS) w]
    puts $channel [join {leaves launch capture hops buffered} \t]
    dict for {key entry} $hops {
        puts $channel [join [concat $key $entry] \t]
    }
    close $channel
}
