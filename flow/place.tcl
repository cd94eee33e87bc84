source flow/open.tcl
read_sdc sdc/func.sdc

# PORT BUFFERS
# ABC's buffers go, so that the placer and the resizer buffer by distance.
# The port buffering skips inputs under case analysis, which get theirs by
# name.
remove_buffers
buffer_ports
foreach port {test_mode scan_en scan_at_speed} {
    set net [[$block findBTerm $port] getNet]
    set master [expr {$port eq "scan_en" ? $port_buffer : $mode_port_buffer}]
    insert_buffer -net [$net getName] -buffer_cell $master -buffer_name ${port}_buffer
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density \
    -pad_left $place_pad -pad_right $place_pad

# PLACEMENT GUIDES
# The CAM region and the partial blockages of the hold buffer channels
# shape global placement only. The legalizer can neither move repair
# buffers out of a region nor re-seat a group that it once fails on
# (DPL-0017), and it takes a partial blockage as a hard one. So the group
# is dissolved, the region stays as the record of the fence, and the
# channel blockages go.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}

global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(FLOW_OUTPUT_ODB)
