# a fifth cluster on the west arm, 74 um outside the core
source $::env(FLOW_DIR)/common.tcl
read_db $::env(IN_ODB)
set spare_arms {west 5 east 4 south 3 north 3}
source $::env(FLOW_DIR)/spare_cells.tcl
