# VIA RESISTANCE
# The kit's technology LEF gives its cut layers no resistance, and OpenRCX
# takes a via's resistance from its cut layer, so an extraction without
# these values leaves every via at 0 ohm. The platform's RC file gives each
# cut layer's resistance in kilohms, the resistance unit of the kit's
# Liberty files. Its -via lines are read where the file lies, and each
# value is set in ohms on the cut layer before extraction.
proc apply_via_resistance {rc_file} {
    set tech [ord::get_db_tech]
    set file [open $rc_file]
    set text [read $file]
    close $file
    set count 0
    foreach line [split $text \n] {
        if {![regexp {^\s*set_layer_rc\s} $line]} continue
        if {![regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> name kilohms]} {
            if {[regexp {\s-via\s} $line]} { error "via_rc: cannot read '$line' in $rc_file" }
            continue
        }
        set layer [$tech findLayer $name]
        if {$layer eq "NULL" || [$layer getType] ne "CUT"} { error "via_rc: $name in $rc_file is not a cut layer" }
        $layer setResistance [expr {$kilohms * 1000.0}]
        incr count
    }
    if {$count == 0} { error "via_rc: no via resistance in $rc_file" }
    puts "Via resistance: $count cut layers from $rc_file"
}
apply_via_resistance $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
