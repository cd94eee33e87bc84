source flow/open.tcl
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAINS
# A flop's domain is the clock unit that its clock net leads back to,
# through buffers, inverters and clock gates.
proc clock_domain {net} {
    global scan_domains domain_of_net
    set start $net
    while {![dict exists $domain_of_net $net]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "clock net [$start getName] has no driving cell"
        }
        set inst [$driver getInst]
        foreach {domain prefix} $scan_domains {
            if {[string first $prefix [$inst getName]] == 0} {
                dict set domain_of_net $net $domain
            }
        }
        if {[dict exists $domain_of_net $net]} break
        set next NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
                set next [$iterm getNet]
            }
        }
        if {$next eq "NULL"} {
            error "clock net [$start getName] passes [$inst getName], which is no buffer or clock gate"
        }
        set net $next
    }
    set domain [dict get $domain_of_net $net]
    dict set domain_of_net $start $domain
    return $domain
}

# The clock domains of the registers that reach a net within a few gates.
# A synchronizer's reset sits in front of its first stage, so the search
# passes gates as well as buffers.
proc source_domains {net depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return {}
    }
    set inst [$driver getInst]
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
        if {[catch {clock_domain [$clock getNet]} domain]} {
            set domain controller
        }
        return [list $domain]
    }
    if {$depth == 0} {
        return {}
    }
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend found {*}[source_domains [$iterm getNet] [expr {$depth - 1}]]
        }
    }
    return [lsort -unique $found]
}

set domain_of_net {}
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_master} continue
    dict lappend flops [clock_domain [[$inst findITerm CLK] getNet]] $inst
}

# A first synchronizer stage is a flop fed from another domain within a
# few gates. No chain may end on one, or its output would also drive a
# port. Flops that take words across a crossing count too, which costs
# nothing.
set first_stages {}
foreach {domain members} $flops {
    foreach inst $members {
        foreach source [source_domains [[$inst findITerm D] getNet] $source_depth] {
            if {$source ne $domain} {
                dict set first_stages $inst 1
            }
        }
    }
}
puts "[dict size $first_stages] flops take data from another domain"

# CHAINS PER DOMAIN
# Every domain gets one chain, and each further chain goes to the domain
# whose chains are the longest at that point.
set chains_of {}
foreach domain [dict keys $flops] {
    dict set chains_of $domain 1
}
for {set used [dict size $chains_of]} {$used < $scan_chains} {incr used} {
    set longest ""
    foreach domain [dict keys $chains_of] {
        set length [expr {double([llength [dict get $flops $domain]]) / [dict get $chains_of $domain]}]
        if {$longest eq "" || $length > $longest_length} {
            set longest $domain
            set longest_length $length
        }
    }
    dict incr chains_of $longest
}

# ORDER BY LOCATION
# A domain's flops are cut by x into strips of equal count, one strip a
# chain, and each strip is walked in bands of rows, turning at each band.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set band [expr {round($scan_band * $dbu)}]
set orders {}
foreach domain [lsort [dict keys $flops]] {
    set located {}
    foreach inst [dict get $flops $domain] {
        lappend located [list $inst {*}[centre $inst]]
    }
    set located [lsort -integer -index 1 $located]
    set count [dict get $chains_of $domain]
    set total [llength $located]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set walk {}
        foreach item [lrange $located $first $last] {
            lassign $item inst x y
            set row [expr {$y / $band}]
            set key [expr {$row % 2 ? -$x : $x}]
            lappend walk [list $inst $row $key]
        }
        set walk [lsort -integer -index 2 $walk]
        set walk [lsort -integer -index 1 $walk]
        set order {}
        foreach item $walk {
            lappend order [lindex $item 0]
        }
        # Move the nearest flop that is no first stage to the end.
        for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
            if {![dict exists $first_stages [lindex $order $index]]} break
        }
        if {$index < 0} {
            error "every flop of a $domain chain is a first synchronizer stage"
        }
        set tail [lindex $order $index]
        set order [concat [lreplace $order $index $index] [list $tail]]
        lappend orders [list $domain $order]
    }
}

# STITCH
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    return [$bterm getNet]
}

# Each scan input drives a port buffer beside its pin. The RTL ties
# scan_out low, so each port's tie cell gives way to a buffer from the
# chain's last flop.
proc input_buffer {name master} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set margin [expr {[$block getDbUnitsPerMicron] * 2}]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
    set index [string map {[ _ ] {}} $name]
    set buffer [odb::dbInst_create $block $master ${index}_buffer]
    set output [odb::dbNet_create $block ${index}_net]
    [$buffer findITerm A] connect [$bterm getNet]
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $output
}

set input_cell [$db findMaster $port_buffer]
set buffer_cell [$db findMaster $scan_out_buffer]
set chain_file [open $::env(FLOW_SCAN_CHAINS) w]
set order_file [open $::env(FLOW_SCAN_ORDER) w]
puts $chain_file "chain\tdomain\tflops\tinverted\tfirst\tlast"
puts $order_file "chain\tposition\tinstance"
set chain 0
foreach item $orders {
    lassign $item domain order
    port_net "scan_in\[$chain\]"
    set previous [input_buffer "scan_in\[$chain\]" $input_cell]
    set position 0
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        puts $order_file "$chain\t$position\t[$inst getName]"
        incr position
    }

    set output [port_net "scan_out\[$chain\]"]
    set driver [$output getFirstOutput]
    if {$driver ne "NULL"} {
        odb::dbInst_destroy [$driver getInst]
    }
    set buffer [odb::dbInst_create $block $buffer_cell scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output
    lassign [centre [lindex $order end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    # Each scan flop inverts from SI to QN.
    set length [llength $order]
    puts $chain_file [format "%d\t%s\t%d\t%s\t%s\t%s" $chain $domain $length \
        [expr {$length % 2 ? "yes" : "no"}] [[lindex $order 0] getName] [[lindex $order end] getName]]
    puts [format "Chain %2d: %-4s %5d flops" $chain $domain $length]
    incr chain
}
close $chain_file
close $order_file

# CLOCK GATE TEST ENABLES
# Every clock gate that synthesis tied off takes scan_en, so that gated
# flops shift. The controllers' pulse gates keep their own tie.
set scan_enable [port_net scan_en]
set joined 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[string match u_core_occ.* [$inst getName]] || [string match u_host_occ.* [$inst getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} continue
    $test_enable connect $scan_enable
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
    }
    incr joined
}
puts "Joined $joined clock gate test enables to scan_en"
global_connect

write_db $::env(FLOW_OUTPUT_ODB)
