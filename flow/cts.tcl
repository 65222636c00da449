source $::env(FLOW_DIR)/common.tcl

read_db $::env(IN_ODB)
read_timing_views
read_constraints
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set block [ord::get_db_block]
set sink_limit 8
set gate_master sg13g2_slgcp_1
# a drive-1 gate copy with eight sinks over 80 um gave 0.2 ns of clock slew at the typical corner, over the
# 0.15 ns limit. At six sinks within 60 um, release 1.2's routed database read up to 0.152 ns at the typical
# corner in the flow's timer (146.84 ps in the sign-off), on 2,958 of its 7,663 register clock pins, against
# 0.102 ns at four sinks and 0.101 ns at three; so a copy drives at most four sinks within 60 um
set gate_sink_limit 4
set cluster_span 60.0
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]

proc center {inst} {
  set box [$inst getBBox]
  return [list [dbu_to_micron [expr {([$box xMin] + [$box xMax]) / 2}]] [dbu_to_micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc put {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {[micron $x] - [$master getWidth] / 2}] [expr {[micron $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# groups of at most limit items {object x y} within span um (half perimeter), by halving along the longer side
proc split_groups {items limit span} {
  set count [llength $items]
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= $limit && ($count == 1 || $width + $height <= $span)} { return [list $items] }
  if {$count <= $limit} {
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
    set first [expr {$count / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$first - 1}]] $limit $span] \
      [split_groups [lrange $sorted $first end] $limit $span]]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set first [expr {(int(ceil($count / double($limit))) / 2) * $limit}]
  return [concat [split_groups [lrange $sorted 0 [expr {$first - 1}]] $limit $span] \
    [split_groups [lrange $sorted $first end] $limit $span]]
}

proc mean {values} {
  return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}

proc load_pins {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# clock gates cloned down to the leaf clusters
# each copy takes the gate's enables and clock and drives one cluster of registers
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $gate_master} { lappend gates $inst }
}
set gate_report {}
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [load_pins $output] { lappend sinks [list $iterm {*}[center [$iterm getInst]]] }
  set groups [split_groups $sinks $gate_sink_limit $cluster_span]
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set copy $gate
      set net $output
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_leaf$index"]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_leaf$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
      }
    }
    set xs [lmap item $group { lindex $item 1 }]
    set ys [lmap item $group { lindex $item 2 }]
    put $copy [mean $xs] [mean $ys]
    incr index
  }
  lappend gate_report [list [$gate getName] [llength $sinks] [llength $groups]]
}

# scan_en and test_mode trees
# repair_design leaves these nets alone, since case analysis holds them in func, so they are split here into
# clusters of at most eight loads by location, a buffer each, level by level up to the port buffer
set fanout_master [[ord::get_db] findMaster sg13g2_buf_4]
foreach port {scan_en test_mode} {
  set input [lindex [load_pins [[$block findBTerm $port] getNet]] 0]
  set net [[[$input getInst] findITerm X] getNet]
  set level {}
  foreach iterm [load_pins $net] { lappend level [list $iterm {*}[center [$iterm getInst]]] }
  set depth 0
  while {[llength $level] > $sink_limit} {
    incr depth
    set next {}
    set index 0
    foreach group [split_groups $level $sink_limit 1e9] {
      incr index
      set buffer [odb::dbInst_create $block $fanout_master ${port}_fanout${depth}_$index]
      set branch [odb::dbNet_create $block ${port}_fanout${depth}_${index}_net]
      [$buffer findITerm X] connect $branch
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $branch
      }
      set xs [lmap item $group { lindex $item 1 }]
      set ys [lmap item $group { lindex $item 2 }]
      put $buffer [mean $xs] [mean $ys]
      lappend next [list [$buffer findITerm A] [mean $xs] [mean $ys]]
    }
    set level $next
  }
  foreach item $level { [lindex $item 0] connect $net }
  puts "$port: $depth levels of buffers"
}

