source flow/route_session.tcl
set_thread_count 4
set mode $::env(CORRELATION_MODE)
set output $::env(CORRELATION_OUTPUT)
if {[llength $corners] != 1} {
    puts "\[ERROR\] one corner per session, got $corners"
    exit 1
}
set corner [lindex $corners 0]

# Setup is read at SS, hold at SS and FF. Endpoints well clear of the
# limit are left out; the limits are wide enough that the worst few
# hundred of every class appear in each database.
set checks [dict get {SS {max min} FF {min}} $corner]
set slack_limits {max 400 min 60}

# REFERENCE DATABASES
# A path is marked when one of its cells is new or has another master in a
# reference, so that cells changed by a later repair are told apart from
# the estimate's own error.
set references {}
if {[info exists ::env(CORRELATION_REFERENCES)]} {
    foreach {label file} $::env(CORRELATION_REFERENCES) {
        set reference_db [odb::dbDatabase_create]
        odb::read_db $reference_db $file
        set masters {}
        foreach inst [[[$reference_db getChip] getBlock] getInsts] {
            dict set masters [$inst getName] [[$inst getMaster] getName]
        }
        odb::dbDatabase_destroy $reference_db
        lappend references $label $masters
    }
}

# PARASITICS AND CONSTRAINTS
if {[info exists ::env(CORRELATION_LAYER_RC)]} {
    source $::env(CORRELATION_LAYER_RC)
}
set parasitics $::env(CORRELATION_PARASITICS)
set ::clock_tree_built 1
if {$parasitics in {placement global_routing}} {
    read_sdc sdc/$mode.sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -$parasitics
} else {
    # Read again after the constraints, as the reports do, because a load
    # set later is otherwise timed without it.
    read_spef $parasitics
    read_sdc sdc/$mode.sdc
    set_propagated_clock [all_clocks]
    read_spef $parasitics
}

# PATH CLASSES
# Families are the worst paths of r09, each named by its start, its end
# and a unit that it must pass.
set families {
    retire_window {u_resp_ingress.r0_seq*} {u_matcher.*} {u_retire.*}
    host_output_data {u_host_writer.*} {u_host_writer.host_wr_data*} {}
    drain_tags {u_drain_queue.u_fifo.words*} {u_line_cam.drained_tags*} {}
}

proc path_cells {path} {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        dict set cells [$inst getName] [[$inst getMaster] getName]
    }
    return $cells
}

proc path_class {group start end cells} {
    if {[$start is_top_level_port]} { return port_in }
    if {[$end is_top_level_port]} { return port_out }
    foreach pin [list $start $end] {
        if {[string match fakeregfile* [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]]} {
            return register_file
        }
    }
    if {$group eq "path delay"} { return crossing }
    return $group
}

proc path_family {start_name end_name cells} {
    foreach {family start end through} $::families {
        if {![string match $start $start_name] || ![string match $end $end_name]} continue
        if {$through eq ""} { return $family }
        foreach name [dict keys $cells] {
            if {[string match $through $name]} { return $family }
        }
    }
    return -
}

# ENDPOINTS
# One row per endpoint and path group: its worst path, in ps.
set channel [open $output w]
set labels [lmap {label masters} $references {set label}]
puts $channel [join [concat {mode corner check group class family endpoint startpoint slack arrival required capture_latency skew} \
    [lmap label $labels {string cat changed_ $label}]] \t]
set rows 0
foreach check $checks {
    set title [dict get {max setup min hold} $check]
    find_timing_paths -path_delay $check -group_path_count 1
    set groups [sta::path_group_names]
    if {![llength $groups]} {
        puts "\[ERROR\] no path group in $mode mode at $corner"
        exit 1
    }
    foreach group $groups {
        set paths [find_timing_paths -path_delay $check -path_group [list $group] -group_path_count 1000000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max [dict get $slack_limits $check]]
        foreach path $paths {
            set start [get_property $path startpoint]
            set end [get_property $path endpoint]
            set start_name [get_full_name $start]
            set end_name [get_full_name $end]
            set cells [path_cells $path]
            set flags {}
            foreach {label masters} $references {
                set changed 0
                dict for {name master} $cells {
                    if {![dict exists $masters $name] || [dict get $masters $name] ne $master} {
                        set changed 1
                        break
                    }
                }
                lappend flags $changed
            }
            set times {}
            foreach value [list [$path slack] [$path data_arrival_time] [$path data_required_time] \
                    [$path target_clk_delay] [$path clk_skew]] {
                lappend times [format %.2f [sta::time_sta_ui $value]]
            }
            puts $channel [join [concat [list $mode $corner $title $group [path_class $group $start $end $cells] \
                [path_family $start_name $end_name $cells] $end_name $start_name] $times $flags] \t]
            incr rows
        }
    }
}
close $channel
if {!$rows} {
    puts "\[ERROR\] no endpoint within the limits in $mode mode at $corner"
    exit 1
}
puts "$rows endpoints of $mode mode at $corner written to $output"
