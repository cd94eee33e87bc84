source flow/config.tcl
set_thread_count $::env(OCC_THREADS)
set output_dir $::env(OCC_OUTPUT_DIR)
file mkdir $output_dir

# LIBERTY
# One corner per session, read as flow/open.tcl reads it.
source $platform_dir/liberty_suppressions.tcl
set corner $::env(FLOW_CORNER)
foreach lib [concat [liberty_files $corner {R L SL}] [macro_liberty_files]] {
    read_liberty $lib
}

# DESIGN AND PARASITICS
# The port drivers are those of the constraint sets. The case settings of
# a mode are left out, since they would leave the arcs of the unselected
# clock legs without delays.
read_db $::env(FLOW_INPUT_ODB)
set block [ord::get_db_block]
read_spef $::env(FLOW_SPEF)
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# CONTROLLER CONES
# Each controller is taken with everything in front of its output select
# back to the block ports: its own cells, the port buffers and any
# repeater on its inputs.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list inst "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port "port:[$bterm getName]" {}]
        }
    }
    return {}
}

set failures 0
set cones [open $output_dir/cones.tsv w]
puts $cones "controller\tinstance\tmaster\tpin\tdirection\tnet\tdriver"
foreach {domain prefix func_port} {core u_core_occ core_clk host u_host_occ host_clk} {
    set root [$block findInst $prefix.u_select]
    if {$root eq "NULL"} {
        puts "ERROR: no instance $prefix.u_select"
        incr failures
        continue
    }
    set seen [dict create]
    set queue [list $root]
    set ports {}
    while {[llength $queue]} {
        set inst [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$inst getName]]} { continue }
        dict set seen [$inst getName] $inst
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                puts "ERROR: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
                incr failures
                continue
            }
            set driver [driver_of $net]
            if {$driver eq ""} {
                puts "ERROR: net [$net getName] has no driver"
                incr failures
                continue
            }
            lassign $driver kind name driver_inst
            if {$kind eq "port"} {
                lappend ports [string range $name 5 end]
            } else {
                lappend queue $driver_inst
            }
        }
    }

    set ports [lsort -unique $ports]
    set expected [lsort [list $func_port scan_clk test_mode scan_at_speed scan_en scan_trigger]]
    if {$ports ne $expected} {
        puts "ERROR: the $domain controller reaches the ports {$ports}, not {$expected}"
        incr failures
    }

    # One line a signal pin, with its net and, for an input, its driver.
    foreach name [lsort [dict keys $seen]] {
        set inst [dict get $seen $name]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set direction input
            } elseif {[$iterm isOutputSignal]} {
                set direction output
            } else {
                continue
            }
            set net [$iterm getNet]
            set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
            set driver -
            if {$direction eq "input"} {
                set driver [lindex [driver_of $net] 1]
            }
            puts $cones [join [list $domain $name [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
                $direction $net_name $driver] \t]
        }
    }
    puts "$domain controller: [dict size $seen] cells from the ports [join $ports {, }]"
}
close $cones

# DELAYS
# Every arc of the block at this corner, on the extracted parasitics.
write_sdf -include_typ -divider . -digits 3 -no_timestamp $output_dir/$design.sdf
puts "SDF written at $corner: $output_dir/$design.sdf"
if {$failures} {
    exit 1
}
