# SRAM inputs: the typical view allows 0.476 ns of slew, less than the slow view that repair reads, so an input
# whose slew at the slow corner exceeds sram_slew_limit gets a buffer beside the pin
set sram_slew_limit 0.45
set sram_buffers 0
foreach inst [find_macros] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[get_property $pin slew_max] <= $sram_slew_limit} { continue }
    lassign [$iterm getAvgXY] found x y
    incr sram_buffers
    insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_4 -buffer_name sram_input$sram_buffers \
      -net_name sram_input${sram_buffers}_net -location [list [dbu_to_micron $x] [dbu_to_micron $y]]
  }
}
puts "sram_slew: $sram_buffers SRAM inputs buffered"
