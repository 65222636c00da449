# slew the resizer leaves: it sees no parasitics for routed nets read from a SPEF, and the SRAM views allow less
# input slew at the typical corner (0.476 ns) than at the slow corner that it reads

# SRAM inputs over the typical limit, with margin for the corner ratio, get a buffer beside the pin
set sram_slew_limit 0.45
set slew_buffers 0
foreach inst [find_macros] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[get_property $pin slew_max] <= $sram_slew_limit} { continue }
    lassign [$iterm getAvgXY] found x y
    incr slew_buffers
    insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_4 -buffer_name slew_repair$slew_buffers \
      -net_name slew_repair${slew_buffers}_net -location [list [dbu_to_micron $x] [dbu_to_micron $y]]
  }
}

# data nets whose driver slew passes 1.2 ns get a strong buffer beside the driver; such a drive-1 gate on a long
# wire met the slow limit (2.507 ns) and still took 1.9 ns of a cycle
set data_slew_limit 1.2
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} { continue }
  set driver ""
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
  if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} { continue }
  set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  if {[get_property $pin slew_max] <= $data_slew_limit} { continue }
  lassign [$driver getAvgXY] found x y
  incr slew_buffers
  insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_8 -buffer_name slew_repair$slew_buffers \
    -net_name slew_repair${slew_buffers}_net -location [list [dbu_to_micron $x] [dbu_to_micron $y]]
}

# clock leaf nets: a sink slew over 0.175 ns at the slow corner is about 0.15 ns at the typical one, the limit, so
# such a net's buffer takes the next drive up
set clock_resized 0
set next_drive {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set resized {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= 0.175} { continue }
  set driver ""
  foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || [$driver getName] in $resized || ![dict exists $next_drive [[$driver getMaster] getName]]} { continue }
  replace_cell [get_cells [$driver getName]] [dict get $next_drive [[$driver getMaster] getName]]
  lappend resized [$driver getName]
  incr clock_resized
}
puts "slew_repair: $slew_buffers buffers, $clock_resized clock buffers resized"
