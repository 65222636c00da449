source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/macro_antenna.tcl

read_db $::env(IN_ODB)
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set block [ord::get_db_block]

# SRAM input pins judged with their own ratio on the routed result; a diode against each pin within the
# margin, then its net and the signal nets of the cells beside it routed again. The kit's deck read the two pins
# of release 1.3 within 0.4 of the checker's figure plus the pin's own ratio, so 2% covers it.
# Gate pins that the checker itself finds over the ratio take a diode in the same pass. The ECO's last pass
# routes nets again without a check after it, and in release 2.1 one net that its first pass had mended came out
# of the second at 210.3 of 200. Its 470 um Metal2 run reached the gates with the driver and every diode joined
# only through Metal3, so a diode beside the gate protected nothing. The diode goes under the middle of the
# net's longest segment on the failing layer instead, where the router joins it to that segment.
set macro_antenna_margin 0.02
set diode_count 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set pins [macro_antenna_pins $out/6_macro_antenna$pass.rpt $macro_antenna_margin]
  puts "macro antennas, pass $pass: [llength $pins] pins within [expr {round(100 * $macro_antenna_margin)}]% of the ratio"
  foreach entry $pins {
    puts "  [lindex $entry 1] on [lindex $entry 0]: [format %.1f [lindex $entry 2]] of [lindex $entry 3]"
  }
  check_antennas -report_file $out/6_macro_antenna${pass}_gates.rpt
  set gates {}
  foreach entry [gate_antenna_pins $out/6_macro_antenna${pass}_gates.rpt] {
    if {[lsearch -exact -index 1 $pins [lindex $entry 1]] >= 0} { continue }
    if {[lsearch -exact -index 0 $gates [lindex $entry 0]] >= 0} { continue }
    lappend gates $entry
  }
  puts "macro antennas, pass $pass: [llength $gates] other nets over the ratio"
  foreach entry $gates {
    puts "  [lindex $entry 1] on [lindex $entry 0], [lindex $entry 2]"
  }
  if {![llength $pins] && ![llength $gates]} { break }
  if {$pass == 4} { error "macro antennas: [llength $pins] SRAM pins and [llength $gates] nets left after three passes" }
  if {[llength $gates]} { write_def $out/6_macro_antenna${pass}.def }

  if {$pass == 1} { remove_fillers }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  global_route -start_incremental
  set diodes {}
  foreach entry $pins {
    incr diode_count
    lappend diodes [place_antenna_diode [lindex $entry 0] [lindex $entry 1] macro_antenna_diode$diode_count]
  }
  foreach entry $gates {
    lassign $entry net_name pin_name layer
    incr diode_count
    set diode [place_antenna_diode $net_name $pin_name macro_antenna_diode$diode_count]
    lassign [longest_segment_midpoint $out/6_macro_antenna${pass}.def $net_name $layer] x y
    $diode setLocation [expr {$x - [[$diode getMaster] getWidth] / 2}] [expr {$y - [[$diode getMaster] getHeight] / 2}]
    lappend diodes $diode
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }

  # other clock nets keep their wires
  set reroute [dict create]
  foreach diode $diodes {
    set box [$diode getBBox]
    set reach [micron 3.0]
    puts "  [$diode getName] at [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] on [[[$diode findITerm A] getNet] getName]"
    foreach inst [$block getInsts] {
      set other [$inst getBBox]
      if {[$other xMax] < [$box xMin] - $reach || [$other xMin] > [$box xMax] + $reach ||
          [$other yMax] <= [$box yMin] || [$other yMin] >= [$box yMax]} { continue }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} { continue }
        dict set reroute [$net getName] $net
      }
    }
  }
  dict for {name net} $reroute {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  # the trunk and H-tree nets are routed again whole, as in the ECO: left in place, the router took seven of them
  # up in part, which moved the seg0 channel's insertion 0.12 ns earlier
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} { continue }
    odb::dbWire_destroy [$net getWire]
    dict set reroute [$net getName] $net
  }
  puts "macro antennas, pass $pass: [llength $diodes] diodes, [dict size $reroute] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $out/6_macro_antenna${pass}_drc.rpt -drc_report_iter_step 0 -verbose 1
}

# the whole block by the checker's own rule after the new wires
check_antennas -report_file $out/6_macro_antenna_all.rpt
set left [gate_antenna_pins $out/6_macro_antenna_all.rpt]
if {[llength $left]} { error "macro antennas: [llength $left] gate pins over the ratio after the last pass" }
if {$diode_count} {
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  global_connect
}
write_db $::env(OUT_ODB)
