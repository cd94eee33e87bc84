source flow/config.tcl
source flow/route_config.tcl
set_thread_count $threads

# LIBERTY
source $platform_dir/liberty_suppressions.tcl
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : $repair_corners}]
define_corners {*}$corners
foreach corner $corners {
    foreach lib [concat [liberty_files $corner {R L SL}] [macro_liberty_files]] {
        read_liberty -corner $corner $lib
    }
}

# DESIGN
read_db $::env(FLOW_INPUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TOOL SETTINGS
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# Clock wires run mostly on M4 and M5, not on the platform's blend.
set_wire_rc -clock -layer $clock_layer
# Signal layers take the values fitted to r09's extraction, after the clock
# wire is set, so that only the global route's estimate changes.
source flow/layer_rc.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
