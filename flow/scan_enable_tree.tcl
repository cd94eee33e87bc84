# SCAN ENABLE TREE
# scan_en reaches every scan flop and every clock gate's test enable, about
# 16,000 pins, within the 800 ps bound of shift mode. repair_design built
# it as a chain 35 buffers deep (1.88 ns over the bound), so the tree is
# built here by location: the loads are split in halves across the longer
# side of their box until a group is small enough for one buffer at its
# centre, and the buffers are grouped the same way, level by level, up to
# one root beside the port buffer. Loads that are not a test enable (the
# clock controllers' logic) stay on the port buffer's net.

proc scan_enable_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] ne "SE"} continue
        if {![regexp {^(SDF|ICG)} [$master getName]]} continue
        lappend loads $iterm
    }
    return $loads
}

# Splits {x y item} points into groups of at most limit, by halves across
# the longer side of each group's box. A span above 0 also splits every
# group whose box has a larger half perimeter (in database units).
proc split_points {points limit {span 0}} {
    set xs {}
    set ys {}
    foreach point $points {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set wide [expr {$span > 0 && $width + $height > $span}]
    if {[llength $points] < 2 || ([llength $points] <= $limit && !$wide)} { return [list $points] }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
        [split_points [lrange $sorted $half end] $limit $span]]
}

proc iterm_point {iterm} {
    return [list [pin_x $iterm] [pin_y $iterm] $iterm]
}

# One level: a buffer at the centre of each group drives the group's pins.
# Returns the buffers' input pins.
proc buffer_groups {groups master prefix} {
    set inputs {}
    set index 0
    foreach group $groups {
        set x 0
        set y 0
        foreach point $group {
            incr x [lindex $point 0]
            incr y [lindex $point 1]
        }
        set name ${prefix}_[incr index]
        set buffer [place_buffer $name $master [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
        set net [odb::dbNet_create $::block ${name}_net]
        [buffer_pin $buffer OUTPUT] connect $net
        foreach point $group {
            set iterm [lindex $point 2]
            $iterm disconnect
            $iterm connect $net
        }
        lappend inputs [buffer_pin $buffer INPUT]
    }
    return $inputs
}

proc build_scan_enable_tree {port leaf_loads fanout leaf_master inner_master root_master} {
    set port_net [[$::block findBTerm $port] getNet]
    # The placement stage's port buffer, if there is one, drives the tree.
    set source_net $port_net
    set loads [scan_enable_loads $port_net]
    foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![[$inst getMaster] isCore]} continue
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set out [buffer_pin $inst OUTPUT]
        set source_net [$out getNet]
        lappend loads {*}[scan_enable_loads $source_net]
    }
    puts "Scan enable loads: [llength $loads]"
    set points {}
    foreach iterm $loads { lappend points [iterm_point $iterm] }
    set level 0
    set inputs [buffer_groups [split_points $points $leaf_loads] $leaf_master scan_enable_$level]
    set counts [llength $inputs]
    while {[llength $inputs] > $fanout} {
        set points {}
        foreach iterm $inputs { lappend points [iterm_point $iterm] }
        set inputs [buffer_groups [split_points $points $fanout] $inner_master scan_enable_[incr level]]
        lappend counts [llength $inputs]
    }
    # The root stands beside the driver of the source net.
    set driver ""
    foreach iterm [$source_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver ne ""} {
        set x [pin_x $driver]
        set y [pin_y $driver]
    } else {
        set box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set points {}
    foreach iterm $inputs { lappend points [iterm_point $iterm] }
    set root [lindex [buffer_groups [list $points] $root_master scan_enable_root] 0]
    [$root getInst] setLocation [expr {$x - [[[$root getInst] getMaster] getWidth] / 2}] \
        [expr {$y - [[[$root getInst] getMaster] getHeight] / 2}]
    $root connect $source_net
    lappend counts 1
    puts "Scan enable tree: buffers per level from the leaves [join $counts { }]"
}
