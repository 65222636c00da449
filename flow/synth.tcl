yosys -import
source $::env(FLOW_DIR)/settings.tcl

set kit $::env(KIT_DIR)
set out $::env(OUT_DIR)
set liberty $kit/sg13g2_stdcell_subset_slow_1p08V_125C.lib
set macro_liberty {}
foreach master $macro_masters {
  lappend macro_liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
}

# kit cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib $liberty {*}$macro_liberty

# elaborate
set includes {}
foreach dir $::env(RTL_INCLUDES) { lappend includes -I $dir }
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $::env(TOP) {*}$includes {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $::env(TOP)

# arrays become one register per element before any optimization, named as the RTL's elements
# (slot_entry[3], partial_carry[1][5]); the coarse memory passes would otherwise widen a shift
# register into a single word, or reverse its elements, and the comparison with the RTL loses them
yosys proc -norom
memory_collect
memory_map
set adder_map {}
if {$synth_adder_map ne ""} { set adder_map [list -map $synth_adder_map] }

# flops are kept from the fine stage on, and the gate-level passes leave out opt_dff, which ignores keep;
# otherwise 536 registers whose inputs ABC finds constant or unread (bit 1 of a square, the low bits of the
# upper Booth half) become constants, and the comparison of the netlist with the RTL loses them
synth -top $::env(TOP) -run :fine
setattr -set keep 1 t:\$*dff* t:\$*dffe* t:\$dffsr*
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v {*}$adder_map
opt_expr
opt_merge
opt_clean
abc
opt_expr
opt_merge
opt_clean
synth -top $::env(TOP) -run check:
opt_clean -purge

# registers keep their RTL names
splitnets
yosys rename -wire t:*DFF*

# flops, then logic by the delay-oriented area script with the buffering steps left out
set flop_dont_use {}
foreach cell $synth_flop_dont_use { lappend flop_dont_use -dont_use $cell }
dfflibmap -liberty $liberty {*}$flop_dont_use
opt
setundef -zero

set logic_dont_use {}
foreach cell $synth_logic_dont_use { lappend logic_dont_use -dont_use $cell }
set constr $out/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell $port_driver"
puts $handle "set_load $abc_load_ff"
close $handle
abc -script $::env(FLOW_DIR)/abc_area.script -liberty $liberty {*}$logic_dont_use \
  -constr $constr -D [expr {round($core_period_ns * 1000)}]
splitnets
opt_clean -purge
hilomap -hicell {*}$tie_high -locell {*}$tie_low

# per-module report before the hierarchy goes
set stat_liberty {}
foreach file [concat $liberty $macro_liberty] { lappend stat_liberty -liberty $file }
tee -o $out/synth_stat.txt stat {*}$stat_liberty

# flat netlist keeps instance prefixes
flatten
opt_clean -purge
set private [split [string trim [tee -q -s result.string select -list $::env(TOP)/c:\$*]] "\n"]
set number 0
yosys cd $::env(TOP)
foreach cell $private {
  set name [string range $cell [expr {[string length $::env(TOP)] + 1}] end]
  if {[regexp {^\$flatten((?:\\[^.]+\.)+)} $name -> scope]} {
    set scope [string map {\\ {}} $scope]
  } else {
    set scope ""
  }
  yosys rename $name "${scope}_[incr number]_"
}
yosys cd ..
insbuf -buf {*}$synth_buffer
check -assert -mapped
opt_clean -purge

# cells and area by unit, buffers and ties counted apart
proc value {table args} {
  if {[dict exists $table {*}$args]} { return [dict get $table {*}$args] }
  return 0
}

proc cell_area {type} {
  if {![rtlil::has_attr -mod $type area]} { return 0.0 }
  return [rtlil::get_attr -mod -string $type area]
}

set top $::env(TOP)
set units {}
set kinds {logic buffer tie flop macro}
foreach type [lsort -unique [tee -q -s result.string select -list-mod =A:liberty_cell]] {
  set members [tee -q -s result.string select -list $top/t:$type]
  if {$members eq ""} { continue }
  set area [cell_area $type]
  if {$type in $macro_masters} {
    set kind macro
  } elseif {[string match $synth_buffer_pattern $type]} {
    set kind buffer
  } elseif {$type in [list [lindex $tie_high 0] [lindex $tie_low 0]]} {
    set kind tie
  } elseif {[regexp $flop_pattern $type]} {
    set kind flop
  } else {
    set kind logic
  }
  foreach member [split [string trim $members] "\n"] {
    set name [string range $member [expr {[string length $top] + 1}] end]
    set name [string trimleft $name "\\"]
    set dot [string first "." $name]
    set unit [expr {$dot < 0 ? "(top)" : [string range $name 0 [expr {$dot - 1}]]}]
    dict set units $unit ${kind}_cells [expr {[value $units $unit ${kind}_cells] + 1}]
    if {$kind ne "macro"} {
      dict set units $unit area [expr {[value $units $unit area] + $area}]
    }
    if {$kind eq "flop"} {
      set scan_area [expr {[cell_area [dict get $scan_flop_master $type]] - $area}]
      dict set units $unit scan_area [expr {[value $units $unit scan_area] + $scan_area}]
    }
  }
}

set handle [open $out/synth_units.txt w]
puts $handle [format "%-20s %8s %8s %8s %8s %8s %12s" unit cells flops buffers ties macros area_um2]
set total [dict create]
foreach unit [lsort [dict keys $units]] {
  set row [dict get $units $unit]
  set fields {}
  foreach kind $kinds {
    lappend fields [value $row ${kind}_cells]
    dict set total ${kind}_cells [expr {[value $total ${kind}_cells] + [value $row ${kind}_cells]}]
  }
  dict set total area [expr {[value $total area] + [value $row area]}]
  dict set total scan_area [expr {[value $total scan_area] + [value $row scan_area]}]
  lassign $fields logic buffer tie flop macro
  puts $handle [format "%-20s %8d %8d %8d %8d %8d %12.1f" $unit [expr {$logic + $flop}] $flop $buffer $tie $macro [value $row area]]
}
puts $handle ""
puts $handle "logic_cells [expr {[value $total logic_cells] + [value $total flop_cells]}]"
puts $handle "flop_cells [value $total flop_cells]"
puts $handle "buffer_cells [value $total buffer_cells]"
puts $handle "tie_cells [value $total tie_cells]"
puts $handle "macro_cells [value $total macro_cells]"
puts $handle "std_cell_area_um2 [format %.1f [value $total area]]"
puts $handle "scan_swap_area_um2 [format %.1f [value $total scan_area]]"
close $handle

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
