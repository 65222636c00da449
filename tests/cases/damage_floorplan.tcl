# a placed design with one macro turned, one stream pin moved to the north edge, one chain cut and the die
# widened by two sites
read_db $::env(IN_ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *tile0_even* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
  }
}

set die [$block getDieArea]
foreach bpin [[$block findBTerm {m_axis_tvalid}] getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer [expr {[$die xMax] / 2 + 20000}] [expr {[$die yMax] - 720}] \
      [expr {[$die xMax] / 2 + 20200}] [$die yMax]
  }
}

foreach inst [$block getInsts] {
  if {[string match *u_scan_out_3 [$inst getName]]} { [$inst findITerm B] disconnect }
}

$block setDieArea [odb::Rect new_rect 0 0 [expr {[$die xMax] + 960}] [$die yMax]]

write_db $::env(OUT_ODB)
