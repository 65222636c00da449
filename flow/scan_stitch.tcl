# chains by clock domain and location, after global placement
set block [ord::get_db_block]

proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; break }
    }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set next NULL
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} { set next [$iterm getNet]; break }
    }
    if {$next eq "NULL"} { return "" }
    set net $next
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# flops by domain
set scan_masters [dict values $scan_flop_master]
set domains [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} { continue }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {$source eq ""} { error "scan_stitch: no clock port found for [$inst getName]" }
  dict lappend domains $source $inst
}
set total 0
dict for {source flops} $domains { incr total [llength $flops] }
if {[dict size $domains] > $scan_chain_count} { error "scan_stitch: more clock domains than chains" }

# chains per domain in proportion to its flops, at least one each
set shares [dict create]
set given 0
dict for {source flops} $domains {
  dict set shares $source 1
  incr given
}
while {$given < $scan_chain_count} {
  set best ""
  set longest -1
  dict for {source flops} $domains {
    set length [expr {double([llength $flops]) / [dict get $shares $source]}]
    if {$length > $longest} { set longest $length; set best $source }
  }
  dict incr shares $best
  incr given
}

# strips west to east, each chain down its west half and back up its east half
set chains {}
dict for {source flops} $domains {
  set count [dict get $shares $source]
  set placed {}
  foreach inst $flops { lappend placed [list $inst {*}[location $inst]] }
  set placed [lsort -integer -index 1 $placed]
  set size [llength $placed]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {($strip * $size) / $count}]
    set last [expr {(($strip + 1) * $size) / $count - 1}]
    set members [lrange $placed $first $last]
    set half [expr {[llength $members] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 2 [lrange $members $half end]]
    set order [lmap entry [concat $down $up] { lindex $entry 0 }]
    # a synchronizer's first stage may not end a chain
    set tail [expr {[llength $order] - 1}]
    while {$tail >= 0 && [string match $synchronizer_first_stage [[lindex $order $tail] getName]]} { incr tail -1 }
    if {$tail < 0} { error "scan_stitch: chain of $source holds only first synchronizer stages" }
    set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]
    set x_mean [expr {[tcl::mathop::+ {*}[lmap entry $members { lindex $entry 1 }]] / double([llength $members])}]
    lappend chains [list $x_mean $source $order]
  }
}

# scan ports west to east
set inputs {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL"} { error "scan_stitch: no port scan_in\[$index\]" }
  set box [$bterm getBBox]
  lappend inputs [list $index [$box xMin]]
}
set inputs [lsort -integer -index 1 $inputs]
set chains [lsort -real -index 0 $chains]

# the bus-clock chain keeps its own port pair, which the shift constraints time on fabric_clk
set fabric_chains [lsearch -all -inline -index 1 $chains $scan_fabric_clock]
if {[llength $fabric_chains] != 1} { error "scan_stitch: [llength $fabric_chains] chains of $scan_fabric_clock, one expected" }
set chains [concat [lsearch -all -inline -not -index 1 $chains $scan_fabric_clock] $fabric_chains]
set fabric_input [lsearch -inline -index 0 $inputs $scan_fabric_chain]
set inputs [concat [lsearch -all -inline -not -index 0 $inputs $scan_fabric_chain] [list $fabric_input]]

# stitch
set handle [open $out/scan_chains.txt w]
puts $handle [format "%-6s %-8s %7s  %-40s %s" chain clock length first last]
foreach chain $chains input $inputs {
  lassign $chain x_mean source order
  set index [lindex $input 0]
  set gate NULL
  foreach inst [$block getInsts] {
    if {[string match "*u_scan_out_$index" [$inst getName]]} { set gate $inst; break }
  }
  if {$gate eq "NULL"} { error "scan_stitch: no u_scan_out_$index" }
  # the chain starts from whatever drives the gate now: scan_in or its port buffer
  set scan_in [[$gate findITerm B] getNet]

  set previous $scan_in
  foreach inst $order {
    set iterm [$inst findITerm SCD]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $previous
    set previous [output_net $inst]
  }
  set tail_pin [$gate findITerm B]
  $tail_pin disconnect
  $tail_pin connect $previous
  puts $handle [format "%-6d %-8s %7d  %-40s %s" $index $source [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $handle
