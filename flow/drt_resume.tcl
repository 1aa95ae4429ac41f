# DETAILED ROUTING, GOING ON
# Goes on with the detailed-routing schedule (flow/drt_rounds.tcl) from 5_2_route.odb, written
# by a stage that stopped between two rounds, and writes 5_2_route.odb again. The router reads
# the wires of the rounds before and runs pin access and track assignment again; track
# assignment adds nothing to a net that has wires. Pin access is not skipped: without it, run
# 30's first try stopped with DRT-1231 (a pin of front.accumulator.g_slot[4].bound_q[96]
# without access point) 44 minutes into its first pass, so the database does not keep an
# access point for every pin. In make drt-resume-check (ORFS's gcd example) a database read
# and written again by the router with no round differs from its input only in the TAPER flag
# of a few pin vias (14 DEF lines), which carry no wire of their own. PCU_DRT_START_ROUND and PCU_DRT_PREVIOUS name the next round and
# the state file written with the database.
set pcu_flow [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $pcu_flow/drt_pre.tcl
set_propagated_clock [all_clocks]

# The same arguments as the stage's own call in ORFS's detail_route.tcl, which takes
# DETAILED_ROUTE_ARGS in place of its other options
set drt_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log {*}$::env(DETAILED_ROUTE_ARGS)]
log_cmd detailed_route {*}$drt_args
source $pcu_flow/drt_rounds.tcl

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "Design has unrouted nets."
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
