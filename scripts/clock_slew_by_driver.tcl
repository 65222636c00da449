# Worst clock slew at register clock pins at the typical corner, grouped by the driving cell and the number of
# loads on its net: which clock structure sets the clock slew figure.
# IN_ODB: database; IN_SPEF: its parasitics, else global-route estimates (the database must be routed globally).
source $::env(FLOW_DIR)/common.tcl
read_db $::env(IN_ODB)
read_timing_views [list typ]
set clock_tree_built 1
read_sdc $::env(SDC_FUNC)
if {[info exists ::env(IN_SPEF)]} {
  read_spef $::env(IN_SPEF)
} else {
  source $::env(FLOW_DIR)/rc.tcl
  estimate_parasitics -global_routing
}
set worst [dict create]
set count [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
  set slew [get_property $pin slew_max]
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction==output"]
  set key "[get_property [get_cells -of_objects $driver] ref_name]/[llength [get_pins -of_objects $net -filter direction==input]]"
  if {![dict exists $worst $key] || $slew > [dict get $worst $key]} { dict set worst $key $slew }
  dict incr count $key
}
puts [format "%-28s %6s %9s" driver/loads pins worst_ns]
foreach key [lsort [dict keys $worst]] { puts [format "%-28s %6d %9.4f" $key [dict get $count $key] [dict get $worst $key]] }
