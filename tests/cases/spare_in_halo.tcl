# a 300 um halo reaches the middle band at the inner west clusters
source $::env(FLOW_DIR)/common.tcl
read_db $::env(IN_ODB)
set macro_halo 300.0
source $::env(FLOW_DIR)/spare_cells.tcl
