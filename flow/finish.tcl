source $::env(FLOW_DIR)/common.tcl

read_db $::env(IN_ODB)
check_placement -verbose
global_connect

# the ECO names its diodes after its stage (6_eco1_diode1), which no Verilog reader takes as an instance name
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^[0-9]} [$inst getName]]} { $inst rename "eco_[$inst getName]" }
}

write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
