source $::env(FLOW_DIR)/common.tcl

read_db $::env(IN_ODB)
read_timing_views
set clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_dont_use $resize_dont_use
source $::env(FLOW_DIR)/rc.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set block [ord::get_db_block]

# extracted parasitics of the routed block, as sign-off reads them
foreach corner {slow fast} {
  read_spef -corner $corner $::env(IN_SPEF)
}
puts "eco start: setup [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"

# fill out first, so that new cells find room
remove_fillers

# every placed cell is locked, so that legalization moves only the cells that the repair adds or resizes;
# a moved clock trunk buffer otherwise keeps its old wires and is left open
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

# the last slew, setup and hold misses
global_route -start_incremental
# no repair_design here: it counts antenna diodes as fanout, and its buffers on the routed cfg_read_shift tree,
# placed without parasitics, cost that path 0.7 ns
source $::env(FLOW_DIR)/slew_repair.tcl
repair_timing -setup -setup_margin 0.02 -max_passes 50
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 2

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} { continue }
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  lappend changed $inst
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# nets on new and resized cells are routed again from scratch
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} { continue }
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
# the trunk and H-tree nets are routed again whole as well: the router took them up in part and left one load
# of the centre tap open
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} { continue }
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "eco: [llength $changed] new or resized cells, $rerouted nets routed again"
global_route -end_incremental -congestion_report_file $out/[file rootname [file tail $::env(OUT_ODB)]]_congestion.rpt
# stage name (6_eco1); names made from it take a letter first (eco_6_eco1_diode1), since no Verilog reader
# accepts an instance name that starts with a digit
set stage [file rootname [file tail $::env(OUT_ODB)]]
detailed_route -output_drc $out/${stage}_drc.rpt -drc_report_iter_step 0 -verbose 1

# antennas on the routed result: a diode beside each gate over the ratio, legalized with every other cell
# locked, then the diode's net and the nets of the cells next to it routed again; diodes that repair_antennas
# placed against routed pins left two pins without access (DRT-1231)
proc antenna_pins {report} {
  set found {}
  set handle [open $report r]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net]} { continue }
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} { continue }
    if {[string match *VIOLATED* $line] && [lsearch -exact $found [list $net $pin]] < 0} { lappend found [list $net $pin] }
  }
  close $handle
  return $found
}

set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
for {set pass 1} {$pass <= 2} {incr pass} {
  check_antennas -report_file $out/${stage}_antenna$pass.rpt
  set violations [antenna_pins $out/${stage}_antenna$pass.rpt]
  puts "eco antennas, pass $pass: [llength $violations] gate pins over the ratio"
  if {![llength $violations]} { break }

  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  global_route -start_incremental
  set diodes {}
  foreach violation $violations {
    lassign $violation net_name pin_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $net_name]] }
    set gate_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL"} { set gate [$block findInst [string map {\\ {}} $gate_name]] }
    if {$net eq "NULL" || $gate eq "NULL"} { error "eco: antenna report names $net_name $pin_name, not in the block" }
    incr diode_count
    set diode [odb::dbInst_create $block $diode_master eco_${stage}_diode$diode_count]
    [$diode findITerm A] connect $net
    set box [$gate getBBox]
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    lappend diodes $diode
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }

  set reroute {}
  foreach diode $diodes {
    set box [$diode getBBox]
    set reach [micron 3.0]
    foreach inst [$block getInsts] {
      set other [$inst getBBox]
      if {[$other xMax] < [$box xMin] - $reach || [$other xMin] > [$box xMax] + $reach ||
          [$other yMax] <= [$box yMin] || [$other yMin] >= [$box yMax]} { continue }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set reroute [$net getName] $net }
      }
    }
  }
  dict for {name net} $reroute {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "eco antennas, pass $pass: [llength $diodes] diodes, [dict size $reroute] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $out/${stage}_antenna${pass}_drc.rpt -drc_report_iter_step 0 -verbose 1
}

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

write_db $::env(OUT_ODB)
