source flow/route_session.tcl
set_thread_count 4
set prefix $::env(WIRE_RC_OUTPUT)

# The detailed route keeps the global route's guides, so both lengths of
# every net and the estimate from the global route come from this one
# database.
if {![grt::have_routes]} {
    puts "\[ERROR\] $::env(FLOW_INPUT_ODB) holds no global route"
    exit 1
}

# LENGTHS BY LAYER
# The layer columns come only with -verbose, which also logs every net.
report_wire_length -net * -global_route -detailed_route -verbose -file $prefix.lengths.csv

# ESTIMATE FROM THE GLOBAL ROUTE
if {[info exists ::env(WIRE_RC_LAYER_RC)]} {
    source $::env(WIRE_RC_LAYER_RC)
}
estimate_parasitics -global_routing -spef_file $prefix.estimate.spef

# EXTRACTION
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $prefix.extracted.spef
