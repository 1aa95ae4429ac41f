# SUPPLY PINS
# The tree's buffers are not on the rails until global_connect runs.
global_connect

# SCAN ORDER
if {$::env(PCU_SCAN_REORDER)} {
  source [file dirname [info script]]/scan_reorder.tcl
  estimate_parasitics -placement
  repair_design
  detailed_placement
  global_connect
}

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(PCU_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# REPAIR AT BOTH CORNERS
report_tns
report_wns
if {$::env(PCU_CTS_REPAIR) ne "none"} {
  repair_timing_helper {*}$::env(PCU_CTS_REPAIR)
  detailed_placement
  global_connect
  check_placement -verbose
  report_tns
  report_wns
}
