source $::env(FLOW_DIR)/common.tcl

read_db $::env(IN_ODB)
read_timing_views
read_constraints
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# port buffers; inputs under case analysis are skipped by buffer_ports
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set held_ports {test_mode scan_en}
for {set index 0} {$index < $scan_chain_count} {incr index} { lappend held_ports "scan_in\[$index\]" }
foreach port $held_ports {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set name [string map {[ _ ] {}} $port]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer -buffer_name input_$name -net_name ${name}_buffered
}

# buffer_ports leaves out the scan outputs, whose drivers are instantiated gates
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set net [[[ord::get_db_block] findBTerm "scan_out\[$index\]"] getNet]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer -buffer_name output_scanout$index -net_name scanout${index}_buffered
}

# global placement
global_placement {*}$global_place_mode -density $place_density -pad_left 1 -pad_right 1

# scan chains
source $::env(FLOW_DIR)/scan_stitch.tcl

# electrical repair and legal rows
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect

write_db $out/5_place.odb
write_verilog $out/5_place.v
