source flow/open.tcl
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# SYNTHESIZED AREA
# The CAM region's share is counted as it will be placed: without ABC's buffers,
# which go before placement, and with its flops as scan flops.
set scan_area [expr {double([[$db findMaster $scan_master] getWidth]) * [[$db findMaster $scan_master] getHeight] / ($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set cam_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {![cam_member [$inst getName]] || [string match BUF* [$master getName]]} continue
    if {[$master getName] in $scan_sources} {
        set area $scan_area
    }
    set cam_area [expr {$cam_area + $area}]
}

# CORE SIZE
# Taps fill a fixed share of every row, one cell per tap pitch plus an end
# cap at each row end, so they are taken out of the utilization target.
set tap_master [$db findMaster $tap_cell]
set tap_width [expr {double([$tap_master getWidth]) / $dbu}]
set first_estimate [expr {($cell_area * $area_growth + $macro_area) / $target_utilization}]
set first_width [expr {sqrt($first_estimate * $aspect_ratio)}]
set tap_share [expr {$tap_width * (1.0 / $tap_pitch + 2.0 / $first_width)}]
set core_area [expr {($cell_area * $area_growth + $macro_area) / ($target_utilization - $tap_share)}]

# The core height steps in rows. Of the heights near the target, the one
# whose die comes nearest the outline's aspect ratio is taken, and the
# width then gives the core area.
set best_error inf
set rows [expr {round(sqrt($core_area / $aspect_ratio) / $row_height)}]
for {set step [expr {$rows - 8}]} {$step <= $rows + 8} {incr step} {
    set height [expr {$step * $row_height}]
    set width [expr {$site_width * round($core_area / $height / $site_width)}]
    set error [expr {abs(($width + 2 * $core_margin) / ($height + 2 * $core_margin) - $aspect_ratio)}]
    if {$error < $best_error} {
        set best_error $error
        set core_height $height
        set core_width $width
    }
}
puts [format "Formula: core %.2f x %.2f um from %.0f um2 of cells, %.0f um2 of macros and %.2f%% taps" \
    $core_width $core_height $cell_area $macro_area [expr {100 * $tap_share}]]

# The fixed outline, once set, replaces the formula's.
if {[llength $fixed_core]} {
    lassign $fixed_core core_width core_height
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Core %.2f x %.2f um, die %.2f x %.2f um (%.2f:1), die area %.1f um2" \
    $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}] \
    [expr {$die_width * $die_height}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set core_top [expr {$core_margin + $core_height}]

# The sizing basis goes with the database, so later checks can hold the
# outline to it.
odb::dbDoubleProperty_create $block synthesized_cell_area_um2 $cell_area

# MACROS
proc lane_macros {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            regexp {lane\\?\[(\d+)\\?\]} [$inst getName] -> lane
            lappend found [list $lane $inst]
        }
    }
    if {[llength $found] != 4} {
        error "expected four $master macros named $pattern, found [llength $found]"
    }
    set lanes {}
    foreach pair [lsort -integer -index 0 $found] {
        lappend lanes [lindex $pair 1]
    }
    return $lanes
}
set pending_lanes [lane_macros $pending_master $pending_pattern]
set merge_lanes [lane_macros $merge_master $merge_pattern]

# Channel on the pin side of each lane: at least the minimum, and wide
# enough for the hold buffers of every driven input at the channel density.
set buffer_master [$db findMaster $hold_buffer_cell]
set buffer_area [expr {double([$buffer_master getWidth]) * [$buffer_master getHeight] / ($dbu * $dbu)}]
set channel $pin_channel
foreach inst [concat $pending_lanes $merge_lanes] {
    set driven 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
        incr driven
    }
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    set needed [expr {$macro_row_halo + $driven * $hold_buffers_per_input * $buffer_area / ($height * $channel_density)}]
    set channel [expr {max($channel, $needed)}]
}

# CAM region, between the inner lanes and above the host writer's band,
# sized for its cells at the fence density once scan and repair have grown it.
set lane_width [expr {double([[[lindex $pending_lanes 0] getMaster] getWidth]) / $dbu}]
set pending_height [expr {double([[[lindex $pending_lanes 0] getMaster] getHeight]) / $dbu}]
set cam_bottom [expr {$core_margin + $host_writer_band}]
set cam_height [expr {$core_top - $cam_bottom}]
set cam_width [expr {$cam_area * $area_growth / $cam_density / $cam_height}]
set centre [expr {$core_margin + $matcher_centre * $core_width}]
set cam_left [expr {$centre - $cam_width / 2}]
set cam_right [expr {$centre + $cam_width / 2}]

