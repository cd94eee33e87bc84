proc to_dbu {microns} {
    return [expr {round($microns * $::dbu)}]
}

proc place_buffer {name master x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
    $inst setPlacementStatus PLACED
    return $inst
}

# A net never shares its buffer's name, since a netlist reader takes the
# pair for one signal declared twice.
proc clock_net {name} {
    set net [odb::dbNet_create $::block clknet_$name]
    $net setSigType CLOCK
    return $net
}

# Buffer pins are found by direction, so any buffer master serves.
proc buffer_pin {inst io} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm getIoType] eq $io} { return $iterm }
    }
    error "[$inst getName] has no $io pin"
}

proc load_pins {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc pin_x {iterm} {
    set box [[$iterm getInst] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc pin_y {iterm} {
    set box [[$iterm getInst] getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# BUILD ONE SPINE
# The root net keeps its driver and feeds the spine. Each level halves the
# span, so all 2^levels taps stand at the same electrical depth. The sinks
# move to the tap over their x. Returns the spine nets and the tap nets.
proc build_spine {domain root_net levels master feed_distance} {
    set core [$::block getCoreArea]
    set x0 [$core xMin]
    set x1 [$core xMax]
    set loads [load_pins $root_net]
    set total 0
    foreach iterm $loads { incr total [pin_y $iterm] }
    set y [expr {$total / [llength $loads]}]
    foreach iterm $loads { $iterm disconnect }

    # Feed from the controller to the middle
    set driver [lindex [$root_net getITerms] 0]
    foreach iterm [$root_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    set spine_nets [list $root_net]
    set source $root_net
    set middle [expr {($x0 + $x1) / 2}]
    if {abs([pin_x $driver] - $middle) + abs([pin_y $driver] - $y) > [to_dbu $feed_distance]} {
        set feed [place_buffer clock_spine_${domain}_feed $master [pin_x $driver] [pin_y $driver]]
        [buffer_pin $feed INPUT] connect $root_net
        set source [clock_net clock_spine_${domain}_feed]
        [buffer_pin $feed OUTPUT] connect $source
        lappend spine_nets $source
    }

    # Binary levels
    set span [expr {$x1 - $x0}]
    set parents [list [list $source $x0]]
    for {set level 0} {$level <= $levels} {incr level} {
        set width [expr {$span / (1 << $level)}]
        set children {}
        set index 0
        foreach parent $parents {
            lassign $parent net left
            foreach start [expr {$level == 0 ? [list $left] : [list $left [expr {$left + $width}]]}] {
                set name clock_spine_${domain}_${level}_$index
                set inst [place_buffer $name $master [expr {$start + $width / 2}] $y]
                [buffer_pin $inst INPUT] connect $net
                set out [clock_net $name]
                [buffer_pin $inst OUTPUT] connect $out
                lappend children [list $out $start]
                incr index
            }
        }
        set parents $children
        if {$level < $levels} {
            foreach child $children { lappend spine_nets [lindex $child 0] }
        }
    }

    # Sinks to taps
    set taps {}
    foreach tap $parents { lappend taps [lindex $tap 0] }
    set tap_width [expr {double($span) / [llength $taps]}]
    foreach iterm $loads {
        set index [expr {int(([pin_x $iterm] - $x0) / $tap_width)}]
        set index [expr {min(max($index, 0), [llength $taps] - 1)}]
        $iterm connect [lindex $taps $index]
    }

    # Empty branches
    # A tap with no sink is removed, and so is a branch left with no tap.
    set kept {}
    foreach tap $taps {
        puts [format "%s %s: %d sinks" $domain [$tap getName] [llength [load_pins $tap]]]
        if {[llength [load_pins $tap]]} { lappend kept $tap }
    }
    foreach net [lreverse [concat $spine_nets $taps]] {
        if {[llength [load_pins $net]] || [$net getName] eq [$root_net getName]} continue
        set driver [driver_of $net]
        odb::dbNet_destroy $net
        if {$driver ne "NULL"} { odb::dbInst_destroy [$driver getInst] }
        set index [lsearch -exact $spine_nets $net]
        if {$index >= 0} { set spine_nets [lreplace $spine_nets $index $index] }
    }
    return [list $spine_nets $kept]
}

# GATED NETS
# Nets behind clock gates under the given nets, gates behind gates too.
proc gated_nets {nets} {
    set found {}
    set pending $nets
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [load_pins $net] {
            set inst [$iterm getInst]
            if {![string match ICG* [[$inst getMaster] getName]]} continue
            set gclk [[$inst findITerm GCLK] getNet]
            if {$gclk eq "NULL" || [lsearch -exact $found $gclk] >= 0} continue
            lappend found $gclk
            lappend pending $gclk
        }
    }
    return $found
}

# LEAF NETS
# Nets of the built tree below the given nets that reach a register
# directly, with no clock gate on the way, and their drivers.
proc leaf_nets {nets} {
    set found {}
    set pending $nets
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set registers 0
        foreach iterm [load_pins $net] {
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock]} continue
            if {[string match ICG* [$master getName]]} continue
            if {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} { incr registers; continue }
            set out [buffer_pin [$iterm getInst] OUTPUT]
            if {[$out getNet] ne "NULL"} { lappend pending [$out getNet] }
        }
        if {$registers} { lappend found $net }
    }
    return $found
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# PORT BUFFER
# A strong buffer at the clock pin drives the port's wire to its loads.
proc port_buffer {port master} {
    set bterm [$::block findBTerm $port]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$::block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + [to_dbu 1.0]), [$core xMax] - [to_dbu 1.0])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + [to_dbu 1.0]), [$core yMax] - [to_dbu 1.0])}]
    set net [$bterm getNet]
    set loads [load_pins $net]
    set buffer [place_buffer clock_port_$port $master $x $y]
    set out [clock_net clock_port_$port]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out
    }
    [buffer_pin $buffer INPUT] connect $net
    [buffer_pin $buffer OUTPUT] connect $out
    return $out
}

