# Two detailed routings in one process, as flow/eco_route.tcl and flow/eco_cleanup.tcl route,
# for the ECO routing check (check_eco_route.py): the first routes two nets with every other net
# held, the second two other nets, with the nets held in the first among the held ones. With
# PCU_TEST_RAW 1 the second call goes past the flow's guard, to show what the router does.
set pcu_flow $::env(PCU_FLOW)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_placed.odb 5_1_grt.sdc
source $pcu_flow/eco_hold.tcl
set block [ord::get_db_block]
set names {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {[llength [$net getITerms]] < 2} continue
  lappend names [$net getName]
}
set names [lsort $names]
proc one_call {route_names report} {
  set ::patches 0
  hold_all_but $route_names
  wipe_pin_access
  set violations [eco_detailed_route $report]
  restore_held
  puts "ROUTED [join $route_names { }]: $violations violations"
}
one_call [lrange $names 0 1] $::env(REPORTS_DIR)/twice_first.rpt
if {$::env(PCU_TEST_RAW)} {
  unset ::pcu_eco_routed
}
one_call [lrange $names 10 11] $::env(REPORTS_DIR)/twice_second.rpt
puts "BOTH ROUTED"
