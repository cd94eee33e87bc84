source flow/config.tcl
set_thread_count $threads
read_db $::env(FLOW_INPUT_ODB)

# EXTRACTION
# The ECO reads this SPEF in a session of its own, because extraction
# rewrites every routed wire in the database it runs on and drops the
# router's patches.
source flow/via_rc.tcl
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(FLOW_ECO_SPEF)
