source $::env(FLOW_DIR)/common.tcl

read_db $::env(IN_ODB)
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set block [ord::get_db_block]

# drivers over the Liberty default fanout limit, which sign-off holds on every net; diodes are not counted.
# The tree builder gave the root buffer of the north-east band's register tree 16 loads at release 2.0's
# freeze. Each such driver is copied, and its loads are split by position among the copies.
set fanout_limit 8
set splits {}
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] + [llength [$net getBTerms]] <= $fanout_limit} { continue }
  if {[llength [$net getBTerms]]} { error "fanout: [$net getName] drives a port and [llength $loads] loads" }
  lappend splits [list $net $driver $loads]
}
puts "fanout: [llength $splits] nets over $fanout_limit loads"

if {[llength $splits]} {
  remove_fillers
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  global_route -start_incremental

  set reroute [dict create]
  foreach entry $splits {
    lassign $entry net driver loads
    set inst [$driver getInst]
    set master [$inst getMaster]
    # each input pin of a copy joins the net of the same pin on the driver
    set inputs [dict create]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set input [$iterm getNet]
      if {$input eq "NULL"} { error "fanout: [$inst getName]/[[$iterm getMTerm] getName] has no net" }
      dict set inputs [[$iterm getMTerm] getName] $input
      dict set reroute [$input getName] $input
    }
    if {![dict size $inputs]} { error "fanout: [$inst getName] has no input net" }
    dict set reroute [$net getName] $net

    # loads ordered west to east, then cut into equal groups; the first stays on the driver
    set placed {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend placed [list $iterm $x $y]
    }
    set placed [lsort -integer -index 1 $placed]
    set groups [expr {([llength $placed] + $fanout_limit - 1) / $fanout_limit}]
    set size [expr {([llength $placed] + $groups - 1) / $groups}]
    puts "  [$inst getName] ([$master getName]) on [$net getName]: [llength $placed] loads in $groups groups"
    for {set group 1} {$group < $groups} {incr group} {
      set members [lrange $placed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set xs [lmap member $members { lindex $member 1 }]
      set ys [lmap member $members { lindex $member 2 }]
      set copy [odb::dbInst_create $block $master [$inst getName]_split$group]
      $copy setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $copy setPlacementStatus PLACED
      set branch [odb::dbNet_create $block [$net getName]_split$group]
      $branch setSigType [$net getSigType]
      foreach iterm [$copy getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect [dict get $inputs [[$iterm getMTerm] getName]] }
        if {[$iterm isOutputSignal]} { $iterm connect $branch }
      }
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $branch
      }
      dict set reroute [$branch getName] $branch
      puts "    [$copy getName] drives [llength $members] loads on [$branch getName]"
    }
  }

  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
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
  puts "fanout: [dict size $reroute] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $out/6_fanout_drc.rpt -drc_report_iter_step 0 -verbose 1

  set violations [check_antennas -report_file $out/6_fanout_antenna.rpt]
  if {$violations} { error "fanout: $violations antenna violations on the new routes" }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  global_connect
}
write_db $::env(OUT_ODB)
