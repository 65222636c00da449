source $::env(FLOW_DIR)/common.tcl

# extraction changes the router's patches, so it runs in a session that writes no database
read_db $::env(IN_ODB)
read_timing_views slow
set clock_tree_built 1
read_sdc $::env(SDC_FUNC)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(OUT_SPEF)
