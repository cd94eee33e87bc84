source flow/open.tcl

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# The stock grid of the platform (rails on M1 and M2, straps on M5 and M6)
# is joined through M7 to M8 and M9 straps, which are the block's pins.
define_pdn_grid -name core -voltage_domains CORE -pins [list $supply_pin_layer]
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
foreach {layer strap} [list M7 $m7_strap M8 $m8_strap M9 $m9_strap] {
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
        -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
        -offset [dict get $strap offset] -extend_to_boundary
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between M6 and M7 and between M8 and M9 break the
# deck's cut spacing, so their cuts get an explicit pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# MACRO GRID
# The register files take their supply on horizontal M4 bars across the
# body. M5 straps over each macro join them to the M6 straps above, and
# M7 straps over it carry their current up to M8.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
    -orient {R0 MY} -halo [list $macro_row_halo $macro_row_halo $macro_row_halo $macro_row_halo]
foreach {layer strap} [list M5 $macro_m5_strap M7 $macro_m7_strap] {
    add_pdn_stripe -grid macros -layer $layer -width [dict get $strap width] \
        -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
        -offset [dict get $strap offset]
}
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid macros -layers {M7 M8}

pdngen

# CHECK
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $::env(FLOW_OUTPUT_ODB)
