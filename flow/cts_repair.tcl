source $::env(FLOW_DIR)/common.tcl

read_db $::env(IN_ODB)
read_timing_views
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

# timing with the built tree
set clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_dont_use $resize_dont_use
source $::env(FLOW_DIR)/rc.tcl
# clock nets are routed on Metal4 and Metal5
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -max_passes 200
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5
detailed_placement
check_placement -verbose
global_connect

write_db $out/6_cts.odb
write_verilog $out/6_cts.v
