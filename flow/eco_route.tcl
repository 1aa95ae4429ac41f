# ECO ROUTING
# Detailed routing of the nets that the ECO (flow/eco.tcl) changed, on its placed database.
# The other nets keep their wires. The router's incremental rounds reach every worker of the
# block, and each worker holds the wires of every net in its reach, so a batch of workers of
# detailed routing's own size held over 44 GiB in the first attempt (run 19) and was stopped.
# The ECO's workers are PCU_ECO_DRT_WORKER_SIZE GCells on a side, which leaves each checkerboard
# colour of the block in one batch with less of its area counted twice at the workers' edges.
set pcu_flow [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_placed.odb 5_1_grt.sdc
set reports $::env(REPORTS_DIR)/pcu_5_4_eco
file mkdir $reports

set drt_args [list -output_drc $reports/5_5_eco_route_drc.rpt -single_step_dr -verbose 1]
append_env_var drt_args dbProcessNode -db_process_node 1
append_env_var drt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var drt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
source $pcu_flow/drt_pre.tcl
detailed_route {*}$drt_args

# The schedule is detailed routing's own (flow/drt_rounds.tcl) with two changes, made by the
# wrapper below so that the schedule file stays as detailed routing reads it: the first three
# rounds rip up only the nets without wires (mode 3) where they would rip up all (mode 1), as
# the router's own loop does when it finds wires already there, and every worker takes the
# ECO's size, with its offset in proportion.
rename drt::step_dr pcu_step_dr
set ::pcu_eco_round 0
proc drt::step_dr {size offset maze drc marker fixed decay ripup guide} {
  if {$::pcu_eco_round <= 2 && $ripup == 1} {
    set ripup 3
  }
  set eco_size $::env(PCU_ECO_DRT_WORKER_SIZE)
  set offset [expr {-round(-$offset * double($eco_size) / $size)}]
  set size $eco_size
  utl::info FLW 9094 "ECO round $::pcu_eco_round: workers of $size, offset $offset, rip-up mode $ripup"
  incr ::pcu_eco_round
  pcu_step_dr $size $offset $maze $drc $marker $fixed $decay $ripup $guide
}
source $pcu_flow/drt_rounds.tcl
check_antennas -report_file $reports/antennas.log
if {![design_is_routed -verbose]} {
  orfs_write_db $::env(RESULTS_DIR)/5_5_eco_unrouted.odb
  utl::error FLW 9093 "the ECO left nets unrouted (5_5_eco_unrouted.odb kept)"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
