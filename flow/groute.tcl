source $::env(FLOW_DIR)/common.tcl

read_db $::env(IN_ODB)
read_timing_views
set clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_dont_use $resize_dont_use
source $::env(FLOW_DIR)/rc.tcl

# layers and capacity
# Metal2 and Metal3 are kept half free for the detailed router, which then needs under half the time
# clock nets above the leaves, trunk and H-tree included, on Metal4 and Metal5
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock Metal4-$max_signal_layer
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# a run with overflow stops here with its congestion report
global_route -congestion_iterations 50 -congestion_report_file $out/6_groute_congestion.rpt -verbose

# timing on the routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# SRAM inputs read up to 0.4 ns less hold slack once extracted than here, on long input nets whose routes
# the detailed router shortens, so their clock pins take 0.1 ns more than the clock's 0.05 ns in repair
set sram_clock_pins [get_pins -of_objects [get_cells [lmap inst [find_macros] { $inst getName }]] -filter "name =~ *_CLK && name !~ *BIST*"]
set_clock_uncertainty -hold 0.15 $sram_clock_pins

# repair, then a fresh route of every net
repair_design
source $::env(FLOW_DIR)/slew_repair.tcl
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -max_passes 100
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 3
detailed_placement
global_route -congestion_iterations 50 -congestion_report_file $out/6_groute_congestion_repair.rpt

# antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose
check_antennas
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $out/6_groute.odb
