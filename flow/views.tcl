set view $::env(FLOW_VIEW)
set output $::env(FLOW_VIEW_FILE)

# ABSTRACT CHECK
# Read back by the tool in a session of its own, so the check sees what an
# integrator's tool sees.
if {$view eq "lef_check"} {
    source flow/config.tcl
    read_lef $tech_lef
    read_lef $output
    set master [[ord::get_db] findMaster $design]
    set failures {}
    if {$master eq "NULL"} {
        puts "FAIL lef: no macro $design in $output"
        exit 1
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [$master getWidth]
    set height [$master getHeight]
    set counts {}
    foreach term [$master getMTerms] {
        set name [$term getName]
        set layers {}
        set edges {}
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                lappend layers [[$box getTechLayer] getName]
                if {[$box xMin] == 0} { lappend edges west }
                if {[$box xMax] == $width} { lappend edges east }
                if {[$box yMin] == 0} { lappend edges south }
                if {[$box yMax] == $height} { lappend edges north }
            }
        }
        set layers [lsort -unique $layers]
        set edges [lsort -unique $edges]
        if {[$term getSigType] in {POWER GROUND}} {
            if {$layers ne $supply_pin_layer} {
                lappend failures "supply pin $name on $layers, not on $supply_pin_layer alone"
            }
            dict incr counts "[$term getSigType] $layers"
            continue
        }
        if {[llength $layers] != 1 || [llength $edges] != 1} {
            lappend failures "pin $name on layers {$layers} at edges {$edges}"
            continue
        }
        set expected [expr {$edges in {west east} ? $pin_layer_horizontal : $pin_layer_vertical}]
        if {$layers ne $expected} {
            lappend failures "pin $name on $layers at the $edges edge, not on $expected"
        }
        dict incr counts "$edges $layers"
    }
    foreach type {POWER GROUND} {
        if {![dict exists $counts "$type $supply_pin_layer"]} {
            lappend failures "no $type pin on $supply_pin_layer"
        }
    }
    set obstructed {}
    foreach box [$master getObstructions] {
        lappend obstructed [[$box getTechLayer] getName]
    }
    for {set level 1} {$level <= 9} {incr level} {
        if {"M$level" ni $obstructed} {
            lappend failures "no obstruction on M$level"
        }
    }
    dict for {group count} $counts {
        puts "lef: $count pins, $group"
    }
    foreach failure $failures {
        puts "FAIL lef: $failure"
    }
    if {[llength $failures]} { exit 1 }
    puts [format "PASS lef: %s, %.3f x %.3f um, obstructions on M1 to M9" $design \
        [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
    exit
}

source flow/route_session.tcl
set_thread_count $::env(FLOW_THREADS)

# ABSTRACT
# The writer also makes pin slivers where the M7 and M8 straps reach the
# die edge. The block is fed only on its M9 straps, so the supply pins
# keep their M9 shapes alone.
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $output
    set channel [open $output]
    set lines [split [read $channel] \n]
    close $channel
    set kept {}
    set supply 0
    set keep 1
    foreach line $lines {
        if {[regexp {^  PIN (\S+)} $line -> name]} {
            set supply [expr {$name in {VDD VSS}}]
        }
        if {[regexp {^  END } $line]} {
            set supply 0
        }
        if {$supply && [regexp {^      LAYER (\S+) ;} $line -> layer]} {
            set keep [expr {$layer eq $supply_pin_layer}]
        }
        if {$supply && [regexp {^    END$} $line]} {
            set keep 1
        }
        if {$keep} { lappend kept $line }
    }
    set channel [open $output w]
    puts -nonewline $channel [join $kept \n]
    close $channel
    exit
}

# CONSTRAINT CHECK
# Any warning or error while a hand-off SDC is read, such as a name that
# matches nothing, fails it, and so does a file that still reaches outside
# itself.
if {$view eq "sdc_check"} {
    set failures {}
    set channel [open $output]
    set text [read $channel]
    close $channel
    set commands 0
    foreach line [split $text \n] {
        if {[regexp {^\s*(#|$)} $line]} continue
        incr commands
        if {[regexp {^\s*source\s} $line] || [regexp {\$::env|\$env|/opt/|/work/|platforms/|sdc/} $line]} {
            lappend failures "refers outside the file: $line"
        }
    }
    utl::teeStringBegin
    set status [catch {read_sdc $output} message]
    set messages [utl::teeStringEnd]
    if {$status} {
        lappend failures "read_sdc stopped: $message"
    }
    foreach line [split $messages \n] {
        if {[regexp -nocase {^\s*(\[)?(warning|error)} $line]} {
            lappend failures $line
        }
    }
    foreach failure $failures {
        puts "FAIL sdc $output: $failure"
    }
    if {[llength $failures]} { exit 1 }
    puts "PASS sdc $output: $commands commands read, no warning"
    exit
}

# PARASITICS AND CONSTRAINTS
# The SPEF is read again after the constraints, because a load set later
# is otherwise timed without it. The timing model takes the drivers of the
# SDC off the inputs, so it does not count the port's driving cell.
foreach corner $corners {
    read_spef -corner $corner $::env(FLOW_SPEF)
}
set ::clock_tree_built 1
read_sdc sdc/$::env(FLOW_MODE).sdc
set_propagated_clock [all_clocks]
if {$view eq "liberty"} {
    set_input_transition 0 [all_inputs]
}
foreach corner $corners {
    read_spef -corner $corner $::env(FLOW_SPEF)
}

# MODE CONSTRAINTS
# The writer resolves the sourced clock and port files and each port
# budget's reference register, chosen with every corner loaded. The
# library of the port driver is dropped, since its name carries the
# corner, and the macro derates, written once for each corner's copy of
# the library, are kept once.
if {$view eq "sdc"} {
    write_sdc -no_timestamp -digits 3 $output
    set channel [open $output]
    set lines [split [read $channel] \n]
    close $channel
    set kept {}
    set seen {}
    foreach line $lines {
        regsub { -library \S+} $line {} line
        if {[string match {set_timing_derate*} $line]} {
            if {[dict exists $seen $line]} continue
            dict set seen $line 1
        }
        lappend kept $line
    }
    set channel [open $output w]
    puts -nonewline $channel [join $kept \n]
    close $channel
    exit
}

# TIMING MODEL
# One corner a session, because with several loaded the fast model takes
# the slow clock-to-output.
write_timing_model -library_name ${design}_$corners -cell_name $design $output
