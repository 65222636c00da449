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

# scan ports held by case analysis get no hold repair in the flow, and in shift a chain head or tail next to its
# port missed hold by up to 0.05 ns at the fast corner, so each takes a delay cell behind its port buffer
proc port_buffer_output {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal]} { return [[[$iterm getInst] findITerm X] getNet] }
  }
  error "place: no buffer on $port"
}

for {set index 0} {$index < $scan_chain_count} {incr index} {
  set net [port_buffer_output "scan_in\[$index\]"]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $scan_port_delay -buffer_name delay_scanin$index \
    -net_name scanin${index}_delayed
  set driver [[[[ord::get_db_block] findBTerm "scan_out\[$index\]"] getNet] getITerms]
  set net [[[[lindex $driver 0] getInst] findITerm A] getNet]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $scan_port_delay -buffer_name delay_scanout$index \
    -net_name scanout${index}_delayed
}

# global placement
global_placement {*}$global_place_mode -density $place_density -pad_left 1 -pad_right 1

# scan chains
source $::env(FLOW_DIR)/scan_stitch.tcl

# spare cells for metal-only changes, legalized with the rest
source $::env(FLOW_DIR)/spare_cells.tcl

# electrical repair and legal rows
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect

write_db $out/5_place.odb
write_verilog $out/5_place.v
