source $::env(FLOW_DIR)/common.tcl

# one corner a session, so that no view takes another corner's delays
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set top $::env(TOP)
read_db $::env(IN_ODB)
read_timing_views [list $corner]
set clock_tree_built 1
set timing_model_view [expr {$::env(VIEW_KIND) eq "liberty"}]
read_sdc $::env(SDC_FUNC)

# abstract and netlist ahead of extraction, which changes the router's patches
if {!$timing_model_view} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  write_verilog $views/$top.v
  write_sdc -no_timestamp $views/${top}_func.sdc
}

# the views session extracts, and each Liberty session reads its SPEF
if {$timing_model_view} {
  read_spef $views/$top.spef
  write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib
} else {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
  write_spef $views/$top.spef
}
