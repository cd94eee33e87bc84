source flow/config.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures {}
set notes {}

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc box {rect} {
    list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

proc overlaps {a b} {
    lassign $a a_x0 a_y0 a_x1 a_y1
    lassign $b b_x0 b_y0 b_x1 b_y1
    expr {$a_x0 < $b_x1 && $b_x0 < $a_x1 && $a_y0 < $b_y1 && $b_y0 < $a_y1}
}

proc area_of {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# OUTLINE
set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio / $aspect_ratio - 1) > 0.02} {
    lappend failures [format "outline is %.3f:1, not %.0f:1" $ratio $aspect_ratio]
}

# UTILIZATION
# Before the clock tree the outline is held to its sizing basis, the
# synthesized area with the growth still to come. Once the tree is built
# the cells themselves must fill the target.
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set clock_buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_of $master]}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + [area_of $master]}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_FEEDTHRU} && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + [area_of $master]}]
    }
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
        incr clock_buffers
    }
}
set measured [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set basis [odb::dbDoubleProperty_find $block synthesized_cell_area_um2]
if {$basis eq "NULL"} {
    lappend failures "the database carries no synthesized area"
    set planned $measured
} else {
    set planned [expr {100 * ([$basis getValue] * $area_growth + $tap_area + $macro_area) / $core_area}]
}
set target [expr {100 * $target_utilization}]
if {$clock_buffers} {
    set judged $measured
    set basis_name "cells"
} else {
    set judged $planned
    set basis_name "synthesized area with growth"
}
if {abs($judged - $target) > 1.0} {
    lappend failures [format "utilization by %s is %.1f%%, target %.0f%%" $basis_name $judged $target]
}
if {$measured > $target + 1.0} {
    lappend failures [format "cells already fill %.1f%% of the core" $measured]
}
lappend notes [format "utilization %.1f%% measured, %.1f%% planned" $measured $planned]

# MACROS
# Each lane stands flush with the north or south core edge, within one M4
# pitch, turned R0 (pins west) or MY (pins east), with rows cut back by the
# halo all round and a channel of at least pin_channel on its pin side that
# no macro enters.
set halo [expr {round($macro_row_halo * $dbu)}]
set flush [expr {round($track_pitch * $dbu)}]
set channel [expr {round($pin_channel * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 8} {
    lappend failures "found [llength $macros] macros, not 8"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orientation [$inst getOrient]
    set north [expr {[$box yMax] <= [$core yMax] && [$core yMax] - [$box yMax] < $flush}]
    set south [expr {[$box yMin] >= [$core yMin] && [$box yMin] - [$core yMin] < $flush}]
    if {[string match $pending_pattern $name] && !$north} {
        lappend failures "pending lane $name is not flush with the north edge"
    } elseif {[string match $merge_pattern $name] && !$south} {
        lappend failures "merge lane $name is not flush with the south edge"
    } elseif {!$north && !$south} {
        lappend failures "$name is not flush with the north or south core edge"
    }
    lassign [box $box] x0 y0 x1 y1
    if {$orientation eq "R0"} {
        set face [list [expr {$x0 - $channel}] $y0 $x0 $y1]
    } elseif {$orientation eq "MY"} {
        set face [list $x1 $y0 [expr {$x1 + $channel}] $y1]
    } else {
        lappend failures "$name is turned $orientation, not R0 or MY"
        continue
    }
    if {[lindex $face 0] < [$core xMin] || [lindex $face 2] > [$core xMax]} {
        lappend failures "$name faces the core edge within [format %.1f $pin_channel] um"
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps $face [box [$other getBBox]]]} {
            lappend failures "$name faces [$other getName] within [format %.1f $pin_channel] um"
        }
        if {$other ne $inst && [string compare [$other getName] $name] > 0 && [overlaps [box $box] [box [$other getBBox]]]} {
            lappend failures "$name overlaps [$other getName]"
        }
    }
    set keep_out [list [expr {$x0 - $halo + 1}] [expr {$y0 - $halo + 1}] [expr {$x1 + $halo - 1}] [expr {$y1 + $halo - 1}]]
    set facing_rows 0
    foreach row [$block getRows] {
        set row_box [box [$row getBBox]]
        if {[overlaps $row_box $keep_out]} {
            lappend failures "a row enters the halo of $name"
            break
        }
        if {[overlaps $row_box $face]} {
            incr facing_rows
        }
    }
    if {!$facing_rows} {
        lappend failures "no rows of logic face the pins of $name"
    }
}

# CAM REGION
# The region's cells stand in it, give or take what legalization and
# repair moved them.
set region [$block findRegion cam_region]
if {$region eq "NULL"} {
    lappend failures "no CAM region"
} else {
    set region_box [lindex [$region getBoundaries] 0]
    set margin [expr {round($macro_row_halo * $dbu)}]
    set inside 0
    set members 0
    foreach inst [$block getInsts] {
        if {![cam_member [$inst getName]]} continue
        incr members
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x >= [$region_box xMin] - $margin && $x <= [$region_box xMax] + $margin &&
            $y >= [$region_box yMin] - $margin && $y <= [$region_box yMax] + $margin} {
            incr inside
        }
    }
    if {!$members || $inside < 0.99 * $members} {
        lappend failures "only $inside of $members cells of the CAM region lie in it"
    }
    lappend notes [format "CAM region %.1f x %.1f um holds %d of its %d cells" \
        [microns [$region_box getDX]] [microns [$region_box getDY]] $inside $members]
}

