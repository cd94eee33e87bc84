# DESIGN
set design staysail_awb
set threads 8

# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir build/flow/lib
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set site_width 0.054
set macro_masters {fakeregfile_128x64 fakeregfile_64x64}
# Layout sessions time at SS unless a stage asks for another corner.
set session_corner SS

# The logic is LVT, with SLVT where repair needs it. RVT is read because the
# RTL instantiates RVT clock cells and the port driver is an RVT buffer, and
# no tool picks any other RVT cell.
set vt_flavours {L SL R}
set cell_lefs {}
foreach flavour $vt_flavours {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set macro_lefs {}
foreach master $macro_masters {
    lappend macro_lefs $platform_dir/lef/$master.lef
}

proc liberty_files {corner flavours} {
    global lib_dir
    set files {}
    foreach flavour $flavours {
        set vt [dict get {L LVT SL SLVT R RVT} $flavour]
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
            lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib
        }
    }
    return $files
}

proc macro_liberty_files {} {
    global lib_dir macro_masters
    set files {}
    foreach master $macro_masters {
        lappend files $lib_dir/$master.lib
    }
    return $files
}

# DFFHQx4 has no scan twin, so flops map to DFFHQNx1.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R
}

# LAYERS
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set pin_layer_horizontal M4
set pin_layer_vertical M5

# SYNTHESIS
# ABC maps at SS, the corner that sets the clock.
set synth_corner SS
set synth_flavour L
set synth_period 1111
set synth_units {
    awb_desc_ingress awb_tag_alloc awb_pending_table awb_resp_ingress
    awb_matcher awb_line_cam awb_retire awb_merge_buffer awb_line_queue
    awb_drain_queue awb_cpl_queue awb_host_writer awb_ahb_regs awb_occ
}
set synth_driver BUFx2_ASAP7_75t_L
set synth_load 3.898
set clock_gate_cell ICGx1_ASAP7_75t_R
set clock_gate_min_flops 4
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set pass_buffer {BUFx2_ASAP7_75t_L A Y}

# FLOORPLAN
# The core is (synthesized area x growth + taps + macros) / utilization,
# where the growth covers scan, the tree, hold buffers and repair. The plan
# started from 1.15, r04 measured 1.264 and the routed r06 1.200 (10,114
# um2 of cells on its final database over 8,426 um2 synthesized); 1.205
# leaves room for the ECO's cells. The outline that the formula gives
# from it is fixed at RTL freeze.
set target_utilization 0.54
set area_growth 1.205
set aspect_ratio 4.0
set fixed_core {308.448 73.71}
# The core margin is 2.16 um, the common multiple of the row height and the
# M4 pitch, so the south lanes' pins lie on M4 tracks; it also keeps the
# outer rails and their vias inside the die. The north lanes drop to the
# next M4 track below the core edge, at most one pitch.
set core_margin 2.16
set row_height 0.27
set track_pitch 0.048
set macro_x_step 0.432

set pending_master fakeregfile_128x64
set pending_pattern {u_pending_table.*u_pending_lane*u_macro}
set merge_master fakeregfile_64x64
set merge_pattern {u_merge_buffer.*u_merge_lane*u_macro}
# The CAM region also holds the response ingress and the matcher, whose
# window check reads the retire unit between R0 and R1, and the drain
# queue, whose storage the CAM reads across the host-to-core bound.
set cam_patterns {u_line_cam.* u_resp_ingress.* u_matcher.* u_drain_queue.*}
proc cam_member {name} {
    foreach pattern $::cam_patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}
# Centre of the matcher and CAM as a share of the core width. The retire
# unit, the largest core unit, takes the wider east side.
set matcher_centre 0.42
set cam_density 0.65
# Height of the band along the south edge, between the inner merge lanes,
# that the CAM region leaves to the host writer.
set host_writer_band 12.0
set cam_region_type INCLUSIVE
set pin_channel 4.0
set hold_buffers_per_input 5
set hold_buffer_cell BUFx2_ASAP7_75t_L
set channel_density 0.35
set north_resp_span 70.0
set pin_corner 2.0

# TAPS
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set tap_pitch 50
set macro_row_halo 2.0

# SCAN
set scan_master SDFHx1_ASAP7_75t_L
set scan_sources {DFFHQNx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L}
set scan_excluded {u_core_occ.* u_host_occ.* u_*_reset_sync.*}
set scan_chains 16
set scan_chain_limit 1000
set scan_band 5.4
set source_depth 4
set scan_out_buffer BUFx2_ASAP7_75t_L
# A register belongs to the domain of the clock unit that its clock net
# leads back to.
set scan_domains {
    core u_core_occ.
    host u_host_occ.
    fab  u_fab_clock_mux.
}

# POWER GRID
set supply_pin_layer M9
set m7_strap {width 0.544 spacing 0.544 pitch 21.6 offset 2.0}
# Each register file takes about 7 mW at sign-off (Liberty's 5.1 mW and the
# 2 mW added for it), most of the block's power on 2% of its area. With
# M8 and M9 at 21.6 um and the files fed through M6 alone, the drop was
# 5.9% (r07), so the upper straps are denser and the macro grid reaches
# M7 (2.2% in a trial grid on r07's placement).
set m8_strap {width 1.8 spacing 1.6 pitch 10.8 offset 4.0}
set m9_strap {width 1.8 spacing 1.6 pitch 10.8 offset 6.0}
set macro_m5_strap {width 0.12 spacing 0.072 pitch 1.35 offset 0.6}
set macro_m7_strap {width 0.544 spacing 0.544 pitch 2.7 offset 1.0}
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# PLACEMENT
set place_density 0.60
set place_pad 1
set port_buffer BUFx4_ASAP7_75t_L
# The mode inputs reach both controllers and every clock gate's select
# across the block. They are constant in each mode, so repair leaves their
# nets alone, and a BUFx4 gave 364 ps of slew at SS (r07).
set mode_port_buffer BUFx12f_ASAP7_75t_L

# TIMING REPAIR
# Setup is repaired to a margin, since legalization after repair gives
# back some picoseconds.
set setup_margin 20
set max_buffer_percent 30
