source flow/route_session.tcl
set_thread_count $::env(FLOW_THREADS)
set mode $::env(FLOW_MODE)
set corner $corners
set report $::env(FLOW_REPORT)
set summary $::env(FLOW_SUMMARY)

# Setup is judged at SS alone, hold at SS and FF.
set checks [dict get {SS {max min} FF {min} TT {min}} $corner]

# PARASITICS AND CONSTRAINTS
# The SPEF is read again after the constraints, because a load set later
# is otherwise timed without it.
read_spef $::env(FLOW_SPEF)
set ::clock_tree_built 1
read_sdc sdc/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

set channel [open $report w]
puts $channel "Timing of $mode mode at $corner, extracted parasitics, 5% OCV"
close $channel

# PATH GROUPS
foreach check $checks {
    set title [dict get {max setup min hold} $check]
    set channel [open $report a]
    puts $channel "\nWORST PATH OF EACH GROUP, $title, $mode, $corner"
    close $channel
    report_checks -path_delay $check -group_path_count 1 -format full_clock_expanded -digits 1 >> $report
}

# CROSSINGS
# The bounds between clocks are set_max_delay paths whose hold is false,
# so only setup is reported.
if {"max" in $checks} {
    set crossings 0
    foreach from [all_clocks] {
        foreach to [all_clocks] {
            if {$from eq $to} continue
            set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
            if {![llength $paths]} continue
            incr crossings
            set channel [open $report a]
            puts $channel "\nCROSSING [get_property $from name] TO [get_property $to name], $mode, $corner"
            close $channel
            report_checks -from $from -to $to -path_delay max -format full -digits 1 >> $report
        }
    }
    if {!$crossings} {
        set channel [open $report a]
        puts $channel "\nCROSSINGS, $mode, $corner: no path between two clocks"
        close $channel
    }
}

# PORTS
foreach check $checks {
    set title [dict get {max setup min hold} $check]
    foreach {side option ports} [list inputs -from [all_inputs -no_clocks] outputs -to [all_outputs]] {
        set channel [open $report a]
        puts $channel "\nPORT $side, $title, $mode, $corner"
        close $channel
        report_checks $option $ports -path_delay $check -group_path_count 1 -format full -digits 1 >> $report
    }
}

# SUMMARY
# One row for each check and path group: worst slack, total negative
# slack and the number of endpoints with negative slack, in ps.
set rows {}
foreach check $checks {
    set title [dict get {max setup min hold} $check]
    find_timing_paths -path_delay $check -group_path_count 1
    set groups [lsort [sta::path_group_names]]
    if {![llength $groups]} {
        puts "\[ERROR\] no path group in $mode mode at $corner"
        exit 1
    }
    foreach group $groups {
        set worst [find_timing_paths -path_delay $check -path_group [list $group] -group_path_count 1]
        if {![llength $worst]} continue
        set wns [get_property [lindex $worst 0] slack]
        set tns 0.0
        set failing 0
        foreach path [find_timing_paths -path_delay $check -path_group [list $group] -group_path_count 1000000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0] {
            set slack [get_property $path slack]
            if {$slack < 0} {
                set tns [expr {$tns + $slack}]
                incr failing
            }
        }
        lappend rows [format "%-8s %-3s %-6s %-20s %9.1f %10.1f %9d" $mode $corner $title $group $wns $tns $failing]
    }
}
set channel [open $summary w]
puts $channel [join $rows \n]
close $channel
puts [join $rows \n]
