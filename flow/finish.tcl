source $::env(FLOW_DIR)/common.tcl

read_db $::env(IN_ODB)
check_placement -verbose
global_connect

# no Verilog reader takes an instance name that starts with a digit; the ECO names its cells with a letter
# first, and the finish stage stops on any such name rather than renaming it
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^[0-9]} [$inst getName]]} { error "instance [$inst getName] starts with a digit" }
}

write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
