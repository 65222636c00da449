set block [ord::get_db_block]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set pitch [micron $spare_cluster_pitch]

# cluster centres on the cross through the core centre
set clusters [list c $centre_x $centre_y]
foreach {arm count dx dy} [list w [dict get $spare_arms west] -1 0 e [dict get $spare_arms east] 1 0 \
    s [dict get $spare_arms south] 0 -1 n [dict get $spare_arms north] 0 1] {
  for {set step 1} {$step <= $count} {incr step} {
    lappend clusters $arm$step [expr {$centre_x + $dx * $step * $pitch}] [expr {$centre_y + $dy * $step * $pitch}]
  }
}

# cells of one cluster in row order, each tie ahead of the gates on its net
lassign $tie_low tie_master tie_pin
set tie [[ord::get_db] findMaster $tie_master]
if {$tie eq "NULL"} { error "spare_cells: $tie_master is not in the cell subset" }
set cells {}
set ties 0
set loads $spare_tie_fanout
foreach {kind master count} $spare_kinds {
  set found [[ord::get_db] findMaster $master]
  if {$found eq "NULL"} { error "spare_cells: $master is not in the cell subset" }
  set inputs 0
  foreach mterm [$found getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr inputs }
  }
  for {set index 0} {$index < $count} {incr index} {
    if {$loads + $inputs > $spare_tie_fanout} {
      lappend cells tie_$ties $tie
      incr ties
      set loads 0
    }
    lappend cells ${kind}_$index $found
    incr loads $inputs
  }
}

set row_length 0
foreach {suffix master} $cells { incr row_length [expr {[$master getWidth] + [micron $site_width]}] }
set row_length [expr {$row_length / $spare_cluster_rows}]
set row [micron $row_height]
set half_width [expr {$row_length / 2 + [micron $spare_clearance]}]
set half_height [expr {$spare_cluster_rows * $row / 2 + [micron $spare_clearance]}]

# the clearance around a cluster must be inside the core and clear of every macro halo and blockage
proc overlaps {box lx ly ux uy} {
  lassign $box box_lx box_ly box_ux box_uy
  expr {$box_lx < $ux && $lx < $box_ux && $box_ly < $uy && $ly < $box_uy}
}

set keep_outs {}
set halo [micron $macro_halo]
foreach macro [find_macros] {
  set box [$macro getBBox]
  lappend keep_outs "the halo of [$macro getName]" [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_outs "a placement blockage" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach {name x y} $clusters {
  set lx [expr {$x - $half_width}]
  set ly [expr {$y - $half_height}]
  set ux [expr {$x + $half_width}]
  set uy [expr {$y + $half_height}]
  if {$lx < [$core xMin] || $ly < [$core yMin] || $ux > [$core xMax] || $uy > [$core yMax]} {
    error "spare_cells: cluster $name at ([dbu_to_micron $x], [dbu_to_micron $y]) leaves the core"
  }
  foreach {owner box} $keep_outs {
    if {[overlaps $box $lx $ly $ux $uy]} {
      error "spare_cells: cluster $name at ([dbu_to_micron $x], [dbu_to_micron $y]) overlaps $owner"
    }
  }
}

# cells in rows around each centre, inputs on the tie nets, outputs open
# detailed placement moves them onto free sites, so the start positions need not be legal
set spares {}
foreach {name x y} $clusters {
  set start_x [expr {$x - $row_length / 2}]
  set left $start_x
  set bottom [expr {[$core yMin] + (($y - [$core yMin]) / $row - $spare_cluster_rows / 2) * $row}]
  foreach {suffix master} $cells {
    if {$left - $start_x >= $row_length} {
      set left $start_x
      incr bottom $row
    }
    set inst [odb::dbInst_create $block $master spare_${name}_$suffix]
    $inst setLocation [expr {$left - ($left - [$core xMin]) % [micron $site_width]}] $bottom
    $inst setPlacementStatus PLACED
    incr left [expr {[$master getWidth] + [micron $site_width]}]
    if {[string match tie_* $suffix]} {
      set net [odb::dbNet_create $block spare_${name}_low_[string range $suffix 4 end]]
      [$inst findITerm $tie_pin] connect $net
    } else {
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} { continue }
        [$inst findITerm [$mterm getName]] connect $net
      }
    }
    lappend spares $inst
  }
}

# supplies before the marks, because global_connect skips every dont_touch instance
global_connect

# repair must neither resize, buffer nor remove a spare or its tie nets
# remove_buffers still removes a marked buffer that it is given by name, so no step may name a spare to it
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*_low_*]

puts "spare_cells: [llength $spares] cells in [expr {[llength $clusters] / 3}] clusters"