# Lanes stand in pairs back to back, so each pin edge faces logic: lanes 0
# and 3 face outwards (R0 west, MY east), lanes 1 and 2 face the matcher.
# The outer lane of a pair stays on the site grid, a few nanometres off
# its partner.
set lane_pitch [expr {$site_width * ceil($lane_width / $site_width)}]
set inner_left [expr {$macro_x_step * floor(($cam_left - $channel - $lane_width) / $macro_x_step)}]
set inner_right [expr {$macro_x_step * ceil(($cam_right + $channel) / $macro_x_step)}]
set columns [list \
    [expr {$inner_left - $lane_pitch}] R0 \
    $inner_left MY \
    $inner_right R0 \
    [expr {$inner_right + $lane_pitch}] MY]
set pending_bottom [expr {$track_pitch * floor(($core_top - $pending_height) / $track_pitch + 1e-9)}]
foreach {x orientation} $columns pending $pending_lanes merge $merge_lanes {
    place_macro -macro_name [$pending getName] -orientation $orientation \
        -location [list $x $pending_bottom] -exact
    place_macro -macro_name [$merge getName] -orientation $orientation \
        -location [list $x $core_margin] -exact
    $pending setPlacementStatus FIRM
    $merge setPlacementStatus FIRM
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# HOLD BUFFER CHANNELS
# A partial blockage on the pin side of every lane keeps ordinary logic
# sparse there, so the hold buffers of the macro inputs find room after the
# clock tree is built.
foreach inst [concat $pending_lanes $merge_lanes] {
    set box [$inst getBBox]
    set x_low [expr {double([$box xMin]) / $dbu}]
    set x_high [expr {double([$box xMax]) / $dbu}]
    set y_low [expr {double([$box yMin]) / $dbu}]
    set y_high [expr {double([$box yMax]) / $dbu}]
    if {[$inst getOrient] eq "R0"} {
        set region [list [expr {$x_low - $channel}] $y_low [expr {$x_low - $macro_row_halo}] $y_high]
    } else {
        set region [list [expr {$x_high + $macro_row_halo}] $y_low [expr {$x_high + $channel}] $y_high]
    }
    create_blockage -region $region -max_density [expr {round(100 * $channel_density)}]
}

# CAM REGION
set region [odb::dbRegion_create $block cam_region]
$region setRegionType $cam_region_type
odb::dbBox_create $region [expr {round($cam_left * $dbu)}] [expr {round($cam_bottom * $dbu)}] \
    [expr {round($cam_right * $dbu)}] [expr {round($core_top * $dbu)}]
set group [odb::dbGroup_create $region cam_group]
set members 0
foreach inst [$block getInsts] {
    if {[cam_member [$inst getName]] && ![[$inst getMaster] isBlock]} {
        $group addInst $inst
        incr members
    }
}
puts [format "CAM region %.1f x %.1f um at x %.1f, %d cells of %.0f um2" \
    $cam_width $cam_height $cam_left $members $cam_area]

# PINS
# North: descriptors over the west half, responses over the matcher.
# South: the host channel across the edge, with its clock and ready at the
# middle. West: clocks, resets, registers and test.
set pending_left [expr {double([[[lindex $pending_lanes 0] getBBox] xMin]) / $dbu}]
set resp_low [expr {$centre - $north_resp_span / 2}]
set resp_high [expr {$centre + $north_resp_span / 2}]
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [get_ports {desc_*}] -region top:$pin_corner-[expr {$pending_left - $channel}]
set_io_pin_constraint -pin_names [get_ports {resp_*}] -region top:$resp_low-$resp_high
set middle_pins {host_clk host_wr_ready}
set south_pins {host_rst_n}
foreach port [get_ports {host_wr_*}] {
    if {[get_name $port] ni $middle_pins} {
        lappend south_pins [get_name $port]
    }
}
set_io_pin_constraint -pin_names $middle_pins -region bottom:[expr {$middle - 1}]-[expr {$middle + 1}]
set_io_pin_constraint -pin_names [get_ports $south_pins] -region bottom:*
set_io_pin_constraint -pin_names [get_ports {core_clk core_rst_n fab_clk fab_rst_n ahb_* scan_* test_mode}] -region left:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

write_db $::env(FLOW_OUTPUT_ODB)
