# CORNERS
# Setup is judged at SS and hold at FF and SS. TT serves the clock report.
set repair_corners {SS FF}

# CLOCK TREE
set core_domain {root u_core_occ.u_select net core_gclk}
set host_domain {root u_host_occ.u_select net host_gclk}
set fab_domain {root u_fab_clock_mux.u_select net fab_gclk}
set clock_layer M5
set host_controller_pattern {u_host_occ.*}
set host_controller_height 6.0
set mode_ports {test_mode scan_at_speed}
set mode_repeater BUFx12f_ASAP7_75t_L
# Every clock port drives a strong buffer at its pin, the tree's first
# stage, so no register hangs on a port.
set buffered_clock_ports {scan_clk core_clk host_clk}
# Each spine is a binary tree of equal branches along the block, so every
# tap sees the same wire and the same number of buffers.
set spine_levels 2
set clock_cell_swaps {
    u_core_occ.u_select AO222x2_ASAP7_75t_SL
    u_host_occ.u_select AO222x2_ASAP7_75t_SL
    u_fab_clock_mux.u_select AO22x2_ASAP7_75t_SL
    u_*_occ.u_pulse_gate.u_icg ICGx2_ASAP7_75t_SL
}
# Clock gate master by load count.
set clock_gate_sizes {8 ICGx2_ASAP7_75t_SL 1000000 ICGx4_ASAP7_75t_SL}
# A gate drives at most this many loads within a box of this half
# perimeter in um, the tree builder's cluster diameter, and no load group
# crosses a macro; larger groups are cloned by location. No gate then needs
# a tree of its own.
set clock_gate_group_loads 20
set clock_gate_group_span 40.0
# Leaf and root masters of the enable tree of a cloned gate. The root
# drives leaves up to 175 um apart, and a BUFx4 there gave 331 ps of slew
# at SS on global routes.
set clock_gate_enable_buffers {BUFx4_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_gate_enable_loads 8
set gated_tree_min_loads 20
set spine_buffer BUFx16f_ASAP7_75t_SL
# The rule widens only M6 and M7, to three times the minimum width, since
# the deck forbids even multiples there (r07: M6.W.3 and M7.W.3). In r05
# wide segments that the router took down to M5 near the spine's first
# buffers left all 15 of its remaining violations (M5 rectangle-only
# rule), so M4 and M5 keep double spacing at the default width.
set spine_ndr {name clock_spine width {M6:M7 *3} spacing {M4:M7 *2}}
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set tree_root_buffer BUFx12f_ASAP7_75t_SL
# Registers are grouped into leaves by script, at most this many within
# this half perimeter in um, and the leaf buffer is sized like a gate.
set sink_cluster_size 20
set sink_cluster_diameter 40
set leaf_buffer_sizes {8 BUFx4_ASAP7_75t_SL 1000000 BUFx8_ASAP7_75t_SL}
# Balance buffer master by the leaf's load count. A BUFx4 driving 21
# loads added 70 ps at SS in one step and overshot the latest leaf.
set balance_buffers {4 BUFx4_ASAP7_75t_SL 12 BUFx8_ASAP7_75t_SL 1000000 BUFx12f_ASAP7_75t_SL}
set balance_window 40
set balance_rounds 6
set balance_step 20

# SCAN ENABLE
# Leaf, inner and root buffer masters; a leaf drives at most 24 test
# enables, an inner buffer at most 8 buffers. With BUFx8 inside, the
# level below the root took 244 ps at SS for its 56 fF.
set scan_enable_port scan_en
set scan_enable_leaf_loads 24
set scan_enable_fanout 8
set scan_enable_masters {BUFx4_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# REPAIR
# The hold margin covers the few picoseconds between the placement
# estimate and the extracted layout at FF. At 15 ps nearly every short path
# in the block needed a buffer.
set hold_margin 5
# The global route's estimate of setup at SS read 19 ps optimistic on
# average against the detailed route's extraction in r09, and 38 ps at the
# 95th percentile of core paths; with the fitted layer values, 5 and 31 ps
# (runs/r09_correlation.rst). Repair at global route holds that margin.
set route_setup_margin 30
# The extraction of the detailed route read up to 14.5 ps worse than the
# final database at the 95th percentile of core paths in r09, so the ECO
# repairs setup to this margin.
set eco_setup_margin 15
set eco_hold_margin 5
set eco_split_loads 20
set hold_max_buffer_percent 20
set route_max_utilization 70

# GLOBAL ROUTE
# Usage stays near 30%, and overflow is found only where wires cross the
# register files on M6, so the reductions are light.
set route_adjustment {M2 0.2 M3 0.2 M4 0.2 M5 0.2 M6 0.1 M7 0.1}
set congestion_iterations 50

# DETAILED ROUTE
# In r04 the violations fell from 29,687 to 59 in five iterations and then
# stayed between 25 and 45 up to the 34th, so the router stops at 20 and
# writes its report.
set route_end_iteration 20

# FINISH
# Every row takes fillers of its own threshold implant.
set fill_cells {}
foreach flavour $vt_flavours {
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# ECO
# Detailed routes of the ECO, each after a DRT-1231 stop.
set eco_route_rounds 8
# Slew repair in the ECO reads the extracted wires of the routed database,
# so its margin covers only the nets that the ECO itself changes.
set eco_slew_margin 10
