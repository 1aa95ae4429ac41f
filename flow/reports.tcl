source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(PCU_REPORT_STAGE)
set sdc [expr {[file exists $::env(RESULTS_DIR)/$stage.sdc] ? "$stage.sdc" : "2_floorplan.sdc"}]
load_design $stage.odb $sdc
set block [ord::get_db_block]
set out $::env(REPORTS_DIR)/pcu_$stage
file mkdir $out

# CELLS AND AREA
set cells 0
set flops 0
set slvt 0
set cell_um2 0.0
set macro_um2 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_um2 [expr {$macro_um2 + $area}]
    continue
  }
  set cell_um2 [expr {$cell_um2 + $area}]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  if {[string match SDFH* [$master getName]]} {
    incr flops
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set summary [open $out/summary.txt w]
puts $summary [format "placed cells      %d (no taps)" $cells]
puts $summary [format "scan flops        %d" $flops]
puts $summary [format "SLVT share        %.1f %%" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "std cell area     %.0f um2 (taps included)" $cell_um2]
puts $summary [format "SRAM area         %.0f um2" $macro_um2]

# TIMING AT PLACEMENT
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  -format full_clock_expanded -digits 1 > $out/setup_ss.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 > $out/hold_ff.rpt
proc worst {args} {
  set slacks [lmap path [find_timing_paths {*}$args] {get_property $path slack}]
  return [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "none"}]
}
puts $summary "setup WNS (SS)    [worst -corner slow -path_delay max] ps"
puts $summary [format "setup TNS         %.1f ps (worst corner per endpoint)" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary "hold WNS (FF)     [worst -corner fast -path_delay min] ps, ideal clocks"
source [file dirname [info script]]/accumulator.tcl
accumulator_report $summary $out slow
flush $summary

# CONGESTION
source $::env(FASTROUTE_TCL)
# A few rounds give the estimate; the overflow left is the figure wanted, not a clean route.
global_route -allow_congestion -congestion_iterations 5 -verbose \
  -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing
report_checks -corner slow -path_delay max -group_path_count 5 -digits 1 > $out/setup_ss_grt.rpt
puts $summary "setup WNS (SS)    [worst -corner slow -path_delay max] ps, global-route parasitics"
puts $summary [format "setup TNS         %.1f ps, global-route parasitics" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $summary
puts [exec cat $out/summary.txt]
