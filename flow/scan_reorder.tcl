# SCAN ORDER BY CLOCK LEAF
# Chains were stitched by location before the tree was built, and a hop
# between two leaves takes a hold buffer. Each chain's flops are grouped by
# their CLK net, with groups in the order of their first member. The first
# and last flops stay in place, so the chain table from placement holds.
# Each group is walked nearest flop first, because its old order crossed
# the leaf once per row band and doubled the scan wire.

# The scan input or scan output that a net reaches through buffers.
proc scan_successor {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found port
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && $pin eq "A"} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    if {[llength $found] != 1} {
        error "scan path from [$net getName] reaches [llength $found] scan inputs or outputs"
    }
    return [lindex $found 0]
}

proc leaf_domain {net} {
    global scan_domains
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "clock net [$net getName] has no driving cell"
        }
        set inst [$driver getInst]
        foreach {domain prefix} $scan_domains {
            if {[string first $prefix [$inst getName]] == 0} {
                return $domain
            }
        }
        set next NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
                set next [$iterm getNet]
            }
        }
        if {$next eq "NULL"} {
            error "clock net [$net getName] leads to no clock unit"
        }
        set net $next
    }
}

proc hop_length {order} {
    set length 0
    foreach previous [lrange $order 0 end-1] next [lrange $order 1 end] {
        set x0 [[$previous getBBox] xMin]
        set y0 [[$previous getBBox] yMin]
        incr length [expr {abs([[$next getBBox] xMin] - $x0) + abs([[$next getBBox] yMin] - $y0)}]
    }
    return $length
}

proc leaf_crossings {order} {
    set crossings 0
    foreach previous [lrange $order 0 end-1] next [lrange $order 1 end] {
        if {[[$previous findITerm CLK] getNet] ne [[$next findITerm CLK] getNet]} {
            incr crossings
        }
    }
    return $crossings
}

# READ THE CHAINS
set chain_orders {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        error "no port scan_in\[$chain\]"
    }
    set order {}
    set next [scan_successor [$port getNet]]
    while {$next ne "port"} {
        lappend order $next
        set next [scan_successor [[$next findITerm QN] getNet]]
    }
    lappend chain_orders $order
}

# REGROUP AND RESTITCH
# A buffer that fed only the old scan input is removed with its net.
set hops {}
set before {}
set after {}
set length_before {}
set length_after {}
set moved 0
set removed 0
foreach order $chain_orders {
    set domain [leaf_domain [[[lindex $order 0] findITerm CLK] getNet]]
    dict incr hops $domain [expr {[llength $order] - 1}]
    dict incr before $domain [leaf_crossings $order]
    dict incr length_before $domain [hop_length $order]
    if {[llength $order] < 3} {
        dict incr after $domain [leaf_crossings $order]
        dict incr length_after $domain [hop_length $order]
        continue
    }

    set head [lindex $order 0]
    set tail [lindex $order end]
    set head_leaf [[$head findITerm CLK] getNet]
    set tail_leaf [[$tail findITerm CLK] getNet]
    set groups [dict create $head_leaf {}]
    foreach inst [lrange $order 1 end-1] {
        dict lappend groups [[$inst findITerm CLK] getNet] $inst
    }
    if {$tail_leaf ne $head_leaf && [dict exists $groups $tail_leaf]} {
        set last_group [dict get $groups $tail_leaf]
        dict unset groups $tail_leaf
        dict set groups $tail_leaf $last_group
    }
    set new_order [list $head]
    foreach members [dict values $groups] {
        while {[llength $members]} {
            set here [lindex $new_order end]
            set x0 [[$here getBBox] xMin]
            set y0 [[$here getBBox] yMin]
            set best 0
            set best_distance -1
            set index 0
            foreach inst $members {
                set distance [expr {abs([[$inst getBBox] xMin] - $x0) + abs([[$inst getBBox] yMin] - $y0)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            lappend new_order [lindex $members $best]
            set members [lreplace $members $best $best]
        }
    }
    lappend new_order $tail
    dict incr after $domain [leaf_crossings $new_order]
    dict incr length_after $domain [hop_length $new_order]

    foreach previous [lrange $new_order 0 end-1] inst [lrange $new_order 1 end] {
        set scan_input [$inst findITerm SI]
        set source [[$previous findITerm QN] getNet]
        set old [$scan_input getNet]
        if {$old eq $source} continue
        $scan_input disconnect
        $scan_input connect $source
        incr moved
        while {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
            set buffer [[lindex [$old getITerms] 0] getInst]
            if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} break
            set input [[$buffer findITerm A] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $old
            incr removed
            set old $input
        }
    }
}

foreach domain [lsort [dict keys $hops]] {
    puts [format "Scan hops across clock leaves, %-4s %5d of %5d before reorder, %5d after" \
        $domain [dict get $before $domain] [dict get $hops $domain] [dict get $after $domain]]
    puts [format "Scan hop length, %-4s %8.0f um before reorder, %8.0f um after" $domain \
        [expr {double([dict get $length_before $domain]) / $dbu}] [expr {double([dict get $length_after $domain]) / $dbu}]]
}
puts "Reconnected $moved scan inputs, removed $removed scan buffers"
