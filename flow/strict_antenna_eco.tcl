source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/macro_antenna.tcl

read_db $::env(IN_ODB)
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set block [ord::get_db_block]

# gates that the stricter antenna deck flags on the GDS of this database. That deck lets only diffusion joined at
# or below a layer protect the gate on that layer, and it follows an SRAM's output through the macro's own upper
# metal, so the checker can pass a net that it fails. In release 2.1 it flagged the D input of a capture flop fed
# only by an SRAM output and an input of a clock gate. Every input net of a flagged cell takes a diode placed
# against the cell, where the router joins it below the long wires.
set points {}
set handle [open $::env(STRICT_POINTS)]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq ""} { continue }
  if {[llength $line] != 3} { error "strict antennas: unreadable line '$line'" }
  lappend points $line
}
close $handle
puts "strict antennas: [llength $points] flagged gates"

set flagged [dict create]
foreach point $points {
  lassign $point rule x y
  set x [micron $x]
  set y [micron $y]
  set owner ""
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      set owner $inst
      break
    }
  }
  if {$owner eq ""} { error "strict antennas: no cell holds the gate of $rule at $point" }
  dict lappend flagged [$owner getName] $rule
}

set pins {}
dict for {name rules} $flagged {
  set inst [$block findInst $name]
  puts "  $name ([[$inst getMaster] getName]): [lsort -unique $rules]"
  if {[[$inst getMaster] isBlock]} {
    puts "    inside a macro, left to the macro antenna stage"
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]} { continue }
    lappend pins [list [$net getName] $name/[[$iterm getMTerm] getName]]
  }
}

if {[llength $pins]} {
  remove_fillers
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  global_route -start_incremental
  set diodes {}
  set count 0
  foreach entry $pins {
    incr count
    lappend diodes [place_antenna_diode [lindex $entry 0] [lindex $entry 1] strict_antenna_diode$count]
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }

  # each diode's net and the signal nets of the cells beside it are routed again whole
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
    set net [[$diode findITerm A] getNet]
    dict set reroute [$net getName] $net
  }
  dict for {name net} $reroute {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  # the trunk and H-tree nets are routed again whole, as in the ECO, since the router takes them up in part
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} { continue }
    odb::dbWire_destroy [$net getWire]
    dict set reroute [$net getName] $net
  }
  puts "strict antennas: [llength $diodes] diodes, [dict size $reroute] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $out/6_strict_drc.rpt -drc_report_iter_step 0 -verbose 1

  set violations [check_antennas -report_file $out/6_strict_antenna.rpt]
  if {$violations} { error "strict antennas: $violations antenna violations on the new routes" }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  global_connect
}
write_db $::env(OUT_ODB)
