source $::env(FLOW_DIR)/settings.tcl

set failures 0
proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}

read_db $::env(IN_ODB)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::unit}] }

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# outline and utilization
set handle [open $::env(SYNTH_UNITS) r]
set cell_area ""
set scan_area ""
foreach line [split [read $handle] "\n"] {
  regexp {^std_cell_area_um2 ([0-9.]+)$} $line -> cell_area
  regexp {^scan_swap_area_um2 ([0-9.]+)$} $line -> scan_area
}
close $handle
if {$cell_area eq "" || $scan_area eq ""} { error "check_floorplan: no area figures in $::env(SYNTH_UNITS)" }

set macros {}
set macro_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set placed_area [expr {$placed_area + $area}]
  }
}
set starting [expr {($cell_area + $scan_area + $macro_area) / $core_area}]
set placed [expr {($placed_area + $macro_area) / $core_area}]
# the outline was sized to the utilization target at RTL freeze and is fixed since
check {abs($die_width - $die_width_um) < 0.005 && abs($die_height - $die_height_um) < 0.005} \
  "die [format %.2f $die_width] x [format %.2f $die_height] um is the outline fixed at RTL freeze"
check {abs($die_width / $die_height - 4.0 / 3.0) < 0.005} \
  "die [format %.2f $die_width] x [format %.2f $die_height] um is 4:3"
puts "info: starting utilization [format %.4f $starting] against $target_utilization at RTL freeze"
puts "info: placed utilization [format %.4f $placed]"

# macro pairs
check {[llength $macros] == 8} "eight macros ([llength $macros])"
set pairs [dict create]
foreach inst $macros {
  if {[regexp {(seg|tile)([01])_(even|odd)} [$inst getName] -> kind index bank]} {
    dict set pairs $kind$index $bank $inst
  } else {
    check 0 "macro [$inst getName] belongs to a pair"
  }
}
set tolerance [expr {$site_width + 0.01}]
foreach pair {seg0 seg1 tile0 tile1} {
  if {![dict exists $pairs $pair even] || ![dict exists $pairs $pair odd]} {
    check 0 "pair $pair has both banks"
    continue
  }
  set even [dict get $pairs $pair even]
  set odd [dict get $pairs $pair odd]
  set upper [$even getBBox]
  set lower [$odd getBBox]
  check {[$even getOrient] eq "R0" && [$odd getOrient] eq "MX"} \
    "$pair: even bank N ([$even getOrient]), odd bank FS ([$odd getOrient])"
  set gap [um [expr {[$upper yMin] - [$lower yMax]}]]
  check {[$upper xMin] == [$lower xMin] && abs($gap - $pin_channel_height) < 1.0} \
    "$pair: even above odd at the same x, pin channel [format %.2f $gap] um"
  if {[string match seg* $pair]} {
    set corridor [um [expr {[$upper xMin] - [$core xMin]}]]
    set side west
  } else {
    set corridor [um [expr {[$core xMax] - [$upper xMax]}]]
    set side east
  }
  check {abs($corridor - $corridor_width) <= $tolerance} "$pair: $side corridor [format %.2f $corridor] um"
  if {[string index $pair end] eq "0"} {
    check {[$upper yMax] == [$core yMax]} "$pair: flush with the north core edge"
  } else {
    check {[$lower yMin] == [$core yMin]} "$pair: flush with the south core edge"
  }
  dict set outline $pair [list [$lower xMin] [$lower yMin] [$upper xMax] [$upper yMax]]
}

# keep-outs: no cell within the halo, a soft blockage at both mouths of every pin channel
set halo [expr {round($macro_halo * $unit) - 1}]
set intruders 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} { continue }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      incr intruders
      if {$intruders <= 5} { puts "  [$inst getName] within the halo of [$macro getName]" }
    }
  }
}
check {$intruders == 0} "no cell within $macro_halo um of a macro ($intruders)"
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { incr soft }
}
check {$soft >= 8} "soft blockages over the pin channel mouths ($soft)"