# MOVE A CONTROLLER
# Every cell of the controller moves by the offset that brings its select
# to the given point.
proc move_controller {pattern select x y} {
    set box [[$::block findInst $select] getBBox]
    set dx [expr {$x - ([$box xMin] + [$box xMax]) / 2}]
    set dy [expr {$y - ([$box yMin] + [$box yMax]) / 2}]
    foreach inst [$::block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        lassign [$inst getLocation] left bottom
        $inst setLocation [expr {$left + $dx}] [expr {$bottom + $dy}]
    }
}

# GROUPS CLEAR OF MACROS
# Like split_points, and a group whose box overlaps a macro is cut at the
# macro's middle across its longer side, so that no leaf net has to cross
# or go around it. Boxes are {x0 y0 x1 y1}.
proc split_clear {points limit span boxes} {
    set groups {}
    foreach group [split_points $points $limit $span] {
        lappend groups {*}[clear_group $group $boxes]
    }
    return $groups
}

proc clear_group {points boxes} {
    if {[llength $points] < 2} { return [list $points] }
    set xs {}
    set ys {}
    foreach point $points {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    foreach box $boxes {
        lassign $box left bottom right top
        if {$x0 >= $right || $x1 <= $left || $y0 >= $top || $y1 <= $bottom} continue
        set axis [expr {$top - $bottom >= $right - $left ? 0 : 1}]
        set middle [expr {$axis == 0 ? ($left + $right) / 2 : ($bottom + $top) / 2}]
        set low {}
        set high {}
        foreach point $points {
            if {[lindex $point $axis] < $middle} { lappend low $point } else { lappend high $point }
        }
        if {![llength $low] || ![llength $high]} continue
        return [concat [clear_group $low $boxes] [clear_group $high $boxes]]
    }
    return [list $points]
}

proc macro_boxes {} {
    set boxes {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}
