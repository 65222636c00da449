# OpenROAD's antenna checker leaves out the metal inside a macro between its pin and its gates, which the SRAM
# LEFs give as ANTENNAMAXAREACAR (up to 82 on one pin). The kit's deck counts it, so a net into an SRAM input
# that the checker passes at 193 reads 208.9 there. These procs add each pin's own ratio to the checker's
# cumulative figures and place a diode at the pin.

# internal cumulative ratio of every macro input pin, keyed master/pin
proc macro_pin_ratios {} {
  global sram_dir macro_masters
  set ratios [dict create]
  foreach master $macro_masters {
    set handle [open $sram_dir/lef/$master.lef]
    set pin ""
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} { continue }
      if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} { set pin ""; continue }
      if {$pin ne "" && [regexp {ANTENNAMAXAREACAR\s+([0-9.eE+-]+)} $line -> value]} {
        if {![dict exists $ratios $master/$pin] || $value > [dict get $ratios $master/$pin]} {
          dict set ratios $master/$pin $value
        }
      }
    }
    close $handle
  }
  if {![dict size $ratios]} { error "macro_antenna: no ANTENNAMAXAREACAR in the macro LEFs" }
  return $ratios
}

# macro input pins whose cumulative ratio, own ratio added, passes (1 - margin) of the required ratio on some
# layer; one entry {net pin ratio required} a pin, from the checker's verbose report on the current routes
proc macro_antenna_pins {report margin} {
  set ratios [macro_pin_ratios]
  set block [ord::get_db_block]
  set nets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} { continue }
      if {[lsearch -exact $nets [$net getName]] < 0} { lappend nets [$net getName] }
    }
  }
  file delete $report
  foreach net $nets {
    check_antennas -net $net -verbose -report_file $report.net
    set handle [open $report.net]
    set text [read $handle]
    close $handle
    set handle [open $report a]
    puts -nonewline $handle $text
    close $handle
  }
  file delete $report.net

  set worst [dict create]
  set handle [open $report]
  set pin ""
  set cumulative ""
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} { set pin ""; continue }
    if {[regexp {^\s+Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin_name master]} {
      set slash [string last / $pin_name]
      set key $master/[string range $pin_name [expr {$slash + 1}] end]
      set pin [expr {[dict exists $ratios $key] ? $pin_name : ""}]
      if {$pin ne ""} { set own [dict get $ratios $key] }
      continue
    }
    if {$pin eq ""} { continue }
    if {[regexp {Cumulative area ratio:\s+([0-9.]+)} $line -> cumulative]} { continue }
    if {$cumulative ne "" && [regexp {Required ratio:\s+([0-9.]+)\s+\(Cumulative area\)} $line -> required]} {
      set total [expr {$cumulative + $own}]
      if {$required > 0 && $total > (1.0 - $margin) * $required &&
          (![dict exists $worst $pin] || $total / $required > [lindex [dict get $worst $pin] 2] / [lindex [dict get $worst $pin] 3])} {
        dict set worst $pin [list $net $pin $total $required]
      }
      set cumulative ""
    }
  }
  close $handle
  return [dict values $worst]
}

# gate pins over the ratio in a report of check_antennas; one entry {net pin layer} a pin
proc gate_antenna_pins {report} {
  set found {}
  set handle [open $report r]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net]} { continue }
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} { continue }
    if {[regexp {^\s+Layer:\s+(\S+)} $line -> layer]} { continue }
    if {[string match *VIOLATED* $line] && [lsearch -exact -index 1 $found $pin] < 0} { lappend found [list $net $pin $layer] }
  }
  close $handle
  return $found
}

# midpoint of the longest segment of a net on one layer, in database units, from a DEF of the routed block
proc longest_segment_midpoint {def net_name layer} {
  set handle [open $def r]
  set inside 0
  set best {}
  set best_length -1
  while {[gets $handle line] >= 0} {
    if {!$inside} {
      if {[string first "- $net_name " [string trimleft $line]] == 0} { set inside 1 } else { continue }
    }
    if {[regexp "(?:ROUTED|NEW) $layer \\( (\\d+) (\\d+) \\) \\( (\\S+) (\\S+) \\)" $line -> x1 y1 x2 y2]} {
      if {$x2 eq "*"} { set x2 $x1 }
      if {$y2 eq "*"} { set y2 $y1 }
      set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
      if {$length > $best_length} {
        set best_length $length
        set best [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
      }
    }
    if {[string match "*;" [string trimright $line]]} { break }
  }
  close $handle
  if {![llength $best]} { error "antenna: no $layer segment of $net_name in $def" }
  return $best
}

# a diode on the net, placed against the gate: just outside a macro's edge at its pin, else at the cell's
# corner; the caller legalizes it
proc place_antenna_diode {net_name pin_name name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $net_name]] }
  set slash [string last / $pin_name]
  set gate_name [string range $pin_name 0 [expr {$slash - 1}]]
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} { set gate [$block findInst [string map {\\ {}} $gate_name]] }
  if {$net eq "NULL" || $gate eq "NULL"} { error "antenna: $net_name $pin_name not in the block" }

  set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] $name]
  [$diode findITerm A] connect $net
  set box [$gate getBBox]
  if {[[$gate getMaster] isBlock]} {
    set pin [[$gate findITerm [string range $pin_name [expr {$slash + 1}] end]] getBBox]
    if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
      $diode setLocation [$pin xMin] [expr {[$box yMin] - [[$diode getMaster] getHeight]}]
    } else {
      $diode setLocation [$pin xMin] [$box yMax]
    }
  } else {
    $diode setLocation [$box xMin] [$box yMin]
  }
  $diode setPlacementStatus PLACED
  return $diode
}