# pins by edge
set column_lx [lindex [dict get $outline seg0] 2]
set column_ux [lindex [dict get $outline tile0] 0]
set west_band [list [lindex [dict get $outline seg1] 3] [lindex [dict get $outline seg0] 1]]
set east_band [list [lindex [dict get $outline tile1] 3] [lindex [dict get $outline tile0] 1]]
proc pin_box {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { lappend boxes $box }
  }
  return $boxes
}
set rules {
  {s_axis_*} west
  {m_axis_*} east
  {ahb_* hclk hresetn} south
  {clk rst_n test_mode scan_en scan_in* scan_out*} north
}
set misplaced {}
set max_level [[[ord::get_db_tech] findLayer $max_signal_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set side ""
  foreach {patterns edge} $rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set side $edge }
    }
  }
  set boxes [pin_box $bterm]
  if {$side eq "" || ![llength $boxes]} { lappend misplaced "$name (no rule or no pin)"; continue }
  foreach box $boxes {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set level [[$box getTechLayer] getRoutingLevel]
    switch $side {
      west { set good [expr {[$box xMin] == [$die xMin] && $y > [lindex $west_band 0] && $y < [lindex $west_band 1]}] }
      east { set good [expr {[$box xMax] == [$die xMax] && $y > [lindex $east_band 0] && $y < [lindex $east_band 1]}] }
      south { set good [expr {[$box yMin] == [$die yMin] && $x > $column_lx && $x < $column_ux}] }
      north { set good [expr {[$box yMax] == [$die yMax] && $x > $column_lx && $x < $column_ux}] }
    }
    if {!$good || $level > $max_level} { lappend misplaced $name }
  }
}
check {![llength $misplaced]} "pins on their edges, west and east in the middle band, north and south in the middle column ([llength $misplaced] misplaced: [lrange $misplaced 0 5])"
set clock_box [lindex [pin_box [$block findBTerm clk]] 0]
set clock_x [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
check {abs($clock_x - $die_width / 2.0) < 0.001} "clk at the north midpoint (x [format %.3f $clock_x] um)"

# routing layers
check {$max_signal_layer eq "Metal5" && [lindex $signal_layers end] eq "Metal5"} "signal layers end at Metal5 in the settings"
set high 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[[$wire getTechLayer] getRoutingLevel] > $max_level} { incr high }
    }
  }
}
check {$high == 0} "no special signal wire above $max_signal_layer ($high)"
set routing_top [$block getMaxRoutingLayer]
check {$routing_top == $max_level} "routing layers of the database end at $max_signal_layer (level $routing_top)"
set strap_level [[[ord::get_db_tech] findLayer $strap_layer] getRoutingLevel]
set supply_high 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { check 0 "supply net $name exists"; continue }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $strap_level} { incr supply_high }
    }
  }
}
check {$supply_high == 0} "no supply wire above $strap_layer ($supply_high)"

# scan chains
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}
set scan_masters [dict values $scan_flop_master]
set all_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} { incr all_flops }
}
set chained 0
set chain_errors {}
set lengths [dict create]
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set gate NULL
  foreach inst [$block getInsts] {
    if {[string match "*u_scan_out_$index" [$inst getName]]} { set gate $inst; break }
  }
  if {$gate eq "NULL"} { lappend chain_errors "no u_scan_out_$index"; continue }
  set net [[$gate findITerm B] getNet]
  if {$net eq "NULL"} { lappend chain_errors "u_scan_out_$index has no chain"; continue }
  set flops {}
  set domains {}
  set reached 0
  for {set step 0} {$step < 100000} {incr step} {
    if {[llength [$net getBTerms]]} {
      set reached [expr {[[lindex [$net getBTerms] 0] getName] eq "scan_in\[$index\]"}]
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { break }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master in $scan_masters} {
      lappend flops $inst
      lappend domains [clock_port [[$inst findITerm CLK] getNet]]
      set net [[$inst findITerm SCD] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      lappend chain_errors "chain $index passes $master [$inst getName]"
      break
    }
    if {$net eq "NULL"} { break }
  }
  if {!$reached} { lappend chain_errors "chain $index does not reach scan_in\[$index\]"; continue }
  set domains [lsort -unique $domains]
  if {[llength $domains] != 1} { lappend chain_errors "chain $index mixes clocks $domains" }
  if {[llength $flops] && [string match $synchronizer_first_stage [[lindex $flops 0] getName]]} {
    lappend chain_errors "chain $index ends on [[lindex $flops 0] getName]"
  }
  incr chained [llength $flops]
  dict lappend lengths [lindex $domains 0] [llength $flops]
  puts "info: chain $index, clock [lindex $domains 0], [llength $flops] flops"
}
check {![llength $chain_errors]} "eight chains from scan_in to scan_out, one clock each, none ending on a first synchronizer stage ([join $chain_errors {; }])"
check {$chained == $all_flops} "every scan flop in a chain ($chained of $all_flops)"
set unbalanced {}
dict for {domain counts} $lengths {
  if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} { lappend unbalanced "$domain: $counts" }
}
check {![llength $unbalanced]} "chains of one clock balanced within one flop ([join $unbalanced {; }])"

if {$failures} {
  puts "check_floorplan: FAIL, $failures failed"
  exit 1
}
puts "check_floorplan: PASS"
