# ECO CLEAN-UP PASS
# One clean-up pass (flow/eco_hold.tcl) on a routed, filled database whose router report or
# routing check report (flow/eco_check.tcl) lists violations: the nets that the report names are
# routed again with every other net held, and the result is written with its fillers placed
# again. The router's report of the violations left is written beside the input report, as
# STEM_drc.rpt with their count in STEM_drc.count, where STEM is the output's name without
# .odb; the caller (flow/flow.mk) judges them. Each pass runs in a process of its own, for the
# ECO round's routing and for the routing check's passes:
#   PCU_CLEANUP_IN       database in RESULTS_DIR
#   PCU_CLEANUP_REPORT   the violation report of that database
#   PCU_CLEANUP_EXPECTED the number of violations in that report, as its writer counted them
#                        (the report is read in full and a different count stops the pass)
#   PCU_CLEANUP_OUT      database to write in RESULTS_DIR
set pcu_flow [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PCU_CLEANUP_IN) 5_1_grt.sdc
source $pcu_flow/eco_hold.tcl
array set kept {}
array set kept_guides {}
set patches 0
remove_fillers
set stem [file rootname $::env(PCU_CLEANUP_OUT)]
set reports [file dirname $::env(PCU_CLEANUP_REPORT)]
eco_cleanup $::env(PCU_CLEANUP_REPORT) $::env(PCU_CLEANUP_EXPECTED) $reports/${stem}_drc.rpt
eco_finish $reports $stem $::env(PCU_CLEANUP_OUT)
