source $::env(FLOW_DIR)/common.tcl

read_views
read_timing_views
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(TOP)
set block [ord::get_db_block]

# abc buffers
remove_buffers

# outline from the synthesis area report
set handle [open $::env(SYNTH_UNITS) r]
set figures [dict create]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(\w+_um2) ([0-9.]+)$} $line -> key number]} { dict set figures $key $number }
}
close $handle
foreach key {std_cell_area_um2 scan_swap_area_um2} {
  if {![dict exists $figures $key]} { error "floorplan: $key missing from $::env(SYNTH_UNITS)" }
}
set cell_area [expr {[dict get $figures std_cell_area_um2] + [dict get $figures scan_swap_area_um2]}]
set macro_area 0.0
foreach inst [find_macros] {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [dbu_to_micron [$master getWidth]] * [dbu_to_micron [$master getHeight]]}]
}
set core_target [expr {($cell_area + $macro_area) / $target_utilization}]

# outline fixed at RTL freeze, core inset by the margins
set mx $core_margin_x
set my $core_margin_y
set die_width $die_width_um
set die_height $die_height_um
set core_width [expr {$die_width - 2.0 * $mx}]
set core_height [expr {$die_height - 2.0 * $my}]
set core_lx $mx
set core_ly $my
set core_ux [expr {$mx + $core_width}]
set core_uy [expr {$my + $core_height}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]

# tracks
foreach layer $signal_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# macros in pairs: even bank upright above the odd bank flipped, pin rows facing one channel
set pairs [dict create]
foreach inst [find_macros] {
  if {![regexp {(seg|tile)([01])_(even|odd)} [$inst getName] -> kind channel bank]} {
    error "floorplan: macro [$inst getName] belongs to no pair"
  }
  if {[dict exists $pairs $kind$channel $bank]} { error "floorplan: two $bank banks in $kind$channel" }
  dict set pairs $kind$channel $bank $inst
}
if {[dict size $pairs] != 4} { error "floorplan: found [dict size $pairs] macro pairs, expected 4" }

proc place_bank {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [micron $x] [micron $y]
  set box [$inst getBBox]
  $inst setLocation [expr {2 * [micron $x] - [$box xMin]}] [expr {2 * [micron $y] - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

set report_macros {}
dict for {pair banks} $pairs {
  foreach bank {even odd} {
    if {![dict exists $banks $bank]} { error "floorplan: $pair has no $bank bank" }
  }
  set master [[dict get $banks even] getMaster]
  set width [dbu_to_micron [$master getWidth]]
  set height [dbu_to_micron [$master getHeight]]
  if {[string match seg* $pair]} {
    set x [expr {$core_lx + $corridor_width}]
  } else {
    set x [expr {floor(($core_ux - $corridor_width - $width - $core_lx) / $site_width) * $site_width + $core_lx}]
  }
  if {[string index $pair end] eq "0"} {
    set even_y [expr {$core_uy - $height}]
    set odd_y [expr {$even_y - $pin_channel_height - $height}]
  } else {
    set odd_y $core_ly
    set even_y [expr {$odd_y + $height + $pin_channel_height}]
  }
  place_bank [dict get $banks even] $x $even_y R0
  place_bank [dict get $banks odd] $x $odd_y MX
  dict set outline $pair [list $x [expr {min($even_y, $odd_y)}] [expr {$x + $width}] [expr {max($even_y, $odd_y) + $height}]]
  dict set pin_channels $pair [list $x [expr {$odd_y + $height}] [expr {$x + $width}] [expr {$odd_y + $height + $pin_channel_height}]]
  foreach bank {even odd} {
    set inst [dict get $banks $bank]
    set box [$inst getBBox]
    lappend report_macros [format "%-28s %-34s %-3s %9.2f %9.2f" [$inst getName] [$master getName] \
      [$inst getOrient] [dbu_to_micron [$box xMin]] [dbu_to_micron [$box yMin]]]
  }
}

# rows: none under the macros and their halo; the kit has no well taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# channel mouths
# both ends of every pin channel stay clear in global placement, where all of the pair's wires enter
foreach pair [dict keys $pin_channels] {
  lassign [dict get $pin_channels $pair] lx ly ux uy
  set ly [expr {$ly + $macro_halo}]
  set uy [expr {$uy - $macro_halo}]
  create_blockage -region [list $lx $ly [expr {$lx + $channel_mouth_depth}] $uy] -soft
  create_blockage -region [list [expr {$ux - $channel_mouth_depth}] $ly $ux $uy] -soft
}

# middle column and middle band
lassign [dict get $outline seg0] - seg0_ly seg_ux -
lassign [dict get $outline seg1] - - - seg1_uy
lassign [dict get $outline tile0] tile_lx tile0_ly - -
lassign [dict get $outline tile1] - - - tile1_uy
set column_lx $seg_ux
set column_ux $tile_lx
set pin_inset 20.0

# pins by interface and edge
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
    }
  }
  if {![llength $names]} { error "floorplan: no port matches $patterns" }
  return [lsort -dictionary $names]
}

set x_middle [expr {$die_width / 2.0}]
place_pin -pin_name clk -layer $pin_layer_vertical -location [list $x_middle $die_height] -pin_size {0.2 0.72} \
  -force_to_die_boundary
set north_half 120.0
set_io_pin_constraint -pin_names [ports_matching {rst_n test_mode scan_en scan_in* scan_out*}] \
  -region top:[expr {$x_middle - $north_half}]-[expr {$x_middle + $north_half}]
set_io_pin_constraint -pin_names [ports_matching {s_axis_*}] -group -order \
  -region left:[expr {$seg1_uy + $pin_inset}]-[expr {$seg0_ly - $pin_inset}]
set_io_pin_constraint -pin_names [ports_matching {m_axis_*}] -group -order \
  -region right:[expr {$tile1_uy + $pin_inset}]-[expr {$tile0_ly - $pin_inset}]
set_io_pin_constraint -pin_names [ports_matching {ahb_* hclk hresetn}] \
  -region bottom:[expr {$column_lx + $pin_inset}]-[expr {$column_ux - $pin_inset}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2.0

# report
set handle [open $out/floorplan.txt w]
puts $handle "utilization target             [format %.3f $target_utilization]"
puts $handle "std cell area (scan flops)     [format %.1f $cell_area] um2"
puts $handle "  synthesized                  [format %.1f [dict get $figures std_cell_area_um2]] um2"
puts $handle "  scan swap                    [format %.1f [dict get $figures scan_swap_area_um2]] um2"
puts $handle "macro area                     [format %.1f $macro_area] um2"
puts $handle "core area target               [format %.1f $core_target] um2 = (cells + macros) / utilization"
puts $handle "die                            fixed at RTL freeze, core inset by mx = $mx and my = $my um"
puts $handle "die                            [format %.2f $die_width] x [format %.2f $die_height] um"
puts $handle "core                           [format %.2f $core_width] x [format %.2f $core_height] um"
puts $handle "starting utilization           [format %.4f [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]"
puts $handle "middle column                  [format %.2f $column_lx] to [format %.2f $column_ux] um ([format %.2f [expr {$column_ux - $column_lx}]] wide)"
puts $handle "middle band, west              [format %.2f $seg1_uy] to [format %.2f $seg0_ly] um"
puts $handle "middle band, east              [format %.2f $tile1_uy] to [format %.2f $tile0_ly] um"
puts $handle ""
puts $handle [join $report_macros "\n"]
close $handle

write_db $out/2_floorplan.odb
