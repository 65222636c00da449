# the drive-1 AND, which the subset removes
source $::env(FLOW_DIR)/common.tcl
read_db $::env(IN_ODB)
set spare_kinds {nand2 sg13g2_nand2_2 4 and2 sg13g2_and2_1 2}
source $::env(FLOW_DIR)/spare_cells.tcl
