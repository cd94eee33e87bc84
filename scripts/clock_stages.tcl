set modes [expr {[info exists ::env(CLOCK_MODES)] ? $::env(CLOCK_MODES) : {func shift capture}}]

# ONE SESSION A MODE
if {[llength $modes] > 1} {
    set failed 0
    foreach mode $modes {
        set ::env(CLOCK_MODES) $mode
        if {[catch {exec openroad -no_init -no_splash -exit [info script] 2>@1} output]} {
            set failed 1
        }
        foreach line [split $output \n] {
            if {![regexp {^\[(INFO|WARNING)} $line]} { puts $line }
        }
    }
    exit $failed
}
set mode $modes

source flow/config.tcl
set_thread_count $threads
source $platform_dir/liberty_suppressions.tcl
define_corners SS
foreach lib [concat [liberty_files SS {R L SL}] [macro_liberty_files]] {
    read_liberty -corner SS $lib
}
read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef -corner SS $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc sdc/$mode.sdc
set_propagated_clock [all_clocks]

# LATEST REGISTER OF EACH TREE
# The clock path to it is printed stage by stage as the launch side of its
# worst path at SS, late derate included, as the clock report counts it.
source flow/clock_arrivals.tcl
sta::worst_slack_cmd max
foreach {domain root} {core u_core_occ.u_select host u_host_occ.u_select fab u_fab_clock_mux.u_select} {
    set latest ""
    set latest_time -1
    foreach entry [tree_registers $root] {
        set pin [lindex $entry 0]
        dict for {key time} [clock_arrivals $pin] {
            if {[lindex $key 2] eq "max" && $time > $latest_time} {
                set latest $pin
                set latest_time $time
            }
        }
    }
    if {$latest eq ""} {
        puts "FAIL $mode $domain: no register found"
        exit 1
    }
    puts [format "mode %s tree %s latest %s at %.1f ps" $mode $domain $latest $latest_time]
    report_checks -from [get_pins $latest] -path_delay max \
        -format full_clock_expanded -fields {cap slew fanout} -digits 1
}
