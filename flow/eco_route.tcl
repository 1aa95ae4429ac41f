source $::env(SCRIPTS_DIR)/load.tcl
proc env_or {name value} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $value}]
}
load_design 5_4_eco.odb 5_4_eco.sdc
set reports $::env(REPORTS_DIR)/pcu_5_4_eco

# WIRES
# With the old wires kept, the router skips every net that has them in its first three rounds
# and checks the rest against them. On this block that first round had counted 2,656,458
# violations at 20%, so every signal wire goes and the router starts again from the guides,
# which the unchanged nets keep from the first global routing.
set block [ord::get_db_block]
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
puts "ECO: wires of $cleared nets removed"

# DETAILED ROUTING
set drt_args [list -output_drc $reports/5_4_eco_drc.rpt -verbose 1 \
  -droute_end_iter [env_or PCU_ECO_DRT_ITERATIONS 8]]
append_env_var drt_args dbProcessNode -db_process_node 1
append_env_var drt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var drt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var drt_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
detailed_route {*}$drt_args
check_antennas -report_file $reports/antennas.log
if {![design_is_routed]} {
  error "ECO: nets are left unrouted"
}

# FILL AND WRITE
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