# trunk and H-tree of core_clk
# the trunk runs from the clk pin at the north midpoint down the middle column to the centre tap;
# four quadrant buffers, each behind a repeater, then feed one tap per pair channel, per middle band half
# and per column quarter
set die [$block getDieArea]
set die_width [dbu_to_micron [$die xMax]]
set die_height [dbu_to_micron [$die yMax]]
set x_middle [expr {$die_width / 2.0}]
set y_middle [expr {$die_height / 2.0}]
set trunk_pitch [expr {($die_height - $y_middle) / 3.0}]

proc tree_buffer {name master x y input} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  put $inst $x $y
  lappend ::tree_nets $net
  return $net
}

set clock_net [[$block findBTerm clk] getNet]
set tree_nets {}
set net [tree_buffer clock_root $trunk_master $x_middle [expr {$die_height - 20.0}] $clock_net]
set net [tree_buffer clock_trunk1 $trunk_master $x_middle [expr {$die_height - $trunk_pitch}] $net]
set net [tree_buffer clock_trunk2 $trunk_master $x_middle [expr {$die_height - 2.0 * $trunk_pitch}] $net]
set centre_net [tree_buffer clock_centre $trunk_master $x_middle $y_middle $net]

# taps: pair channels from the macros, logic regions between them
set channels {}
foreach inst [find_macros] {
  regexp {u_(seg|tile)([01])_(even|odd)} [$inst getName] -> kind channel bank
  set box [$inst getBBox]
  dict lappend channels $kind$channel [dbu_to_micron [$box xMin]] [dbu_to_micron [$box xMax]] \
    [dbu_to_micron [$box yMin]] [dbu_to_micron [$box yMax]]
}
set taps {}
foreach {quadrant pair} {north_west seg0 south_west seg1 north_east tile0 south_east tile1} {
  set values [dict get $channels $pair]
  set lx [tcl::mathfunc::min {*}[lmap {a b c d} $values { set a }]]
  set ux [tcl::mathfunc::max {*}[lmap {a b c d} $values { set b }]]
  set ys [lsort -real [concat {*}[lmap {a b c d} $values { list $c $d }]]]
  set channel_x [expr {($lx + $ux) / 2.0}]
  set channel_y [expr {([lindex $ys 1] + [lindex $ys 2]) / 2.0}]
  set band_y [expr {($y_middle + [lindex $ys [expr {[string match north* $quadrant] ? 0 : 3}]]) / 2.0}]
  if {[string match *west $quadrant]} {
    set column_x [expr {($ux + $x_middle) / 2.0}]
  } else {
    set column_x [expr {($lx + $x_middle) / 2.0}]
  }
  set column_y [expr {($y_middle + $channel_y) / 2.0}]
  dict set taps $quadrant [list ${pair}_channel $channel_x $channel_y ${quadrant}_band $channel_x $band_y \
    ${quadrant}_column $column_x $column_y]
}

set tap_nets {}
set tap_points {}
dict for {quadrant points} $taps {
  set xs [lmap {name x y} $points { set x }]
  set ys [lmap {name x y} $points { set y }]
  set quadrant_x [mean $xs]
  set quadrant_y [mean $ys]
  set net [tree_buffer clock_${quadrant}_repeater $trunk_master [expr {($x_middle + $quadrant_x) / 2.0}] \
    [expr {($y_middle + $quadrant_y) / 2.0}] $centre_net]
  set quadrant_net [tree_buffer clock_$quadrant $trunk_master $quadrant_x $quadrant_y $net]
  foreach {name x y} $points {
    set net [tree_buffer clock_tap_$name $trunk_master $x $y $quadrant_net]
    lappend tap_nets $net
    lappend tap_points [list $net $x $y]
  }
}

# every core_clk sink to its nearest tap
foreach iterm [load_pins $clock_net] {
  set inst [$iterm getInst]
  if {[string match clock_root [$inst getName]]} { continue }
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    set x [dbu_to_micron [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [dbu_to_micron [expr {([$box yMin] + [$box yMax]) / 2}]]
  } else {
    lassign [center $inst] x y
  }
  set best ""
  set nearest 1e12
  foreach point $tap_points {
    lassign $point net tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$distance < $nearest} { set nearest $distance; set best $net }
  }
  $iterm disconnect
  $iterm connect $best
}

