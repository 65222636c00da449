source $::env(FLOW_DIR)/settings.tcl
set kit $::env(KIT_DIR)
set out $::env(OUT_DIR)
set_thread_count $thread_count

proc read_views {} {
  global kit sram_dir macro_masters
  read_lef $kit/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell_subset.lef
  foreach master $macro_masters {
    read_lef $sram_dir/lef/$master.lef
  }
}

proc read_timing_views {{corners {slow fast}}} {
  global kit sram_dir macro_masters
  set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
  set macro_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $kit/sg13g2_stdcell_subset_[dict get $cell_corner $corner].lib
    foreach master $macro_masters {
      read_liberty -corner $corner $sram_dir/lib/${master}_[dict get $macro_corner $corner].lib
    }
  }
}

proc read_constraints {} {
  global clock_tree_built
  set clock_tree_built 0
  read_sdc $::env(SDC_FUNC)
  set_dont_use $::resize_dont_use
  source $::env(FLOW_DIR)/rc.tcl
}

proc find_macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend found $inst }
  }
  return $found
}

proc micron {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu_to_micron {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