# PINS
# Port prefixes have their edges; desc_* lies in the west half, and
# host_clk and host_wr_ready sit within 2% of the middle of the south edge.
set sides {
    north {desc_* resp_*}
    south {host_wr_* host_clk host_rst_n}
    west  {core_clk core_rst_n fab_clk fab_rst_n ahb_* scan_* test_mode}
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach bterm [$block getBTerms] {
    set name [string map {\\ {}} [$bterm getName]]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set wanted ""
    foreach {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted $side
            }
        }
    }
    set pin_box [$bterm getBBox]
    if {[$pin_box yMax] == [$die yMax]} {
        set side north
    } elseif {[$pin_box yMin] == [$die yMin]} {
        set side south
    } elseif {[$pin_box xMin] == [$die xMin]} {
        set side west
    } elseif {[$pin_box xMax] == [$die xMax]} {
        set side east
    } else {
        set side none
    }
    if {$wanted eq ""} {
        lappend failures "port $name has no side of its own"
    } elseif {$side ne $wanted} {
        lappend failures "port $name is on the $side edge, not $wanted"
    }
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[string match desc_* $name] && $x > $middle} {
        lappend failures "port $name is not in the west half"
    }
    if {$name in {host_clk host_wr_ready} && abs($x - $middle) > 0.02 * [$die dx]} {
        lappend failures "port $name is not at the middle of the south edge"
    }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > [[$tech findLayer $max_routing_layer] getRoutingLevel] && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
                lappend failures "port $name has a shape above $max_routing_layer"
            }
        }
    }
}

# LAYERS
# Signals stay on M1 to M7, by the flow's settings and by the global route
# guides once there are any, and M8 and M9 carry the supply, whose block
# pins are on the top layer.
if {$max_routing_layer ne "M7" || $supply_pin_layer ne "M9"} {
    lappend failures "flow settings route signals up to $max_routing_layer and supply pins on $supply_pin_layer"
}
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getRoutingLevel] > $top_level} {
            lappend failures "net [$net getName] is routed on [[$guide getLayer] getName]"
            break
        }
    }
}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        lappend failures "no supply net $name"
        continue
    }
    set layers {}
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} {
                dict set layers [[$shape getTechLayer] getName] 1
            }
        }
    }
    foreach layer {M8 M9} {
        if {![dict exists $layers $layer]} {
            lappend failures "supply $name has no straps on $layer"
        }
    }
    set pin_layers {}
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                dict set pin_layers [[$shape getTechLayer] getName] 1
            }
        }
    }
    if {![dict exists $pin_layers $supply_pin_layer]} {
        lappend failures "supply $name has no block pins on $supply_pin_layer"
    }
}

# SCAN CHAINS
# Each chain runs from scan_in[i] through scan flops, joined by buffers at
# most, to scan_out[i]. It stays in one clock domain, ends on no first
# synchronizer stage, and holds about scan_chain_limit flops or fewer.
proc clock_domain {net} {
    global scan_domains
    for {set steps 0} {$steps < 100} {incr steps} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return port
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
            return unknown
        }
        set net $next
    }
    return unknown
}

proc source_domains {net depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return {}
    }
    set inst [$driver getInst]
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
        return [list [clock_domain [$clock getNet]]]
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

