source $::env(FLOW_DIR)/common.tcl

# one corner a session, so that no view takes another corner's delays
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
read_db $::env(IN_ODB)
read_timing_views [list $corner]
set clock_tree_built 1
set timing_model_view [expr {$::env(VIEW_KIND) eq "liberty"}]
read_sdc $::env(SDC_FUNC)
source $::env(FLOW_DIR)/rc.tcl
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $views/${::env(TOP)}_$corner.spef
read_spef $views/${::env(TOP)}_$corner.spef

if {$timing_model_view} {
  write_timing_model -library_name ${::env(TOP)}_$corner -corner $corner $views/${::env(TOP)}_$corner.lib
} else {
  write_sdc -no_timestamp $views/${::env(TOP)}_func.sdc
  write_abstract_lef -bloat_occupied_layers $views/${::env(TOP)}.lef
  write_verilog $views/${::env(TOP)}.v
}