# legal rows for the copies and the trunk, then the trees below the taps and on hclk
detailed_placement
set fabric_net [[$block findBTerm hclk] getNet]
set_wire_rc -clock -layer Metal4
clock_tree_synthesis -clk_nets [concat [lmap net $tap_nets { $net getName }] [$fabric_net getName]] \
  -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size $sink_limit -sink_clustering_max_diameter 60 \
  -macro_clustering_size $sink_limit -macro_clustering_max_diameter 60 \
  -distance_between_buffers 150 -dont_use_dummy_load -apply_ndr none
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/rc.tcl
# clock nets are routed on Metal4 and Metal5; with the generic clock wire the trunk read 0.3 ns later than
# extracted, and leaf nets padded to that estimate ended up to 0.36 ns late after routing
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement
repair_clock_nets

proc late_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set time [expr {[[$paths next] arrival] * 1e9}]
    if {$found eq "" || $time > $found} { set found $time }
  }
  $paths finish
  return $found
}

proc core_sinks {} {
  set found {}
  foreach pin [concat [all_registers -clock_pins -edge_triggered] [get_pins -of_objects [get_cells [lmap inst [find_macros] { $inst getName }]] -filter "name =~ *_CLK && name !~ *BIST*"]] {
    if {[get_name [get_property $pin clocks]] eq "core_clk"} { lappend found $pin }
  }
  return $found
}

