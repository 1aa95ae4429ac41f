# ECO CLEAN-UP ON A ROUTED DATABASE
# Runs the clean-up pass of flow/eco_hold.tcl on a routed, filled database whose router report
# or routing check report (flow/eco_check.tcl) lists violations, and writes the result with its
# fillers placed again. It served run 21, whose ECO routing ran before the pass was part of
# flow/eco_route.tcl, and serves the routing check's passes (flow/flow.mk):
#   PCU_CLEANUP_IN      database in RESULTS_DIR
#   PCU_CLEANUP_REPORT  the violation report of that database
#   PCU_CLEANUP_OUT     database to write in RESULTS_DIR
#   PCU_CLEANUP_CHECKED 1 when a routing check follows, which then judges the violations that
#                       the router leaves (else they stop the stage)
set pcu_flow [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
proc env_or {name value} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $value}]
}
load_design $::env(PCU_CLEANUP_IN) 5_1_grt.sdc
source $pcu_flow/eco_hold.tcl
array set kept {}
array set kept_guides {}
set patches 0
remove_fillers
set stem [file rootname $::env(PCU_CLEANUP_OUT)]
eco_cleanup $::env(PCU_CLEANUP_REPORT) $stem "" [expr {[env_or PCU_CLEANUP_CHECKED 0] ? 0 : 1}]
eco_finish [file dirname $::env(PCU_CLEANUP_REPORT)] $stem $::env(PCU_CLEANUP_OUT)