# The scan input or port that a net reaches through buffers and inverters,
# with the number of inverters on the way.
proc next_in_chain {net} {
    set found {}
    set pending [list $net 0]
    while {[llength $pending]} {
        set pending [lassign $pending net inversions]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found [list flop $inst $inversions]
            } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
                lappend pending [[$inst findITerm Y] getNet] $inversions
            } elseif {[regexp {^INV} $master] && $pin eq "A"} {
                lappend pending [[$inst findITerm Y] getNet] [expr {$inversions + 1}]
            }
        }
    }
    return $found
}

set scan_flops {}
set stitched 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_master} continue
    dict set scan_flops $inst 0
    set name [$inst getName]
    foreach pattern $scan_excluded {
        if {[string match $pattern $name]} {
            lappend failures "controller or reset flop $name is a scan flop"
        }
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        set stitched 1
    }
}

if {!$stitched} {
    lappend notes "scan chains not stitched yet"
} else {
    set recorded {}
    if {[info exists ::env(CHECK_SCAN_CHAINS)]} {
        set file [open $::env(CHECK_SCAN_CHAINS)]
        gets $file
        while {[gets $file line] >= 0} {
            lassign [split $line \t] chain domain flops inverted
            dict set recorded $chain [list $domain $flops $inverted]
        }
        close $file
    }
    set lengths {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set input [$block findBTerm "scan_in\[$chain\]"]
        if {$input eq "NULL"} {
            lappend failures "no port scan_in\[$chain\]"
            continue
        }
        set net [$input getNet]
        set domains {}
        set length 0
        set inversions 0
        set last NULL
        set ended 0
        while {!$ended} {
            set next [next_in_chain $net]
            if {[llength $next] != 1} {
                lappend failures "chain $chain forks or stops after $length flops"
                break
            }
            lassign [lindex $next 0] kind object steps
            incr inversions $steps
            if {$kind eq "port"} {
                if {[string map {\\ {}} $object] ne "scan_out\[$chain\]"} {
                    lappend failures "chain $chain ends on $object"
                }
                set ended 1
                continue
            }
            if {![dict exists $scan_flops $object]} {
                lappend failures "chain $chain passes [$object getName], which is no scan flop"
                break
            }
            if {[dict get $scan_flops $object]} {
                lappend failures "[$object getName] is on two chains"
                break
            }
            dict set scan_flops $object 1
            dict set domains [clock_domain [[$object findITerm CLK] getNet]] 1
            incr length
            incr inversions
            set last $object
            set net [[$object findITerm QN] getNet]
        }
        if {!$ended} continue
        if {[dict size $domains] != 1} {
            lappend failures "chain $chain spans domains [dict keys $domains]"
        }
        if {$last ne "NULL"} {
            set own [lindex [dict keys $domains] 0]
            foreach source [source_domains [[$last findITerm D] getNet] $source_depth] {
                if {$source ne $own && $source ne "port"} {
                    lappend failures "chain $chain ends on [$last getName], which takes data from the $source domain"
                }
            }
        }
        if {$length > 1.1 * $scan_chain_limit} {
            lappend failures "chain $chain holds $length flops"
        } elseif {$length > $scan_chain_limit} {
            lappend notes "chain $chain holds $length flops, over $scan_chain_limit"
        }
        if {[dict exists $recorded $chain]} {
            lassign [dict get $recorded $chain] domain flops inverted
            set actual [expr {$inversions % 2 ? "yes" : "no"}]
            if {$flops != $length || $inverted ne $actual || $domain ne [lindex [dict keys $domains] 0]} {
                lappend failures "chain $chain is recorded as $flops $domain flops, inverted $inverted, but has $length, inverted $actual"
            }
        }
        lappend lengths $length
    }
    dict for {inst used} $scan_flops {
        if {!$used} {
            lappend failures "scan flop [$inst getName] is on no chain"
        }
    }
    if {[llength $lengths]} {
        lappend notes "chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
    }

    # Every clock gate outside the controllers takes scan_en as its test
    # enable, through buffers at most.
    set scan_enable [[$block findBTerm scan_en] getNet]
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        if {[string match u_core_occ.* [$inst getName]] || [string match u_host_occ.* [$inst getName]]} continue
        set net [[$inst findITerm SE] getNet]
        while {$net ne "NULL" && $net ne $scan_enable} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
                set net NULL
                break
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {$net ne $scan_enable} {
            lappend failures "clock gate [$inst getName] does not take scan_en"
        }
    }
}

# RESULT
foreach note $notes {
    puts "note: $note"
}
foreach failure $failures {
    puts "FAIL floorplan: $failure"
}
if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failures"
    exit 1
}
puts "check_floorplan: PASS"