# tap whose tree drives a net, through buffers and gate copies
proc net_tap {net} {
  global tap_of_net
  set path {}
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[dict exists $tap_of_net $name]} { break }
    lappend path $name
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { set net "NULL"; break }
    set input [expr {[string match *slgcp* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  set tap [expr {$net eq "NULL" ? "" : [dict get $tap_of_net [$net getName]]}]
  foreach name $path { dict set tap_of_net $name $tap }
  return $tap
}

# tap balance: the taps' trees differ in depth with their loads (150 to 1,500 sinks), which spread the
# taps' mean arrivals over 0.37 ns; early taps take delay buffers ahead of the tap buffer, one a round,
# until every tap's mean is within half a buffer's delay (0.095 ns) of the latest tap's at the start, which
# stays the target so that a tap that overshoots does not raise it
set tap_tolerance 0.05
set tap_delay_master [[ord::get_db] findMaster sg13g2_buf_8]
set tap_delays 0
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack -max
  set tap_of_net [dict create]
  foreach net $tap_nets { dict set tap_of_net [$net getName] [$net getName] }
  set tap_arrivals [dict create]
  foreach pin [core_sinks] {
    set arrival [late_arrival $pin]
    if {$arrival eq ""} { continue }
    set tap [net_tap [[sta::sta_to_db_pin $pin] getNet]]
    if {$tap ne ""} { dict lappend tap_arrivals $tap $arrival }
  }
  if {$round == 0} {
    set latest 0.0
    dict for {tap arrivals} $tap_arrivals {
      set latest [expr {max($latest, [mean $arrivals])}]
    }
  }
  set delayed 0
  dict for {tap arrivals} $tap_arrivals {
    set tap_mean [mean $arrivals]
    puts [format "tap round %d: %-40s %5d sinks mean %.3f ns" $round $tap [llength $arrivals] $tap_mean]
    if {$tap_mean >= $latest - $tap_tolerance} { continue }
    set tap_net [$block findNet $tap]
    set tap_buffer ""
    foreach iterm [$tap_net getITerms] { if {[$iterm isOutputSignal]} { set tap_buffer [$iterm getInst] } }
    set input [$tap_buffer findITerm A]
    set feed [$input getNet]
    incr tap_delays
    set delay [odb::dbInst_create $block $tap_delay_master clock_tap_delay$tap_delays]
    [$delay findITerm A] connect $feed
    set net [odb::dbNet_create $block clock_tap_delay${tap_delays}_net]
    $net setSigType CLOCK
    [$delay findITerm X] connect $net
    $input disconnect
    $input connect $net
    lassign [center $tap_buffer] x y
    put $delay $x [expr {$y + 4.0}]
    lappend tree_nets $net
    incr delayed
  }
  puts "tap round $round: target [format %.3f $latest] ns, $delayed taps delayed"
  if {!$delayed} { break }
}

# balance: leaf nets of free registers and SRAM clock pins arrive about a gate's delay ahead of the gated registers,
# so the early sinks of a leaf net get one more buffer, a round at a time; behind a gate the buffer follows the gate
# only the net's own sinks move behind the buffer, because a tree buffer or gate copy on the same net would carry
# the delay down to registers that were already late (2.47 ns against a 2.12 ns mean at release 1.1)
set balance_tolerance 0.08
set macro_tolerance 0.06
set pad_count 0
set pads {}
set kept_out {}

# an SRAM clock pin sits on the macro's edge, far from its centre
proc sink_location {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list [dbu_to_micron [expr {([$box xMin] + [$box xMax]) / 2}]] [dbu_to_micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return [center [$iterm getInst]]
}

for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack -max
  set leaf_nets [dict create]
  set leaf_pins [dict create]
  set all_arrivals {}
  foreach pin [core_sinks] {
    set arrival [late_arrival $pin]
    if {$arrival eq ""} { continue }
    lappend all_arrivals $arrival
    set iterm [sta::sta_to_db_pin $pin]
    set name [[$iterm getNet] getName]
    dict lappend leaf_nets $name $arrival
    dict lappend leaf_pins $name [list $iterm $pin]
  }
  set target [mean $all_arrivals]

  # a buffer that overshoots is taken out again, and its sinks left as they were
  set removed 0
  foreach name $pads {
    if {![dict exists $leaf_nets $name]} { continue }
    if {[mean [dict get $leaf_nets $name]] > $target + $balance_tolerance} {
      set pad ""
      foreach iterm [[$block findNet $name] getITerms] { if {[$iterm isOutputSignal]} { set pad [$iterm getInst] } }
      lappend kept_out $name [[[$pad findITerm A] getNet] getName]
      remove_buffers [list [$pad getName]]
      incr removed
    }
  }
  if {$removed} {
    puts "balance round $round: target [format %.3f $target] ns, $removed pads removed"
    set pads {}
    continue
  }
  set pads {}

  set padded 0
  dict for {name arrivals} $leaf_nets {
    if {$name in $kept_out} { continue }
    set pad_master sg13g2_buf_4
    set tolerance $balance_tolerance
    set xs {}
    set ys {}
    set loads {}
    foreach entry [dict get $leaf_pins $name] {
      lassign $entry iterm pin
      lassign [sink_location $iterm] x y
      lappend xs $x
      lappend ys $y
      lappend loads $pin
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set pad_master sg13g2_buf_8
        set tolerance $macro_tolerance
      }
    }
    if {[mean $arrivals] > $target - $tolerance} { continue }
    incr pad_count
    insert_buffer -load_pins $loads -buffer_cell $pad_master -buffer_name clock_pad$pad_count \
      -net_name ${name}_pad$pad_count -location [list [mean $xs] [mean $ys]]
    set new_net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
    $new_net setSigType CLOCK
    lappend pads [$new_net getName]
    incr padded
  }
  puts "balance round $round: target [format %.3f $target] ns, [llength $all_arrivals] sinks, $padded nets padded"
  if {!$padded} { break }
}
detailed_placement

# trunk and H-tree on Metal4 and Metal5 at double width and spacing
create_ndr -name clock_trunk -width {Metal4 0.4 Metal5 0.4} -spacing {Metal4 0.42 Metal5 0.42}
foreach net $tree_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

set handle [open $out/cts_gates.txt w]
foreach entry $gate_report {
  puts $handle [format "%-48s %5d sinks %4d copies" {*}$entry]
}
close $handle

write_db $out/6_cts_tree.odb
