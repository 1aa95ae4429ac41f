source $::env(SCRIPTS_DIR)/load.tcl
proc env_or {name value} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $value}]
}
load_design 5_4_eco.odb 5_4_eco.sdc
set reports $::env(REPORTS_DIR)/pcu_5_4_eco

# WIRES AND GUIDES
# Every signal wire goes, and the block is routed again from a new global routing. Kept wires
# left the router with 2,656,458 violations at 20% of its first round, and the incremental
# global routing after the repair gave 11,809 new nets no guide (run 11).
set block [ord::get_db_block]
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
puts "ECO: wires of $cleared nets removed"
source $::env(FASTROUTE_TCL)
pin_access
global_route -congestion_report_file $reports/congestion.rpt {*}[env_or GLOBAL_ROUTE_ARGS ""]

# DETAILED ROUTING
set drt_args [list -output_drc $reports/5_4_eco_drc.rpt -verbose 1 \
  -droute_end_iter [env_or PCU_ECO_DRT_ITERATIONS 8]]
append_env_var drt_args dbProcessNode -db_process_node 1
append_env_var drt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var drt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var drt_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
detailed_route {*}$drt_args
check_antennas -report_file $reports/antennas.log
# The database is kept for inspection before the flow stops on unrouted nets.
if {![design_is_routed -verbose]} {
  orfs_write_db $::env(RESULTS_DIR)/5_5_eco_unrouted.odb
  error "ECO: nets are left unrouted"
}

# FILL AND WRITE
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
