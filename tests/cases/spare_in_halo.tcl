# a 400 um halo reaches the spare clusters in the middle band
source $::env(FLOW_DIR)/common.tcl
read_db $::env(IN_ODB)
set macro_halo 400.0
source $::env(FLOW_DIR)/spare_cells.tcl
